# ==============================================================================
# clock_schedule.tcl    Memory clock pins moved up their clock trees
# ==============================================================================

# The tree builder balances the memory clock pins with the registers. A
# grade that schedules a memory's clock early moves the pin up its own tree,
# from the leaf net to the net of a buffer nearer the root, and keeps the
# net whose slow-corner arrival comes nearest the target. The target is the
# mean arrival at the registers of the clock plus the memory's offset, and
# a net never lies above the clock gate that drives the memory today, so
# the gating of every memory stays as synthesized. No cell is added.

# Offset of a macro instance, the first matching pattern of the schedule
proc schedule_offset {name} {
    foreach {pattern offset} $::clock_schedule {
        if {[string match $pattern $name]} { return $offset }
    }
    return ""
}

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
}

# Clock nets from the pin's own net up to the output of its clock gate or
# the clock port, nearest first
proc schedule_candidates {net} {
    set nets [list $net]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[$master getName] ni $::clock_buffers && [$master getName] ne $::clock_root_buffer} break
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} break
        set net $input
        lappend nets $net
    }
    return $nets
}

# Mean slow-corner arrival at the clock pins of the registers of a clock,
# clock gates left out
proc register_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::clock_gate_master} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Buffers left without a load once a pin moved away
proc remove_idle_buffers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} break
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::clock_buffers && [[$inst getMaster] getName] ne $::clock_root_buffer} break
        set input [[$inst findITerm A] getNet]
        puts "Clock schedule: [$inst getName] drives nothing now and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set block [ord::get_db_block]
set scheduled {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [schedule_offset [$inst getName]] ne ""} { lappend scheduled $inst }
}

set schedule_rows {}
foreach inst $scheduled {
    set offset [schedule_offset [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
        set target [expr {[register_mean $clock] + $offset}]
        lassign [pin_arrival $iterm] before slew_before

        # Each candidate net is tried with the placement's wire estimate
        set best ""
        set level 0
        foreach candidate [schedule_candidates $net] {
            $iterm disconnect
            $iterm connect $candidate
            estimate_parasitics -placement
            lassign [pin_arrival $iterm] arrival slew
            if {$slew <= $clock_schedule_slew} {
                set error [expr {abs($arrival - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $candidate $arrival $slew $level]
                }
            }
            incr level
        }
        lassign $best error chosen arrival slew level
        $iterm disconnect
        $iterm connect $chosen
        if {$chosen ne $net} { remove_idle_buffers $net }
        estimate_parasitics -placement
        lappend schedule_rows [list $pin_name $offset $target $before $arrival $slew $level [$chosen getName]]
    }
}

# Planned against built, both at the slow corner with the flow's variation
puts [format "%-50s %7s %7s %7s %7s %6s %5s %s" "Clock schedule: pin" offset target before built slew up net]
foreach row $schedule_rows {
    lassign $row pin offset target before arrival slew level net
    puts [format "%-50s %7.3f %7.3f %7.3f %7.3f %6.3f %5d %s" "Clock schedule: $pin" $offset $target $before $arrival $slew $level $net]
}
