# ==============================================================================
# cts.tcl    Clock trunk, trees, root padding and repair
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
# Procedures
# ------------------------------------------------------------------------------

# Free bands between the memory rows of a zone, as {y0 y1} in microns,
# with the core edges as outer bounds
proc free_bands {spans} {
    global core
    set bands {}
    set y [microns [$core yMin]]
    foreach span [lsort -real -index 0 $spans] {
        lassign $span y0 y1
        if {$y0 - $y > 2 * $::macro_halo} { lappend bands [list $y $y0] }
        set y [expr {max($y, $y1)}]
    }
    if {[microns [$core yMax]] - $y > 2 * $::macro_halo} { lappend bands [list $y [microns [$core yMax]]] }
    return $bands
}

# ------------------------------------------------------------------------------
# Spine and channels
# ------------------------------------------------------------------------------

# Score memories and the lattice buffer form the west zone, the token and
# model memories the blocks east of the spine
set west_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set spine_x0 [microns [$core xMin]]
set spine_x1 [microns [$core xMax]]
set west_spans {}
set east_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [microns [$box yMin]] [microns [$box yMax]]]
    if {[[$inst getMaster] getName] in $west_masters} {
        set spine_x0 [expr {max($spine_x0, [microns [$box xMax]])}]
        lappend west_spans $span
    } else {
        set spine_x1 [expr {min($spine_x1, [microns [$box xMin]])}]
        lappend east_spans $span
    }
}
set hub_x [expr {($spine_x0 + $spine_x1) / 2}]
set hub_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set west_bands [free_bands $west_spans]
set east_bands [free_bands $east_spans]
puts [format "Clock: spine %.1f to %.1f um, hub at (%.1f, %.1f)" $spine_x0 $spine_x1 $hub_x $hub_y]

# Branch taps: the spine at the hub, every west band at its east end and
# every east channel at its mouth on the spine
set taps [list [list spine $hub_x $hub_y {} {}]]
set index 0
foreach band $west_bands {
    lassign $band y0 y1
    lappend taps [list west_$index [expr {$spine_x0 - 20.0}] [expr {($y0 + $y1) / 2}] west $band]
    incr index
}
set index 0
foreach band $east_bands {
    lassign $band y0 y1
    lappend taps [list east_$index [expr {$spine_x1 + 5.0}] [expr {($y0 + $y1) / 2}] east $band]
    incr index
}

# ------------------------------------------------------------------------------
# Sinks by branch
# ------------------------------------------------------------------------------

# A sink goes to the band of its zone that holds it, else the nearest one
proc branch_of {x y} {
    global spine_x0 spine_x1 taps
    if {$x < $spine_x0} {
        set zone west
    } elseif {$x > $spine_x1} {
        set zone east
    } else {
        return spine
    }
    set best ""
    set best_gap 1e9
    foreach tap $taps {
        lassign $tap name tap_x tap_y tap_zone band
        if {$tap_zone ne $zone} continue
        lassign $band y0 y1
        set gap [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        if {$gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    if {$best eq ""} { return spine }
    return $best
}

# Clock gates feed their own trees from a branch of their own, and memory
# clock pins wait off the tree until the register leaves are built
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
set macro_pins {}
foreach net [concat [list $clock_net] $gated_nets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}

set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        dict lappend sinks gates $iterm
        continue
    }
    lassign [location $iterm] x y
    dict lappend sinks [branch_of $x $y] $iterm
}

# ------------------------------------------------------------------------------
# Trunk from the corner to the hub
# ------------------------------------------------------------------------------

# Repeaters run east along the south edge to the spine, then north up the
# spine to the hub
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[microns [$core yMin]] + 5.0}]
set east_leg  [expr {abs($hub_x - $port_x)}]
set north_leg [expr {abs($hub_y - $port_y)}]
set length [expr {$east_leg + $north_leg}]
set stages [expr {max(1, int(ceil($length / $clock_trunk_step)))}]

set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$stage * $length / $stages + 10.0}]
    if {$distance <= $east_leg} {
        set x [expr {$port_x + $distance * ($hub_x > $port_x ? 1 : -1)}]
        set y $port_y
    } else {
        set x $hub_x
        set y [expr {$port_y + ($distance - $east_leg) * ($hub_y > $port_y ? 1 : -1)}]
    }
    set net [add_buffer $clock_trunk_buffer clock_trunk_$stage $net $x $y]
}
set hub_net [add_buffer $clock_trunk_buffer clock_hub $net $hub_x $hub_y]
puts "Clock: trunk of $stages repeaters over [format %.0f $length] um"

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

set tree_nets {}
set register_branches {}
foreach tap [concat $taps [list [list gates $hub_x $hub_y]]] {
    lassign $tap name x y
    if {![dict exists $sinks $name]} continue
    set tap_net [add_buffer $clock_branch_buffer clock_branch_$name $hub_net $x $y]
    foreach iterm [dict get $sinks $name] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
    if {$name ne "gates"} { lappend register_branches [$tap_net getName] }
    puts [format "Clock: branch %-8s %5d sinks" $name [llength [dict get $sinks $name]]]
}
if {[llength [$clock_net getITerms]] != 1} {
    error "clock port net keeps [llength [$clock_net getITerms]] loads besides the trunk"
}
foreach net $gated_nets {
    lappend tree_nets [$net getName]
}

# The AXI clock is built from its port
lappend tree_nets [[[$block findBTerm axi_aclk] getNet] getName]

detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# One place on each leaf is kept for a memory clock pin
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $clock_buffers \
    -sink_clustering_size [expr {$clock_cluster_size - 1}] \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# A clock net that still drives its sinks unbuffered gets one buffer, so
# that every clock has a tree
foreach name $tree_nets {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_buffers} { incr loads }
    }
    if {$loads > 0} {
        puts "Clock: $name drives $loads sinks directly, buffered"
        insert_buffer -net $name -buffer_cell $clock_branch_buffer -buffer_name clock_leaf -net_name ${name}_leaf
    }
}

# ------------------------------------------------------------------------------
# Memory clock pins on the register leaves
# ------------------------------------------------------------------------------

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Each memory clock pin joins a leaf net of the memory's own capture flops
# that has room under the fanout limit
foreach pin $macro_pins {
    set macro [$pin getInst]
    set leaves {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro || [$flop findITerm CLK] eq "NULL"} continue
            set leaf [[$flop findITerm CLK] getNet]
            if {[sink_count $leaf] < $clock_cluster_size} { lappend leaves $leaf }
        }
    }
    if {![llength $leaves]} {
        error "no leaf net with room next to [$macro getName]"
    }
    $pin connect [lindex $leaves 0]
}
puts "Clock: [llength $macro_pins] memory clock pins on register leaves"

detailed_placement
estimate_parasitics -placement

# Constraints again, now against the mean arrival of the built trees
set ::clock_tree_built 1
guard_queries
read_sdc $sdc_file
release_queries
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Balance of the branches
# ------------------------------------------------------------------------------

# The root net of a sink: the first tree root above it, through buffers
proc root_of {iterm roots} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[dict exists $roots [$net getName]]} { return [$net getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Mean late latency of the register and memory clock pins below each root
proc root_latencies {roots} {
    global block clock_gate_master macro_pins
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $clock_gate_master} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {!([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK") && $iterm ni $macro_pins} continue
            set root [root_of $iterm $roots]
            if {$root eq ""} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            dict lappend found $root [get_property $pin arrival_max_rise]
        }
    }
    dict map {root times} $found { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

# Every early root gets buffers at its top until its mean latency is within
# the window of the latest root as built. A buffer that overshoots is taken
# out again, and the next cell of the list tried on the next pass.
set roots [dict create]
foreach name [concat $register_branches [lmap net $gated_nets { $net getName }]] { dict set roots $name 1 }
set pad_index 0
set cell_choice [dict create]
set means [root_latencies $roots]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "Clock: latest root at %.3f ns" $target]
for {set pass 0} {$pass < $clock_pad_passes} {incr pass} {
    set means [root_latencies $roots]
    set padded {}
    dict for {root mean} $means {
        if {$target - $mean <= $clock_pad_window} continue
        set choice [expr {[dict exists $cell_choice $root] ? [dict get $cell_choice $root] : 0}]
        if {$choice >= [llength $clock_pad_cells]} continue
        lappend padded [list $root [pad_root $root [lindex $clock_pad_cells $choice] clock_pad_$pad_index]]
        incr pad_index
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    set after [root_latencies $roots]
    foreach entry $padded {
        lassign $entry root pad
        if {[dict get $after $root] > $target + $clock_pad_window} {
            unpad_root $pad
            dict incr cell_choice $root
        }
    }
    estimate_parasitics -placement
}
set means [root_latencies $roots]
dict for {root mean} $means {
    puts [format "Clock: root %-40s mean latency %.3f ns" $root $mean]
}

# ------------------------------------------------------------------------------
# AXI root padding
# ------------------------------------------------------------------------------

# Buffers at the AXI port bring its tree to the core tree's mean latency
set gap [match_axi_root -placement clock_axi_pad]
puts [format "Clock: mean latency clk %.3f ns, axi_aclk %.3f ns, gap %.3f ns" \
          [mean_clock_arrival clk slow] [mean_clock_arrival axi_aclk slow] $gap]
if {abs($gap) > $clock_pad_window} {
    error [format "AXI tree %.3f ns from the core tree's mean latency" $gap]
}
puts "Clock: $pad_index buffers at core tree roots"
detailed_placement
estimate_parasitics -placement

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
