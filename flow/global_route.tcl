# ==============================================================================
# global_route.tcl    Global route, antenna and timing repair
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/6_cts.odb
source flow/load_corners.tcl
source flow/clock_pads.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage, so that detailed routing never starts on it
global_route -congestion_report_file $build_dir/7_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set_max_transition $max_transition [current_design]

global_route -start_incremental

# The AXI root again, now on routed clock wires
set gap [match_axi_root -global_routing clock_axi_route_pad]
puts [format "Clock: mean latency clk %.3f ns, axi_aclk %.3f ns, gap %.3f ns" \
          [mean_clock_arrival clk slow] [mean_clock_arrival axi_aclk slow] $gap]

repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
repair_timing -setup

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename hold_buffer_route_$added
        incr added
    }
}
puts "Hold buffers added on global routes: $added"

set tie_prefix tie_tree_route
source flow/tie_trees.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

global_connect
check_supplies 1
check_constrained_ports

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_global_route_electrical.rpt

write_db  $build_dir/7_global_route.odb
write_def $build_dir/7_global_route.def
