# ==============================================================================
# pin_over_macro.tcl    Placed design with a pin over a macro
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FAULT_IN)

# A pin moves along its edge to the middle of a macro's span
set block [ord::get_db_block]
set macro [[$block findInst $::env(FAULT_MACRO)] getBBox]
set pin   [lindex [[$block findBTerm $::env(FAULT_PIN)] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set die   [$block getDieArea]
set layer [$box getTechLayer]
if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    set shift [expr {([$macro xMin] + [$macro xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
    set shift [expr {$shift - $shift % 480}]
    set x0 [expr {[$box xMin] + $shift}]
    set x1 [expr {[$box xMax] + $shift}]
    set y0 [$box yMin]
    set y1 [$box yMax]
} else {
    set shift [expr {([$macro yMin] + [$macro yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {$shift - $shift % 420}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$box yMin] + $shift}]
    set y1 [expr {[$box yMax] + $shift}]
}
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

write_def $::env(FAULT_OUT)
