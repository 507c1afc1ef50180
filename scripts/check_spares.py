#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare-cell coverage of a placed layout
# ============================================================================
"""Requires that every logic cell of a DEF has a whole logic spare group
within the limit, that every group holds each logic kind, and that the
spares stay within their share of the placed standard cells. Distances run
between cell centres, and the distance to a group is the one to its
farthest member that is not a tie cell.
"""

import argparse
import re
import sys

import numpy

LOGIC_KINDS = ("nand2", "nor2", "inv", "a21oi", "o21ai", "mux2", "xnor2", "buf4", "flop")

# Kind by master
KIND_MASTERS = [(kind, re.compile(pattern)) for kind, pattern in (
    ("nand2", r"sg13g2_nand2_\d+$"),
    ("nor2", r"sg13g2_nor2_\d+$"),
    ("inv", r"sg13g2_inv_\d+$"),
    ("a21oi", r"sg13g2_a21oi_\d+$"),
    ("o21ai", r"sg13g2_o21ai_\d+$"),
    ("mux2", r"sg13g2_mux2_\d+$"),
    ("xnor2", r"sg13g2_xnor2_\d+$"),
    ("buf4", r"sg13g2_buf_\d+$"),
    ("flop", r"sg13g2_s?df\w*_\d+$"),
    ("tie", r"sg13g2_tie(?:lo|hi)$"),
)]

# Spare names
LOGIC_SPARE = re.compile(r"spare_g(\d{2,3})_(\w+)$")
MEMBER = re.compile(r"(nand2|nor2|xnor2|mux2|a21oi|o21ai|inv|buf|flop|tie)\d*$")
NAME_KINDS = {"buf": "buf4"}
OTHER_SPARE = re.compile(r"spare_[hs]\d{2,3}_\w+$")

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)* \+ (?:PLACED|FIXED|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
                       r"(?: \+ HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+)?$")
ROTATED = ("E", "W", "FE", "FW")
REGION_COLUMNS = 4
REGION_ROWS = 2
CHUNK = 2048


class InputError(Exception):
    pass


def read_sizes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    sizes = {}
    macro = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
        elif macro and words == ["END", macro]:
            macro = None
    if not sizes:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    area = re.search(r"^\s*DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if area is None:
        raise InputError(f"{path}: no DIEAREA")
    points = [int(value) for value in re.findall(r"-?\d+", area.group(1))]
    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS", header.end() if header else 0)
    if header is None or end < 0:
        raise InputError(f"{path}: no complete COMPONENTS section")
    statements = text[header.end():end].split(";")
    if statements[-1].strip():
        raise InputError(f"{path}: unterminated component: {' '.join(statements[-1].split())[:120]}")
    components = []
    seen = set()
    for statement in statements[:-1]:
        line = " ".join(statement.split())
        match = COMPONENT.match(line)
        if match is None:
            raise InputError(f"{path}: unparsed component: {line[:160]}")
        name = match.group(1).replace("\\", "")
        if name in seen:
            raise InputError(f"{path}: component {name} is listed twice")
        seen.add(name)
        components.append((name, match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if len(components) != int(header.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {header.group(1)} cells, {len(components)} read")
    return int(units.group(1)), die, components


def master_kind(master):
    for kind, pattern in KIND_MASTERS:
        if pattern.match(master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell coverage of a placed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_file", metavar="STDCELL.lef")
    parser.add_argument("--limit", type=float, default=150.0, help="distance to a whole group, um")
    parser.add_argument("--share-low", type=float, default=1.5, help="lowest spare share, percent")
    parser.add_argument("--share-high", type=float, default=3.0, help="highest spare share, percent")
    parser.add_argument("--allow-partial", action="store_true", help="accept groups that lack a kind")
    parser.add_argument("--csv", metavar="OUT", help="table of logic cells and groups by region")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL spares: {message}")

    try:
        sizes = read_sizes(args.lef_file)
        units, die, components = read_def(args.def_file)
    except InputError as error:
        print(f"FAIL spares: {error}")
        sys.exit(1)

    # Cell centres and classes
    logic_names, logic_centres = [], []
    groups = {}
    other_spares = {}
    group_masters = {}
    unsized = {}
    standard_cells = 0
    for name, master, x, y, orient in components:
        if master.startswith("RM_IHPSG13_"):
            continue
        if master.startswith("sg13g2_fill_"):
            continue
        if master not in sizes:
            unsized[master] = unsized.get(master, 0) + 1
            continue
        standard_cells += 1
        if master.startswith("sg13g2_decap_"):
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)

        if not name.startswith("spare_"):
            logic_names.append(name)
            logic_centres.append(centre)
            continue
        if OTHER_SPARE.match(name):
            other_spares[master] = other_spares.get(master, 0) + 1
            continue
        spare = LOGIC_SPARE.match(name)
        member = MEMBER.match(spare.group(2)) if spare else None
        if member is None:
            fail(f"{name}: spare name follows neither the group nor the hold and slew pattern")
            continue
        kind = master_kind(master)
        named_kind = NAME_KINDS.get(member.group(1), member.group(1))
        if kind != named_kind:
            fail(f"{name}: master {master} is not a {named_kind} cell")
            continue
        group_masters[master] = group_masters.get(master, 0) + 1
        groups.setdefault(int(spare.group(1)), []).append((name, kind, centre))

    for master in sorted(unsized):
        fail(f"{unsized[master]} cells of master {master}, which has no size in {args.lef_file}")

    # Group contents
    logic_spares = sum(group_masters.values())
    spares = logic_spares + sum(other_spares.values())
    print(f"spares: {args.def_file}, {len(components)} components, {units} units per um")
    print(f"spares: {len(logic_names)} logic cells, {len(groups)} logic spare groups")
    for label, counts in (("logic groups", group_masters), ("hold and slew", other_spares)):
        for master in sorted(counts):
            print(f"spares: {label:<13} {master:<22} {counts[master]:>6}")
    if spares == 0:
        fail("no spare cells in the layout")
    if not groups:
        fail("no logic spare groups")
    if not logic_names:
        fail("no logic cells")
    whole = []
    for number in sorted(groups):
        present = {kind for _, kind, _ in groups[number]}
        missing = [kind for kind in LOGIC_KINDS if kind not in present]
        members = [(name, kind, centre) for name, kind, centre in groups[number] if kind != "tie"]
        if missing:
            message = f"group g{number:02d} lacks {', '.join(missing)}"
            if args.allow_partial:
                print(f"spares: {message}, accepted as partial")
            else:
                fail(message)
        if members:
            whole.append((number, members))
        else:
            print(f"spares: group g{number:02d} has tie cells only and covers nothing")

    # Share of the placed standard cells
    share = 100.0 * spares / standard_cells if standard_cells else 0.0
    print(f"spares: {spares} spares ({logic_spares} in groups), {share:.3f}% of {standard_cells} "
          f"placed standard cells without fill, bounds {args.share_low}% to {args.share_high}%")
    if not args.share_low <= share <= args.share_high:
        fail(f"spare share {share:.3f}% is outside {args.share_low}% to {args.share_high}%")
    if not whole or not logic_names:
        print(f"FAIL spares: coverage not computed, {len(failures)} failures")
        sys.exit(1)

    # Distances to groups and kinds
    cells = numpy.array(logic_centres)
    member_centres = numpy.array([centre for _, members in whole for _, _, centre in members])
    member_kinds = numpy.array([kind for _, members in whole for _, kind, _ in members])
    starts = numpy.cumsum([0] + [len(members) for _, members in whole[:-1]])
    group_distance = numpy.empty(len(cells))
    nearest_group = numpy.empty(len(cells), dtype=int)
    kind_distance = {kind: numpy.full(len(cells), numpy.inf) for kind in LOGIC_KINDS}
    kind_columns = {kind: numpy.flatnonzero(member_kinds == kind) for kind in LOGIC_KINDS}
    for first in range(0, len(cells), CHUNK):
        block = cells[first:first + CHUNK]
        distance = numpy.hypot(block[:, None, 0] - member_centres[None, :, 0],
                               block[:, None, 1] - member_centres[None, :, 1])
        farthest = numpy.maximum.reduceat(distance, starts, axis=1)
        nearest = farthest.argmin(axis=1)
        nearest_group[first:first + CHUNK] = nearest
        group_distance[first:first + CHUNK] = farthest[numpy.arange(len(block)), nearest]
        for kind, columns in kind_columns.items():
            if len(columns):
                kind_distance[kind][first:first + CHUNK] = distance[:, columns].min(axis=1)

    # Coverage
    worst = int(group_distance.argmax())
    percentile = numpy.percentile(group_distance, 99)
    location = f"({cells[worst, 0]:.1f}, {cells[worst, 1]:.1f})"
    print(f"spares: whole group worst {group_distance[worst]:.1f} um at {logic_names[worst]} {location}, "
          f"nearest g{whole[nearest_group[worst]][0]:02d}")
    print(f"spares: whole group 99th percentile {percentile:.1f} um, limit {args.limit:.1f} um")
    for kind in LOGIC_KINDS:
        if len(kind_columns[kind]):
            index = int(kind_distance[kind].argmax())
            print(f"spares: nearest {kind:<6} worst {kind_distance[kind][index]:7.1f} um at {logic_names[index]}")
        else:
            print(f"spares: nearest {kind:<6} none in any group")
    outside = int((group_distance > args.limit).sum())
    if outside:
        fail(f"{outside} of {len(cells)} logic cells have no whole group within {args.limit:.1f} um, "
             f"worst {group_distance[worst]:.1f} um at {logic_names[worst]} {location}")

    # Regions
    die_low = numpy.array(die[:2]) / units
    die_size = (numpy.array(die[2:]) - numpy.array(die[:2])) / units
    step = die_size / (REGION_COLUMNS, REGION_ROWS)
    limits = numpy.array([REGION_COLUMNS - 1, REGION_ROWS - 1])
    cell_regions = numpy.clip(((cells - die_low) // step).astype(int), 0, limits)
    group_centres = numpy.array([numpy.mean([centre for _, _, centre in members], axis=0) for _, members in whole])
    group_regions = numpy.clip(((group_centres - die_low) // step).astype(int), 0, limits)
    rows = [("x_low_um", "x_high_um", "y_low_um", "y_high_um", "logic_cells", "groups", "worst_um")]
    for row in range(REGION_ROWS):
        for column in range(REGION_COLUMNS):
            low = die_low + step * (column, row)
            high = low + step
            inside = (cell_regions[:, 0] == column) & (cell_regions[:, 1] == row)
            count = int(inside.sum())
            groups_inside = int(((group_regions[:, 0] == column) & (group_regions[:, 1] == row)).sum())
            worst_inside = float(group_distance[inside].max()) if count else 0.0
            rows.append((f"{low[0]:.0f}", f"{high[0]:.0f}", f"{low[1]:.0f}", f"{high[1]:.0f}",
                         count, groups_inside, f"{worst_inside:.1f}"))
    print(f"spares: {'x um':>11} {'y um':>11} {'logic':>7} {'groups':>6} {'per group':>9} {'worst um':>8}")
    for x_low, x_high, y_low, y_high, count, groups_inside, worst_inside in rows[1:]:
        per_group = f"{count / groups_inside:.0f}" if groups_inside else "-"
        print(f"spares: {x_low + '-' + x_high:>11} {y_low + '-' + y_high:>11} {count:>7} {groups_inside:>6} "
              f"{per_group:>9} {worst_inside:>8}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write(f"# Generated by scripts/check_spares.py from {args.def_file}\n")
            for row in rows:
                out.write(",".join(str(value) for value in row) + "\n")

    if failures:
        sys.exit(1)
    print("PASS spares")


if __name__ == "__main__":
    main()
