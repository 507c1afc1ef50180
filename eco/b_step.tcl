# ==============================================================================
# b_step.tcl    B-step timing ECO on the A-step database
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
source flow/reroute.tcl
read_sdc constraints/vdec_b.sdc
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)
set final_dir $eco_dir/final
file mkdir $final_dir
set block [ord::get_db_block]

read_corner_parasitics $::env(ECO_SPEF)

# Hold is repaired to a small margin only, because every buffer counts
# against the ECO's budget of 4% of the cells
set eco_hold_margin 0.02
puts "A-step database against the B-step limits"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ------------------------------------------------------------------------------
# Frozen objects
# ------------------------------------------------------------------------------

# Flops, memories, clock gates and every cell on a clock net keep their
# masters and places. Only data-path cells may be sized, and new buffers
# only join data nets.
set frozen 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set keep [expr {[$master isBlock] || [$master isSequential]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} {
        $inst setDoNotTouch true
        incr frozen
    }
}
puts "Frozen instances: $frozen"

remove_fillers
set before [snapshot $block]

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
set after_design [snapshot $block]
repair_timing -hold -hold_margin $eco_hold_margin
set hold_added [rename_new $block $after_design hold_buffer_eco]
puts "ECO: $hold_added hold buffers"
repair_timing -setup

set changed [legalize_changed $block $before]
set dirty [clear_changed_wires $block $before]
puts "ECO: $changed cells new or resized, $dirty nets to route again"
global_route -end_incremental

route_and_check $eco_dir route

# ------------------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1
check_antennas
check_routes $eco_dir final

write_db      $eco_dir/eco.odb
write_def     $final_dir/vdec.def
write_verilog $final_dir/vdec.v
