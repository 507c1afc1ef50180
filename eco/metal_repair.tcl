# ==============================================================================
# metal_repair.tcl    Spare repair of paths through the metal patch
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_BUILD)/patch.odb
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/metal_antennas.tcl
source eco/spare_wiring.tcl
foreach {check variable} {setup ECO_SETUP_UNCERTAINTY hold ECO_HOLD_UNCERTAINTY} {
    if {[info exists ::env($variable)]} {
        set_clock_uncertainty -$check $::env($variable) [all_clocks]
    }
}
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)
set final_dir $eco_dir/final
file mkdir $final_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_corner_parasitics $eco_dir/patch

# A spare is taken only this close to the pin it serves, since its nets
# load the path that it mends
set reach [expr {60 * $units}]

# ------------------------------------------------------------------------------
# Spares of the patch
# ------------------------------------------------------------------------------

set names {}
set table [open $::env(ECO_METAL)]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "use"} { lappend names [lindex $fields 1] }
}
close $table

# Outputs of the spares that carry logic, and inputs of the spare flops
set through {}
set flop_inputs {}
foreach name $names {
    set inst [$block findInst $name]
    set logic 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set logic 1
            }
        }
    }
    if {!$logic} continue
    if {[[$inst getMaster] isSequential]} { lappend flop_inputs [get_pins $name/D] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend through [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
}
puts "ECO: [llength $through] spare outputs carry the patch"

proc misses {delay scene} {
    global through flop_inputs
    set found [dict create]
    set paths [find_timing_paths -through $through -path_delay $delay -scene $scene \
                   -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $flop_inputs]} {
        lappend paths {*}[find_timing_paths -to $flop_inputs -path_delay $delay -scene $scene \
                              -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    }
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
    }
    return $found
}

set setup [misses max slow]
set hold [misses min fast]
dict for {pin slack} [misses min slow] {
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
}
puts "ECO: [dict size $setup] setup and [dict size $hold] hold endpoints miss through the patch"

# ------------------------------------------------------------------------------
# Free spares for the repair
# ------------------------------------------------------------------------------

# Hold: the buffers and delay cells beside the hold endpoints. Setup: the
# strong buffers of the logic groups and of the slew clusters.
set hold_free [free_spares $block {^spare_h\d+_(buf|dly)\d+$}]
set setup_free [free_spares $block {^spare_(g\d+_buf4|h\d+_buf4\d+)$}]

# Hold spares stand only beside the endpoints of least margin in the A
# step, so a strong buffer of a logic group a little further off serves
# where none is in reach
set hold_reach [expr {150 * $units}]
set used {}
set dirty [dict create]
set open {}
set count 0

# ------------------------------------------------------------------------------
# Hold: a spare buffer or delay cell ahead of the endpoint
# ------------------------------------------------------------------------------

foreach pin [dict keys $hold] {
    set slack [dict get $hold $pin]
    set iterm [endpoint_iterm $block $pin]
    lassign [iterm_center $iterm] x y
    set best [nearest_spare $hold_free $used $x $y $reach [list delay_spare [expr {$slack < -0.03}]]]
    if {$best eq ""} {
        set best [nearest_spare $setup_free $used $x $y $hold_reach any_spare]
    }
    if {$best eq ""} {
        lappend open [list hold $pin $slack "no free hold or buffer spare within reach"]
        continue
    }
    mark_dirty dirty [spare_ahead $block $best $iterm eco_metal_hold_$count]
    lappend used $best
    incr count
    puts "ECO: [$best getName] ([[$best getMaster] getName]) ahead of $pin, hold slack $slack"
}

# ------------------------------------------------------------------------------
# Setup: a strong buffer on the longest patch net of each missing path
# ------------------------------------------------------------------------------

proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set buffered [dict create]
dict for {pin slack} $setup {
    set path [lindex [find_timing_paths -to [get_pins $pin] -through $through -path_delay max -scene slow] 0]
    set longest ""
    set longest_span 0
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[lsearch -exact [lmap p $through {get_full_name $p}] [get_full_name $point_pin]] < 0} continue
        set net [[endpoint_iterm $block [get_full_name $point_pin]] getNet]
        if {[dict exists $buffered [$net getName]]} continue
        if {[span $net] > $longest_span} {
            set longest $net
            set longest_span [span $net]
        }
    }
    if {$longest eq ""} {
        puts "ECO: $pin, setup slack $slack, has only patch nets that a buffer drives already"
        continue
    }
    set driver ""
    foreach iterm [$longest getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [[$driver getInst] getLocation] x y
    set best [nearest_spare $setup_free $used $x $y $reach any_spare]
    if {$best eq ""} {
        lappend open [list setup $pin $slack "no free strong buffer spare within reach of [[$driver getInst] getName]"]
        continue
    }

    # The spare's input on the driver's net, its output on every load
    lassign [spare_pins $best] input output
    set tie [$input getNet]
    set loads [lmap iterm [$longest getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set strong [odb::dbNet_create $block eco_metal_setup_$count]
    foreach load $loads {
        $load disconnect
        $load connect $strong
    }
    $input disconnect
    $input connect $longest
    $output connect $strong
    mark_dirty dirty [list $longest $tie $strong]
    dict set buffered [$longest getName] 1
    dict set buffered [$strong getName] 1
    lappend used $best
    incr count
    puts "ECO: [$best getName] drives [$longest getName] ([expr {$longest_span / double($units)}] um) for $pin, setup slack $slack"
}
puts "ECO: repair used [llength $used] spares, [llength $open] misses left open"
report_open $open

# ------------------------------------------------------------------------------
# Route of the repaired nets alone
# ------------------------------------------------------------------------------

if {[dict size $dirty]} {
    clear_wires $dirty
    set open_clocks {}
    set clocks [open $eco_dir/open_clocks.txt]
    while {[gets $clocks name] >= 0} {
        if {$name ne ""} { lappend open_clocks $name }
    }
    close $clocks
    route_held $block {} 0 $eco_dir repair $open_clocks
    global_connect
    bridge_antennas $block [dict keys $dirty] $eco_dir
}
check_placement -verbose
check_routes $eco_dir final

set file [open $eco_dir/repair.tsv w]
puts $file "# Spares of the timing repair, written by eco/metal_repair.tcl"
foreach spare $used {
    puts $file "use\t[$spare getName]\t[[$spare getMaster] getName]"
}
foreach item $open {
    puts $file "open\t[join $item \t]"
}
close $file

write_db      $eco_dir/eco.odb
write_def     $final_dir/vdec.def
write_verilog $final_dir/vdec.v
