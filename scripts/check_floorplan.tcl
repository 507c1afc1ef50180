# ==============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ==============================================================================

source flow/settings.tcl

set target_utilization 0.52
set utilization_margin 0.01
set target_halo        20.0
set target_top_layer   Metal5
set target_chains      8
set target_axi_chain   7

set passed 0
set failed 0

proc verdict {check faults} {
    global passed failed
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "FAIL $check: $fault" }
        if {[llength $faults] > 20} { puts "FAIL $check: [expr {[llength $faults] - 20}] more" }
        incr failed
    } else {
        puts "PASS $check"
        incr passed
    }
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

foreach lef $lef_files {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_def $::env(CHECK_PLACED_DEF)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

# ------------------------------------------------------------------------------
# Utilization of the scan-inserted netlist
# ------------------------------------------------------------------------------

# Components of the swapped design, before placement adds buffers, on the
# core of the placed one
set area 0.0
set count 0
set scan_def [open $::env(CHECK_SCAN_DEF)]
set inside 0
while {[gets $scan_def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "unknown master $master_name in $::env(CHECK_SCAN_DEF)" }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
}
close $scan_def
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
set faults {}
if {!$count} { lappend faults "no components in $::env(CHECK_SCAN_DEF)" }
if {abs($utilization - $target_utilization) > $utilization_margin} {
    lappend faults [format "%.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
verdict utilization $faults
puts [format "  utilization %.2f%% of %d cells over a core of %.1f x %.1f um" [expr {100 * $utilization}] \
          $count [microns [$core dx]] [microns [$core dy]]]

# Macro orientation and grid
set faults {}
# Every memory of the plan, with one score memory for each lane
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
foreach {master wanted} {RM_IHPSG13_1P_256x64_c2_bm_bist 8 RM_IHPSG13_1P_512x64_c2_bm_bist 3
                         RM_IHPSG13_1P_256x32_c2_bm_bist 1 RM_IHPSG13_1P_512x32_c2_bm_bist 1} {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $wanted} { lappend faults "$found of $master, not $wanted" }
}
set scores [expr {[dict exists $counts RM_IHPSG13_2P_512x32_c2_bm_bist] ? [dict get $counts RM_IHPSG13_2P_512x32_c2_bm_bist] : 0}]
if {$scores < 1 || $scores > 3} { lappend faults "$scores score memories, not one for each of 1 to 3 lanes" }
if {[llength $macros] != 13 + $scores} { lappend faults "[llength $macros] macros, not [expr {13 + $scores}]" }
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} { lappend faults "[$inst getName] is [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] is not fixed" }
}
verdict macros $faults

# Halos: no cell within 20 um of a pin edge, which faces south in R0 and
# north in MX
set faults {}
if {$macro_halo < $target_halo} { lappend faults "flow halo is $macro_halo um" }
set depth [expr {round($target_halo * [$block getDbUnitsPerMicron])}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend keep_outs [$inst getName] [$box xMin] [expr {max([$box yMin] - $depth, [$core yMin])}] [$box xMax] [$box yMin]
    } else {
        lappend keep_outs [$inst getName] [$box xMin] [$box yMax] [$box xMax] [expr {min([$box yMax] + $depth, [$core yMax])}]
    }
}
# Cells that overlap any of the named regions, as faults
proc cells_in {regions words} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach {name x0 y0 x1 y1} $regions {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend found "[$inst getName] $words $name"
            }
        }
    }
    return $found
}
set faults [cells_in $keep_outs "lies in the halo of"]
verdict halos $faults

# No cell between macros that meet with their back edges closer than two
# halos, where no wire of the cell could reach it
set reach [expr {2 * $depth}]
set gaps {}
foreach below $macros {
    set low [$below getBBox]
    foreach above $macros {
        if {$above eq $below} continue
        set high [$above getBBox]
        set x0 [expr {max([$low xMin], [$high xMin])}]
        set x1 [expr {min([$low xMax], [$high xMax])}]
        set gap [expr {[$high yMin] - [$low yMax]}]
        if {$x0 < $x1 && $gap >= 0 && $gap < $reach && [$below getOrient] eq "R0" && [$above getOrient] eq "MX"} {
            lappend gaps "[$below getName] and [$above getName]" $x0 [$low yMax] $x1 [$high yMin]
        }
        set y0 [expr {max([$low yMin], [$high yMin])}]
        set y1 [expr {min([$low yMax], [$high yMax])}]
        set gap [expr {[$high xMin] - [$low xMax]}]
        if {$y0 < $y1 && $gap >= 0 && $gap < $reach} {
            lappend gaps "[$below getName] and [$above getName]" [$low xMax] $y0 [$high xMin] $y1
        }
    }
}
set faults [cells_in $gaps "lies between"]
verdict stranded $faults
puts "  [expr {[llength $gaps] / 5}] back-to-back or side-by-side macro gaps"

# Every pin edge faces a channel of the minimum height, less the one row by
# which a macro may snap down onto the rows: another macro's pin edge or,
# with none between, the core's edge
set faults {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set least [expr {round($min_channel * [$block getDbUnitsPerMicron]) - $row_height}]
set narrowest ""
foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "MX"}]
    set reach [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    set facing "the core edge"
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMin] >= [$box xMax] || [$box xMin] >= [$other_box xMax]} continue
        set gap [expr {$north ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
        if {$gap >= 0 && $gap < $reach} {
            set reach $gap
            set facing [$other getName]
        }
    }
    if {$reach < $least} {
        lappend faults [format "%s faces %s across %.2f um" [$inst getName] $facing [microns $reach]]
    }
    if {$narrowest eq "" || $reach < [lindex $narrowest 0]} { set narrowest [list $reach [$inst getName]] }
}
verdict channels $faults
puts [format "  narrowest channel %.2f um, at %s" [microns [lindex $narrowest 0]] [lindex $narrowest 1]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set score_0 [$block findInst {u_score_in.g_sram\[0\].u_sram.u_macro}]
set score_1 [$block findInst {u_score_in.g_sram\[1\].u_sram.u_macro}]
set lattice [$block findInst u_lattice.u_sram.u_macro]

# On a west or east edge the score channel runs from the first score memory
# up to the second, or with one lane up to the lattice buffer. On a south or
# north edge it runs between the two memories, which face it side by side.
set score_side [dict get $pin_sides score]
if {$score_side in {left right}} {
    set score_from [expr {$score_0 eq "NULL" ? 0 : [[$score_0 getBBox] yMax]}]
    set score_to   [expr {$score_1 ne "NULL" ? [[$score_1 getBBox] yMin] : [[$lattice getBBox] yMin]}]
} else {
    set score_from [expr {$score_0 eq "NULL" ? 0 : [[$score_0 getBBox] xMax]}]
    set score_to   [expr {$score_1 eq "NULL" ? 0 : [[$score_1 getBBox] xMin]}]
}
set faults {}
set clearance [expr {round($pin_clearance * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend faults "$name has no pin"; continue }
    set edge [pin_edge $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Edge of each interface
    if {$name in {clk axi_aclk rst_n axi_aresetn}} {
        set wanted bottom
        if {[microns [expr {$x - [$die xMin]}]] > 150} { lappend faults "$name is not at the southwest corner" }
    } elseif {[string match score_* $name]} {
        set wanted $score_side
        set along [expr {$score_side in {left right} ? $y : $x}]
        if {$score_0 eq "NULL" || $along < $score_from || $along > $score_to} {
            lappend faults "$name lies off the score channel"
        }
    } elseif {[string match lat_* $name] || [string match axi_* $name]} {
        set wanted [dict get $pin_sides host]
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set wanted bottom
    } else {
        set wanted unknown
    }
    if {$edge ne $wanted} { lappend faults "$name lies on the $edge edge, not the $wanted edge" }

    # No pin on the span of a macro that lies near its edge
    foreach inst $macros {
        set macro [$inst getBBox]
        switch $edge {
            top    { set near [expr {[$die yMax] - [$macro yMax] < $clearance}]; set along [expr {$x > [$macro xMin] && $x < [$macro xMax]}] }
            bottom { set near [expr {[$macro yMin] - [$die yMin] < $clearance}]; set along [expr {$x > [$macro xMin] && $x < [$macro xMax]}] }
            left   { set near [expr {[$macro xMin] - [$die xMin] < $clearance}]; set along [expr {$y > [$macro yMin] && $y < [$macro yMax]}] }
            right  { set near [expr {[$die xMax] - [$macro xMax] < $clearance}]; set along [expr {$y > [$macro yMin] && $y < [$macro yMax]}] }
            default { set near 0; set along 0 }
        }
        if {$near && $along} { lappend faults "$name lies on the span of [$inst getName]" }
    }

    # Pin layers
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
                lappend faults "$name has a pin on [$layer getName]"
            }
        }
    }
}
verdict pins $faults

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set faults {}
if {$max_signal_layer ne $target_top_layer} { lappend faults "the flow routes signals up to $max_signal_layer" }
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend faults "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict layers $faults

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Port of a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set clock [$driver findITerm CLK]
            if {$clock eq "NULL"} { set clock [$driver findITerm A] }
            if {$clock ne "NULL"} { set next [$clock getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
}

# Scan inputs and ports that a net reaches, through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend found $bterm }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|and2)_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

set faults {}
set scan_masters [dict values $scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
set chained 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    if {$net eq "NULL"} { lappend faults "chain $chain has no scan_in"; continue }
    set length 0
    set last ""
    set domains {}
    set ends 0
    while {$length <= $scan_flops} {
        set next {}
        foreach load [scan_loads $net] {
            if {[string match "*dbBTerm*" $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set ends 1 }
            } else {
                lappend next $load
            }
        }
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
        dict incr domains [clock_source [[$inst findITerm CLK] getNet]]
        set last $inst
        set net [[$inst findITerm Q] getNet]
        incr length
        if {$net eq "NULL"} break
    }
    if {!$ends} { lappend faults "chain $chain does not end at scan_out\[$chain\]" }
    if {$length == 0} { lappend faults "chain $chain is empty" }
    set wanted [expr {$chain == $target_axi_chain ? "axi_aclk" : "clk"}]
    if {[dict keys $domains] ne [list $wanted]} { lappend faults "chain $chain holds flops of [dict keys $domains]" }
    if {$last ne "" && [regexp {^u_(core|axi)_reset_sync[./]} [$last getName]]} {
        lappend faults "chain $chain ends on [$last getName]"
    }
    puts "  chain $chain: $length flops, clock [dict keys $domains]"
    incr chained $length
}
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops are on chains" }
verdict chains $faults

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
