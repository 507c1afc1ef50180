# ==============================================================================
# floorplan.tcl    Outline, macros, pins and power grid of the decoder
# ==============================================================================

set stage_input netlist
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cell area counts each flop at the size of its scan twin, which replaces it
# before placement
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
if {$fixed_floorplan eq ""} {
    set core_area   [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {round(sqrt($core_area * $aspect_ratio) / $row_height) * $row_height}]
    set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
} else {
    # A speed grade keeps the die of the A step, whatever its own netlist's area
    source flow/floorplan_ref.tcl
    lassign [ref_die $fixed_floorplan] ref_x0 ref_y0 ref_x1 ref_y1
    set core_width  [expr {($ref_x1 - $ref_x0) / double($dbu) - 2 * $margin_x}]
    set core_height [expr {($ref_y1 - $ref_y0) / double($dbu) - 2 * $margin_y}]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

source $macro_script
source flow/pins.tcl
if {$fixed_floorplan ne ""} {
    ref_check_macros $fixed_floorplan $macro_masters
    ref_apply_pins $fixed_floorplan
}
source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

check_macros
check_supplies 0

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
