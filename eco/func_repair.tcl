# ==============================================================================
# func_repair.tcl    Timing repair of the set hash patch on extracted wires
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_BUILD)/patch.odb
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/finish.tcl
set_propagated_clock [all_clocks]
set_max_transition $max_transition [current_design]

set eco_dir $::env(ECO_BUILD)
set block [ord::get_db_block]
set release_margin 2000

# The new nets are timed here on their first routes, and the routes that
# repair adds come out longer, so setup is repaired with a margin
set eco_setup_margin 0.2

read_corner_parasitics $eco_dir/patch
puts "Patched database on extracted wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Frozen objects
# ------------------------------------------------------------------------------

# Flops, memories, clock gates and every cell on a clock net keep their
# masters and places, as in the B step
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set keep [expr {[$master isBlock] || [$master isSequential]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} { $inst setDoNotTouch true }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every other path kept its slack from the released database, so only paths
# through the patch miss and take repairs. Repair sizes cells and adds
# buffers only: it swaps no pins, copies and moves no cells and takes no
# buffer out, so that the logic of untouched paths stays as it is.
remove_fillers
set before [snapshot $block]
global_route -start_incremental
repair_design -slew_margin $final_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_buffer_removal
set after_setup [snapshot $block]
repair_timing -hold -hold_margin $final_hold_margin
set hold_added [rename_new $block $after_setup hold_buffer_func]
puts "ECO: $hold_added hold buffers"

set keep_out [keep_out_wires $block [changed_areas $block $before] 40000 $before]
set changed [legalize_changed $block $before]
drop_keep_out $keep_out
set dirty [clear_changed_wires $block $before]
puts "ECO: repair changed $changed cells, $dirty nets to route again"
route_held $block [changed_areas $block $before] $release_margin $eco_dir repair

# ------------------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] { $inst setDoNotTouch false }
finish_eco $eco_dir
