# ==============================================================================
# pin_over_macro.tcl    Placed design with a north pin over a macro
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FAULT_IN)

# axi_rdata[0] moves along the north edge to the middle of the LM arc memory
set block [ord::get_db_block]
set macro [[$block findInst u_lm_unit.u_sram_arc.u_macro] getBBox]
set pin   [lindex [[$block findBTerm {axi_rdata[0]}] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set shift [expr {([$macro xMin] + [$macro xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
set shift [expr {$shift - $shift % 480}]
set layer [$box getTechLayer]
set x0 [expr {[$box xMin] + $shift}]
set x1 [expr {[$box xMax] + $shift}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

write_def $::env(FAULT_OUT)
