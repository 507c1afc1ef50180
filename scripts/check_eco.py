#!/usr/bin/env python3
# ============================================================================
# check_eco.py    ECO cell budget against the A-step layout
# ============================================================================
"""Counts the standard cells that an ECO added, removed, moved or resized,
from the COMPONENTS of the A-step and ECO DEF files, each cell once under the
largest of its changes (a resized cell that legalization shifted counts as
moved), and the spare cells that the ECO put to use, whose outputs drive a
net in the ECO's NETS and none before. It fails when these together pass
the budget (by default 4% of the starting layout's standard cells). Fill
cells and memories are left out.
Usage: check_eco.py START.def ECO.def [BUDGET_PERCENT].
"""

import re
import sys

BUDGET = float(sys.argv[3]) / 100 if len(sys.argv) > 3 else 0.04
SPARE_OUTPUT = re.compile(r"\( (spare_\S+) (?:X|Y|Q) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;")


def cells(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL eco: no COMPONENTS section in {path}")
    found = {}
    for line in text[start:end].splitlines()[2:]:
        if not line.strip():
            continue
        match = COMPONENT.match(line)
        if match is None:
            sys.exit(f"FAIL eco: unparsed component line in {path}: {line.strip()}")
        name, master, _, x, y, orient = match.groups()
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_", "RM_IHPSG13_")):
            continue
        found[name] = (master, int(x), int(y), orient)
    start = text.find("\nNETS ", end)
    if start < 0 or text.find("\nEND NETS", start) < 0:
        sys.exit(f"FAIL eco: no NETS section in {path}")
    driving = set(SPARE_OUTPUT.findall(text, start))
    return found, driving


before, driving_before = cells(sys.argv[1])
after, driving_after = cells(sys.argv[2])
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
moved = [name for name in after if name in before and after[name][1:] != before[name][1:]]
resized = [name for name in after if name in before and after[name][0] != before[name][0]
           and after[name][1:] == before[name][1:]]
shifted = [name for name in moved if after[name][0] != before[name][0]]
used = sorted(driving_after - driving_before)

for label, names, layout in (("added", added, after), ("removed", removed, before), ("resized to", resized, after)):
    kinds = {}
    for name in names:
        kinds[layout[name][0]] = kinds.get(layout[name][0], 0) + 1
    for master in sorted(kinds):
        print(f"eco: {label} {master} {kinds[master]}")

for name in used:
    print(f"eco: spare {name} ({after[name][0]}) put to use")

changed = len(added) + len(resized) + len(moved) + len(removed) + len(used)
limit = BUDGET * len(before)
print(f"eco: {len(before)} standard cells in the A-step layout")
print(f"eco: {len(added)} added, {len(removed)} removed, {len(moved)} moved ({len(shifted)} of them resized), "
      f"{len(resized)} resized in place, {len(used)} spares used")
print(f"eco: {changed} changed, {100.0 * changed / len(before):.2f}% against a budget of {100 * BUDGET:.0f}%")
if changed > limit:
    print(f"FAIL eco: {changed} cells changed, over {limit:.0f}")
    sys.exit(1)
print("PASS eco")
