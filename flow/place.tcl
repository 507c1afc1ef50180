# ==============================================================================
# place.tcl    Repair and detailed placement of the stitched design
# ==============================================================================

set stage_input $::env(FLOW_BUILD)/4_scan_stitch.odb
source flow/load.tcl

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}

# Constant nets shared out to tie cells by location. Repairs would give
# each pin a tie cell of its own again, so the shared nets are kept.
set tie_all 1
set tie_prefix tie_share
source flow/tie_trees.tcl
set_dont_touch [get_nets tie_share_*_out]

estimate_parasitics -placement

# Slew is repaired to 0.8 ns, below the 1.2 ns of the constraints, so that
# the B-step ECO is left mainly with hold
set_max_transition $max_transition [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

global_connect
check_supplies 1
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_place_electrical.rpt

write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog $build_dir/5_place.v
