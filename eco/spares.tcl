# ==============================================================================
# spares.tcl    Spare cells into the routed A-step database
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(SPARE_START)
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/finish.tcl
set_propagated_clock [all_clocks]

set eco_dir $::env(SPARE_BUILD)
set block [ord::get_db_block]

remove_fillers
set before [snapshot $block]

# ------------------------------------------------------------------------------
# Cells and tie nets of the plan
# ------------------------------------------------------------------------------

set spares {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name x y orient
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "unknown instance or net in: $line" }
            [$inst findITerm $pin] connect $net
        }
        default {
            error "unparsed plan line: $line"
        }
    }
}
close $plan
global_connect
puts "Spares: [llength $spares] cells"

# ------------------------------------------------------------------------------
# Placement check
# ------------------------------------------------------------------------------

# The plan puts each spare on free sites under no held Metal1 wire and with
# no Metal2 wire over its pins. Every site of a spare is checked again here
# against the wires of the database.
set keep_check [keep_out_wires $block [changed_areas $block $before] 0 $before none]
set rows [dict create]
foreach inst $spares {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set under 0
foreach dummy $keep_check {
    set box [$dummy getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach span [dict get $rows [$box yMin]] {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} { incr under }
    }
}
drop_keep_out $keep_check
if {$under} { error "$under sites of spares lie under held Metal1 wires" }
check_placement -verbose

# ------------------------------------------------------------------------------
# Tie nets alone
# ------------------------------------------------------------------------------

# No net is freed for being near a spare: only the tie nets are routed,
# and a later round frees the nets that a violation names
file delete $eco_dir/released.txt
global_route -start_incremental
route_held $block {} 0 $eco_dir spares
global_connect

# ------------------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------------------

finish_eco $eco_dir
