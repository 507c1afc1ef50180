# ==============================================================================
# synth.tcl    Synthesis of the decoder with gatesyn
# ==============================================================================

# Words: output folder, constraints, thread count, sources
lassign $argv out_dir sdc_file threads
set sources [lrange $argv 3 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   slow_1p08V_125C
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The layout flow's views: the platform's copy where it has one, else the
# kit's. Standard cells come first, because the first library sets the units.
proc view {macro folder suffix} {
    global platform kit
    set file $platform/$folder/${macro}$suffix
    if {[file exists $file]} { return $file }
    return $kit/sg13g2_sram/$folder/${macro}$suffix
}

read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
# Memory Liberty from the kit: the platform's copies carry a unit slip in
# the output capacitance limit
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [view $macro lef .lef]
}

# Cells kept for later steps or never wanted in logic: pads, antenna diodes,
# fill and decap, hold delay cells, the bus keeper, tri-state drivers,
# latches, the plain clock gate and the scan flops, which the layout flow
# swaps in after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
              sg13g2_dlygate4sd* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names and are never merged or dropped as constant,
# which the register-by-register checks of sign-off rely on
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The trial synthesis of the lane count sets LANES from the environment
set parameters {}
if {[info exists ::env(SYNTH_LANES)]} {
    lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top vdec {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Register banks that share an enable of at least four bits get a clock
# gate in place of their feedback multiplexers. The gate's test enable is
# tied off here and joined to scan_en by the layout flow.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

synthesize -effort medium -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/vdec.synth.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
