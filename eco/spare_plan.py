#!/usr/bin/env python3
# ============================================================================
# spare_plan.py    Kinds, count and places of the spare cells
# ============================================================================
"""Plans the spare cells of the A step from its routed DEF and the sites that
eco/spare_sites.tcl lists. Writes the cells, their nets and connections as
a table for eco/spares.tcl, and a short report.
Usage: spare_plan.py --def A.def --lef CELLS.lef --sites SITES.tsv
                     --out SPARES.tsv --report PLAN.txt [--share-max SHARE]
"""

import argparse
import math
import re
import sys

import numpy

# Logic group: one of each kind a late fix needs
GROUP = [("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"), ("inv", "sg13g2_inv_1"),
         ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1"),
         ("mux2", "sg13g2_mux2_1"), ("xnor2", "sg13g2_xnor2_1"), ("buf4", "sg13g2_buf_4"),
         ("flop", "sg13g2_sdfrbpq_1")]
TIE = "sg13g2_tielo"
HOLD_BUFFER = "sg13g2_buf_1"
HOLD_DELAY = "sg13g2_dlygate4sd3_1"
SLEW_BUFFER = "sg13g2_buf_4"

# The liberty's fanout limit of 8 holds on tie nets too
TIE_FANOUT = 8

# Coverage: every member of a group within 150 um of each logic cell. The
# members spread about 10 um from the group's target when legalized.
REACH_UM = 150.0
SPREAD_UM = 10.0
BIN_UM = 5.0

# Share of all placed cells, under the 3% ceiling with room for rounding
SHARE_MAX = 0.029
SHARE_MIN = 0.015

# Hold spares: endpoints nearer than this share one cluster and its ties
CLUSTER_UM = 25.0
CLUSTER_SIZE = 6
SLEW_PINS = 8

# A spare takes the nearest free site with open pins within this distance
SEARCH_UM = 80.0

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal[12]) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| (\w+))?")
BLOCKAGE = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)


def fail(message):
    sys.exit(f"spare_plan: {message}")


def read_lef(path):
    """Sizes, input pins and the x spans of the signal pins' Metal1 shapes."""
    sizes = {}
    inputs = {}
    spans = {}
    master = None
    pin = None
    signal = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            inputs[master] = []
            spans[master] = {}
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master:
            pin = words[1]
            signal = True
        elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
            inputs[master].append(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            signal = False
            if pin in inputs[master]:
                inputs[master].remove(pin)
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and signal and layer == "Metal1":
            spans[master].setdefault(pin, []).append((float(words[1]), float(words[3])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, inputs, spans


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M).groups()]
    rows = []
    for match in ROW.finditer(text):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), int(x) + int(count) * int(step), orient, int(step)))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0 or not rows:
        fail(f"no rows or no COMPONENTS section in {path}")
    logic = []
    names = set()
    cells = []
    for line in text[start:end].splitlines()[2:]:
        line = line.strip()
        if not line:
            continue
        match = COMPONENT.match(line)
        if match is None:
            fail(f"unparsed component: {line}")
        name, master, _, x, y, _ = match.groups()
        names.add(name)
        if master.startswith(("RM_IHPSG13_", "sg13g2_fill_", "sg13g2_decap_")):
            continue
        cells.append((int(x), int(y), round(sizes[master][0] * units)))
        if name.startswith("spare_"):
            fail(f"{path} holds spare {name} already")
        width, height = sizes[master]
        logic.append((int(x) / units + width / 2, int(y) / units + height / 2))
    sites = SiteMap(text, units, rows, cells)
    return units, die, rows, logic, names, sites


class SiteMap:
    """Free sites of the routed layout. A site is free when no cell holds it
    and no Metal1 wire of a signal net lies over it, and a pin column is
    open when no Metal2 wire crosses it in that row, so that a spare put
    there neither touches a held wire nor needs one moved to reach its
    pins."""

    SPACING = 240

    def __init__(self, text, units, rows, cells):
        self.units = units
        self.site = rows[0][4]
        self.height = round(3.78 * units)
        self.x0 = min(row[0] for row in rows)
        self.y0 = min(row[1] for row in rows)
        columns = (max(row[2] for row in rows) - self.x0) // self.site
        levels = (max(row[1] for row in rows) - self.y0) // self.height + 1
        self.taken = numpy.ones((levels, columns), bool)
        self.metal2 = numpy.zeros((levels, columns), bool)
        self.orient = {}
        for x, y, x1, orient, _ in rows:
            level = (y - self.y0) // self.height
            self.taken[level, (x - self.x0) // self.site:(x1 - self.x0) // self.site] = False
            self.orient[level] = orient
        for x, y, width in cells:
            self.mark(self.taken, x, y, x + width, y + self.height)
        for match in BLOCKAGE.finditer(text):
            self.mark(self.taken, *(int(v) for v in match.groups()))

        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            fail("no NETS section")
        for match in SEGMENT.finditer(text, start, end):
            layer, x, y, x2, y2, rx0, ry0, rx1, ry1, via = match.groups()
            x, y = int(x), int(y)
            half = 100
            if x2 is not None:
                x2 = x if x2 == "*" else int(x2)
                y2 = y if y2 == "*" else int(y2)
                box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
            elif rx0 is not None:
                box = (x + int(rx0), y + int(ry0), x + int(rx1), y + int(ry1))
            else:
                box = (x - 200, y - 200, x + 200, y + 200)
            if layer == "Metal1":
                self.mark(self.taken, *self.grow(box))
            if layer == "Metal2" or (via and via.startswith("Via1")):
                self.mark(self.metal2, *self.grow(box))

    def grow(self, box):
        return (box[0] - self.SPACING, box[1] - self.SPACING, box[2] + self.SPACING, box[3] + self.SPACING)

    def mark(self, grid, x0, y0, x1, y1):
        level0 = max(0, (y0 - self.y0) // self.height)
        level1 = min(grid.shape[0] - 1, (y1 - 1 - self.y0) // self.height)
        column0 = max(0, (x0 - self.x0) // self.site)
        column1 = min(grid.shape[1] - 1, (x1 - 1 - self.x0) // self.site)
        if level0 <= level1 and column0 <= column1:
            grid[level0:level1 + 1, column0:column1 + 1] = True

    def place(self, width, pins, x, y, reach):
        """Nearest free place of a cell to (x, y) in um, with every pin open;
        marks it taken and returns its corner and orientation in DEF units."""
        columns = int(round(width * self.units)) // self.site
        centre_level = int((y * self.units - self.y0) // self.height)
        centre_column = int((x * self.units - self.x0) // self.site)
        span_levels = int(reach * self.units // self.height) + 1
        span_columns = int(reach * self.units // self.site) + 1
        level0 = max(0, centre_level - span_levels)
        column0 = max(0, centre_column - span_columns)
        taken = self.taken[level0:centre_level + span_levels + 1, column0:centre_column + span_columns + columns + 1]
        metal2 = self.metal2[level0:level0 + taken.shape[0], column0:column0 + taken.shape[1]]
        count = taken.shape[1] - columns + 1
        if count <= 0:
            return None
        free = numpy.ones((taken.shape[0], count), bool)
        for offset in range(columns):
            free &= ~taken[:, offset:offset + count]
        for offsets in pins:
            open_pin = numpy.zeros_like(free)
            for offset in offsets:
                open_pin |= ~metal2[:, offset:offset + count]
            free &= open_pin
        spots = numpy.argwhere(free)
        if len(spots) == 0:
            return None
        level = spots[:, 0] + level0
        column = spots[:, 1] + column0
        distance = ((column + columns / 2) * self.site + self.x0 - x * self.units) ** 2 + \
                   ((level + 0.5) * self.height + self.y0 - y * self.units) ** 2
        best = numpy.argmin(distance)
        level, column = int(level[best]), int(column[best])
        self.taken[level, column:column + columns] = True
        return self.x0 + column * self.site, self.y0 + level * self.height, self.orient[level]


def disc(radius_bins):
    span = int(math.ceil(radius_bins))
    offsets = numpy.arange(-span, span + 1)
    return (offsets[:, None] ** 2 + offsets[None, :] ** 2) <= radius_bins ** 2


def convolve(image, kernel):
    """Sum of image over the kernel's footprint, centred on each bin."""
    shape = (image.shape[0] + kernel.shape[0], image.shape[1] + kernel.shape[1])
    result = numpy.fft.irfft2(numpy.fft.rfft2(image, shape) * numpy.fft.rfft2(kernel.astype(float), shape), shape)
    half = (kernel.shape[0] // 2, kernel.shape[1] // 2)
    return numpy.rint(result[half[0]:half[0] + image.shape[0], half[1]:half[1] + image.shape[1]])


def plan_groups(die, rows, logic, units):
    width = int(math.ceil((die[2] - die[0]) / units / BIN_UM))
    height = int(math.ceil((die[3] - die[1]) / units / BIN_UM))
    cells = numpy.zeros((width, height))
    for x, y in logic:
        cells[int(x / BIN_UM), int(y / BIN_UM)] += 1

    # Group targets stay on rows, clear of the macros
    valid = numpy.zeros((width, height), bool)
    for x0, y, x1, _, _ in rows:
        j = int((y / units + 1.89) / BIN_UM)
        first = int(math.ceil((x0 / units + SPREAD_UM) / BIN_UM))
        last = int((x1 / units - SPREAD_UM) / BIN_UM)
        if 0 <= j < height and first <= last:
            valid[first:last + 1, j] = True

    # A bin counts as covered when its far corner lies within reach
    radius = (REACH_UM - SPREAD_UM - BIN_UM * math.sqrt(0.5)) / BIN_UM
    kernel = disc(radius)
    span = kernel.shape[0] // 2
    reach = convolve(valid.astype(float), kernel)
    uncovered = cells > 0
    if (uncovered & (reach == 0)).any():
        fail("logic cells lie beyond reach of every row")

    # Cover the cell with the fewest possible places first, from the place
    # that covers the most cells still uncovered
    chosen = []
    while uncovered.any():
        hard = numpy.argwhere(uncovered)
        i, j = min(map(tuple, hard), key=lambda bin_: (reach[bin_], bin_))
        weight = convolve(cells * uncovered, kernel)
        window = numpy.zeros_like(valid)
        window[max(0, i - span):i + span + 1, max(0, j - span):j + span + 1] = \
            kernel[max(0, span - i):span + min(width - i, span + 1), max(0, span - j):span + min(height - j, span + 1)]
        score = numpy.where(window & valid, weight, -1)
        best = numpy.unravel_index(numpy.argmax(score), score.shape)
        chosen.append(best)
        uncovered &= ~footprint(best, kernel, width, height)

    # Groups that others cover in full are dropped, the fewest cells first
    while True:
        counts = sum(footprint(place, kernel, width, height).astype(int) for place in chosen)
        spare = [place for place in chosen
                 if not (cells[footprint(place, kernel, width, height) & (counts == 1)] > 0).any()]
        if not spare:
            break
        chosen.remove(min(spare, key=lambda place: cells[footprint(place, kernel, width, height)].sum()))
    chosen = improve(chosen, cells > 0, valid, kernel, width, height)
    return [((i + 0.5) * BIN_UM, (j + 0.5) * BIN_UM) for i, j in sorted(chosen, key=lambda p: (p[1], p[0]))]


def improve(chosen, occupied, valid, kernel, width, height):
    """Takes a group out wherever a neighbour can move to cover what it
    alone covered, and repeats until none can."""
    reach = 2 * (kernel.shape[0] // 2)
    while True:
        masks = {place: footprint(place, kernel, width, height) for place in chosen}
        counts = sum(mask.astype(int) for mask in masks.values())
        exclusive = {place: (occupied & masks[place] & (counts == 1)).sum() for place in chosen}
        for place in sorted(chosen, key=lambda p: (exclusive[p], p)):
            lost = occupied & masks[place] & (counts == 1)
            neighbours = sorted((other for other in chosen if other != place),
                                key=lambda other: (other[0] - place[0]) ** 2 + (other[1] - place[1]) ** 2)
            moved = None
            for other in neighbours[:8]:
                if (other[0] - place[0]) ** 2 + (other[1] - place[1]) ** 2 > reach ** 2:
                    break
                rest = counts - masks[place] - masks[other]
                need = occupied & (masks[place] | masks[other]) & (rest == 0)
                fit = valid & (convolve(need.astype(float), kernel) >= need.sum())
                if fit.any():
                    spots = numpy.argwhere(fit)
                    centre = numpy.argwhere(need).mean(axis=0)
                    moved = (other, tuple(spots[numpy.argmin(((spots - centre) ** 2).sum(axis=1))]))
                    break
            if moved:
                chosen = [p for p in chosen if p not in (place, moved[0])] + [moved[1]]
                break
        else:
            return chosen


def footprint(place, kernel, width, height):
    i, j = place
    span = kernel.shape[0] // 2
    mask = numpy.zeros((width, height), bool)
    mask[max(0, i - span):i + span + 1, max(0, j - span):j + span + 1] = \
        kernel[max(0, span - i):span + min(width - i, span + 1), max(0, span - j):span + min(height - j, span + 1)]
    return mask


def read_sites(path):
    hold = []
    slew = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[0] not in ("hold", "slew"):
            fail(f"unparsed site line: {line.strip()}")
        kind, pin, value, x, y, macro = fields
        (hold if kind == "hold" else slew).append((pin, float(value), int(x), int(y), macro == "1"))
    if not hold:
        fail(f"{path} lists no hold endpoint")
    return hold, slew


def clusters(sites, units):
    found = []
    for pin, value, x, y, kind in sites:
        for cluster in found:
            cx, cy = cluster["place"]
            if len(cluster["pins"]) < CLUSTER_SIZE and math.hypot(x - cx, y - cy) / units <= CLUSTER_UM:
                cluster["pins"].append((pin, kind))
                break
        else:
            found.append({"place": (x, y), "pins": [(pin, kind)]})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--share-max", type=float, default=SHARE_MAX)
    args = parser.parse_args()

    sizes, inputs, pin_spans = read_lef(args.lef)
    units, die, rows, logic, names, sites = read_def(args.def_file, sizes)
    hold, slew = read_sites(args.sites)
    placed = len(logic)

    groups = plan_groups(die, rows, logic, units)
    group_inputs = sum(len(inputs[master]) for _, master in GROUP)
    group_size = len(GROUP) + math.ceil(group_inputs / TIE_FANOUT)
    budget = math.floor(args.share_max * placed / (1 - args.share_max))

    rows_out = [f"# Spare cells of the A step, written by eco/spare_plan.py from {args.def_file}"]
    counts = {}
    moved = []

    def add(name, master, x, y):
        """Puts a spare on the free site nearest to (x, y), in DEF units, and
        returns its centre in um."""
        if name in names:
            fail(f"{name} exists in the layout")
        pins = [sorted({column for a, b in spans
                        for column in range(round(a * units) // sites.site, (round(b * units) - 1) // sites.site + 1)})
                for spans in pin_spans[master].values()]
        spot = sites.place(sizes[master][0], pins, x / units, y / units, SEARCH_UM)
        if spot is None:
            fail(f"no free site for {name} within {SEARCH_UM} um of ({x / units:.1f}, {y / units:.1f})")
        corner_x, corner_y, orient = spot
        centre = (corner_x / units + sizes[master][0] / 2, corner_y / units + sizes[master][1] / 2)
        moved.append(math.hypot(centre[0] - x / units, centre[1] - y / units))
        rows_out.append(f"cell\t{name}\t{master}\t{corner_x}\t{corner_y}\t{orient}")
        counts[master] = counts.get(master, 0) + 1
        return centre

    def tie_up(prefix, members, places):
        pins = [(name, pin) for name, master in members for pin in inputs[master]]
        for index in range(math.ceil(len(pins) / TIE_FANOUT)):
            tie = f"{prefix}_tie{index}"
            add(tie, TIE, *places[min(index, len(places) - 1)])
            net = f"{tie}_lo"
            rows_out.append(f"net\t{net}")
            rows_out.append(f"connect\t{tie}\tL_LO\t{net}")
            for name, pin in pins[index * TIE_FANOUT:(index + 1) * TIE_FANOUT]:
                rows_out.append(f"connect\t{name}\t{pin}\t{net}")

    # Members of a group start on three rows about its target, the flop
    # alone on the lowest, so that the group stays about 17 um wide
    pitch = 3.78
    ties = math.ceil(group_inputs / TIE_FANOUT)

    def place_group(number, x, y):
        prefix = f"spare_g{number:02d}"
        members = [(f"{prefix}_{kind}", master) for kind, master in GROUP]
        lines = [[m for m in members if m[0].endswith("_flop")],
                 [m for m in members if not m[0].endswith(("_flop", "_mux2", "_buf4"))],
                 [m for m in members if m[0].endswith(("_mux2", "_buf4"))]]
        tie_places = []
        centres = []
        for row, line in enumerate(lines):
            widths = [sizes[master][0] for _, master in line]
            if row == 2:
                widths += [sizes[TIE][0]] * ties
            left = x - sum(widths) / 2
            row_y = (y + (row - 1) * pitch) * units
            for name, master in line:
                centres.append(add(name, master, left * units, row_y))
                left += sizes[master][0]
            if row == 2:
                tie_places = [((left + index * sizes[TIE][0]) * units, row_y) for index in range(ties)]
        tie_up(prefix, members, tie_places)
        return numpy.array(centres)

    members = [place_group(number, x, y) for number, (x, y) in enumerate(groups)]

    # Members land a few um from their targets. Cells that then lie beyond
    # reach of every whole group get another group, at the uncovered cell
    # with the most uncovered cells near it.
    cells = numpy.array(logic)
    for _ in range(20):
        reach = numpy.full(len(cells), numpy.inf)
        for centres in members:
            farthest = numpy.sqrt(((cells[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).max(axis=1)
            reach = numpy.minimum(reach, farthest)
        outside = cells[reach > REACH_UM]
        if len(outside) == 0:
            break
        near = (((outside[:, None, :] - outside[None, :, :]) ** 2).sum(axis=2) <= (REACH_UM - SPREAD_UM) ** 2).sum(axis=1)
        x, y = outside[numpy.argmax(near)]
        groups.append((x, y))
        members.append(place_group(len(groups) - 1, x, y))
    else:
        fail("logic cells still beyond reach of every group after 20 added groups")
    left = budget - sum(counts.values())

    # Hold spares beside the memory inputs first, then the other endpoints,
    # in order of margin; slew spares beside the pins of highest transition
    hold.sort(key=lambda site: (not site[4], site[1]))
    slew.sort(key=lambda site: -site[1])
    slew_sites = []
    seen = set()
    for site in slew:
        net_key = site[0].rsplit("/", 1)[0]
        if net_key in seen:
            continue
        seen.add(net_key)
        slew_sites.append((site[0], site[1], site[2], site[3], "slew"))
        if len(slew_sites) == SLEW_PINS:
            break
    hold_sites = [(pin, slack, x, y, "hold") for pin, slack, x, y, _ in hold]

    def plan_cost(sites):
        plan = clusters(sites, units)
        cost = 0
        for cluster in plan:
            pins = len(cluster["pins"]) + 1
            cost += pins + math.ceil(pins / TIE_FANOUT)
        return plan, cost

    while True:
        plan, cost = plan_cost(slew_sites + hold_sites)
        if cost <= left or len(hold_sites) <= 1:
            break
        hold_sites = hold_sites[:-1]

    # Where the logic groups leave too little even for one hold spare, the
    # slew pins of lowest transition give up theirs
    while cost > left and len(slew_sites) > 1:
        slew_sites = slew_sites[:-1]
        plan, cost = plan_cost(slew_sites + hold_sites)
    if cost > left:
        fail(f"{len(groups)} logic groups leave no room for hold spares in {budget} cells")

    for number, cluster in enumerate(plan):
        prefix = f"spare_h{number:02d}"
        x, y = cluster["place"]
        members = []
        for index, (pin, kind) in enumerate(cluster["pins"]):
            master = SLEW_BUFFER if kind == "slew" else HOLD_BUFFER
            members.append((f"{prefix}_{'buf4' if kind == 'slew' else 'buf'}{index}", master))
        members.append((f"{prefix}_dly0", HOLD_DELAY))
        for name, master in members:
            add(name, master, x, y)
        tie_up(prefix, members, [(x, y)])

    total = sum(counts.values())
    with open(args.out, "w") as out:
        out.write("\n".join(rows_out) + "\n")
    with open(args.report, "w") as report:
        report.write(f"placed cells before spares: {placed}\n")
        report.write(f"logic groups: {len(groups)} of {group_size} cells\n")
        report.write(f"hold and slew clusters: {len(plan)}, {len(hold_sites)} hold endpoints, "
                     f"{len(slew_sites)} slew pins\n")
        for master in sorted(counts):
            report.write(f"  {master}: {counts[master]}\n")
        report.write(f"spares: {total}, {100.0 * total / (placed + total):.2f}% of placed cells\n")
        report.write(f"distance from plan to free site: median {sorted(moved)[len(moved) // 2]:.1f} um, "
                     f"largest {max(moved):.1f} um\n")
    share = total / (placed + total)
    if not SHARE_MIN <= share <= 0.03:
        fail(f"{total} spares are {100 * share:.2f}% of the placed cells")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
