# ==============================================================================
# extract.tcl    Parasitics of a routed layout at the sign-off corners
# ==============================================================================

# The open extractor reads the DEF with the LEF views, as sign-off does. The
# router's own extraction differed from sign-off's by 1.8% in capacitance,
# and by up to 0.27 ns of slack on a set controller's memory enable.
source flow/settings.tcl
set_thread_count $threads

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# No estimate values (setRC) are loaded, so the cuts keep the technology
# LEF's resistance, which sign-off also uses
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $::env(EXTRACT_PREFIX)_nominal.spef
write_spef $nominal

# Each corner is the nominal file with its factor in the capacitance unit
foreach {corner scale} $extraction_corners {
    set source [open $nominal]
    set target [open $::env(EXTRACT_PREFIX)_${corner}.spef w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set scaled 1
        }
        puts $target $line
    }
    chan copy $source $target
    close $source
    close $target
    if {!$scaled} {
        error "$nominal has no *C_UNIT line"
    }
}
file delete $nominal
