# ==============================================================================
# clock_pads.tcl    Clock buffers placed by hand, root padding
# ==============================================================================

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a place, from a net to a new net. The net never takes
# the buffer's own name, because SPEF readers then take its internal nodes
# for pins of the buffer.
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# A buffer between a root net and all its loads, beside the root's driver
proc pad_root {net_name master name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq ""} {
        set box [[lindex $loads 0] getBBox]
    } else {
        set box [$driver getBBox]
    }
    set pad_net [add_buffer $master $name $net [microns [$box xMin]] [microns [$box yMin]]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $pad_net
    }
    return [$block findInst $name]
}

proc unpad_root {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc axi_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_aclk slow]}
}

# Buffers added at the AXI port, or taken from it, while that brings the
# mean latency of the AXI tree nearer the core tree's. Parasitics are
# estimated with the given option after each step. Returns the gap.
proc match_axi_root {parasitics prefix} {
    global clock_pad_cells clock_pad_passes
    set block [ord::get_db_block]
    set port_net [[$block findBTerm axi_aclk] getNet]
    set gap [axi_gap]
    for {set pass 0} {$pass < $clock_pad_passes} {incr pass} {
        if {$gap > 0} {
            set name ${prefix}_$pass
            set pad [pad_root [$port_net getName] [lindex $clock_pad_cells 0] $name]
            estimate_parasitics $parasitics
            set after [axi_gap]
            if {abs($after) >= abs($gap)} {
                unpad_root $pad
                estimate_parasitics $parasitics
                break
            }
        } else {
            set pad ""
            foreach iterm [$port_net getITerms] {
                if {[string match *_pad_* [[$iterm getInst] getName]]} { set pad [$iterm getInst] }
            }
            if {$pad eq ""} break
            set master [[$pad getMaster] getName]
            unpad_root $pad
            estimate_parasitics $parasitics
            set after [axi_gap]
            if {abs($after) >= abs($gap)} {
                pad_root [$port_net getName] $master ${prefix}_$pass
                estimate_parasitics $parasitics
                break
            }
        }
        set gap $after
    }
    return [axi_gap]
}
