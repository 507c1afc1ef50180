# ==============================================================================
# handoff_sdc.tcl    Plain SDC of one mode from the project's constraints
# ==============================================================================

source flow/handoff.tcl
source flow/checks.tcl

set mode $::env(HANDOFF_MODE)

read_all_libraries
read_db $::env(HANDOFF_DB)
read_all_parasitics

# The port budgets take their reference pins from the built tree, at every
# corner at once
set ::clock_tree_built 1
guard_queries
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}
release_queries
set_propagated_clock [all_clocks]

set sdc_file $handoff_dir/vdec_${mode}.sdc
write_sdc $sdc_file
set source [open $sdc_file]
set text [drop_driving_libraries [read $source]]
close $source
set target [open $sdc_file w]
puts -nonewline $target $text
close $target

# What the project's constraints leave unchecked, for the read-back
with_output_to_variable text {check_setup -verbose}
set target [open $handoff_logs/check_setup_${mode}.txt w]
puts $target [join [lsort -unique [lsearch -all -inline -regexp [split $text "\n"] {\S}]] "\n"]
close $target

# Worst slack of each corner, which the read-back must reproduce
set target [open $handoff_logs/slack_${mode}.txt w]
foreach {corner memory_corner scale} $handoff_corners {
    foreach side {max min} {
        puts $target [format "%s %s %.4f" $corner $side [worst_slack -$side -scene $corner]]
    }
}
close $target
