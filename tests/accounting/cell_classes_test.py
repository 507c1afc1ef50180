#!/usr/bin/env python3
# ============================================================================
# cell_classes_test.py    Cell classes of a small layout, broken DEFs
# ============================================================================

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_classes.py"
LAYOUT = ROOT / "tests" / "accounting" / "accounting.def"

# The inverter _105_ counts as clock tree only through its USE CLOCK output
# net, and the latch named threshold must not count as a hold buffer
EXPECTED = {
    "clock gates": 1,
    "clock tree": 3,
    "clock padding": 2,
    "scan flops": 1,
    "flops": 2,
    "hold buffers": 3,
    "timing-repair buffers": 1,
    "scan-enable buffers": 1,
    "test-mode and tie trees": 2,
    "tie cells": 1,
    "design repair": 2,
    "antenna diodes": 1,
    "synthesis buffers and inverters": 1,
    "logic": 2,
    "spare cells": 1,
    "placed": 24,
    "macros": 2,
}

failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}{'' if passed else ': ' + detail}")
    failures += not passed


def run(def_file):
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file)], capture_output=True, text=True)


# Counts of the small layout
result = run(LAYOUT)
counts = {}
for line in result.stdout.splitlines():
    label, count = line.split("\t")
    counts[label] = int(count)
check("counts", result.returncode == 0 and counts == EXPECTED,
      f"exit {result.returncode}, {counts} {result.stderr}")

# Broken copies, each with the message it must fail with
text = LAYOUT.read_text()
component_start = text.index("COMPONENTS ")
component_end = text.index("END COMPONENTS\n") + len("END COMPONENTS\n")
broken = {
    "truncated": (text[:text.index("    - _102_")], "truncated"),
    "no components": (text[:component_start] + text[component_end:], "no complete COMPONENTS section"),
    "count": (text.replace("    - _103_ sg13g2_a21oi_1 + PLACED ( 31200 11340 ) N ;\n", ""),
              "COMPONENTS declares 29 cells, 28 read"),
    "garbled": (text.replace("fanout4 sg13g2_buf_2 + SOURCE TIMING + PLACED", "fanout4 sg13g2_buf_2 PLACED"),
                "unparsed component line"),
}
with tempfile.TemporaryDirectory() as directory:
    for name, (content, message) in broken.items():
        if content == text:
            check(name, False, "the fault was not applied")
            continue
        path = pathlib.Path(directory) / "broken.def"
        path.write_text(content)
        result = run(path)
        check(name, result.returncode == 1 and message in result.stderr,
              f"exit {result.returncode}, stderr {result.stderr.strip()!r}")

sys.exit(1 if failures else 0)
