# ==============================================================================
# routes.tcl    Routes held by an ECO
# ==============================================================================

# The router moves sound wires of other nets to make way, and neither
# dont_touch nor a fixed wire type stops it. For the route of an ECO every
# net that keeps its wires becomes a special net drawn with the same shapes,
# and its own wire is set aside and put back afterwards. Nets with wire
# within the margin of a new or changed cell stay free, because the pins of
# that cell can't be reached otherwise; their names go to the release file.
# Clock nets keep their wires in every case, even where a violation names
# them: only a leaf net listed in open_clocks, whose pins the ECO changes
# (a spare flop joined to the tree), is routed again.
proc hold_routed_nets {block areas names margin release_file {open_clocks {}}} {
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
        if {$clock && [lsearch -exact $open_clocks [$net getName]] >= 0} {
            lappend released [$net getName]
            continue
        }
        if {!$clock && [dict exists $names [$net getName]]} {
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
proc route_held {block areas margin report_dir prefix {open_clocks {}}} {
    global min_signal_layer max_signal_layer route_time_limit
    set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
    set release_file $report_dir/released.txt
    set rounds 4
    set names [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set held [hold_routed_nets $block $areas $names $margin $release_file $open_clocks]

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

# ------------------------------------------------------------------------------
# Sites under held wires
# ------------------------------------------------------------------------------

# A cell legalized under a held Metal1 wire shorts it, and one under a clock
# net's Metal2 may find no way up from its pins. Each free site under such a
# wire near the given areas takes a fixed dummy fill cell while the ECO's
# cells are legalized, and drop_keep_out takes the dummies away again. The
# new and resized cells, and the nets on them, which are routed again, are
# left out. Metal2 wires count as metal2_wires gives: those of clock nets
# (clock), of every net (all) or none.
proc keep_out_wires {block areas margin before {metal2_wires clock}} {
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set spacing 240
    set master [[ord::get_db] findMaster sg13g2_fill_1]
    set site_width [$master getWidth]
    set tile 20000

    set windows [dict create]
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        for {set x [expr {($ax0 - $margin) / $tile}]} {$x <= ($ax1 + $margin) / $tile} {incr x} {
            for {set y [expr {($ay0 - $margin) / $tile}]} {$y <= ($ay1 + $margin) / $tile} {incr y} {
                dict set windows $x,$y 1
            }
        }
    }

    # Rows by their level, since macros split a level into several rows
    set row_height 0
    set row_base {}
    set site_base {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [expr {[$box yMax] - [$box yMin]}]
        if {$row_base eq "" || [$box yMin] < $row_base} { set row_base [$box yMin] }
        if {$site_base eq "" || [$box xMin] < $site_base} { set site_base [$box xMin] }
    }
    set level_orient [dict create]
    set level_spans [dict create]
    set level_count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set r [expr {([$box yMin] - $row_base) / $row_height}]
        set level_count [expr {max($level_count, $r + 1)}]
        dict set level_orient $r [$row getOrient]
        dict lappend level_spans $r [list [$box xMin] [$box xMax]]
    }

    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }

    # Sites under the wires
    set blocked [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set own 0
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} { set own 1 }
        }
        if {$own} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {$layer ne $metal1 && !($layer eq $metal2 && ($metal2_wires eq "all" || ($metal2_wires eq "clock" && $clock)))} continue
            set x0 [expr {[$shape xMin] - $spacing}]
            set x1 [expr {[$shape xMax] + $spacing}]
            set y0 [expr {[$shape yMin] - $spacing}]
            set y1 [expr {[$shape yMax] + $spacing}]
            if {![in_windows $windows $tile $x0 $y0 $x1 $y1]} continue
            set row_first [expr {max(0, ($y0 - $row_base) / $row_height)}]
            set row_last [expr {min($level_count - 1, ($y1 - 1 - $row_base) / $row_height)}]
            set site_first [expr {max(0, ($x0 - $site_base) / $site_width)}]
            set site_last [expr {($x1 - 1 - $site_base) / $site_width}]
            for {set r $row_first} {$r <= $row_last} {incr r} {
                for {set s $site_first} {$s <= $site_last} {incr s} {
                    dict set blocked $r,$s 1
                }
            }
        }
    }

    # Sites that a cell already holds
    set macros {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        if {![in_windows $windows $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set row_first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
        set row_last [expr {min($level_count - 1, ([$box yMax] - 1 - $row_base) / $row_height)}]
        set site_first [expr {max(0, ([$box xMin] - $site_base) / $site_width)}]
        set site_last [expr {([$box xMax] - 1 - $site_base) / $site_width}]
        for {set r $row_first} {$r <= $row_last} {incr r} {
            for {set s $site_first} {$s <= $site_last} {incr s} {
                dict unset blocked $r,$s
            }
        }
    }

    # Placement blockages take no dummy either
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set dummies {}
    foreach key [dict keys $blocked] {
        lassign [split $key ,] r s
        if {![dict exists $level_spans $r]} continue
        set y [expr {$row_base + $r * $row_height}]
        set x [expr {$site_base + $s * $site_width}]
        if {![dict exists $windows [expr {$x / $tile}],[expr {$y / $tile}]]} continue
        set inside 0
        foreach span [dict get $level_spans $r] {
            lassign $span sx0 sx1
            if {$x >= $sx0 && $x + $site_width <= $sx1} { set inside 1 }
        }
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$x < $mx1 && $x + $site_width > $mx0 && $y < $my1 && $y + $row_height > $my0} { set inside 0 }
        }
        if {!$inside} continue
        set dummy [odb::dbInst_create $block $master keep_out_[llength $dummies]]
        $dummy setOrient [dict get $level_orient $r]
        $dummy setLocation $x $y
        $dummy setPlacementStatus FIRM
        lappend dummies $dummy
    }
    puts "ECO: [llength $dummies] free sites under held wires kept out"
    return $dummies
}

proc in_windows {windows tile x0 y0 x1 y1} {
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
        for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
            if {[dict exists $windows $x,$y]} { return 1 }
        }
    }
    return 0
}

proc drop_keep_out {dummies} {
    foreach dummy $dummies {
        odb::dbInst_destroy $dummy
    }
}
