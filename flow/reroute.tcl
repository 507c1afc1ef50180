# ==============================================================================
# reroute.tcl    Repair steps on a routed database
# ==============================================================================

# Master and place of every cell but fill
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Instances that a repair added since the snapshot get the flow's name for
# their kind, so that the checks can count them
proc rename_new {block before prefix} {
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller] || [dict exists $before [$inst getName]]} continue
        $inst rename ${prefix}_$added
        incr added
    }
    return $added
}

# Legalization moves only new and resized cells: the rest stay locked
proc legalize_changed {block before} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    return $changed
}

# Nets with a pin on a new, resized or moved cell, whose wires are destroyed
# so that the incremental routes replace them
proc clear_changed_wires {block before} {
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
    return [dict size $dirty]
}

# The router's checker on the written wires: the stage fails on any
# violation left
proc check_routes {report_dir prefix} {
    file delete $report_dir/${prefix}_check.rpt
    detailed_route -check_only -output_drc $report_dir/${prefix}_check.rpt
    set report [open $report_dir/${prefix}_check.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "Router violations: $violations"
    if {$violations > 0} {
        error "$violations routing violations left"
    }
}

proc route_and_check {report_dir prefix} {
    global min_signal_layer max_signal_layer route_time_limit
    set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
    detailed_route -output_drc $report_dir/${prefix}_drc.rpt \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer \
        -droute_time_limit $route_time_limit \
        -verbose 1
    check_routes $report_dir $prefix
}

# Parasitics of the sign-off corners from the open extractor, one file
# each, for the slow and fast views of the stage
proc read_corner_parasitics {prefix} {
    global corner fast_corner
    read_spef -corner slow ${prefix}_${corner}.spef
    read_spef -corner fast ${prefix}_${fast_corner}.spef
}
