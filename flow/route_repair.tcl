# ==============================================================================
# route_repair.tcl    Slew and timing repair on the routed wires
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/8_route.odb
source flow/load_corners.tcl
source flow/reroute.tcl
set_propagated_clock [all_clocks]
set_max_transition $max_transition [current_design]
set block [ord::get_db_block]

# The repairs on global routes keep a fifth of the slew limit in hand, yet
# detailed routing still lengthens a few nets past it. This stage repairs
# them on extracted wires, with the flow's own transition target, and mends
# the last hold misses, so that the B step starts with headroom.
read_corner_parasitics $build_dir/8_route
puts "Routed database on extracted wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before [snapshot $block]
global_route -start_incremental
repair_design -slew_margin $final_slew_margin -cap_margin $cap_margin
repair_timing -setup
set after_design [snapshot $block]
repair_timing -hold -hold_margin $final_hold_margin
set hold_added [rename_new $block $after_design hold_buffer_final]
puts "Hold buffers added on routed wires: $hold_added"

set changed [legalize_changed $block $before]
set dirty [clear_changed_wires $block $before]
puts "Route repair: $changed cells new or resized, $dirty nets to route again"
global_route -end_incremental

if {$dirty > 0} {
    route_and_check $build_dir 8_1_route_repair
}
check_antennas
global_connect

write_db  $build_dir/8_1_route_repair.odb
write_def $build_dir/8_1_route_repair.def
