# ==============================================================================
# vdec_func.sdc    Functional mode constraints of the decoder
# ==============================================================================

source constraints/vdec_interfaces.sdc

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin feeds the first stage of its own two-stage synchronizer,
# which asserts and releases the internal reset on a clock edge. The AXI
# pin also clears the five handshake output flops at once. The ports get a
# bound on wire delay and no hold check.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_max_delay -ignore_clock_latency 8.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs
