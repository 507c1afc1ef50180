# ==============================================================================
# path_compare.tcl    Clock, wire and cell figures of one setup path
# ==============================================================================

source flow/settings.tcl
source flow/reroute.tcl
set_thread_count $threads

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Names in the SPEF and in the router's net lists escape brackets and dots
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

set database    $::env(COMPARE_DB)
set parasitics  $::env(COMPARE_SPEF)
set out_file    $::env(COMPARE_OUT)
set constraints [setting COMPARE_SDC $sdc_file]
set scene_name  [setting COMPARE_SCENE slow]
set from_name   [setting COMPARE_FROM ""]
set to_name     [setting COMPARE_TO ""]
set released_file [setting COMPARE_RELEASED ""]

# The flow times the clear and preset arcs of the flops as data launches.
# Sign-off does not, so a sign-off view needs COMPARE_RESET_ARCS=0 with the
# mode's own constraints.
set reset_arcs  [setting COMPARE_RESET_ARCS 1]

# ------------------------------------------------------------------------------
# Design and both corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}

# A DEF serves where the timer cannot read the router's database
if {[file extension $database] eq ".def"} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set sta_preset_clear_arcs_enabled $reset_arcs
read_corner_parasitics $parasitics
set_cmd_units -time ns -capacitance fF

set released [dict create]
if {$released_file ne ""} {
    set file [open $released_file]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} { dict set released [plain [string trim $line]] 1 }
    }
    close $file
}

proc release_state {name} {
    if {$::released_file eq ""} { return "-" }
    expr {[dict exists $::released $name] ? "yes" : "no"}
}

# ------------------------------------------------------------------------------
# Path
# ------------------------------------------------------------------------------

proc find_terminal {name} {
    foreach query {get_pins get_ports get_cells} {
        set found [$query -quiet $name]
        if {[llength $found]} { return $found }
    }
    error "path_compare: no pin, port or cell named $name"
}

set selection [list -path_delay max -scene $scene_name -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {$from_name ne ""} { lappend selection -from [find_terminal $from_name] }
if {$to_name ne ""} { lappend selection -to [find_terminal $to_name] }
set path_end [lindex [find_timing_paths {*}$selection] 0]
if {$path_end eq ""} { error "path_compare: no setup path at $scene_name for from '$from_name' to '$to_name'" }

# A later search may free the path found, so its figures are taken first
set slack [expr {[$path_end slack] * 1e9}]
set start [[[$path_end path] start_path] pin]
set start_pin [get_full_name $start]
set end [$path_end pin]
set end_pin [get_full_name $end]

# The report is limited to the startpoint's cell or port and the endpoint,
# so that it holds the one path found
if {$from_name ne ""} {
    set start_object [find_terminal $from_name]
} elseif {[$start is_top_level_port]} {
    set start_object [get_ports [get_full_name $start]]
} else {
    set start_object [$start instance]
}
set report_selection [list -path_delay max -scene $scene_name -from $start_object -to $end \
    -group_path_count 1 -endpoint_path_count 1]
set report_file ${out_file}.rpt
report_checks {*}$report_selection -format full_clock_expanded -fields {slew cap input_pin net fanout} -digits 4 > $report_file
set file [open $report_file]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Report lines
# ------------------------------------------------------------------------------

# Every line of the report is read into points of three sections: the launch
# clock and data path up to the data arrival, the capture clock, and the
# closing sums. A line of any other form stops the script.
set number {-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?}
set section launch
set points {}
set sums [dict create]
set state header
set group -
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {$state eq "header"} {
        if {[regexp {^Path Group: (\S+)$} $line -> group]} continue
        if {[regexp {^(Startpoint|Endpoint|Path Type|Corner):} $line] || [regexp {^\s+\(} $line]} continue
        if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} continue
        if {[regexp {^-+$} $line]} { set state body; continue }
        error "path_compare: unparsed report header line: $line"
    }
    if {[regexp {^-+$} $line]} continue
    if {![regexp "^\\s*((?:$number\\s+)*)(?:(\[v^\])\\s+)?(\\S.*)$" $line -> values edge description]} {
        error "path_compare: unparsed report line: $line"
    }
    set description [string trimright $description]
    set values [regexp -all -inline -- $number $values]

    # Net lines name the net of the driver just above
    if {[regexp {^(.*) \(net\)$} $description -> net]} {
        if {[llength $values] || ![llength $points] || [dict get [lindex $points end] kind] ne "driver"} {
            error "path_compare: net line without a driver: $line"
        }
        lset points end [dict replace [lindex $points end] net $net]
        continue
    }

    switch -regexp -matchvar match -- $description {
        {^clock (\S+) \((rise|fall) edge\)$} {
            if {[llength $values] != 2} { error "path_compare: unparsed clock edge line: $line" }
            dict set sums ${section}_edge [lindex $values 1]
            dict set sums ${section}_clock [lindex $match 1]
        }
        {^(clock source latency|clock network delay \(\w+\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library setup time|clock gating setup time|library recovery time|time borrowed from endpoint)$} {
            if {[llength $values] != 2} { error "path_compare: unparsed line: $line" }
            set key [string map {" " _ ( "" ) ""} [lindex $match 1]]
            if {[string match clock_source* $key] || [string match clock_network* $key]} { set key ${section}_$key }
            dict set sums $key [lindex $values 0]
        }
        {^data arrival time$} {
            if {[llength $values] == 1 && $section eq "launch"} {
                dict set sums data_arrival [lindex $values 0]
                set section capture
            } elseif {[llength $values] != 1} {
                error "path_compare: unparsed line: $line"
            }
        }
        {^data required time$} {
            if {[llength $values] != 1} { error "path_compare: unparsed line: $line" }
            dict set sums data_required [lindex $values 0]
            set section sums
        }
        {^slack \((MET|VIOLATED)\)$} {
            if {[llength $values] != 1} { error "path_compare: unparsed line: $line" }
            dict set sums slack [lindex $values 0]
        }
        {^(\S+) \((\S+)\)$} {
            lassign $match - pin cell
            if {[llength $values] == 5} {
                lassign $values fanout cap slew delay arrival
                lappend points [dict create kind driver section $section pin $pin cell $cell edge $edge \
                    fanout $fanout cap $cap slew $slew delay $delay arrival $arrival net -]
            } elseif {[llength $values] == 3} {
                lassign $values slew delay arrival
                lappend points [dict create kind load section $section pin $pin cell $cell edge $edge \
                    slew $slew delay $delay arrival $arrival]
            } else {
                error "path_compare: unparsed pin line: $line"
            }
        }
        default {
            error "path_compare: unparsed report line: $line"
        }
    }
}
foreach key {data_arrival data_required slack launch_edge capture_edge} {
    if {![dict exists $sums $key]} { error "path_compare: the report gives no $key" }
}

# The report must describe the path that was found
if {abs($slack - [dict get $sums slack]) > 0.0002} {
    error "path_compare: report slack [dict get $sums slack] differs from the path's $slack"
}

# Points before the data start are the launch clock, its last one the
# startpoint's clock pin
set start_index -1
set end_index -1
for {set i 0} {$i < [llength $points]} {incr i} {
    set point [lindex $points $i]
    if {[dict get $point section] ne "launch"} continue
    if {$start_index < 0 && [dict get $point pin] eq $start_pin} { set start_index $i }
    if {[dict get $point pin] eq $end_pin} { set end_index $i }
}
if {$start_index < 0 || $end_index < 0} { error "path_compare: startpoint $start_pin or endpoint $end_pin missing from the report" }
for {set i 0} {$i < [llength $points]} {incr i} {
    if {[dict get [lindex $points $i] section] eq "launch" && $i >= $start_index} {
        lset points $i [dict replace [lindex $points $i] section data]
    }
}

proc clock_pin_arrival {points section} {
    set last {}
    foreach point $points {
        if {[dict get $point section] eq $section} { set last $point }
    }
    if {$last eq "" || [dict get $last kind] ne "load"} { return [list - -] }
    list [dict get $last pin] [dict get $last arrival]
}
lassign [clock_pin_arrival $points launch] launch_pin launch_arrival
lassign [clock_pin_arrival $points capture] capture_pin capture_arrival

# ------------------------------------------------------------------------------
# Nets of the path
# ------------------------------------------------------------------------------

# One record per driven net: the driver's cell delay, and the wire delay to
# the next pin on the path
set nets {}
for {set i 0} {$i < [llength $points]} {incr i} {
    set point [lindex $points $i]
    if {[dict get $point kind] ne "driver"} continue
    set load [lindex $points [expr {$i + 1}]]
    if {$load eq "" || [dict get $load kind] ne "load"} {
        error "path_compare: driver [dict get $point pin] has no load pin after it"
    }
    if {[dict get $point net] eq "-"} { error "path_compare: driver [dict get $point pin] has no net line" }
    lappend nets [dict replace $point load [dict get $load pin] wire_delay [dict get $load delay]]
}

# ------------------------------------------------------------------------------
# Parasitics of the path nets
# ------------------------------------------------------------------------------

# Coupling capacitors name the far node by net node (*net:index), by
# instance pin (*instance:pin) or by port, so every net's connections are
# kept to find the neighbour that each capacitor ties to
proc read_spef_nets {path names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set ids [dict create]
    set net_of_pin [dict create]
    set found [dict create]
    set c_scale ""
    set r_scale ""
    set current ""
    set mode ""
    set couplings [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [regexp -all -inline {\S+} $line]
        if {![llength $line]} continue
        set first [lindex $line 0]
        switch -exact -- $first {
            *C_UNIT {
                lassign $line - value unit
                set c_scale [expr {$value * [dict get {PF 1000.0 FF 1.0 NF 1e6} [string toupper $unit]]}]
            }
            *R_UNIT {
                lassign $line - value unit
                set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
            }
            *D_NET {
                set current [lindex $line 1]
                set mode ""
                if {[dict exists $ids $current] && [dict exists $wanted [dict get $ids $current]]} {
                    dict set found $current [dict create total [lindex $line 2] ground 0.0 resistance 0.0]
                    dict set couplings $current {}
                }
            }
            *CONN - *CAP - *RES {
                set mode $first
            }
            *END {
                set current ""
                set mode ""
            }
            *P - *I {
                if {$mode eq "*CONN"} {
                    set pin [lindex $line 1]
                    if {$first eq "*P"} { set pin [plain $pin] }
                    dict set net_of_pin $pin $current
                }
            }
            default {
                if {$current eq ""} {
                    if {[regexp {^\*(\d+)$} $first -> -] && [llength $line] == 2} {
                        dict set ids $first [plain [lindex $line 1]]
                    }
                    continue
                }
                if {![dict exists $found $current]} continue
                if {$mode eq "*CAP" && [llength $line] == 3} {
                    dict set found $current ground [expr {[dict get $found $current ground] + [lindex $line 2]}]
                } elseif {$mode eq "*CAP" && [llength $line] == 4} {
                    dict lappend couplings $current [lrange $line 1 3]
                } elseif {$mode eq "*RES" && [llength $line] == 4} {
                    dict set found $current resistance [expr {[dict get $found $current resistance] + [lindex $line 3]}]
                } else {
                    error "path_compare: unparsed SPEF line in net [dict get $ids $current]: $line"
                }
            }
        }
    }
    close $file
    if {$c_scale eq "" || $r_scale eq ""} { error "path_compare: $path has no *C_UNIT or *R_UNIT line" }

    set result [dict create]
    dict for {id figures} $found {
        set neighbours [dict create]
        set coupling 0.0
        foreach item [dict get $couplings $id] {
            lassign $item node_a node_b value
            set net_a [spef_node_net $node_a $net_of_pin]
            set net_b [spef_node_net $node_b $net_of_pin]
            if {$net_a eq $id} {
                set other $net_b
            } elseif {$net_b eq $id} {
                set other $net_a
            } else {
                error "path_compare: coupling $node_a $node_b is not on net [dict get $ids $id]"
            }
            set other [dict get $ids $other]
            set coupling [expr {$coupling + $value}]
            if {![dict exists $neighbours $other]} { dict set neighbours $other 0.0 }
            dict set neighbours $other [expr {[dict get $neighbours $other] + $value * $c_scale}]
        }
        dict set result [dict get $ids $id] [dict create \
            total      [expr {[dict get $figures total] * $c_scale}] \
            ground     [expr {[dict get $figures ground] * $c_scale}] \
            coupling   [expr {$coupling * $c_scale}] \
            resistance [expr {[dict get $figures resistance] * $r_scale}] \
            neighbours $neighbours]
    }
    return $result
}

proc spef_node_net {node net_of_pin} {
    if {[regexp {^(\*\d+):(\d+)$} $node -> net]} { return $net }
    if {[regexp {^\*\d+$} $node]} { return $node }
    set pin [expr {[string index $node 0] eq "*" ? $node : [plain $node]}]
    if {[dict exists $net_of_pin $pin]} { return [dict get $net_of_pin $pin] }
    error "path_compare: SPEF node $node belongs to no net"
}

set net_names [lsort -unique [lmap record $nets { dict get $record net }]]
set spef_file ${parasitics}_${corner}.spef
if {$scene_name eq "fast"} { set spef_file ${parasitics}_${fast_corner}.spef }
set spef [read_spef_nets $spef_file $net_names]
foreach name $net_names {
    if {![dict exists $spef $name]} { error "path_compare: $spef_file has no parasitics for net $name" }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc fmt {value} {
    if {$value eq "-"} { return - }
    format %.4f $value
}

set scene [sta::find_scene $scene_name]
set out [open $out_file w]
puts $out "# path_compare: figures in ns, fF and ohm"
puts $out "layout\t$database"
puts $out "parasitics\t$spef_file"
puts $out "constraints\t$constraints"
puts $out "reset_arcs\t$reset_arcs"
puts $out "released_list\t[expr {$released_file eq "" ? "-" : $released_file}]"
puts $out "scene\t$scene_name"
puts $out "startpoint\t$start_pin"
puts $out "endpoint\t$end_pin"
puts $out "group\t$group"
puts $out "slack\t[fmt $slack]"
puts $out "data_arrival\t[fmt [dict get $sums data_arrival]]"
puts $out "data_required\t[fmt [dict get $sums data_required]]"
puts $out "launch_edge\t[fmt [dict get $sums launch_edge]]"
puts $out "capture_edge\t[fmt [dict get $sums capture_edge]]"
puts $out "launch_clock_pin\t$launch_pin"
puts $out "launch_clock_arrival\t[fmt $launch_arrival]"
puts $out "capture_clock_pin\t$capture_pin"
puts $out "capture_clock_arrival\t[fmt $capture_arrival]"
foreach key {clock_uncertainty clock_reconvergence_pessimism library_setup_time clock_gating_setup_time
             library_recovery_time input_external_delay output_external_delay} {
    if {[dict exists $sums $key]} { puts $out "$key\t[fmt [dict get $sums $key]]" }
}

puts $out "# columns\tpoint\tsection\tpin\tcell\tedge\tslew\tdelay\tarrival"
foreach point $points {
    puts $out [join [list point [dict get $point section] [dict get $point pin] [dict get $point cell] \
        [dict get $point edge] [fmt [dict get $point slew]] [fmt [dict get $point delay]] [fmt [dict get $point arrival]]] "\t"]
}

puts $out "# columns\tnet\tsection\tnet\tdriver\tcell\tfanout\tcap\tpin_cap\twire_cap\tdriver_delay\twire_delay\tarrival\tspef_total\tspef_ground\tspef_coupling\tresistance\treleased"
foreach record $nets {
    set name [dict get $record net]
    set sta_net [get_nets -quiet $name]
    if {![llength $sta_net]} { error "path_compare: the timer has no net $name" }
    set parasitic [dict get $spef $name]
    puts $out [join [list net [dict get $record section] $name [dict get $record pin] [dict get $record cell] \
        [dict get $record fanout] [fmt [dict get $record cap]] \
        [fmt [expr {[$sta_net pin_capacitance $scene max] * 1e15}]] \
        [fmt [expr {[$sta_net wire_capacitance $scene max] * 1e15}]] \
        [fmt [dict get $record delay]] [fmt [dict get $record wire_delay]] [fmt [dict get $record arrival]] \
        [fmt [dict get $parasitic total]] [fmt [dict get $parasitic ground]] [fmt [dict get $parasitic coupling]] \
        [format %.1f [dict get $parasitic resistance]] [release_state $name]] "\t"]
}

puts $out "# columns\tcoupling\tnet\tneighbour\tcap\treleased"
foreach name $net_names {
    set neighbours [dict get $spef $name neighbours]
    foreach neighbour [lsort [dict keys $neighbours]] {
        set value [dict get $neighbours $neighbour]
        if {$value == 0.0} continue
        puts $out [join [list coupling $name $neighbour [fmt $value] [release_state $neighbour]] "\t"]
    }
}
close $out

puts [format "path_compare: %s -> %s slack %.4f ns, launch clock %s ns, capture clock %s ns, %d nets, written to %s" \
    $start_pin $end_pin $slack [fmt $launch_arrival] [fmt $capture_arrival] [llength $nets] $out_file]
