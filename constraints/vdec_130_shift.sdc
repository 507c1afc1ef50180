# ==============================================================================
# vdec_130_shift.sdc    The 130 MHz speed grade in scan shift
# ==============================================================================

# Scan shift runs at 20 MHz on both clock pins in every grade
source constraints/vdec_shift.sdc
