# ==============================================================================
# vdec_reset_assert.sdc    Reset assertion through the clear arcs
# ==============================================================================

# Each synchronizer feeds one registered copy a region, and each copy asserts
# its region's reset on a clock edge; the layout flow times the clear arcs of
# the flops from the copies. Memory pins, clock-gate
# enables, ports and the registers of the other domain must see the clear
# within the cycle. A register of the same domain need not: if it has a
# reset, its own clear overrides its D input, and if it has none, no output
# depends on its start value. The four-state reset check starts such
# registers unknown and finds every control output known after reset.
set core_reset_launch [get_pins g_core_reset*u_copy.copy*/CLK]
set axi_reset_launch  [get_pins u_axi_reset_copy.copy*/CLK]
set clear_pins        [get_pins -hierarchical */RESET_B]
set_false_path -from $core_reset_launch -through $clear_pins \
    -to [all_registers -clock clk -edge_triggered -data_pins]
set_false_path -from $axi_reset_launch -through $clear_pins \
    -to [all_registers -clock axi_aclk -edge_triggered -data_pins]

# AXI4 wants the valid and ready outputs low while ARESETn is low, so their
# flops also clear straight from the pin. That path is asynchronous to both
# clocks, and the master reads none of these outputs during reset.
set_false_path -from [get_ports axi_aresetn] \
    -to [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
