# ==============================================================================
# func_eco.tcl    Functional ECO of the set hash on the routed database
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/patch_nets.tcl
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)

# Nets with wire this close to a new cell may be routed again
set release_margin 2000
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

remove_fillers
set before [snapshot $block]

set added {}
set touched [dict create]
set removed 0
foreach fields [patch_lines $::env(ECO_PATCH)] {
    switch -- [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name" }
            lappend added [odb::dbInst_create $block $master $name]
        }
        net {
            new_net touched $block [lindex $fields 1]
        }
        connect -
        endpoint {
            lassign $fields - name pin net_name
            move_pin touched [patch_iterm $block $name $pin] $net_name [patch_find $block Net $net_name]
        }
        remove {
            lassign $fields - name master_name
            set inst [patch_find $block Inst $name]
            if {[[$inst getMaster] getName] ne $master_name} {
                error "instance $name is a [[$inst getMaster] getName], the patch expects $master_name"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        default {
            error "unparsed patch line: [join $fields \t]"
        }
    }
}

# Nets that the removed cells leave without any pin go too
set dropped [drop_empty_nets touched]
global_connect
puts "ECO: [llength $added] cells added, $removed removed, $dropped nets dropped"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells that it connects,
# over three passes so that chains of new cells follow their neighbours
set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $name]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} {
    error "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# ------------------------------------------------------------------------------
# Legalization and routing of the patch
# ------------------------------------------------------------------------------

# Repair waits for the extracted wires of the next stage, because the new
# nets have no parasitics yet
set keep_out [keep_out_wires $block [changed_areas $block $before] 40000 $before]
set changed [legalize_changed $block $before]
drop_keep_out $keep_out
global_route -start_incremental
set dirty [clear_changed_wires $block $before]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed cells placed, [expr {$dirty + [dict size $touched]}] nets to route again"
file delete $eco_dir/released.txt
route_held $block [changed_areas $block $before] $release_margin $eco_dir patch
global_connect

write_db  $eco_dir/patch.odb
write_def $eco_dir/patch.def
