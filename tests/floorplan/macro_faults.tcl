# ==============================================================================
# macro_faults.tcl    Placed design with a narrow channel and a stranded cell
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FAULT_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Set 0's upper way 0 memory moves down to half the minimum channel above
# the lower one
set lower [$block findInst {g_set\[0\].u_set_ctrl.u_sram_0_0.u_macro}]
set upper [$block findInst {g_set\[0\].u_set_ctrl.u_sram_0_1.u_macro}]
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {[[$lower getBBox] yMax] + round($min_channel / 2 * $dbu)}]
$upper setPlacementStatus FIRM

# The first logic cell moves into the gap between set 1's upper way 0
# memory and the lexicon memory that stands back to back on it
set below [$block findInst {g_set\[1\].u_set_ctrl.u_sram_0_1.u_macro}]
set above [$block findInst {u_lex_store.u_sram_0.u_macro}]
set gap_y [expr {([[$below getBBox] yMax] + [[$above getBBox] yMin]) / 2 - 1890}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[[$below getBBox] xMin] + 100 * $dbu}] $gap_y
        puts "FAULT: [$inst getName] moved into the gap"
        break
    }
}

write_def $::env(FAULT_OUT)
