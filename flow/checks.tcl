# ==============================================================================
# checks.tcl    Checks that stop the layout flow
# ==============================================================================

# A constraint query that matches nothing is an error here, where timing
# tools would only warn and drop the constraint
proc guard_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::unguarded_$query] ne ""} continue
        rename ::$query ::unguarded_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unguarded_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
}

proc release_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::unguarded_$query] eq ""} continue
        rename ::$query {}
        rename ::unguarded_$query ::$query
    }
}

# Every timing endpoint has a constraint. The reset pins reach only the
# first stage of their synchronizers, which the ports' maximum delay
# bounds; no clock launches them, so the timer lists those D pins.
proc check_constrained {} {
    set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
    set lines [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    set lines [lsearch -all -inline -not -regexp $lines {_reset_sync[./]stage1\S*/D\s*$}]
    set lines [lsearch -all -inline -not -glob $lines "Warning: There are * unconstrained endpoints."]
    if {[llength $lines]} {
        puts $text
        error "check_setup found [llength $lines] lines of faults"
    }
}

# Every macro is fixed, inside the core, on the manufacturing grid and the
# rows, in R0 or MX, and clear of the other macros
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site_width  [[$row getSite] getWidth]
    set site_height [[$row getSite] getHeight]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name has orientation [$inst getOrient]" }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $site_height} {
            lappend faults "$name is off the placement rows"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "[llength $faults] macro faults"
    }
}

# Every supply pin is on its net, and both nets form one connected grid.
# Cells join the rails only once they are legalized.
proc check_supplies {legalized} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            } elseif {[$net getSigType] ne [$iterm getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] "\n"]
        error "[llength $faults] supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {$legalized} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
