#!/usr/bin/env python3
# ============================================================================
# drop_spare_groups.py    Deliberate fault: west spare groups removed
# ============================================================================
"""Copies a DEF without the logic spare groups whose members all lie in the
west third of the die, for the spare check's failing case. Their pins leave
the nets, and a net left without pins is removed.
Usage: drop_spare_groups.py IN.def OUT.def
"""

import re
import sys

SPARE = re.compile(r"- (spare_g(\d{2,3})_\w+) \S+ .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) -?\d+ \)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
SPACED_CONNECTION = re.compile(r" ?\(\s*(\S+)\s+\S+\s*\)")
OPTION = re.compile(r"\s\+\s")


def section(text, keyword):
    header = re.search(rf"^{keyword} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {keyword}\n", header.end() if header else 0)
    if header is None or end < 0:
        sys.exit(f"drop_spare_groups: no complete {keyword} section")
    return header, end


text = open(sys.argv[1]).read()
area = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
if area is None:
    sys.exit("drop_spare_groups: no rectangular DIEAREA")
west_edge, east_edge = (int(value) for value in area.groups())
west = west_edge + (east_edge - west_edge) / 3

# Groups in the west third
header, end = section(text, "COMPONENTS")
statements = text[header.end():end].split(";")
origins = {}
for statement in statements[:-1]:
    match = SPARE.match(" ".join(statement.split()))
    if match:
        origins.setdefault(match.group(2), []).append(int(match.group(3)))
dropped_groups = {number for number, positions in origins.items() if max(positions) < west}
removed = set()
kept = []
for statement in statements[:-1]:
    match = SPARE.match(" ".join(statement.split()))
    if match and match.group(2) in dropped_groups:
        removed.add(match.group(1))
    else:
        kept.append(statement)
if not removed:
    sys.exit("drop_spare_groups: no logic spare group lies in the west third")
body = ";".join(kept + [statements[-1]])
text = text[:header.start()] + f"COMPONENTS {len(kept)} ;" + body + text[end:]

# Pins of removed cells
pins_dropped = 0
nets_dropped = 0
for keyword in ("SPECIALNETS", "NETS"):
    if keyword == "SPECIALNETS" and not re.search(r"^SPECIALNETS \d+ ;$", text, re.M):
        continue
    header, end = section(text, keyword)
    statements = text[header.end():end].split(";")
    kept = []
    for statement in statements[:-1]:
        option = OPTION.search(statement)
        head_end = option.start() if option else len(statement)
        head, tail = statement[:head_end], statement[head_end:]
        connections = CONNECTION.findall(head)
        left = [instance for instance in connections if instance not in removed]
        if len(left) == len(connections):
            kept.append(statement)
            continue
        pins_dropped += len(connections) - len(left)
        if not left:
            nets_dropped += 1
            continue
        head = SPACED_CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
        kept.append(head + tail)
    body = ";".join(kept + [statements[-1]])
    text = text[:header.start()] + f"{keyword} {len(kept)} ;" + body + text[end:]

open(sys.argv[2], "w").write(text)
print(f"drop_spare_groups: {len(dropped_groups)} groups west of {west:.0f} removed, "
      f"{len(removed)} cells, {pins_dropped} net pins, {nets_dropped} nets")
