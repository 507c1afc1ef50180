# ==============================================================================
# tie_trees.tcl    Constant nets driven straight from tie cells
# ==============================================================================

# Timing repair strings buffers and inverters behind some tie cells, which
# later repairs take for constant and never size, so their slew reached
# 1.6 ns at sign-off. The loads of such a tree move onto tie cells of their
# value, a few neighbours to each, and the tree's buffers and inverters go.
# With tie_all set, every constant net is shared out so, also one that a
# single tie cell drives.

set block  [ord::get_db_block]
set db     [ord::get_db]
set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set pins    [dict create 1 L_HI 0 L_LO]
if {![info exists tie_prefix]} { set tie_prefix tie_tree }
if {![info exists tie_all]} { set tie_all 0 }

# Groups of at most tie_fanout loads within tie_span um both ways, by
# halving along the longer side
proc tie_groups {members} {
    global tie_fanout tie_span block
    set dbu [$block getDbUnitsPerMicron]
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $tie_fanout && max($width, $height) <= $tie_span * $dbu} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [tie_groups [lrange $sorted 0 $half-1]] [tie_groups [lrange $sorted $half end]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set loads  {}
set chain  {}
set roots  {}
set nets   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set value [expr {$master eq "sg13g2_tiehi"}]
    set net [[tree_output $inst] getNet]
    if {$net eq "NULL"} continue

    # Walk through buffers and inverters, keeping each load's value
    set todo [list [list $net $value]]
    set tree_loads {}
    set tree_chain {}
    set tree_nets  {}
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net value
        lappend tree_nets $net
        foreach bterm [$net getBTerms] {
            lappend tree_loads [list $bterm $value]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set kind [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $kind] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[tree_output $load] getNet]
                set flip [string match sg13g2_inv_* $kind]
                lappend tree_chain $load
                if {$out ne "NULL"} { lappend todo [list $out [expr {$value ^ $flip}]] }
            } else {
                lappend tree_loads [list $iterm $value]
            }
        }
    }

    # Without tie_all, only trees that hold a buffer or an inverter are rebuilt
    if {![llength $tree_chain] && !$tie_all} continue
    lappend roots $inst
    set chain [concat $chain $tree_chain]
    set loads [concat $loads $tree_loads]
    set nets  [concat $nets $tree_nets]
}

# One tie cell for every group of neighbouring loads of a value, at the
# group's middle
set rebuilt 0
set ties 0
foreach value {0 1} {
    set group {}
    foreach entry $loads {
        lassign $entry iterm load_value
        if {$load_value != $value} continue
        if {[string match "*dbBTerm*" $iterm]} {
            set box [[lindex [$iterm getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend group [list $iterm $x $y]
    }
    if {![llength $group]} continue
    foreach members [tie_groups $group] {
        set tie [odb::dbInst_create $block [dict get $masters $value] ${tie_prefix}_$ties]
        set tie_net [odb::dbNet_create $block ${tie_prefix}_${ties}_out]
        [$tie findITerm [dict get $pins $value]] connect $tie_net
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $tie_net
            lappend xs $x
            lappend ys $y
            incr rebuilt
        }
        $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}

# The emptied trees, their roots and their nets go
foreach inst [concat $chain $roots] {
    odb::dbInst_destroy $inst
}
foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "Tie trees: [llength $roots] rebuilt, $rebuilt loads on $ties tie cells,\
      [llength $chain] buffers and inverters removed"
