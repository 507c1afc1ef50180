# ==============================================================================
# spare_wiring.tcl    Finding and wiring spare cells in metal
# ==============================================================================

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# Spares whose name matches and whose outputs drive nothing
proc free_spares {block pattern} {
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
        }
        if {$open} { lappend free $inst }
    }
    return $free
}

# Nearest free spare within reach that the command prefix accept takes
proc nearest_spare {free used x y reach accept} {
    set best ""
    set best_distance $reach
    foreach spare $free {
        if {[lsearch -exact $used $spare] >= 0 || ![{*}$accept $spare]} continue
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    return $best
}

proc any_spare {spare} {
    return 1
}

proc delay_spare {delay spare} {
    expr {[string match *_dly* [$spare getName]] == $delay}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc endpoint_iterm {block pin} {
    regexp {^(.*)/([^/]+)$} $pin - inst_name pin_name
    return [[$block findInst $inst_name] findITerm $pin_name]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_pins {spare} {
    set input ""
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    return [list $input $output]
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# The spare's input leaves its tie net for the endpoint's net, and the
# endpoint moves to a new net that the spare drives. Returns the three nets
# that need a route.
proc spare_ahead {block spare iterm net_name} {
    lassign [spare_pins $spare] input output
    set net [$iterm getNet]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    $iterm disconnect
    set delayed [odb::dbNet_create $block $net_name]
    $iterm connect $delayed
    $output connect $delayed
    return [list $net $tie $delayed]
}

proc mark_dirty {dirty_name nets} {
    upvar $dirty_name dirty
    foreach net $nets {
        dict set dirty [$net getName] $net
    }
}

# The changed nets lose their wires inside an open incremental global route,
# which route_held closes
proc clear_wires {dirty} {
    global_route -start_incremental
    foreach net [dict values $dirty] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc report_open {open} {
    foreach item $open {
        puts "ECO: open [join $item {, }]"
    }
}
