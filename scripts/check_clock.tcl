# ==============================================================================
# check_clock.tcl    Clock insertion delay, skew and hold buffer area
# ==============================================================================

source flow/settings.tcl

set passed 0
set failed 0

proc verdict {check faults} {
    global passed failed
    if {[llength $faults]} {
        foreach fault $faults { puts "FAIL $check: $fault" }
        incr failed
    } else {
        puts "PASS $check"
        incr passed
    }
}

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The tree's own delay is measured, without the variation margins of timing
unset_timing_derate

# Extracted wires on a routed design, else placement estimates. Timing
# sees the extraction only once it is read back as SPEF.
if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef_file $::env(FLOW_BUILD)/[file rootname [file tail [info script]]].spef
    write_spef $spef_file
    read_spef $spef_file
} else {
    set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock pins of registers and macros
# ------------------------------------------------------------------------------

# Clock gates are no sinks of the tree. Tied macro clock pins (BIST) carry
# no clock and drop out.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $clock_gate_master} continue
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins [dict create]
foreach cell [get_cells -quiet -filter "is_memory==1 || is_macro==1" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] 1
    }
}

set latencies [dict create]
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    if {[llength $clocks] > 1} {
        puts "FAIL pins: $name is reached by [llength $clocks] clocks"
        incr failed
        continue
    }
    dict lappend latencies [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $name]
}

# ------------------------------------------------------------------------------
# Insertion delay and skew of each clock
# ------------------------------------------------------------------------------

foreach clock {clk axi_aclk} {
    set faults {}
    if {![dict exists $latencies $clock]} {
        verdict "clock $clock" [list "no register or macro clock pin is reached"]
        continue
    }
    set ranked [lsort -real -index 0 [dict get $latencies $clock]]
    lassign [lindex $ranked 0] earliest earliest_pin
    lassign [lindex $ranked end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $ranked { lindex $entry 0 }]] / [llength $ranked]}]
    set skew [expr {$latest - $earliest}]
    if {$latest > $max_insertion_delay} {
        lappend faults [format "insertion delay %.3f ns at %s, over %.1f ns" $latest $latest_pin $max_insertion_delay]
    }
    if {$skew > $max_skew} {
        lappend faults [format "skew %.3f ns from %s to %s, over %.1f ns" $skew $earliest_pin $latest_pin $max_skew]
    }
    verdict "clock $clock" $faults
    puts [format "  %s: %d pins, insertion delay %.3f ns, mean %.3f ns, earliest %.3f ns, skew %.3f ns" \
              $clock [llength $ranked] $latest $mean $earliest $skew]
}

# Register leaves and memory clock pins apart, and each memory pin against
# the registers' mean, which is where a grade's clock schedule shows
foreach clock {clk axi_aclk} {
    if {![dict exists $latencies $clock]} continue
    set registers {}
    set memories {}
    foreach entry [dict get $latencies $clock] {
        if {[dict exists $macro_pins [lindex $entry 1]]} { lappend memories $entry } else { lappend registers $entry }
    }
    foreach {kind entries} [list registers $registers memories $memories] {
        if {![llength $entries]} continue
        set times [lsort -real [lmap entry $entries { lindex $entry 0 }]]
        puts [format "  %s %s: %d pins, earliest %.3f ns, mean %.3f ns, latest %.3f ns, spread %.3f ns" \
                  $clock $kind [llength $times] [lindex $times 0] \
                  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
                  [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    if {![llength $registers]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
    foreach entry [lsort -index 1 $memories] {
        lassign $entry time name
        puts [format "  %s memory pin %s: %.3f ns, %+.3f ns against the registers' mean" $clock $name $time [expr {$time - $mean}]]
    }

    # A grade with a clock schedule splits the skew limit: the register
    # leaves keep to their share, and each memory pin to its window below
    # the latest register leaf
    if {![info exists clock_register_share]} continue
    set faults {}
    set times [lsort -real [lmap entry $registers { lindex $entry 0 }]]
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    if {$spread > $clock_register_share} {
        lappend faults [format "register leaves spread over %.3f ns, over their share of %.2f ns" $spread $clock_register_share]
    }
    set earliest [expr {[lindex $times end] - $clock_memory_window}]
    foreach entry $memories {
        lassign $entry time name
        if {$time < $earliest} {
            lappend faults [format "memory pin %s at %.3f ns, earlier than the latest register leaf less %.2f ns (%.3f ns)" \
                                $name $time $clock_memory_window $earliest]
        }
    }
    verdict "clock shares $clock" $faults
}

# The AXI tree against the core tree's mean, over registers alone, as the
# port budgets count it
set means [dict create]
foreach clock {clk axi_aclk} {
    set times {}
    if {[dict exists $latencies $clock]} {
        foreach entry [dict get $latencies $clock] {
            lassign $entry time name
            if {![dict exists $macro_pins $name]} { lappend times $time }
        }
    }
    dict set means $clock [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : "none"}]
}
set faults {}
if {"none" in [dict values $means]} {
    lappend faults "a clock has no register"
} else {
    set gap [expr {[dict get $means axi_aclk] - [dict get $means clk]}]
    if {abs($gap) > $clock_pad_window} {
        lappend faults [format "axi_aclk mean %.3f ns against clk %.3f ns, %.3f ns apart, over %.1f ns" \
                            [dict get $means axi_aclk] [dict get $means clk] $gap $clock_pad_window]
    }
}
verdict "clock means" $faults

# ------------------------------------------------------------------------------
# Hold buffer area
# ------------------------------------------------------------------------------

# The flow renames the buffers of each hold repair hold_buffer_*, and the
# repair keeps its own name hold<N> for those that setup repair adds or that
# a stage leaves unnamed, the B-step ECO's among them. Fill cells are no
# cells of the logic.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(_buffer_\S+|\d+)$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
set faults {}
if {$share > $hold_area_limit} {
    lappend faults [format "%.2f%% of the cell area, over %.0f%%" [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
}
verdict "hold buffers" $faults
puts [format "  %d hold buffers, %.0f um2 of %.0f um2 of cells, %.2f%% (budget %.0f%%)" \
          $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_area_budget}]]

puts "check_clock: $passed passed, $failed failed"
if {$failed} { exit 1 }
