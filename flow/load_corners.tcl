# ==============================================================================
# load_corners.tcl    Slow and fast views for stages after placement
# ==============================================================================

source flow/settings.tcl
source flow/checks.tcl

set_thread_count $threads

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}

read_db $stage_input

guard_queries
read_sdc $sdc_file
release_queries

source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Resets assert on a clock edge, so the clear arcs of the flops are timed
# and repaired like data launches
set sta_preset_clear_arcs_enabled 1

# Every timing endpoint has a constraint. Once port delays name a reference
# pin, the timer also lists input ports that drive nothing, which are left
# out here.
proc check_constrained_ports {} {
    set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
    set faults {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
        if {[regexp {_reset_sync[./]stage1\S*/D$} $name]} continue
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} continue

        # Outputs that a tie cell holds constant have no path to time
        if {$port ne "NULL" && [$port getIoType] eq "OUTPUT"} {
            set drivers [lmap iterm [[$port getNet] getITerms] {
                expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
            }]
            if {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]} continue
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        puts $text
        error "check_setup found [llength $faults] lines of faults"
    }
}
