#!/usr/bin/env bash
# ==============================================================================
# equiv.sh    Equivalence of a layout netlist with the RTL (eqcheck)
# ==============================================================================
# Usage: tools/equiv.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES...
set -euo pipefail

work=$1
netlist=$2
hints=$3
shift 3

source "$(dirname "$0")/liberty.sh"

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top vdec "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The netlist less its scan outputs
python3 - "$netlist" "$work/in/net.v" "${EQUIV_PAIRS:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s*\[7:0\]\s*scan_out\s*;', 'wire [7:0] scan_out;', text)
text = re.sub(r'(module\s+vdec\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',?\s*\bscan_out\b', '', m.group(2)) + ');', text, count=1, flags=re.S)

# Register pairs of EQUIV_PAIRS (RTL register, cell). eqcheck pairs an RTL
# register with the instance of that name up to its first '$', and no job
# key takes a map of registers, so the cell is renamed REGISTER$CELL and any
# other instance of that name replaced.NAME. The proof leaves registers free,
# so a name cannot make it pass.
instance = re.compile(r'^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()', re.M)
def escaped(name):
    return '\\' + name + ' '
pairs = [line.split() for line in open(sys.argv[3]) if line.strip() and not line.startswith('#')] if sys.argv[3] else []
for register, cell in pairs:
    names = {match.group(2).strip().lstrip('\\') for match in instance.finditer(text)}
    if cell not in names:
        sys.exit(f'equiv: pair {register} {cell}: no instance {cell} in {sys.argv[1]}')
    def rename(match):
        name = match.group(2).strip().lstrip('\\')
        if name == cell:
            name = f'{register}${cell}'
        elif name.split('$', 1)[0] == register:
            name = f'replaced.{name}'
        else:
            return match.group(0)
        return match.group(1) + escaped(name) + match.group(3)
    text = instance.sub(rename, text)
    print(f'equiv: {register} paired with {cell}')
open(sys.argv[2], 'w').write(text)
PY
cp -r "$(realpath "$hints")" "$work/in/hints"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vdec'
verilog_design2_top: 'vdec'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_aclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
clock_gates: as_enables
report_json: 'report.json'
budget_wall_s: 1800
threads: ${EQUIV_THREADS:-8}
YAML

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -n 5 equiv.log
exit $status
