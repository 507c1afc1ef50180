#!/usr/bin/env bash
# ==============================================================================
# equiv_eco.sh    Equivalence of the ECO netlist with the A-step (eqcheck)
# ==============================================================================
# Usage: tools/equiv_eco.sh WORK_DIR A_STEP_NETLIST ECO_NETLIST
set -euo pipefail

work=$1
golden=$2
candidate=$3

source "$(dirname "$0")/liberty.sh"

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$golden" "$work/in/a_step.v"
cp "$candidate" "$work/in/b_step.v"

# Both netlists hold the same flops under the same names, so they are
# paired one to one; scan is compared in functional mode only. With
# EQUIV_LIST_ALL=1 every differing point is reported, not the first 16.
quoted=$(printf "'%s', " "${libs[@]}")
reported=16
if [ "${EQUIV_LIST_ALL:-0}" = 1 ]; then reported=100000; fi
cat > "$work/job.yaml" <<YAML
input_paths: ['in/a_step.v', 'in/b_step.v']
verilog_design1_top: 'vdec'
verilog_design2_top: 'vdec'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk', 'axi_aclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
budget_wall_s: 1800
threads: 8
max_reported_differences: $reported
YAML

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -n 5 equiv.log
exit $status
