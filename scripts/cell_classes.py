#!/usr/bin/env python3
# ============================================================================
# cell_classes.py    Placed standard cells of a DEF by class
# ============================================================================

import argparse
import re
import sys

CLASSES = (
    "clock gates",
    "clock tree",
    "clock padding",
    "scan flops",
    "flops",
    "hold buffers",
    "timing-repair buffers",
    "scan-enable buffers",
    "test-mode and tie trees",
    "tie cells",
    "design repair",
    "antenna diodes",
    "synthesis buffers and inverters",
    "logic",
    "spare cells",
)

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) "
                       r"[NSEWF]{1,2}(?: \+ HALO [^;]*)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
USE = re.compile(r"\+ USE (\w+)")

# Name rules
CLOCK_PAD = re.compile(r"clock_(?:\w+_)?pad_")
HOLD = re.compile(r"hold_buffer|hold\d+$")
REPAIR = re.compile(r"(?:load_slew|fanout|input|output|split|max_cap|wire)\d+$")
PORT_BUFFER = re.compile(r"[a-z_]+_buffer\d+$")


class InputError(Exception):
    pass


def is_filler(master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or "tap" in master.lower()


def is_macro(master):
    return master.startswith("RM_IHPSG13_")


def section(text, keyword, path):
    header = re.search(rf"^{keyword} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {keyword}\n", header.end() if header else 0)
    if header is None or end < 0:
        raise InputError(f"{path}: no complete {keyword} section")
    return int(header.group(1)), text[header.end():end]


def read_def(path):
    """Returns the masters by instance name and the instances that drive a
    clock net from a buffer or inverter output. Names lose their escapes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not text.rstrip().endswith("END DESIGN"):
        raise InputError(f"{path}: no END DESIGN, the file is truncated")

    # Components
    count, body = section(text, "COMPONENTS", path)
    masters = {}
    for line in body.splitlines():
        if not line.strip():
            continue
        match = COMPONENT.match(line.strip())
        if match is None:
            raise InputError(f"{path}: unparsed component line: {line.strip()}")
        name = match.group(1).replace("\\", "")
        if name in masters:
            raise InputError(f"{path}: component {name} is listed twice")
        masters[name] = match.group(2)
    if len(masters) != count:
        raise InputError(f"{path}: COMPONENTS declares {count} cells, {len(masters)} read")

    # Clock nets and their drivers
    count, body = section(text, "NETS", path)
    statements = [statement for statement in body.split(";") if statement.strip()]
    if len(statements) != count:
        raise InputError(f"{path}: NETS declares {count} nets, {len(statements)} read")
    clock_drivers = set()
    for statement in statements:
        if not statement.lstrip().startswith("- "):
            raise InputError(f"{path}: unparsed net: {statement.strip()[:80]}")
        head = ROUTING.split(statement, 1)[0]
        use = USE.search(head)
        if use is None or use.group(1) != "CLOCK":
            continue
        for instance, pin in CONNECTION.findall(head):
            if instance != "PIN" and pin in ("X", "Y"):
                clock_drivers.add(instance.replace("\\", ""))
    return masters, clock_drivers


def classify(name, master, drives_clock=False):
    """Class of one standard cell, first matching rule."""
    buffer = master.startswith(("sg13g2_buf_", "sg13g2_inv_"))
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "clock gates"
    if name.startswith(("clock_", "clkbuf", "clkload", "cts")) or (buffer and drives_clock):
        return "clock padding" if CLOCK_PAD.match(name) else "clock tree"
    if master.startswith("sg13g2_sdf"):
        return "scan flops"
    if master.startswith(("sg13g2_df", "sg13g2_dl")) and not master.startswith("sg13g2_dlygate"):
        return "flops"
    if HOLD.match(name) or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if name.startswith("rebuffer"):
        return "timing-repair buffers"
    if name.startswith("scan_enable_buffer"):
        return "scan-enable buffers"
    if name.startswith(("tie_tree", "test_mode")):
        return "test-mode and tie trees"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if REPAIR.match(name) or PORT_BUFFER.match(name):
        return "design repair"
    if master.startswith("sg13g2_antennanp"):
        return "antenna diodes"
    if buffer:
        return "synthesis buffers and inverters"
    return "logic"


def write_csv(path, source, rows):
    with open(path, "w") as out:
        out.write(f"# Generated by {source}\n")
        for row in rows:
            out.write(",".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Counts the placed standard cells of a DEF by class.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--csv", metavar="OUT")
    args = parser.parse_args()

    try:
        masters, clock_drivers = read_def(args.def_file)
    except InputError as error:
        sys.exit(f"cell_classes: {error}")

    counts = dict.fromkeys(CLASSES, 0)
    macros = 0
    for name, master in masters.items():
        if is_filler(master):
            continue
        if is_macro(master):
            macros += 1
            continue
        counts[classify(name, master, name in clock_drivers)] += 1
    placed = sum(counts.values())
    if placed == 0:
        sys.exit(f"cell_classes: {args.def_file}: no standard cells")

    rows = [*counts.items(), ("placed", placed), ("macros", macros)]
    for label, count in rows:
        print(f"{label}\t{count}")
    if args.csv:
        write_csv(args.csv, f"scripts/cell_classes.py from {args.def_file}", [("class", "count"), *rows])


if __name__ == "__main__":
    main()
