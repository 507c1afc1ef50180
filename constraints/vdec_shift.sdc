# ==============================================================================
# vdec_shift.sdc    Scan shift mode constraints of the decoder
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock pins at the shift rate, on the same edge
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name axi_aclk -period 50.0 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers for the whole scan session.
# scan_en stays free, so that its own paths are timed.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and slew
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_max_transition 1.2 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_aclk]

# Core domain ports
set core_inputs [get_ports {score_valid score_data[*] score_last lat_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {score_ready lat_valid lat_data[*] lat_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 20.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# AXI domain ports, with scan chain 7
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[7]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[7]}]
set_input_delay  {*}$axi_edge -max 20.0 $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0  $axi_inputs
set_output_delay {*}$axi_edge -max 20.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0  $axi_outputs

# Scan enable reaches the scan flops and clock gates of both domains
set_input_delay {*}$core_edge -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0  [get_ports scan_en]
set_input_delay {*}$axi_edge  -max 20.0 [get_ports scan_en] -add_delay
set_input_delay {*}$axi_edge  -min 0.0  [get_ports scan_en] -add_delay

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed, each reset port reaches every register of
# its domain directly. Its assertion is asynchronous to the shift clock, so
# the ports get a bound on wire delay and no hold check.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_max_delay -ignore_clock_latency 20.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs
