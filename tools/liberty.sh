# ==============================================================================
# liberty.sh    Slow-corner Liberty list for the equivalence jobs
# ==============================================================================
# Sourced by equiv.sh and equiv_eco.sh; sets the array libs.

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
corner=slow_1p08V_125C
libs=("$platform/lib/sg13g2_stdcell_${corner}.lib")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_${corner}.lib")
done
