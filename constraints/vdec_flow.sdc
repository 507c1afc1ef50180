# ==============================================================================
# vdec_flow.sdc    Synthesis and layout constraints of the decoder
# ==============================================================================

source constraints/vdec_func.sdc

# Synthesis and layout see both test inputs free, so that the scan enable
# tree and the shift paths get buffering and hold repair. Sign-off reads the
# mode files, which hold these inputs by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
