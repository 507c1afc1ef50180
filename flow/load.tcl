# ==============================================================================
# load.tcl    Libraries, design and constraints of a flow stage
# ==============================================================================

source flow/settings.tcl
source flow/checks.tcl

set_thread_count $threads

foreach lib $lib_files {
    read_liberty $lib
}

if {$stage_input eq "netlist"} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design vdec
} else {
    read_db $stage_input
}

guard_queries
read_sdc $sdc_file
release_queries

source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Resets assert on a clock edge, so the clear arcs of the flops are timed
# and repaired like data launches
set sta_preset_clear_arcs_enabled 1
