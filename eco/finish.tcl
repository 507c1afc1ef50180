# ==============================================================================
# finish.tcl    Fill, checks and views of a finished ECO
# ==============================================================================

proc finish_eco {eco_dir} {
    global fill_cells

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies 1
    check_antennas
    check_routes $eco_dir final

    file mkdir $eco_dir/final
    write_db      $eco_dir/eco.odb
    write_def     $eco_dir/final/vdec.def
    write_verilog $eco_dir/final/vdec.v
}
