# ==============================================================================
# patch_nets.tcl    Netlist edits of a patch on a routed database
# ==============================================================================

# Fields of every line of a patch, comments and blank lines left out
proc patch_lines {file} {
    set lines {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        lappend lines [split $line "\t"]
    }
    close $channel
    return $lines
}

# Instance or net that a patch names, which the database must hold
proc patch_find {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        error "patch names [dict get {Inst instance Net net} $kind] $name, which the database lacks"
    }
    return $object
}

proc patch_iterm {block name pin} {
    set iterm [[patch_find $block Inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "instance $name has no pin $pin" }
    return $iterm
}

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

# The nets that a patch touches are kept in a dict of the caller, by the
# names that the patch gives them, and are routed again after the edits

proc new_net {touched_name block name} {
    upvar 1 $touched_name touched
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    dict set touched $name [odb::dbNet_create $block $name]
}

# The pin leaves its net, and joins the named one unless none is given
proc move_pin {touched_name iterm {net_name ""} {net NULL}} {
    upvar 1 $touched_name touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched $net_name $net
    }
}

# Touched nets that the edits leave without any pin are destroyed
proc drop_empty_nets {touched_name} {
    upvar 1 $touched_name touched
    set dropped 0
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset touched $name
            incr dropped
        }
    }
    return $dropped
}
