# ==============================================================================
# pins.tcl    Port placement by interface edge
# ==============================================================================

set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Clock and reset corner
# ------------------------------------------------------------------------------

# Clocks and resets side by side on the south edge next to the southwest
# corner, where the clock root sits
set corner_pins {clk axi_aclk rst_n axi_aresetn}
set pin_x [expr {round(($core_x0 + $clock_pin_offset) / 0.48) * 0.48}]
foreach port $corner_pins {
    place_pin -pin_name $port -layer $pin_ver_layer -location [list $pin_x 0] -force_to_die_boundary
    set pin_x [expr {$pin_x + 9.6}]
}

# ------------------------------------------------------------------------------
# Edge spans that macros close
# ------------------------------------------------------------------------------

# A macro that lies near an edge blocks the layers that would reach a pin
# there, so its span, widened by the halo, stays free of pins
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {[$box yMin] / double($dbu) < $pin_clearance} {
        lappend excluded -exclude [format "bottom:%.2f-%.2f" [expr {max($x0, 0)}] [expr {min($x1, $die_x1)}]]
    }
    if {$die_y1 - [$box yMax] / double($dbu) < $pin_clearance} {
        lappend excluded -exclude [format "top:%.2f-%.2f" [expr {max($x0, 0)}] [expr {min($x1, $die_x1)}]]
    }
    if {[$box xMin] / double($dbu) < $pin_clearance} {
        lappend excluded -exclude [format "left:%.2f-%.2f" [expr {max($y0, 0)}] [expr {min($y1, $die_y1)}]]
    }
    if {$die_x1 - [$box xMax] / double($dbu) < $pin_clearance} {
        lappend excluded -exclude [format "right:%.2f-%.2f" [expr {max($y0, 0)}] [expr {min($y1, $die_y1)}]]
    }
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Score stream, lattice stream and AXI4-Lite on the edges of the settings,
# over the spans that the macro placement leaves them
set score_ports [get_ports {score_valid score_ready score_data[*] score_last}]
set_io_pin_constraint -pin_names $score_ports \
    -region [format "%s:%.2f-%.2f" [dict get $pin_sides score] {*}$score_span]

set host_ports [get_ports {lat_valid lat_ready lat_data[*] lat_last
                           axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_io_pin_constraint -pin_names $host_ports \
    -region [format "%s:%.2f-%.2f" [dict get $pin_sides host] {*}$host_span]

# Test ports on the south edge, east of the clock and reset pins
set test_ports [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set test_x0 [expr {$pin_x + 20}]
set_io_pin_constraint -pin_names $test_ports -region [format "bottom:%.2f-%.2f" $test_x0 $test_x1]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 10 {*}$excluded
