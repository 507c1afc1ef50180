# ==============================================================================
# accounting.def    Small layout for the cell and power accounting tests
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN accounting ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 29 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 3780 ) N ;
    - FILLER_0_2 sg13g2_decap_4 + SOURCE DIST + PLACED ( 960 3780 ) N ;
    - FILLER_0_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 2880 3780 ) N ;
    - u_core.u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 3360 3780 ) N ;
    - clock_trunk_0 sg13g2_buf_16 + PLACED ( 8160 3780 ) N ;
    - clkbuf_leaf_0__clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 16800 3780 ) N ;
    - _105_ sg13g2_inv_2 + PLACED ( 21600 3780 ) N ;
    - clock_pad_0 sg13g2_buf_2 + PLACED ( 23040 3780 ) N ;
    - clock_axi_route_pad_0 sg13g2_buf_2 + PLACED ( 25440 3780 ) N ;
    - u_core.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) FS ;
    - u_core.count\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 12000 7560 ) FS ;
    - u_core.threshold\[0\]$_DLATCH_P_ sg13g2_dlhq_1 + PLACED ( 21120 7560 ) FS ;
    - hold12 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 0 11340 ) N ;
    - hold_buffer_route_0 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 3840 11340 ) N ;
    - load_slew7 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 5760 11340 ) N ;
    - rebuffer3 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 9600 11340 ) N ;
    - scan_enable_buffer_0_0 sg13g2_buf_4 + PLACED ( 11040 11340 ) N ;
    - tie_tree_cts_0 sg13g2_tiehi + PLACED ( 14400 11340 ) N ;
    - test_mode_buffer_0_0_0 sg13g2_buf_4 + PLACED ( 16320 11340 ) N ;
    - u_core.u_sram.u_macro_9 sg13g2_tielo + SOURCE TIMING + PLACED ( 19680 11340 ) N ;
    - fanout4 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 21600 11340 ) N ;
    - rst_n_buffer20 sg13g2_buf_2 + PLACED ( 24000 11340 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 26400 11340 ) N ;
    - _101_ sg13g2_buf_1 + PLACED ( 27360 11340 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 29280 11340 ) N ;
    - spare_g00_nand2 sg13g2_nand2_1 + PLACED ( 33120 11340 ) N ;
    - _103_ sg13g2_a21oi_1 + PLACED ( 31200 11340 ) N ;
    - u_core.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 15120 ) N ;
    - u_score.u_sram\[0\].u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 30000 15120 ) N ;
END COMPONENTS
NETS 5 ;
    - clk ( PIN clk ) ( clock_trunk_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 8400 0 ) ( * 3900 )
      NEW Metal1 ( 8400 3900 ) Via1_XY ;
    - clock_trunk_0_out ( clock_trunk_0 X ) ( _105_ A ) + USE CLOCK ;
    - _010_ ( _105_ Y ) ( u_core.u_clock_gate.u_cell CLK ) ( clkbuf_leaf_0__clk A ) + USE CLOCK ;
    - _011_ ( _101_ X ) ( _102_ A ) + USE SIGNAL ;
    - _012_ ( _102_ Y ) ( _103_ A1 )
      ( u_core.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
