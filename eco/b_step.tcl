# ==============================================================================
# b_step.tcl    B-step timing ECO on the A-step database
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
read_sdc constraints/vdec_b.sdc
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)
set final_dir $eco_dir/final
file mkdir $final_dir
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Hold is repaired to a small margin only, because every buffer counts
# against the ECO's budget of 4% of the cells
set eco_hold_margin 0.02
puts "A-step database against the B-step limits"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ------------------------------------------------------------------------------
# Frozen objects
# ------------------------------------------------------------------------------

# Flops, memories, clock gates and every cell on a clock net keep their
# masters and places. Only data-path cells may be sized, and new buffers
# only join data nets.
set frozen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set keep [expr {[$master isBlock] || [$master isSequential]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} {
        $inst setDoNotTouch true
        incr frozen
    }
}
puts "Frozen instances: $frozen"

proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

remove_fillers
set before [snapshot $block]

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Wires of every net that touches a new, resized or moved cell are routed anew
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
}
foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] cells new or resized, [dict size $dirty] nets to route again"
global_route -end_incremental

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
detailed_route -output_drc $eco_dir/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_time_limit $route_time_limit \
    -verbose 1

# ------------------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1
check_antennas

file delete $eco_dir/route_check.rpt
detailed_route -check_only -output_drc $eco_dir/route_check.rpt
set report [open $eco_dir/route_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "Router violations: $violations"
if {$violations > 0} {
    error "$violations routing violations left"
}

write_db      $eco_dir/eco.odb
write_def     $final_dir/vdec.def
write_verilog $final_dir/vdec.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final_dir/vdec.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/vdec.spef
}
puts "B-step database"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
