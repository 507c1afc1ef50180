# ==============================================================================
# capture.tcl    Read capture flops in front of the SRAM pins
# ==============================================================================

# Every SRAM output drives one capture flop, and the slow-corner access leaves
# under 1 ns of the cycle, while the output pins may load only 64 fF. The
# flops are therefore fixed in rows just outside the halo of the pin edge,
# each as near its pin as packing allows, before global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]

# Orientation of the row at a height, or "" where no row starts there
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return [$row getOrient] }
    }
    return ""
}

set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_step  [$site getWidth]
set placed 0

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_north [expr {[$macro getOrient] eq "MX"}]

    # The capture flop of each output pin, by the pin's position
    set captures {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro || ![regexp {^sg13g2_s?dfrbp} [[$flop getMaster] getName]]} continue
            lappend captures [list $pin_x $flop]
        }
    }
    if {![llength $captures]} continue

    # Rows outward from the halo, first the one next to it
    set core_y0 [[$block getCoreArea] yMin]
    if {$pins_north} {
        set first_y [expr {$core_y0 + int(ceil(([$box yMax] + $halo - $core_y0) / double($row_height))) * $row_height}]
        set step $row_height
    } else {
        set first_y [expr {$core_y0 + int(floor(([$box yMin] - $halo - $core_y0) / double($row_height))) * $row_height - $row_height}]
        set step [expr {-$row_height}]
    }

    # Packed left to right in pin order, a new row where the macro ends
    set core_x0 [[$block getCoreArea] xMin]
    set row 0
    set cursor [$box xMin]
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {$core_x0 + (($pin_x - $width / 2 - $core_x0) / $site_step) * $site_step}]
        if {$x < $cursor} { set x $cursor }
        if {$x + $width > [$box xMax]} {
            incr row
            set cursor [$box xMin]
            set x [expr {$core_x0 + (($pin_x - $width / 2 - $core_x0) / $site_step) * $site_step}]
            if {$x < $cursor} { set x $cursor }
        }
        set y [expr {$first_y + $row * $step}]
        set orient [row_orient $y]
        if {$orient eq ""} { error "no row at [expr {$y / double($dbu)}] um for [$flop getName]" }
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set cursor [expr {$x + $width}]
        incr placed
    }
}
puts "Capture flops fixed in front of their SRAM pins: $placed"
