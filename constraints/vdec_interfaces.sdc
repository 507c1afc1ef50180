# ==============================================================================
# vdec_interfaces.sdc    Clocks, mode and port budgets of the decoder
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks start on the same edge, because the pad ring divides axi_aclk
# from the core clock. Paths between them are timed as synchronous.
# The periods are those of the 120 MHz steppings unless a speed grade's own
# constraints set clk_period and axi_period before they read these.
if {![info exists clk_period]} { set clk_period 8.333 }
if {![info exists axi_period]} { set axi_period 16.666 }
create_clock -name clk      -period $clk_period [get_ports clk]

# Exactly twice the core period, as the specification gives it: the pad ring
# divides axi_aclk by two from the core clock, so every AXI edge is a core edge.
create_clock -name axi_aclk -period $axi_period [get_ports axi_aclk]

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

# Scan is idle in functional mode, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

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

# Score stream, west edge
set score_inputs  [get_ports {score_valid score_data[*] score_last}]
set score_outputs [get_ports score_ready]
set_input_delay  {*}$core_edge -max 3.3 $score_inputs
set_input_delay  {*}$core_edge -min 0.0 $score_inputs
set_output_delay {*}$core_edge -max 3.3 $score_outputs
set_output_delay {*}$core_edge -min 0.0 $score_outputs

# Lattice stream, north edge
set lattice_inputs  [get_ports lat_ready]
set lattice_outputs [get_ports {lat_valid lat_data[*] lat_last}]
set_input_delay  {*}$core_edge -max 4.2 $lattice_inputs
set_input_delay  {*}$core_edge -min 0.0 $lattice_inputs
set_output_delay {*}$core_edge -max 4.5 $lattice_outputs
set_output_delay {*}$core_edge -min 0.0 $lattice_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max 7.5 $axi_inputs
set_input_delay  {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.5 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Test ports, south edge. Chains 0 to 6 run on clk and chain 7 on axi_aclk,
# and scan_en reaches both domains.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 3.3 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.3 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay  {*}$axi_edge  -max 3.3 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge  -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min 0.0 [get_ports {scan_out[7]}]
set_input_delay  {*}$core_edge -max 3.3 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay  {*}$axi_edge  -max 3.3 [get_ports scan_en] -add_delay
set_input_delay  {*}$axi_edge  -min 0.0 [get_ports scan_en] -add_delay
