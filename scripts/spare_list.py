#!/usr/bin/env python3
# ============================================================================
# spare_list.py    Spare cell inventory of a layout
# ============================================================================
"""Writes one line per spare cell of a DEF: name, cell, kind, group, lower
left corner and orientation in um, and whether its output drives a net
(in use, free, or tie for the tie cells). Fails on a DEF without spares or without a COMPONENTS or NETS
section.
Usage: spare_list.py LAYOUT.def OUT.tsv
"""

import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
SPARE_OUTPUT = re.compile(r"\( (spare_\S+) (?:X|Y|Q) \)")
NAME = re.compile(r"^spare_([gh])(\d+)_([a-z]+)")
KINDS = {"g": "logic group", "h": "hold and slew"}

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
nets = text.find("\nNETS ", end)
if start < 0 or end < 0 or nets < 0:
    sys.exit(f"spare_list: no COMPONENTS or NETS section in {sys.argv[1]}")
used = set(SPARE_OUTPUT.findall(text, nets))

def state(name):
    if "_tie" in name:
        return "tie"
    return "in use" if name in used else "free"


lines = []
for line in text[start:end].splitlines():
    match = COMPONENT.match(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    group = NAME.match(name)
    if group is None:
        sys.exit(f"spare_list: unparsed spare name {name}")
    lines.append(f"{name}\t{master}\t{KINDS[group.group(1)]}\t{group.group(1)}{group.group(2)}\t"
                 f"{int(x) / units:.2f}\t{int(y) / units:.2f}\t{orient}\t{state(name)}")
if not lines:
    sys.exit(f"spare_list: no spare cell in {sys.argv[1]}")

with open(sys.argv[2], "w") as out:
    out.write("# name\tcell\tkind\tgroup\tx_um\ty_um\torientation\tstate\n")
    out.write("\n".join(lines) + "\n")
print(f"spare_list: {len(lines)} spares, {sum(1 for line in lines if line.endswith('in use'))} in use")
