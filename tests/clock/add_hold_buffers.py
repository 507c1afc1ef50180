#!/usr/bin/env python3
# ============================================================================
# add_hold_buffers.py    DEF copy with hold buffers over the area limit
# ============================================================================

# The added delay cells carry the name that the repair gives its own hold
# buffers (hold<N>), as an ECO leaves them, and connect to nothing. Enough
# are added to bring hold buffers to 12% of the standard-cell area.

import re
import sys

DELAY_CELL = "sg13g2_dlygate4sd3_1"
SHARE = 0.12


def cell_sizes(lef_path):
    sizes = {}
    name = None
    for line in open(lef_path):
        found = re.match(r"MACRO (\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and name:
            sizes[name] = float(found.group(1)) * float(found.group(2))
    return sizes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: add_hold_buffers.py CELL_LEF IN_DEF OUT_DEF")
    sizes = cell_sizes(sys.argv[1])
    text = open(sys.argv[2]).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS")
    section = text[start:end]

    cell_area = 0.0
    hold_area = 0.0
    for name, master in re.findall(r"^\s+- (\S+) (\S+)", section, re.MULTILINE):
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        cell_area += sizes[master]
        if re.match(r"^hold(_buffer_\S+|\d+)$", name):
            hold_area += sizes[master]
    if DELAY_CELL not in sizes or cell_area == 0.0:
        sys.exit("add_hold_buffers.py: no cell areas found")

    delay_area = sizes[DELAY_CELL]
    count = 0
    while (hold_area + count * delay_area) / (cell_area + count * delay_area) < SHARE:
        count += 1
    placed = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", section)
    lines = [f"    - hold{900000 + index} {DELAY_CELL} + PLACED ( {placed.group(1)} {placed.group(2)} ) {placed.group(3)} ;"
             for index in range(count)]

    header = re.match(r"\nCOMPONENTS (\d+) ;", section)
    total = int(header.group(1)) + count
    section = section.replace(header.group(0), f"\nCOMPONENTS {total} ;", 1)
    section = section.rstrip("\n") + "\n" + "\n".join(lines) + "\n"
    open(sys.argv[3], "w").write(text[:start] + section + text[end:])
    print(f"add_hold_buffers.py: {count} delay cells named hold<N> added")


if __name__ == "__main__":
    main()
