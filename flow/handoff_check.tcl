# ==============================================================================
# handoff_check.tcl    Hand-off SDC read back with netlist and SPEF
# ==============================================================================

source flow/handoff.tcl
source flow/checks.tcl

set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set sdc_file $::env(HANDOFF_CHECK_SDC)
set faults   {}

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------

# Commands and queries that a plain SDC of this block may hold. Braced words
# are names, and may contain brackets and dollar signs.
set sdc_commands {
    current_design create_clock set_clock_uncertainty set_propagated_clock
    set_input_delay set_output_delay set_max_delay set_false_path
    set_case_analysis set_timing_derate set_load set_driving_cell
    set_max_transition
}
set sdc_queries {get_ports get_pins get_clocks list current_design}

set source [open $sdc_file]
set sdc_text [read $source]
close $source

set command ""
set line_number 0
foreach line [split $sdc_text "\n"] {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} continue
    set bare [regsub -all {\{[^{}]*\}} [string trim $command] {{}}]
    set command ""
    if {$bare eq "" || [string index $bare 0] eq "#"} continue

    set name [lindex [regexp -inline {^\S+} $bare] 0]
    if {$name ni $sdc_commands} {
        lappend faults "line $line_number: $name is no plain SDC command"
    }
    foreach {match query} [regexp -all -inline {\[([^\s\]]+)} $bare] {
        if {$query ni $sdc_queries} {
            lappend faults "line $line_number: \[$query\] is no query of a port, pin or clock"
        }
    }
    if {[string first "\$" $bare] >= 0} {
        lappend faults "line $line_number: variable outside a name"
    }
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------

# One corner, as a timing tool of the chip may load it
read_corner_libraries $corner
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $handoff_dir/vdec.v
link_design vdec
read_spef $handoff_dir/vdec_${corner}.spef

guard_queries
read_sdc $sdc_file
release_queries

# Every net that drives a load has parasitics. Memory outputs that drive
# nothing have no wire, so the report lists them too.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listing ""
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        puts $line
        set listing $partial
        if {$partial ne "" && $count} { lappend faults "parasitics: $line" }
        continue
    }
    set name [string trim $line]
    if {$listing ne "" || $name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend faults "parasitics: none for $name" }
}

# Pins named by the constraints belong to leaf cells
foreach {match name} [regexp -all -inline {get_pins \{([^{}]*)\}} $sdc_text] {
    foreach pin [get_pins $name] {
        if {[get_property [get_property $pin instance] is_hierarchical]} {
            lappend faults "$name is a pin of a module"
        }
    }
}

# ------------------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------------------

# Written back, the constraints must come out as they went in: a constraint
# that was dropped or changed on the way shows as a difference
set written $handoff_logs/[file rootname [file tail $sdc_file]]_${corner}_read.sdc
write_sdc $written
set original [lsearch -all -inline -not -glob [split $sdc_text "\n"] "#*"]
set source [open $written]
set copy [lsearch -all -inline -not -glob [split [drop_driving_libraries [read $source]] "\n"] "#*"]
close $source
if {$original ne $copy} {
    set shown 0
    foreach line $original {
        if {$line ni $copy && [incr shown] <= 10} { lappend faults "not applied: $line" }
    }
    foreach line $copy {
        if {$line ni $original && [incr shown] <= 20} { lappend faults "applied but not written: $line" }
    }
    if {!$shown} { lappend faults "constraints come back in another order" }
}

# check_setup may list only what the project's constraints leave on the
# routed database
with_output_to_variable text {check_setup -verbose}
set found [lsort -unique [lsearch -all -inline -regexp [split $text "\n"] {\S}]]
set source [open $handoff_logs/check_setup_${mode}.txt]
set expected [lsearch -all -inline -regexp [split [read $source] "\n"] {\S}]
close $source
foreach line $found {
    if {$line ni $expected} { lappend faults "check_setup: $line" }
}
foreach line $expected {
    if {$line ni $found} { lappend faults "check_setup no longer lists: $line" }
}

# Slack as on the routed database with the project's constraints
set source [open $handoff_logs/slack_${mode}.txt]
set expected [lsearch -all -inline -glob [split [read $source] "\n"] "$corner *"]
close $source
foreach line $expected {
    lassign $line name side slack
    set found [format %.4f [worst_slack -$side]]
    if {$found != $slack} {
        lappend faults "worst $side slack: $found ns, $slack ns on the routed database"
    }
}
if {[llength $expected] != 2} {
    lappend faults "slack_${mode}.txt has no figures for $corner"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {[llength $faults]} {
    puts [join $faults "\n"]
    error "FAIL handoff SDC $sdc_file at $corner: [llength $faults] faults"
}
puts "PASS handoff SDC $sdc_file at $corner: plain, every constraint applied, check_setup and slack as on the routed database"
