# ==============================================================================
# hash_paths.tcl    Worst paths through the patched hash, both corners
# ==============================================================================

set view_def $::env(REPORT_DEF)
source flow/load_def.tcl

set ::clock_tree_built 1
read_sdc constraints/vdec_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner slow $::env(REPORT_SPEF)_$corner.spef
read_spef -corner fast $::env(REPORT_SPEF)_$fast_corner.spef

# Output pins of the cells that the functional patch added
set names {}
set patch [open $::env(REPORT_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "cell"} { lappend names [lindex $fields 1] }
}
close $patch
set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
if {[llength $outputs] != [llength $names]} {
    error "hash_paths: [llength $outputs] outputs found for [llength $names] patch cells"
}

foreach {scene delay} {slow max fast max slow min fast min} {
    set paths [find_timing_paths -through $outputs -path_delay $delay -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "hash_paths: no $delay path through the patch at $scene" }
    puts [format "hash_paths: %s %s worst slack %.3f ns at %s" $scene \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
foreach {scene delay} {slow max fast min} {
    report_checks -through $outputs -path_delay $delay -scene $scene -format full_clock_expanded -fields {slew cap fanout}
}
