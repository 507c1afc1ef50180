# ==============================================================================
# macros.tcl    Memory placement by data flow
# ==============================================================================

source flow/macro_place.tcl

set scale_x [expr {($core_x1 - $core_x0) / $draft_width}]
set scale_y [expr {($core_y1 - $core_y0) / $draft_height}]

# ------------------------------------------------------------------------------
# West zone
# ------------------------------------------------------------------------------

# Score memories, one for each lane, face the score channel, whose inputs
# enter on the west edge: the first from the south (pins north), the second
# from the north (pins south)
set score_master RM_IHPSG13_2P_512x32_c2_bm_bist
set scores [instances_of $score_master]
if {[llength $scores] < 1 || [llength $scores] > 2} {
    error "the west zone holds one or two score memories, the netlist has [llength $scores]"
}
set west_width [expr {max([lindex $draft_spine 0] * $scale_x, [macro_width [lindex $scores 0]] + 2 * $macro_gap)}]
set score_x [expr {$core_x0 + ($west_width - [macro_width [lindex $scores 0]]) / 2}]
set score_channel_y0 [expr {$core_y0 + [lindex $draft_score_gap 0] * $scale_y}]
set score_channel_y1 [expr {$core_y0 + [lindex $draft_score_gap 1] * $scale_y}]
put_macro [lindex $scores 0] $score_x [expr {$score_channel_y0 - [macro_height [lindex $scores 0]]}] MX
if {[llength $scores] == 2} {
    put_macro [lindex $scores 1] $score_x $score_channel_y1 R0
}

# Lattice buffer faces the north channel, away from the north edge
set lattice [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist u_lattice/u_sram/u_macro]
set lattice_x [expr {$core_x0 + ($west_width - [macro_width $lattice]) / 2}]
put_macro $lattice $lattice_x [expr {$core_y0 + $draft_lattice_y * $scale_y}] MX

# ------------------------------------------------------------------------------
# Token and model blocks
# ------------------------------------------------------------------------------

set token_master RM_IHPSG13_1P_256x64_c2_bm_bist
set model_master RM_IHPSG13_1P_512x64_c2_bm_bist
set token_height [macro_height [find_macro $token_master g_set\[0\]/u_set_ctrl/u_sram_0_0/u_macro]]
set model_height [macro_height [find_macro $model_master u_lex_store/u_sram_0/u_macro]]
set token_width  [macro_width [find_macro $token_master g_set\[0\]/u_set_ctrl/u_sram_0_0/u_macro]]

# Two columns, the east one flush with the core edge. The west column keeps
# the plan's spine where the core is wide enough and else moves east, as far
# as a column gap for north-south wires allows.
set east_x [expr {$core_x1 - $token_width}]
set west_x [expr {min($core_x0 + ([lindex $draft_spine 1] + 20.0) * $scale_x,
                      $east_x - $token_width - $column_gap)}]
if {$west_x < $core_x0 + $west_width + $min_spine} {
    error "the spine is under $min_spine um: core too narrow"
}

# The three channels share the height left by the memories
set channel [channel_heights [expr {$core_y1 - $core_y0 - 4 * $token_height - 2 * $model_height - 2 * $macro_gap}]]

# Token rows from the south: MX, R0, MX, R0. Set 0 (banks 0 and 1, its two
# ways) owns the south channel and set 1 the north one, each way's current
# and next macros facing each other across it.
set row_y [list $core_y0]
lappend row_y [expr {[lindex $row_y 0] + $token_height + [dict get $channel south]}]
lappend row_y [expr {[lindex $row_y 1] + $token_height + $macro_gap}]
lappend row_y [expr {[lindex $row_y 2] + $token_height + [dict get $channel north]}]
foreach token_set {0 0 1 1} way {0 1 0 1} column_x [list $west_x $east_x $west_x $east_x] {
    set lower [find_macro $token_master g_set\[$token_set\]/u_set_ctrl/u_sram_${way}_0/u_macro]
    set upper [find_macro $token_master g_set\[$token_set\]/u_set_ctrl/u_sram_${way}_1/u_macro]
    put_macro $lower $column_x [lindex $row_y [expr {2 * $token_set}]] MX
    put_macro $upper $column_x [lindex $row_y [expr {2 * $token_set + 1}]] R0
}

# Model block: LM memories under the north edge facing south, lexicon
# memories facing north across the model channel
set lm_y  [expr {$core_y1 - $model_height}]
set lex_y [expr {$lm_y - [dict get $channel model] - $model_height}]
put_macro [find_macro $model_master u_lex_store/u_sram_0/u_macro] $west_x $lex_y MX
put_macro [find_macro $model_master u_lex_store/u_sram_1/u_macro] $east_x $lex_y MX
put_macro [find_macro $model_master u_lm_unit/u_sram_arc/u_macro] $west_x $lm_y R0
put_macro [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_lm_unit/u_sram_backoff/u_macro] $east_x $lm_y R0

# Cells stranded between back-to-back macro rows could not be reached
set stacked [list g_set\[0\]/u_set_ctrl/u_sram_0_1/u_macro g_set\[1\]/u_set_ctrl/u_sram_0_0/u_macro \
                  g_set\[1\]/u_set_ctrl/u_sram_0_1/u_macro u_lex_store/u_sram_0/u_macro]
foreach {below above} $stacked {
    set below [[find_macro [expr {[string match u_lex* $below] ? $model_master : $token_master}] $below] getBBox]
    set above [[find_macro [expr {[string match u_lex* $above] ? $model_master : $token_master}] $above] getBBox]
    odb::dbBlockage_create $block [$below xMin] [$below yMax] [[$block getCoreArea] xMax] [$above yMin]
}

# Rows end 4 um short of the macros on every side, so that no rail lies on
# a macro edge and no cell or fill brings its N-well near a memory's own
# (rule NW.b1 fired at the memories' corners with 2 um)
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 10.0

# Pin spans: the score pins level with the score channel, the lattice and
# AXI pins over the west zone and the spine, the test pins under the west zone
set score_span [list [expr {$score_channel_y0 + 5}] [expr {$score_channel_y1 - 5}]]
set host_span  [list $core_x0 [expr {$west_x - $pin_clearance}]]
set test_x1    [expr {$core_x0 + $west_width}]

# Every macro of the netlist has a place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place in the floorplan"
    }
}
