# ==============================================================================
# metal_paths.tcl    Worst paths through the spares of the metal ECO
# ==============================================================================

set view_def $::env(REPORT_DEF)
source flow/load_def.tcl
set_thread_count $threads

set ::clock_tree_built 1
read_sdc constraints/vdec_func.sdc
foreach {check variable} {setup REPORT_SETUP_UNCERTAINTY hold REPORT_HOLD_UNCERTAINTY} {
    if {[info exists ::env($variable)]} {
        set_clock_uncertainty -$check $::env($variable) [all_clocks]
    }
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner slow $::env(REPORT_SPEF)_$corner.spef
read_spef -corner fast $::env(REPORT_SPEF)_$fast_corner.spef
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spares of the patch and of its repair
# ------------------------------------------------------------------------------

# A spare whose inputs all stay on tie nets gives a constant, which no path
# crosses: it is left out
proc tied {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

set names {}
foreach file [list $::env(REPORT_METAL) $::env(REPORT_REPAIR)] {
    set table [open $file]
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "use"} { lappend names [lindex $fields 1] }
    }
    close $table
}

# The database marks no master as sequential in OpenROAD, so the spare
# flops are found among the timer's register data pins
set register_data [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_data [get_full_name $pin] 1
}

set through {}
set flops {}
set constants 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal_paths: spare $name is not in the layout" }
    if {[tied $inst]} {
        incr constants
        continue
    }
    if {[dict exists $register_data $name/D]} { lappend flops $name/D }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend through [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
}
if {![llength $through]} { error "metal_paths: no spare of the patch drives a net" }
puts "metal_paths: [llength $through] spare outputs and [llength $flops] spare flop inputs, $constants constant spares left out"

# ------------------------------------------------------------------------------
# Worst paths and misses
# ------------------------------------------------------------------------------

# Slack and endpoint of each path are read at once, because reading the
# paths of one search after the next one crashed the timer
proc path_list {args} {
    set found {}
    foreach path [find_timing_paths {*}$args] {
        lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return $found
}

proc patch_paths {delay scene count slack_max} {
    global through flops
    set options [list -path_delay $delay -scene $scene -group_path_count $count -endpoint_path_count 1 \
                     -slack_max $slack_max]
    set paths [path_list -through $through {*}$options]
    if {[llength $flops]} {
        lappend paths {*}[path_list -to [get_pins $flops] {*}$options]
    }
    return [lsort -real -index 0 $paths]
}

set misses 0
foreach {scene delay} {slow max fast max slow min fast min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [patch_paths $delay $scene 1 1e30]
    if {![llength $paths]} { error "metal_paths: no $check path through the patch at $scene" }
    lassign [lindex $paths 0] slack endpoint
    puts [format "metal_paths: %s %s worst slack %.3f ns at %s" $scene $check $slack $endpoint]
    foreach path [patch_paths $delay $scene 1000 0] {
        lassign $path slack endpoint
        if {$slack >= 0} continue
        puts [format "FAIL metal_paths: %s %s miss %.3f ns at %s" $scene $check $slack $endpoint]
        incr misses
    }
}

foreach {scene delay} {slow max fast min} {
    report_checks -through $through -path_delay $delay -scene $scene -format full_clock_expanded -fields {slew cap fanout}
}
if {[llength $flops]} {
    report_checks -to [get_pins $flops] -path_delay min_max -scene slow -format full_clock_expanded
}
if {$misses} {
    error "metal_paths: $misses paths through the patch miss"
}
