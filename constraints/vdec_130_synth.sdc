# ==============================================================================
# vdec_130_synth.sdc    The 130 MHz speed grade: constraints/vdec_synth.sdc at its periods
# ==============================================================================

# The core clock at 130 MHz and the AXI clock divided by two from it, as the
# specification's section on the speed grade gives them; port budgets,
# uncertainty and variation are those of the 120 MHz steppings.
set clk_period 7.692
set axi_period 15.384
source constraints/vdec_synth.sdc
