# ==============================================================================
# spare_sites.tcl    Endpoints and nets that get hold and slew spares
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(SPARE_START)
source flow/load_corners.tcl
source flow/reroute.tcl
read_sdc constraints/vdec_b.sdc
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(SPARE_SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_SITES) w]

proc pin_place {name} {
    global block
    if {![regexp {^(.*)/([^/]+)$} $name - inst_name pin_name]} { error "no instance pin: $name" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set macro [[$inst getMaster] isBlock]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $macro]
}

# Hold endpoints with the least margin at the fast corner, at the B-step
# uncertainty
with_output_to_variable report {
    report_checks -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1 -format end -digits 4
}
set hold 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] - pin required arrival slack]} continue
    lassign [pin_place $pin] x y macro
    puts $out "hold\t$pin\t$slack\t$x\t$y\t$macro"
    incr hold
}
if {$hold == 0} {
    puts [join [lrange [split $report "\n"] 0 20] "\n"]
    error "no hold endpoint read from the timer's report"
}

# Pins with the highest transition at the slow corner
set_max_transition 0.45 [current_design]
with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
}
puts [join [lrange [split $report "\n"] 0 12] "\n"]
set slew 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] - pin limit value slack]} continue
    lassign [pin_place $pin] x y macro
    puts $out "slew\t$pin\t$value\t$x\t$y\t$macro"
    incr slew
}
close $out
puts "Spare sites: $hold hold endpoints, $slew pins of high transition"
