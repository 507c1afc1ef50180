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

# Set 0's upper way 0 memory moves 20 um down into its channel, which leaves
# the channel under the minimum and widens the gap above it to 30 um
set upper [$block findInst {g_set\[0\].u_set_ctrl.u_sram_0_1.u_macro}]
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y - 20 * $dbu}]
$upper setPlacementStatus FIRM

# The first logic cell moves into that gap, under set 1's lower memory
set gap_y [expr {[[$upper getBBox] yMax] + 10 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[[$upper getBBox] xMin] + 100 * $dbu}] $gap_y
        puts "FAULT: [$inst getName] moved into the gap"
        break
    }
}

write_def $::env(FAULT_OUT)
