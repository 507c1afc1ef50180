# ==============================================================================
# finish.tcl    Fill, final views and stream setup
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/8_1_route_repair.odb
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

set final_dir $build_dir/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1
check_antennas

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Database and DEF go out ahead of extraction, which drops the router's
# patches
write_db      $build_dir/9_final.odb
write_def     $build_dir/9_final.def
write_verilog $build_dir/9_final.v
write_def     $final_dir/vdec.def
write_verilog $final_dir/vdec.v

# ------------------------------------------------------------------------------
# Stream setup
# ------------------------------------------------------------------------------

# KLayout finds the LEF files of a .lyt relative to the DEF, so the stream
# gets a copy of the platform's technology file with absolute paths
set source [open $platform/sg13g2.lyt]
set technology [read $source]
close $source
set lef_list [join [lmap lef $lef_files { format "<lef-files>%s</lef-files>" [file normalize $lef] }] ""]
set technology [string map [list \
    "<lef-files></lef-files>" $lef_list \
    "<map-file>sg13g2.map</map-file>" "<map-file>$platform/sg13g2.map</map-file>" \
    "<layer-properties_file>sg13g2.lyp</layer-properties_file>" "<layer-properties_file>$platform/sg13g2.lyp</layer-properties_file>" \
    "<read-lef-with-def>true</read-lef-with-def>" "<read-lef-with-def>false</read-lef-with-def>"] $technology]
set target [open $final_dir/sg13g2.lyt w]
puts -nonewline $target $technology
close $target

# Cell layouts from the kit: standard cells and every memory in use
set cells [open $final_dir/cells.txt w]
puts $cells $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach macro $macro_masters {
    puts $cells $kit/sg13g2_sram/gds/${macro}.gds
}
close $cells
