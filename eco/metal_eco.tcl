# ==============================================================================
# metal_eco.tcl    Functional patch on spare cells, metal only
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load_corners.tcl
source flow/reroute.tcl
source eco/routes.tcl
source eco/metal_antennas.tcl
source eco/patch_nets.tcl
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_BUILD)
set block [ord::get_db_block]

# Master, place and orientation of every cell, fill included
proc cell_record {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [cell_record $block]

# ------------------------------------------------------------------------------
# Metal patch
# ------------------------------------------------------------------------------

set touched [dict create]
set open_clocks {}
set used 0
set freed 0
set moved 0
foreach fields [patch_lines $::env(ECO_METAL)] {
    switch -- [lindex $fields 0] {
        net {
            new_net touched $block [lindex $fields 1]
        }
        use {
            lassign $fields - name master_name
            set inst [patch_find $block Inst $name]
            if {[[$inst getMaster] getName] ne $master_name} {
                error "spare $name is a [[$inst getMaster] getName], the patch expects $master_name"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    error "spare $name drives [[$iterm getNet] getName] already"
                }
            }
            incr used
        }
        free {
            lassign $fields - name pin
            move_pin touched [patch_iterm $block $name $pin]
            incr freed
        }
        pin {
            lassign $fields - name pin net_name
            set net [patch_find $block Net $net_name]
            if {[$net isSpecial]} { error "metal patch connects $name/$pin to special net $net_name" }
            move_pin touched [patch_iterm $block $name $pin] $net_name $net
            incr moved
        }
        clock {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                error "[lindex $fields 1] is no clock net of the database"
            }
            lappend open_clocks [$net getName]
        }
        default {
            error "unparsed metal patch line: [join $fields \t]"
        }
    }
}

# Nets that the patch leaves without any pin go
set dropped [drop_empty_nets touched]
global_connect
puts "ECO: $used spares used, $freed outputs let go, $moved pins moved, $dropped nets dropped"
puts "ECO: clock nets opened: [expr {[llength $open_clocks] ? [join $open_clocks {, }] : {none}}]"

# Every net of the patch must keep exactly one driver
foreach net [dict values $touched] {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers != 1} { error "net [$net getName] has $drivers drivers after the patch" }
}

# ------------------------------------------------------------------------------
# Route of the touched nets alone
# ------------------------------------------------------------------------------

# Cells and fill stay as they are. Every other route is held, the clock
# tree included but for the leaf nets that spare flops join.
global_route -start_incremental
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
file delete $eco_dir/released.txt
route_held $block {} 0 $eco_dir metal $open_clocks
global_connect
bridge_antennas $block [dict keys $touched] $eco_dir

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

set cells_after [cell_record $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
        error "cell $name changed from $record"
    }
}
puts "ECO: [dict size $cells_after] cells, fill included, kept in master, place and orientation"

set file [open $eco_dir/open_clocks.txt w]
foreach name $open_clocks {
    puts $file $name
}
close $file

check_placement -verbose
check_supplies 1
check_routes $eco_dir patch

write_db  $eco_dir/patch.odb
write_def $eco_dir/patch.def
