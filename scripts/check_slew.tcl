# ==============================================================================
# check_slew.tcl    Slew of every net at the slow corner
# ==============================================================================

source flow/settings.tcl

set limit $max_transition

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

# Both modes switch the same nets, so the functional constraints serve, with
# case analysis lifted from the test inputs
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Tied nets
# ------------------------------------------------------------------------------

# Nets held by tie cells, through buffers and inverters, never switch. They
# are left out and counted, because the timer still gives them a slew.
set tied [dict create]
set pending {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tied [$net getName]]} continue
    dict set tied [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# ------------------------------------------------------------------------------
# Slew at every pin
# ------------------------------------------------------------------------------

set checked 0
set skipped 0
set worst 0.0
set worst_pin ""
set faults {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    set net [get_nets -quiet -of_objects $pin]
    set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
    if {$db_net ne "NULL" && [dict exists $tied [$db_net getName]]} {
        incr skipped
        continue
    }
    incr checked
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend faults [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
}
foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    incr checked
    if {$slew > $limit} {
        lappend faults [format "%s %.3f ns" [get_full_name $port] $slew]
    }
}

if {!$checked} {
    puts "FAIL slew: no pin has a slew"
    exit 1
}
puts [format "check_slew: %d pins, worst %.3f ns at %s, limit %.2f ns, %d pins on tied nets left out" \
          $checked $worst $worst_pin $limit $skipped]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "FAIL slew: $fault" }
    if {[llength $faults] > 20} { puts "FAIL slew: [expr {[llength $faults] - 20}] more pins" }
    puts "check_slew: [llength $faults] pins over the limit"
    exit 1
}
puts "PASS slew"
