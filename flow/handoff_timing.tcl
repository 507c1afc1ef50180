# ==============================================================================
# handoff_timing.tcl    Worst slack of the hand-off views, all corners
# ==============================================================================

source flow/handoff.tcl

set mode $::env(HANDOFF_MODE)

read_all_libraries
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $handoff_dir/vdec.v
link_design vdec
read_all_parasitics
read_sdc $handoff_dir/vdec_${mode}.sdc

set target [open $handoff_logs/timing_${mode}.txt w]
foreach {corner memory_corner scale} $handoff_corners {
    set line [format "%-6s %-16s setup %8.4f ns  hold %8.4f ns" $mode $corner \
                  [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    puts $line
    puts $target $line
}

# Paths between the two clock domains, whose slack bounds the offset that the
# chip may leave between the clock pins
if {$mode eq "func"} {
    foreach {corner memory_corner scale} $handoff_corners {
        foreach {from to} {clk axi_aclk axi_aclk clk} {
            foreach {delay check} {max setup min hold} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                               -path_delay $delay -scene $corner -group_path_count 1]
                if {![llength $paths]} {
                    error "no $check path from $from to $to at $corner"
                }
                set line [format "%-6s %-16s %-8s to %-8s %-5s %8.4f ns" $mode $corner $from $to $check \
                              [get_property [lindex $paths 0] slack]]
                puts $line
                puts $target $line
            }
        }
    }
}
close $target
