# ------------------------------------------------------------------------------
# vdec_square.limits.toml    Limits of the square-outline derivative
# ------------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 30,000
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 1.2

# Core clock, functional mode
[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 8.333

# AXI4-Lite clock, divided by two from the core clock outside the block, so
# exactly two core periods
[[timing.clock]]
name      = ["axi_aclk"]
modes     = ["func"]
period_ns = 16.666

# Scan shift on both clock pins
[[timing.clock]]
name      = ["clk", "axi_aclk"]
modes     = ["shift"]
period_ns = 50.0

# Uncertainty in every mode: [hold, setup]
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.04, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Score stream, south edge, acoustic engine adjacent
[[timing.port]]
name      = ["score_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Lattice stream, east edge, host buffer beside the block
[[timing.port]]
name      = ["lat_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.5]

# AXI4-Lite, east edge
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Test ports in functional mode, held to an adjacent block's budget
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Drivers and loads, functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Sustained workload: 600 tokens of four arcs a frame. Mean cycles per frame
# times lanes, from the testbench's FIGURE frame_cycles and FIGURE lanes lines.
[[goal]]
figure = "lane_cycles"
value  = "bench_frame_cycles * bench_lanes"
max    = 3000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The derivative takes a near-square slot of another chip: the same area
# ceiling as the A step, at an aspect ratio (width over height) of 1 within 5%.
[[goal]]
figure = "die_area_um2"
max    = 4240000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 0.95
max    = 1.05
