# ==============================================================================
# cts.tcl    Clock trees and repair at both corners
# ==============================================================================

set stage_input $::env(FLOW_BUILD)/5_place.odb
source flow/load_corners.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

source flow/clock_pads.tcl

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}

# Port buffers, ahead of the tree so that they are legalized with it. The
# port buffering leaves out the two reset inputs, which sign-off still wants
# buffered, so they get one each by hand, kept from later repairs, which
# otherwise take hand-made buffers out again.
buffer_ports
foreach port {rst_n axi_aresetn} {
    set_dont_touch [insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer \
                        -net_name ${port}_buffered]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Each clock gets one tree from its port. The builder buffers the long way
# from the southwest pin and balances the branches behind the clock gates,
# which drive their few registers directly, against the free registers and
# the memories.
clock_tree_synthesis -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -no_tree_balance

# Roots that the builder left far from their pins go beside them, so that
# the chip's driver sees a short wire and the root buffer drives the long
# one. A long port wire into the AXI root delayed the square's AXI tree by
# 0.2 ns more than its match on global routes allowed for (run square-3).
foreach port $clock_roots_at_pin {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set root [$iterm getInst]
        $root setLocation [$pin_box xMin] [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
        puts "Clock: [$root getName] moved beside the $port pin"
    }
}
detailed_placement
estimate_parasitics -placement

# Constraints again, now against the mean arrival of the built trees
set ::clock_tree_built 1
guard_queries
read_sdc $sdc_file
release_queries
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# AXI root
# ------------------------------------------------------------------------------

# Buffers at the AXI port bring its tree to the core tree's mean latency
set gap [match_axi_root -placement clock_axi_pad]
puts [format "Clock: mean latency clk %.3f ns, axi_aclk %.3f ns, gap %.3f ns" \
          [mean_clock_arrival clk slow] [mean_clock_arrival axi_aclk slow] $gap]
if {abs($gap) > $clock_pad_window} {
    error [format "AXI tree %.3f ns from the core tree's mean latency" $gap]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Memory clock schedule
# ------------------------------------------------------------------------------

if {[llength $clock_schedule]} {
    source flow/clock_schedule.tcl
}

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

# The SDC sets 1.2 ns, and the flow repairs to 0.8 ns for the B step
set_max_transition $max_transition [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
repair_timing -setup

# New instances of the hold repair are its buffers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin

set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        $inst rename hold_buffer_$hold_count
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of cells" \
          $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Tie trees of this stage's repairs go before the first global route, so that
# it sees their tie cells
set tie_prefix tie_tree_cts
source flow/tie_trees.tcl
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

global_connect
check_supplies 1
check_constrained_ports

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1
}
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_cts_electrical.rpt

write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
write_verilog $build_dir/6_cts.v
