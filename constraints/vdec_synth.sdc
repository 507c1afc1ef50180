# ==============================================================================
# vdec_synth.sdc    Synthesis constraints of the decoder
# ==============================================================================

source constraints/vdec_interfaces.sdc

# ------------------------------------------------------------------------------
# Resets and test mode
# ------------------------------------------------------------------------------

# Synthesis times the reset and test-mode pins as plain inputs of their
# clocks. Its clock gating keeps the multiplexer of every enable that reads
# a register whose clear is reached through a timing exception or an
# untimed pin, and every clear here passes the test-mode bypass of a reset
# copy. The layout flow and sign-off keep the reset exceptions of the
# functional mode.
set_input_delay 0.0 -clock clk      [get_ports {rst_n test_mode}]
set_input_delay 0.0 -clock axi_aclk [get_ports axi_aresetn]
