# ==============================================================================
# clock_schedule.tcl    Memory clock pins moved up their clock trees
# ==============================================================================

# The tree builder balances the memory clock pins with the registers. A
# grade that schedules a memory's clock early moves the pin up its own tree,
# from the leaf net to the net of a buffer nearer the root, and keeps the
# net whose slow-corner arrival comes nearest the target: the mean arrival
# at the registers of the clock plus the memory's offset. No net lies above
# the first buffer under the clock gate or port that drives the memory, so
# the gating stays as synthesized and no gate drives a memory wire, and no
# pin may come earlier than the latest register less the memory window. No
# cell is added. Arrivals are nominal, without the variation of timing, as
# the clock check measures them.

# Offset of a macro instance, the first pattern of the schedule that its
# name matches without the escapes of the database
proc schedule_offset {name} {
    set plain [string map {\\ ""} $name]
    foreach {pattern offset} $::clock_schedule {
        if {[string match $pattern $plain]} { return $offset }
    }
    return ""
}

proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
}

proc clock_buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master in $::clock_buffers || $master eq $::clock_root_buffer} { return [$iterm getInst] }
        }
    }
    return ""
}

# Clock nets from the pin's own net up to the output of the first buffer
# under its clock gate or port, nearest first
proc schedule_candidates {net} {
    set nets [list $net]
    while {[set driver [clock_buffer_driver $net]] ne ""} {
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || [clock_buffer_driver $input] eq ""} break
        set net $input
        lappend nets $net
    }
    return $nets
}

# Mean and latest slow-corner arrival at the clock pins of the registers of
# a clock, clock gates and memories left out
proc register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell ref_name] eq $::clock_gate_master} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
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

unset_timing_derate
estimate_parasitics -placement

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
        lassign [register_arrivals $clock] mean latest
        set target [expr {$mean + $offset}]
        set earliest [expr {$latest - $clock_memory_window}]
        lassign [pin_arrival $iterm] before slew_before

        # Each candidate net is tried with the placement's wire estimate.
        # The offset gives the read its slack, so the pin takes the latest
        # net that is not later than the target, and only where no net
        # within the window is, the earliest of them.
        set tried {}
        set level 0
        foreach candidate [schedule_candidates $net] {
            $iterm disconnect
            $iterm connect $candidate
            estimate_parasitics -placement
            lassign [pin_arrival $iterm] arrival slew
            if {$slew <= $clock_schedule_slew && $arrival >= $earliest} {
                lappend tried [list $arrival $candidate $slew $level]
            }
            incr level
        }
        if {![llength $tried]} { lappend tried [list $before $net $slew_before 0] }
        set tried [lsort -real -index 0 $tried]
        set best [lindex $tried 0]
        foreach entry $tried {
            if {[lindex $entry 0] <= $target + $clock_schedule_late} { set best $entry }
        }
        lassign $best arrival chosen slew level
        $iterm disconnect
        $iterm connect $chosen
        if {$chosen ne $net} { remove_idle_buffers $net }
        estimate_parasitics -placement
        lappend schedule_rows [list $pin_name $offset $target $before $arrival $slew $level [$chosen getName]]
    }
}

# Register leaves after the moves, which load the higher nets
foreach clock {clk} {
    lassign [register_arrivals $clock] mean latest
    puts [format "Clock schedule: %s registers mean %.3f ns, latest %.3f ns, memory window from %.3f ns" \
              $clock $mean $latest [expr {$latest - $clock_memory_window}]]
}

# The flow's constraints again, variation included
guard_queries
read_sdc $sdc_file
release_queries
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Planned against built, nominal arrivals at the slow corner
puts [format "%-50s %7s %7s %7s %7s %6s %5s %s" "Clock schedule: pin" offset target before built slew up net]
foreach row $schedule_rows {
    lassign $row pin offset target before arrival slew level net
    puts [format "%-50s %7.3f %7.3f %7.3f %7.3f %6.3f %5d %s" "Clock schedule: $pin" $offset $target $before $arrival $slew $level $net]
}
