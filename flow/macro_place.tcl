# ==============================================================================
# macro_place.tcl    Procedures that find and place the memories
# ==============================================================================

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The one instance of a master whose path matches, with either separator
proc find_macro {master path} {
    set pattern "^[string map {/ {[./]} \[ {\\?\[} \] {\\?\]}} $path]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

# Every instance of a master, in the order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -index 0 $found] {lindex $entry 1}
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Lower left corner down onto the site grid and the rows, then a 20 um keep-out on
# the pin edge, which faces south in R0 and north in MX
proc put_macro {inst x y orient} {
    global core_x0 core_y0 site_width row_height macro_halo core_y1
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    if {$orient eq "R0"} {
        set y0 [expr {max([$box yMin] - round($macro_halo * $dbu), round($core_y0 * $dbu))}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {min([$box yMax] + round($macro_halo * $dbu), round($core_y1 * $dbu))}]
    }
    if {$y1 > $y0} {
        odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1
    }
}

# Channel heights that share the height left by the memories in proportion
# to the nets that end in each channel, none below the minimum
proc channel_heights {free_height} {
    global channel_wires min_channel
    set open_names [dict keys $channel_wires]
    set open_height $free_height
    set channel [dict create]
    while {[llength $open_names]} {
        set wires [tcl::mathop::+ {*}[lmap name $open_names { dict get $channel_wires $name }]]
        set floored {}
        foreach name $open_names {
            if {$open_height * [dict get $channel_wires $name] / $wires < $min_channel} { lappend floored $name }
        }
        if {![llength $floored]} {
            foreach name $open_names {
                dict set channel $name [expr {$open_height * [dict get $channel_wires $name] / $wires}]
            }
            break
        }
        foreach name $floored {
            dict set channel $name $min_channel
            set open_height [expr {$open_height - $min_channel}]
        }
        set open_names [lmap name $open_names { expr {$name in $floored ? [continue] : $name} }]
    }
    foreach name [dict keys $channel_wires] {
        puts [format "Floorplan: %s channel %.1f um" $name [dict get $channel $name]]
    }
    return $channel
}
