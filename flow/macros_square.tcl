# ==============================================================================
# macros_square.tcl    Memory placement of the square derivative
# ==============================================================================

source flow/macro_place.tcl

set token_master   RM_IHPSG13_1P_256x64_c2_bm_bist
set model_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set backoff_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lattice_master RM_IHPSG13_1P_512x32_c2_bm_bist
set score_master   RM_IHPSG13_2P_512x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Score memories by lane, lane 0 in the west column and lane 1 in the east one
set scores [instances_of $score_master]
if {[llength $scores] != 2} {
    error "the square floorplan holds two score memories, the netlist has [llength $scores]"
}

set token_sample [find_macro $token_master g_set\[0\]/u_set_ctrl/u_sram_0_0/u_macro]
set token_width  [macro_width $token_sample]
set token_height [macro_height $token_sample]
set model_height [macro_height [find_macro $model_master u_lex_store/u_sram_0/u_macro]]
set score_width  [macro_width [lindex $scores 0]]
set score_height [macro_height [lindex $scores 0]]

# Two columns flush with the west and east core edges, the spine between them
set west_x [expr {$core_x0}]
set east_x [expr {$core_x1 - $token_width}]
set spine_x0 [expr {$west_x + $token_width}]
set spine_x1 $east_x
if {$spine_x1 - $spine_x0 < $min_spine} {
    error "the spine is under $min_spine um: core too narrow"
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# From the south: the score channel along the south edge, the score memories
# (R0) facing it, then the token rows MX, R0, MX, R0 around the channels of
# set 0 and set 1, the lexicon memories (MX) and, under the north edge, the
# LM and lattice memories (R0) across the model channel. Rows that meet back
# to back stand a macro gap apart.
set channel [channel_heights [expr {$core_y1 - $core_y0 - $score_height - 4 * $token_height
                                    - 2 * $model_height - 3 * $macro_gap}]]

set score_y [expr {$core_y0 + ceil([dict get $channel score] / $row_height - 1e-6) * $row_height}]
set row_y [list [expr {$score_y + $score_height + $macro_gap}]]
lappend row_y [expr {[lindex $row_y 0] + $token_height + [dict get $channel set0]}]
lappend row_y [expr {[lindex $row_y 1] + $token_height + $macro_gap}]
lappend row_y [expr {[lindex $row_y 2] + $token_height + [dict get $channel set1]}]
set lex_y [expr {[lindex $row_y 3] + $token_height + $macro_gap}]
set top_y [expr {$core_y1 - $model_height}]

# Score memories at the spine side of their columns, nearest the lanes
put_macro [lindex $scores 0] [expr {$spine_x0 - $score_width}] $score_y R0
put_macro [lindex $scores 1] $spine_x1 $score_y R0

# Way 0 in the west column and way 1 in the east one. Each set's current
# and next memories of a way face each other across the set's channel.
foreach token_set {0 0 1 1} way {0 1 0 1} column_x [list $west_x $east_x $west_x $east_x] {
    set lower [find_macro $token_master g_set\[$token_set\]/u_set_ctrl/u_sram_${way}_0/u_macro]
    set upper [find_macro $token_master g_set\[$token_set\]/u_set_ctrl/u_sram_${way}_1/u_macro]
    put_macro $lower $column_x [lindex $row_y [expr {2 * $token_set}]] MX
    put_macro $upper $column_x [lindex $row_y [expr {2 * $token_set + 1}]] R0
}

# Lexicon memories facing north; the LM arc and back-off memories side by
# side in the northwest, the lattice buffer in the northeast corner by the
# host pins, all three under the north edge facing south
set lex_0   [find_macro $model_master u_lex_store/u_sram_0/u_macro]
set lex_1   [find_macro $model_master u_lex_store/u_sram_1/u_macro]
set lm_arc  [find_macro $model_master u_lm_unit/u_sram_arc/u_macro]
set backoff [find_macro $backoff_master u_lm_unit/u_sram_backoff/u_macro]
set lattice [find_macro $lattice_master u_lattice/u_sram/u_macro]
put_macro $lex_0 $west_x $lex_y MX
put_macro $lex_1 $east_x $lex_y MX
put_macro $lm_arc $west_x $top_y R0
put_macro $backoff [expr {$west_x + $token_width + $macro_gap}] [expr {$core_y1 - [macro_height $backoff]}] R0
put_macro $lattice [expr {$core_x1 - [macro_width $lattice]}] $top_y R0

# ------------------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------------------

# Cells stranded between back-to-back rows could not be reached
foreach way {0 1} {
    set column [list [lindex $scores $way]]
    foreach token_set {0 1} {
        foreach bank {0 1} {
            lappend column [find_macro $token_master g_set\[$token_set\]/u_set_ctrl/u_sram_${way}_${bank}/u_macro]
        }
    }
    lappend column [expr {$way ? $lex_1 : $lex_0}]
    foreach {below above} $column {
        set below [$below getBBox]
        set above [$above getBBox]
        odb::dbBlockage_create $block [expr {min([$below xMin], [$above xMin])}] [$below yMax] \
            [expr {max([$below xMax], [$above xMax])}] [$above yMin]
    }
}

cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 10.0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place in the floorplan"
    }
}

# ------------------------------------------------------------------------------
# Pin spans
# ------------------------------------------------------------------------------

# Score pins under the spine, between the two score memories; lattice and
# AXI pins on the east edge level with the model channel, whose east end
# holds the host logic; test pins under the west half of the west column.
# The spans start from the macros as placed on the rows.
set score_span [list [expr {$spine_x0 + $pin_clearance}] [expr {$spine_x1 - $pin_clearance}]]
set host_span  [list [expr {[[$lex_1 getBBox] yMax] / double($dbu) + $macro_halo}] \
                     [expr {[[$lattice getBBox] yMin] / double($dbu) - $macro_halo}]]
set test_x1    [expr {$west_x + $token_width / 2}]
