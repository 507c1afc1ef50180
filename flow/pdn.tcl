# ==============================================================================
# pdn.tcl    Power grid of the decoder
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The memory array supply joins the core supply inside the block
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal1 rails under the cells, TopMetal1 and TopMetal2 straps above, and
# the TopMetal2 straps as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe  -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5
# straps cross every column and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
