# ==============================================================================
# final_report.tcl    Timing of a final layout on extracted wires
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(REPORT_DB)
source flow/load_corners.tcl
source flow/reroute.tcl
foreach sdc [split [string trim $::env(REPORT_SDC)]] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(REPORT_SPEF)

set report_dir $::env(REPORT_DIR)
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach scene {slow fast} {
    report_checks -path_delay min_max -scene $scene -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
