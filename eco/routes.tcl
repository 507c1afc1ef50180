# ==============================================================================
# routes.tcl    Routes held by an ECO
# ==============================================================================

# The router moves sound wires of other nets to make way, and neither
# dont_touch nor a fixed wire type stops it. For the route of an ECO every
# net that keeps its wires becomes a special net drawn with the same shapes,
# and its own wire is set aside and put back afterwards. Nets with wire
# within the margin of a new or changed cell stay free, because the pins of
# that cell can't be reached otherwise; their names go to the release file.
# Clock nets are held unless a violation names them.
proc hold_routed_nets {block areas names margin release_file} {
    set tile 10000
    set near [dict create]
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        set box [list [expr {$ax0 - $margin}] [expr {$ay0 - $margin}] [expr {$ax1 + $margin}] [expr {$ay1 + $margin}]]
        for {set x [expr {[lindex $box 0] / $tile}]} {$x <= [lindex $box 2] / $tile} {incr x} {
            for {set y [expr {[lindex $box 1] / $tile}]} {$y <= [lindex $box 3] / $tile} {incr y} {
                dict lappend near $x,$y $box
            }
        }
    }

    set held {}
    set released {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        set free 0
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        if {[dict exists $names [$net getName]]} {
            lappend released [$net getName]
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set xmin [$shape xMin]
            set ymin [$shape yMin]
            set xmax [$shape xMax]
            set ymax [$shape yMax]
            for {set x [expr {$xmin / $tile}]} {!$free && !$clock && $x <= $xmax / $tile} {incr x} {
                for {set y [expr {$ymin / $tile}]} {!$free && $y <= $ymax / $tile} {incr y} {
                    if {![dict exists $near $x,$y]} continue
                    foreach cell_box [dict get $near $x,$y] {
                        lassign $cell_box cx0 cy0 cx1 cy1
                        if {$xmin < $cx1 && $xmax > $cx0 && $ymin < $cy1 && $ymax > $cy0} {
                            set free 1
                            break
                        }
                    }
                }
            }
            if {[$shape isVia]} {
                lappend boxes [list via [$shape getTechVia] {*}[$shape getViaXY]]
            } else {
                lappend boxes [list rect [$shape getTechLayer] $xmin $ymin $xmax $ymax]
            }
        }
        if {$free} {
            lappend released [$net getName]
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item $boxes {
            if {[lindex $item 0] eq "via"} {
                lassign $item - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $item - layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }

    set file [open $release_file a]
    foreach name $released {
        puts $file $name
    }
    close $file
    puts "ECO: [llength $held] routed nets held, [llength $released] beside changed cells left free"
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

# Outlines of the cells that differ from a snapshot in master or place
proc changed_areas {block before} {
    set areas {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        set box [$inst getBBox]
        lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $areas
}

# Detailed route of the cleared nets with the others held, inside an open
# incremental global route. Where violations
# remain, the nets that they name and the nets around them are left free as
# well and the route runs again, up to four times.
proc route_held {block areas margin report_dir prefix} {
    global min_signal_layer max_signal_layer route_time_limit
    set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
    set release_file $report_dir/released.txt
    set rounds 4
    set names [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set held [hold_routed_nets $block $areas $names $margin $release_file]

        # The incremental global route closes with the nets already held,
        # because it otherwise also routes some untouched nets anew
        if {$round == 1} {
            global_route -end_incremental
        }
        # Held wires leave few ways, so a round that stalls ends early
        detailed_route -output_drc $report_dir/${prefix}_drc.rpt \
            -bottom_routing_layer $min_signal_layer \
            -top_routing_layer $max_signal_layer \
            -droute_end_iter [expr {$round < $rounds ? 8 : 64}] \
            -droute_time_limit $route_time_limit \
            -verbose 1
        release_nets $held
        file delete $report_dir/${prefix}_check.rpt
        detailed_route -check_only -output_drc $report_dir/${prefix}_check.rpt
        set report [open $report_dir/${prefix}_check.rpt]
        set text [read $report]
        close $report
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
        puts "ECO: route round $round leaves [expr {[llength $boxes] / 5}] violations"
        if {![llength $boxes]} return
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
            dict set names $name 1
            dict set names [string map {\\ {}} $name] 1
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        foreach {- x0 y0 x1 y1} $boxes {
            lappend areas [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
        }
    }
    error "routing violations left after $rounds rounds"
}
