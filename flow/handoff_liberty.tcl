# ==============================================================================
# handoff_liberty.tcl    Timing view of the final block at one corner
# ==============================================================================

# Each corner gets a session of its own, because with several loaded every
# view takes the slow corner's clock-to-output and hides hold misses at the top
source flow/handoff.tcl

set corner $::env(HANDOFF_CORNER)

read_corner_libraries $corner
read_db $::env(HANDOFF_DB)

# The functional constraints without driving cells, which the model would
# otherwise count into every arc
read_sdc $handoff_logs/vdec_func_views.sdc
read_spef $handoff_dir/vdec_${corner}.spef

write_timing_model -library_name vdec_${corner} $handoff_dir/vdec_${corner}.lib
