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
close $target
