# ==============================================================================
# check_reset_timing.tcl    Timed reset assertion at both corners
# ==============================================================================

# The resets assert on a clock edge, at the registered copy of each region,
# so what a reset clears must settle within the cycle wherever a memory, a
# clock gate, a port or the other domain reads it. The timer leaves the
# clear arcs of flops untimed by default, and sign-off with it, so this
# check turns them on and times the paths from each region's copy.
set view_def $::env(CHECK_DEF)
source flow/load_def.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set sta_preset_clear_arcs_enabled 1
read_sdc constraints/vdec_reset_assert.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef_file $::env(FLOW_BUILD)/check_reset_timing.spef
    write_spef $spef_file
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
} else {
    set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Paths from the synchronizers
# ------------------------------------------------------------------------------

# One registered copy a region drives the clears: seven in the core domain at
# two lanes (spine, two lanes, two set controllers, LM unit, lattice) and one
# in the AXI domain
set starts {}
foreach {pattern count} {g_core_reset*u_copy.copy*/CLK 7 u_axi_reset_copy.copy*/CLK 1} {
    set found [get_pins -quiet $pattern]
    if {[llength $found] != $count} {
        error "check_reset_timing: [llength $found] reset copies match $pattern, expected $count"
    }
    lappend starts {*}$found
}

set faults 0
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -from $starts -path_delay $delay -scene $corner -group_path_count 1]
        if {![llength $paths]} {
            error "check_reset_timing: no $label path from the synchronizers at $corner"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts [format "check_reset_timing: %s %s worst slack %.3f ns at %s" $corner $label $slack $endpoint]
        if {$slack < 0} {
            report_checks -from $starts -path_delay $delay -scene $corner -format full_clock_expanded
            incr faults
        }
    }
}

if {$faults} {
    puts "FAIL reset timing: $faults of 4 checks below zero slack"
    exit 1
}
puts "PASS reset timing"
