# ==============================================================================
# grade_square.tcl    Settings of the square-outline derivative
# ==============================================================================

# The derivative keeps the A step's constraints, netlist flow and targets,
# on a square outline with its own macro arrangement and pin edges

set aspect_ratio 1.0
set macro_script flow/macros_square.tcl
set pin_sides    {score bottom host right}

# Signal nets that end in each channel, from the spine or another channel.
# The set and model channels take the A step's counts (run signoff-6); the
# score channel's count is estimated until its first placement is counted.
set channel_wires {score 250 set0 319 set1 864 model 711}
