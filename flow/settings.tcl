# ==============================================================================
# settings.tcl    Layout flow settings of the decoder
# ==============================================================================

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir   $::env(FLOW_BUILD)
set sdc_file    constraints/vdec_flow.sdc
set func_sdc    constraints/vdec_func.sdc
set corner      slow_1p08V_125C
set threads     $::env(FLOW_THREADS)

set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Cell and technology views of the flow platform, as sign-off reads them, and
# the macros' Liberty from the kit. The platform's copies of the memory
# Liberty give the output pins a capacitance limit of 6.4e-14 pF, a unit
# slip for the kit's 0.064 pF, which no wire meets.
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set lib_files [list $platform/lib/sg13g2_stdcell_${corner}.lib]
foreach macro $macro_masters {
    set lef $platform/lef/${macro}.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/${macro}.lef }
    lappend lef_files $lef
    lappend lib_files $kit/sg13g2_sram/lib/${macro}_${corner}.lib
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site             CoreSite
set utilization      0.52
set aspect_ratio     0.5
set core_margin      10.0
set macro_halo       20.0
set macro_gap        10.0
set min_channel      120.0
set min_spine        300.0
set macro_script     flow/macros.tcl

# Signal nets that end in each channel, from the spine or another channel,
# counted by scripts/channel_wires.py on the equal channels of run signoff-6.
# The channels share the free height in this proportion.
set channel_wires    {south 319 north 864 model 711}

# The gap between the macro columns carries the nets between the channels
# north and south, up to 306 in run signoff-6, on the vertical layers: 130 um
# give 393 tracks. A gap of 100 um left 154 tracks over capacity at global
# route (run signoff-4), and 160 um, which narrows the spine, did no better.
set column_gap       130.0

# Extents of the first floorplan on a 2,900 by 1,450 um core, scaled to the
# real core. The west zone and the spine share the west 1,270 um.
set draft_width      2900.0
set draft_height     1450.0
set draft_spine      {720.0 1270.0}
set draft_score_gap  {600.0 800.0}
set draft_lattice_y  1040.0

# Dont-use cells, as in synthesis, but for the hold delay cells that later
# stages may need
set dont_use_cells {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
                    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh*
                    sg13g2_dll* sg13g2_lgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_hor_layer    Metal3
set pin_ver_layer    Metal2
set pin_clearance    40.0
set clock_pin_offset 30.0

# Edges of the score stream and of the host ports (lattice stream and
# AXI4-Lite), by the floorplan's names for them
set pin_sides        {score left host top}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_signal_layer Metal1
set max_signal_layer Metal5
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set clock_gate_master  sg13g2_slgcp_1
set scan_chains        8
set scan_axi_chain     7
set scan_enable_buffer sg13g2_buf_2
set scan_enable_fanout 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells fill a quarter of the area left by the macros. The placer packed
# the channels' west ends to 65% at a target of 0.65, where the wires from
# the spine also turn into the channels.
set place_density    0.50

# Constant pins share a tie cell with at most seven neighbours within 50 um,
# the Liberty fanout limit and a wire well below any slew concern
set tie_fanout       8
set tie_span         50.0
set max_transition   0.8
set slew_margin      0
set cap_margin       0

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal only, and sign-off times its slow
# and fast corners with every capacitance 12% above and below them
set extraction_corners {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88}

# Fast corner views, for hold
set fast_corner       fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set fast_lib_files [list $platform/lib/sg13g2_stdcell_${fast_corner}.lib]
foreach macro $macro_masters {
    lappend fast_lib_files $kit/sg13g2_sram/lib/${macro}_${fast_macro_corner}.lib
}

# Clock trees. A strong root and a tight skew aim kept insertion at 2.55 ns
# and skew at 0.47 ns after the tree, against 2.67 and 0.46 ns without
# -no_tree_balance and 3.29 and 0.65 ns with the defaults.
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer    sg13g2_buf_16
set clock_cluster_size   8
set clock_max_skew       0.1
set clock_max_slew       0.25
set clock_pad_window     0.1
set clock_pad_passes     40
set clock_roots_at_pin   {}

# The AXI root is padded with plain buffers, whose delay follows the tree's
# buffers from corner to corner
set clock_pad_cells      {sg13g2_buf_2}
set max_insertion_delay  3.0
set max_skew             0.6

# Slew is repaired with a fifth of the limit in hand from the tree on,
# because detailed routing lengthens some nets past their global routes
set route_slew_margin    20

# On extracted wires after routing, slew is repaired to the target with a
# small margin and hold to a small margin, since each change is routed again
set final_slew_margin    5
set final_hold_margin    0.02

# Hold repair keeps 0.1 ns in hand for the memory inputs, whose hold checks
# are the largest of the block
set hold_margin          0.1
set hold_area_budget     0.06
set hold_area_limit      0.10

# Routing capacity held back on the lower layers, which carry the pin access
set route_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp
set antenna_margin    10
set route_time_limit  3600

# Plain fill only, because the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade is the same flow with the settings of its own file on top of
# these, named by FLOW_GRADE (130 for the 130 MHz grade); without it the flow
# builds the 120 MHz A step
set grade ""
set fixed_floorplan ""
set clock_schedule {}
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    set grade $::env(FLOW_GRADE)
    source flow/grade_${grade}.tcl
}
