# ==============================================================================
# handoff_abstract.tcl    Abstract LEF of the final block
# ==============================================================================

source flow/handoff.tcl

read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $handoff_dir/vdec.lef
