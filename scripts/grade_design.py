#!/usr/bin/env python3
# ==============================================================================
# grade_design.py    Design description of a speed grade
# ==============================================================================
"""grade_design.py BASE.json GRADE_FUNC.sdc OUT.json

The grade shares the release's RTL, bench and macros; its clocks take the
periods that its functional constraints set (clk_period, axi_period), and
its flow names those constraints."""

import json
import re
import sys

base, sdc, out = sys.argv[1:]
design = json.load(open(base))
text = open(sdc).read()
periods = {}
for port, variable in (("clk", "clk_period"), ("axi_aclk", "axi_period")):
    match = re.search(rf"^set {variable}\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        sys.exit(f"{sdc} sets no {variable}")
    periods[port] = float(match.group(1))
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"{sdc} gives no period for {clock['port']}")
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
design["flow"]["sdc"] = [sdc]
json.dump(design, open(out, "w"), indent=2)
