# ==============================================================================
# grade_square.tcl    Settings of the square-outline derivative
# ==============================================================================

# The derivative keeps the A step's constraints, netlist flow and targets,
# on a square outline with its own macro arrangement and pin edges

set aspect_ratio 1.0
set macro_script flow/macros_square.tcl
set pin_sides    {score bottom host right}

# Signal nets that end in each channel from the spine or another channel,
# counted by unit on the first placement (scripts/channel_wires.py
# --by-unit, run square-1)
set channel_wires {score 101 set0 621 set1 905 model 1244}

# Clock tree. A skew aim of 0.1 ns made the tree builder balance the
# square's tree to 95 ps with two more levels, at 2.38 to 2.47 ns, and the
# latest register reached 3.1 ns after global route; 0.22 ns, the aim that
# the builder reports leaves room, gave 1.85 to 2.10 ns (run square-2).
set clock_max_skew 0.22

# At the flow's 0.25 ns the looser tree left register clock pins at up to
# 236 ps at placement and 154 ps at the typical corner after routing, over
# sign-off's 150 ps (run square-3); 0.22 ns gave 206 ps at placement, as the
# A step's tree has, with 1.73 to 1.94 ns of latency (run square-4)
set clock_max_slew 0.22

# The AXI root beside its pin, where the tree builder does not put it on
# the square (run square-3)
set clock_roots_at_pin {axi_aclk}
