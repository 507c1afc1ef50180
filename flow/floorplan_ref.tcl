# ==============================================================================
# floorplan_ref.tcl    Outline, memories and pins taken from a reference DEF
# ==============================================================================

# A speed grade drops into the place of the A step: it keeps the A step's
# die, its macro placement and every signal pin. The reference is the A
# step's floorplan DEF; these procedures read what they need of it.

proc ref_lines {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    split $text "\n"
}

# Die of the reference in database units: {x0 y0 x1 y1}
proc ref_die {def_file} {
    foreach line [ref_lines $def_file] {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
            return [list $x0 $y0 $x1 $y1]
        }
    }
    error "no DIEAREA in $def_file"
}

# Placed macros: name -> {master x y orientation}, names as in the DEF
proc ref_macros {def_file masters} {
    set found [dict create]
    foreach line [ref_lines $def_file] {
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
            if {$master in $masters} { dict set found [string map {\\ ""} $name] [list $master $x $y $orient] }
        }
    }
    return $found
}

# Signal pins: name -> {layer x0 y0 x1 y1 status}, the box in absolute
# database units. Every signal pin of the reference has one shape.
proc ref_pins {def_file} {
    set pins [dict create]
    set name ""
    set state outside
    foreach line [ref_lines $def_file] {
        if {[string match "PINS *" $line]} { set state inside; continue }
        if {$state ne "inside"} continue
        if {[string match "END PINS*" $line]} break
        if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
            set name [expr {[string match "*+ SPECIAL*" $rest] ? "" : [string map {\\ ""} $pin]}]
            set shape {}
            continue
        }
        if {$name eq ""} continue
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            if {[llength $shape]} { error "pin $name has more than one shape in $def_file" }
            set shape [list $layer $x0 $y0 $x1 $y1]
        }
        if {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status px py orient]} {
            if {$orient ne "N"} { error "pin $name has orientation $orient in $def_file" }
            lassign $shape layer x0 y0 x1 y1
            dict set pins $name [list $layer [expr {$px + $x0}] [expr {$py + $y0}] \
                                     [expr {$px + $x1}] [expr {$py + $y1}] $status]
        }
    }
    return $pins
}

# Every macro must stand where the reference has it: the grade's macro
# script computes the same places from the same core
proc ref_check_macros {def_file masters} {
    set block [ord::get_db_block]
    set faults 0
    dict for {name entry} [ref_macros $def_file $masters] {
        lassign $entry master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { puts "Floorplan: macro $name of the reference is missing"; incr faults; continue }
        lassign [$inst getLocation] ix iy
        set def_orient [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FE MYR90 FW} [$inst getOrient]]
        if {$ix != $x || $iy != $y || $def_orient ne $orient} {
            puts "Floorplan: macro $name at ($ix $iy) $def_orient, the reference has ($x $y) $orient"
            incr faults
        }
    }
    if {$faults} { error "$faults macros differ from the reference floorplan" }
    puts "Floorplan: [dict size [ref_macros $def_file $masters]] macros as in the reference"
}

# Every signal pin gets the reference's layer and box
proc ref_apply_pins {def_file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set moved 0
    dict for {name entry} [ref_pins $def_file] {
        lassign $entry layer_name x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin $name of the reference is not a port of the design" }
        set layer [$tech findLayer $layer_name]
        set same 0
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 1} {
            set boxes [[lindex $bpins 0] getBoxes]
            if {[llength $boxes] == 1} {
                set box [lindex $boxes 0]
                set same [expr {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x0 &&
                                [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1}]
            }
        }
        if {!$same} {
            foreach bpin $bpins { odb::dbBPin_destroy $bpin }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            incr moved
        }
        [lindex [$bterm getBPins] 0] setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
    }
    puts "Floorplan: [dict size [ref_pins $def_file]] signal pins as in the reference, $moved of them moved to it"
}
