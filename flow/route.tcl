# ==============================================================================
# route.tcl    Detailed route of the decoder
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/7_global_route.odb
source flow/load_corners.tcl
source flow/reroute.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}

# A route that has not converged by the time limit stops with its
# violations left, and the stage fails on them
detailed_route -output_drc $build_dir/8_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -droute_time_limit $route_time_limit \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

check_antennas
global_connect

write_db  $build_dir/8_route.odb
write_def $build_dir/8_route.def

# The router's checker runs once more on the written wires
check_routes $build_dir 8_route
