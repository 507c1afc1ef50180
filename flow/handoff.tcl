# ==============================================================================
# handoff.tcl    Abstract and timing views of the final block
# ==============================================================================

# One corner a session, as HANDOFF_CORNER says (slow, typ or fast): with
# several corners loaded, every timing view takes the slow clock-to-output
source flow/settings.tcl
set_thread_count $threads

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_CORNER)
set std_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set ram_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]

read_liberty $platform/lib/sg13g2_stdcell_${std_corner}.lib
foreach macro $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${ram_corner}.lib
}
read_db $build_dir/9_final.odb

# The hand-off SDC has no driving cells, which the timing model would count
# into every arc
set ::clock_tree_built 1
read_sdc $handoff_dir/vdec_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/vdec.spef

write_timing_model -library_name vdec_${view} $handoff_dir/vdec_${view}.lib
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/vdec.lef
}
