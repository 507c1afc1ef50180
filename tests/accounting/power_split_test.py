#!/usr/bin/env python3
# ============================================================================
# power_split_test.py    Power classes of a small layout, broken tables
# ============================================================================

import csv
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_split.py"
LAYOUT = ROOT / "tests" / "accounting" / "accounting.def"
POWER = ROOT / "tests" / "accounting" / "accounting.tsv"

# Power in mW of every row. FILLER_9_9 is in the table only and FILLER_0_4
# in the layout only, which both may be because neither draws power.
EXPECTED = {
    "clock gates": "0.010",
    "clock tree": "0.350",
    "clock padding": "0.030",
    "scan flops": "0.300",
    "flops": "0.200",
    "hold buffers": "0.030",
    "timing-repair buffers": "0.040",
    "scan-enable buffers": "0.001",
    "test-mode and tie trees": "0.002",
    "tie cells": "0.000",
    "design repair": "0.025",
    "antenna diodes": "0.000",
    "synthesis buffers and inverters": "0.015",
    "logic": "0.025",
    "spare cells": "0.002",
    "macros 1P_256x64": "0.400",
    "macros 1P_512x64": "0.000",
    "macros 1P_256x32": "0.000",
    "macros 1P_512x32": "0.000",
    "macros 2P_512x32": "1.000",
    "fill and decap": "0.001",
    "total": "2.431",
    "clock network": "0.390",
    "all flops": "0.500",
    "all macros": "1.400",
}

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}{'' if passed else ': ' + detail}")
    failures += not passed


def run(power_file, def_file, csv_file):
    return subprocess.run([sys.executable, str(SCRIPT), str(power_file), str(def_file), "--csv", str(csv_file)],
                          capture_output=True, text=True)


text = POWER.read_text()
lines = text.splitlines(keepends=True)
broken = {
    "garbled": ("".join(lines[:8] + [lines[8].replace("\t", " ", 1)] + lines[9:]), "unparsed line"),
    "short": ("".join(lines[:-1]) + lines[-1].rsplit("\t", 1)[0] + "\n", "unparsed line"),
    "not in layout": (text + "_999_\tsg13g2_nand2_1\t1e-05\t0\t0\t1e-05\n", "_999_ (sg13g2_nand2_1)"),
    "not in table": ("".join(line for line in lines if not line.startswith("_102_\t")), "not in"),
    "other cell": (text.replace("_103_\tsg13g2_a21oi_1", "_103_\tsg13g2_a21o_1"), "_103_ is sg13g2_a21o_1"),
}

with tempfile.TemporaryDirectory() as directory:
    table = pathlib.Path(directory) / "power.csv"

    # Power of the small layout
    result = run(POWER, LAYOUT, table)
    found = {}
    if result.returncode == 0:
        rows = [row for row in csv.reader(table.read_text().splitlines()) if not row[0].startswith("#")]
        found = {group: power for group, power, _ in rows[1:]}
    check("power", result.returncode == 0 and found == EXPECTED,
          f"exit {result.returncode}, {found} {result.stderr}")

    # Broken tables, each with the message it must fail with
    for name, (content, message) in broken.items():
        if content == text:
            check(name, False, "the fault was not applied")
            continue
        path = pathlib.Path(directory) / "broken.tsv"
        path.write_text(content)
        result = run(path, LAYOUT, table)
        check(name, result.returncode == 1 and message in result.stderr,
              f"exit {result.returncode}, stderr {result.stderr.strip()!r}")

sys.exit(1 if failures else 0)
