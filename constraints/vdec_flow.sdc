# ==============================================================================
# vdec_flow.sdc    Synthesis and layout constraints of the decoder
# ==============================================================================

source constraints/vdec_func.sdc

# Synthesis and layout see the scan enable free, so that its tree and the
# shift paths get buffering and hold repair. Sign-off reads the mode files,
# which hold it by case analysis. test_mode stays 0, because the flow times
# reset assertion from the synchronizers, which test mode bypasses.
unset_case_analysis [get_ports scan_en]

# In functional use scan_en is 0, so the AND gates in front of the scan
# outputs pass nothing, and their enable path exists only in scan shift,
# where the shift constraints time it at 50 ns. Left in, it made hold repair
# pad scan_out[7] and then showed a setup miss at the functional budget.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Reset assertion paths that need no timing
source constraints/vdec_reset_assert.sdc
