# ==============================================================================
# b_step.tcl    B step on spare cells, metal and via layers only
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/spare_wiring.tcl
read_sdc constraints/vdec_b.sdc
if {[info exists ::env(ECO_HOLD_UNCERTAINTY)] && $::env(ECO_HOLD_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
}
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)
set final_dir $eco_dir/final
file mkdir $final_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
read_corner_parasitics $::env(ECO_SPEF)

# A spare is taken only this close to the pin it serves, since its two nets
# load the path that it delays
set reach [expr {60 * $units}]

# The memory inputs have the largest hold checks of the block. Where a hold
# spare stands beside one, it is put ahead of any whose fast-corner slack
# under the B step's uncertainty is below the A step's worst hold slack, so
# that the industrial grade keeps the commercial grade's margin there. The
# limit itself needs only slack of zero.
set hold_guard 0.07

puts "A-step database against the B-step limits"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

with_output_to_variable report {
    report_checks -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $hold_guard -format end -digits 4
}
set hold {}
set guarded 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] - pin master - - slack]} continue
    set memory [string match RM_IHPSG13_* $master]
    if {$slack < 0} {
        lappend hold [list $pin $slack [expr {-$slack}]]
    } elseif {$memory} {
        lappend hold [list $pin $slack [expr {$hold_guard - $slack}]]
        incr guarded
    }
}
with_output_to_variable report {
    report_check_types -max_slew -violators -digits 4
}
set slew [regexp -all -line {\(VIOLATED\)$} $report]
puts "ECO: [expr {[llength $hold] - $guarded}] hold endpoints and $slew slew pins miss, $guarded memory inputs below $hold_guard ns"

# ------------------------------------------------------------------------------
# Hold misses on spare buffers
# ------------------------------------------------------------------------------

set free [free_spares $block {^spare_h\d+_(buf|dly)\d+$}]
puts "ECO: [llength $free] hold spares free"

set used {}
set dirty [dict create]
set open {}
set count 0
foreach miss [lsort -real -index 1 $hold] {
    lassign $miss pin slack deficit
    set iterm [endpoint_iterm $block $pin]
    lassign [iterm_center $iterm] x y

    # Nearest free spare, a delay cell where the shortfall is large, and the
    # other kind where none of that one is within reach
    set best ""
    foreach delay [expr {$deficit > 0.03 ? {1 0} : {0 1}}] {
        set best [nearest_spare $free $used $x $y $reach [list delay_spare $delay]]
        if {$best ne ""} break
    }
    if {$best eq ""} {
        if {$slack < 0} {
            lappend open [list $pin $slack "no free hold spare within reach"]
        } else {
            puts "ECO: $pin, slack $slack, meets the limit and has no free hold spare within reach"
        }
        continue
    }

    mark_dirty dirty [spare_ahead $block $best $iterm eco_b_net_$count]
    lappend used $best
    incr count
    puts "ECO: [$best getName] ([[$best getMaster] getName]) ahead of $pin, slack $slack"
}
puts "ECO: [llength $used] spares used, [llength $open] hold endpoints left open"
report_open $open
if {$slew > 0} {
    puts "ECO: open, $slew slew pins over the limit, for which the spares hold no fix"
}

# ------------------------------------------------------------------------------
# Route of the changed nets alone
# ------------------------------------------------------------------------------

# Cells and fill stay as they are. Every other route is held, clock nets
# and the grid included.
if {[dict size $dirty]} {
    clear_wires $dirty
    file delete $eco_dir/released.txt
    route_held $block {} 0 $eco_dir route
} else {
    close [open $eco_dir/released.txt w]
}
global_connect
check_placement -verbose
check_supplies 1
check_antennas
check_routes $eco_dir final

set file [open $eco_dir/used_spares.txt w]
foreach spare $used {
    puts $file "[$spare getName] [[$spare getMaster] getName]"
}
close $file

write_db      $eco_dir/eco.odb
write_def     $final_dir/vdec.def
write_verilog $final_dir/vdec.v
