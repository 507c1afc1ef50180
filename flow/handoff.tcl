# ==============================================================================
# handoff.tcl    Corners and libraries of the hand-off views
# ==============================================================================

source flow/settings.tcl
set_thread_count $threads

set handoff_dir  $::env(HANDOFF_DIR)
set handoff_logs $::env(HANDOFF_LOGS)

# Sign-off corners: standard-cell view, memory view and the factor on every
# capacitance of the nominal extraction. The kit's extraction rules are
# nominal only, and sign-off times its slow and fast corners with all
# capacitance 12% above and below them.
set handoff_corners {
    slow_1p08V_125C  slow_1p08V_125C  1.12
    typ_1p20V_25C    typ_1p20V_25C    1.00
    fast_1p32V_m40C  fast_1p32V_m55C  0.88
}

proc read_corner_libraries {corner {scene ""}} {
    global platform kit macro_masters handoff_corners
    set memory_corner [lindex $handoff_corners [expr {[lsearch -exact $handoff_corners $corner] + 1}]]
    set files [list $platform/lib/sg13g2_stdcell_${corner}.lib]
    foreach macro $macro_masters {
        lappend files $kit/sg13g2_sram/lib/${macro}_${memory_corner}.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

# Every corner in one session, each with its own parasitics
proc read_all_libraries {} {
    global handoff_corners
    set corners [lmap {corner memory scale} $handoff_corners { set corner }]
    define_corners {*}$corners
    foreach corner $corners {
        read_corner_libraries $corner $corner
    }
}

proc read_all_parasitics {} {
    global handoff_corners handoff_dir
    foreach {corner memory scale} $handoff_corners {
        read_spef -corner $corner $handoff_dir/vdec_${corner}.spef
    }
}

# The timer writes the library of the first corner into every driving cell,
# which a session of another corner lacks, so the name is taken out
proc drop_driving_libraries {text} {
    regsub -all -line {^set_driving_cell -library \S+ } $text "set_driving_cell "
}
