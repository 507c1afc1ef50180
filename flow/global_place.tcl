# ==============================================================================
# global_place.tcl    First global placement, ahead of scan stitching
# ==============================================================================

set stage_input $::env(FLOW_BUILD)/2_scan_swap.odb
source flow/load.tcl

set_routing_layers -signal ${min_signal_layer}-${max_signal_layer}

source flow/capture.tcl

# The scan enable tree is built by location once the chains are stitched,
# so the placer's repair leaves its net alone, and its unbuffered paths are
# held out of the timing that steers this placement
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build_dir/3_global_place.odb
write_def $build_dir/3_global_place.def
