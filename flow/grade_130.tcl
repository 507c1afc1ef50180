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
# clock (ns, slow corner, nominal). Each offset gives the memory's read
# 0.35 ns of slack: it is the memory's offset in the grade's first layout
# (run grade-1, no schedule) less what its read lacked of 0.35 ns there,
# with the variation divided out. The set controllers' memories, whose
# address and enable paths bind, and the back-off memory keep the tree's
# arrival. Both clock pins of a two-port score memory move together.
set clock_schedule {
    {u_score_in.g_sram\[0\].*}  -0.33
    {u_score_in.g_sram\[1\].*}  -0.34
    u_lattice.*                 -0.14
    u_lex_store.u_sram_0.*      -0.22
    u_lex_store.u_sram_1.*      -0.11
    u_lm_unit.u_sram_arc.*      -0.09
}
set clock_schedule_slew 0.30
set clock_schedule_late 0.03

# Shares of the 0.6 ns skew limit: the register leaves may spread over
# 0.30 ns, and no memory clock pin may come earlier than the latest
# register leaf less 0.55 ns, which keeps 0.05 ns for routing
set clock_register_share 0.30
set clock_memory_window  0.55
