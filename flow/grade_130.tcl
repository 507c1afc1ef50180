# ==============================================================================
# grade_130.tcl    Settings of the 130 MHz speed grade on top of the flow's
# ==============================================================================

# The specification's section on the speed grade gives the targets: clk at
# 7.692 ns and axi_aclk at 15.384 ns, the A step's outline, macros and pins,
# and the memory clock pins scheduled for their reads.

set sdc_file constraints/vdec_130_flow.sdc
set func_sdc constraints/vdec_130_func.sdc

# The die, the macro places and every signal pin of the A step's floorplan
set fixed_floorplan build/flow/1_floorplan.def

# ------------------------------------------------------------------------------
# Clock schedule
# ------------------------------------------------------------------------------

# Memory clock pins that move up their trees, by instance pattern, with the
# offset of their arrival against the mean arrival at the registers of the
# clock (ns, slow corner). The memories whose reads bind come early; the set
# controllers' memories, whose address and enable paths bind, and the
# backoff memory stay where the tree puts them.
set clock_schedule {
    u_score_in.*           -0.30
    u_lattice.*            -0.30
    u_lex_store.*          -0.30
    u_lm_unit.u_sram_arc.* -0.30
}
set clock_schedule_slew 0.30
