# ==============================================================================
# macro_paths.tcl    Memory clock arrivals and worst paths by memory
# ==============================================================================

source flow/settings.tcl
source flow/reroute.tcl
set_thread_count $threads

# A layout's DEF and its extracted parasitics, timed with the given
# functional constraints at both corners, clear arcs left out as sign-off
# leaves them
set database    $::env(REPORT_DEF)
set parasitics  $::env(REPORT_SPEF)
set constraints $::env(REPORT_SDC)
set out_file    $::env(REPORT_OUT)

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $database

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set sta_preset_clear_arcs_enabled 0
read_corner_parasitics $parasitics
set_cmd_units -time ns -capacitance fF

# Slack, startpoint and endpoint of the worst path, read at once, since the
# timer drops its path objects at the next search
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} { return {none - -} }
    lset worst 0 [format %.3f [lindex $worst 0]]
    return $worst
}

# ------------------------------------------------------------------------------
# Registers' mean clock arrival
# ------------------------------------------------------------------------------

set times {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell ref_name] eq $clock_gate_master} continue
    lappend times [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "macro_paths: clk registers %d, mean arrival %.3f ns (slow, with variation)" [llength $times] $register_mean]

# ------------------------------------------------------------------------------
# Each memory: clock, reads, inputs
# ------------------------------------------------------------------------------

set out [open $out_file w]
puts $out [join {memory master clock_pin arrival offset read_setup read_end input_setup input_end input_hold_fast hold_end} "\t"]
foreach cell [lsort [lmap cell [get_cells -filter "is_memory==1" *] { get_full_name $cell }]] {
    set master [get_property [get_cells $cell] ref_name]
    set clock_pins [lmap pin [get_pins -of_objects [get_cells $cell] -filter "is_clock==1"] {
        expr {[llength [get_property $pin clocks]] ? $pin : [continue]}
    }]
    set clock_pin [lindex $clock_pins 0]
    set arrival [get_property $clock_pin arrival_max_rise]
    set inputs [lmap pin [get_pins -of_objects [get_cells $cell] -filter "direction==input"] {
        expr {[get_property $pin is_clock] ? [continue] : $pin}
    }]
    set read [worst_path -from [get_cells $cell] -path_delay max -scene slow]
    set input [worst_path -to $inputs -path_delay max -scene slow]
    set hold [worst_path -to $inputs -path_delay min -scene fast]
    set row [list $cell $master [get_full_name $clock_pin] [format %.3f $arrival] \
                 [format %+.3f [expr {$arrival - $register_mean}]] \
                 [lindex $read 0] [lindex $read 2] [lindex $input 0] [lindex $input 2] [lindex $hold 0] [lindex $hold 2]]
    puts $out [join $row "\t"]
    puts [format "macro_paths: %-42s clock %.3f (%+.3f)  read %7s  input %7s  hold fast %7s" \
              $cell $arrival [expr {$arrival - $register_mean}] [lindex $read 0] [lindex $input 0] [lindex $hold 0]]
}
close $out

# Worst setup at the slow corner and hold at the fast corner over all paths
foreach {scene delay} {slow max fast min} {
    lassign [worst_path -path_delay $delay -scene $scene] slack from to
    puts [format "macro_paths: worst %s at %s %s ns, %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack $from $to]
}

# Paths between the core and AXI domains, one core period apart
foreach {from to} {clk axi_aclk axi_aclk clk} {
    lassign [worst_path -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scene slow] slack start end
    lassign [worst_path -from [get_clocks $from] -to [get_clocks $to] -path_delay min -scene fast] hold
    puts [format "macro_paths: %s to %s setup %s ns at slow (%s to %s), hold %s ns at fast" $from $to $slack $start $end $hold]
}
