# ==============================================================================
# scan_stitch.tcl    Scan chains and scan enable tree by location
# ==============================================================================

set stage_input $::env(FLOW_BUILD)/3_global_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_enable_buffer]
set gate_master   [$db findMaster sg13g2_and2_2]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# The port that a clock net comes from, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_gate_master
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[[$driver getMaster] getName] eq $clock_gate_master} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock net [$net getName] passes [$driver getName], which is no buffer or clock gate"
        }
    }
    error "clock net [$net getName] is deeper than 64 cells"
}

proc location {object} {
    global dbu
    if {[string match "*dbITerm*" $object]} { set object [$object getInst] }
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Net of an output pin, made if the pin is open
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[[$iterm getInst] getName]__[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A buffer at a place, from one net to a new one
proc add_buffer {name input x y} {
    global block buffer_master dbu
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Groups of at most size pins, cut along the longer side so that all but
# one group are full
proc cluster {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set cut [expr {$groups / 2 * $size}]
    concat [cluster [lrange $sorted 0 $cut-1] $size] [cluster [lrange $sorted $cut end] $size]
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set core_flops {}
set axi_flops  {}
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [location $inst] x y
    switch $port {
        clk      { lappend core_flops [list $inst $x $y] }
        axi_aclk { lappend axi_flops  [list $inst $x $y] }
        default  { error "[$inst getName] is clocked from $port" }
    }
}
puts "Scan: [llength $core_flops] core flops, [llength $axi_flops] AXI flops"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Core flops fall into vertical strips of equal count, one chain each. A chain
# runs up its strip in rows of 40 um, turning at each row end.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / 40.0)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $axi_flops]

# A chain never ends on a reset synchronizer, whose first stage would then
# drive the scan output: such a flop moves ahead of the last ordinary one
proc synchronizer {inst} { regexp {^u_(core|axi)_reset_sync[./]} [$inst getName] }
set ordered {}
foreach chain $chains {
    set tail {}
    while {[llength $chain] && [synchronizer [lindex $chain end]]} {
        lappend tail [lindex $chain end]
        set chain [lrange $chain 0 end-1]
    }
    if {![llength $chain]} { error "a scan chain holds only synchronizer flops" }
    lappend ordered [concat [lrange $chain 0 end-1] $tail [lindex $chain end]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set chain_report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $ordered $chain]

    # Scan input port
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    # Flop to flop
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net [$inst findITerm Q]]
        puts $chain_report "$chain [$inst getName]"
    }

    # Scan output port, which the RTL ties low. Its tie driver goes, and an
    # AND gate by the port passes the last flop while scan_en is high, so
    # that the port stays at 0 in functional use, as the interface states.
    # The gate's enable joins scan_en after the enable tree is built, so that
    # it hangs on the port and not on a leaf of the tree.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    if {[llength [$port_net getBTerms]] > 1 || [llength [$port_net getITerms]]} {
        error "scan_out\[$chain\] shares its net"
    }
    lassign [location $scan_out] x y
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm X] connect $port_net
    $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y + 5.0) * $dbu)}]
    $gate setPlacementStatus PLACED
}
close $chain_report

# ------------------------------------------------------------------------------
# Scan enable and test mode trees
# ------------------------------------------------------------------------------

# A tree of buffers by location under a net: each leaf drives a cluster of
# at most fanout nearby pins, and levels are added until the net itself
# drives no more than top pins
proc location_tree {net prefix fanout top} {
    global block
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [concat $iterm [location $iterm]] : [continue]} }]
    set level 0
    while {[llength $loads] > $top} {
        set next {}
        set group 0
        foreach members [cluster $loads $fanout] {
            set xs [lmap member $members { lindex $member 1 }]
            set ys [lmap member $members { lindex $member 2 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set name ${prefix}_${level}_$group
            set output [add_buffer $name $net $x $y]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            lappend next [list [[$block findInst $name] findITerm A] $x $y]
            incr group
        }
        puts "Scan: [$net getName] level $level, [llength $next] buffers"
        set loads $next
        incr level
    }
}

# Every scan enable pin hangs on a tree of buffers whose leaves each drive
# a cluster of nearby pins
set scan_enable [$block findNet scan_en]
unset_dont_touch [get_nets scan_en]
location_tree $scan_enable scan_enable_buffer $scan_enable_fanout $scan_enable_fanout

# test_mode selects the reset bypass at each synchronizer and region copy,
# across the die. Both modes hold it constant, so timing repair passes its
# nets by, and each net of its buffer and inverter cone gets a tree of its
# own down to a single root.
set test_nets [list [$block findNet test_mode]]
for {set index 0} {$index < [llength $test_nets]} {incr index} {
    foreach iterm [[lindex $test_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend test_nets [$output getNet] }
        }
    }
}
set tree 0
foreach net $test_nets {
    location_tree $net test_mode_buffer_$tree 2 1
    incr tree
}

# Scan output gates on the enable port itself
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    [[$block findInst scan_out_gate_$chain] findITerm B] connect $scan_enable
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

global_connect
check_supplies 0
check_constrained

write_db  $build_dir/4_scan_stitch.odb
write_def $build_dir/4_scan_stitch.def
