# ==============================================================================
# vdec_b.sdc    B-step limits on top of the A-step constraints
# ==============================================================================

# Industrial grade: more hold uncertainty at both corners and a tighter
# transition limit on core nets
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
