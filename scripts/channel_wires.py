#!/usr/bin/env python3
# ============================================================================
# channel_wires.py    Signal nets between the spine and the channels
# ============================================================================

# Counts the signal nets of a placed DEF that join the spine to each of the
# macro channels, and the channels to each other, for the A step's three
# channels or, with --square, the square derivative's four. The counts size the
# channels in the specification (sections 9.3 and 15.4). With --by-unit the
# square's counts go by the unit of each cell instead of its place. Regions follow the macros:
# the spine lies west of the west macro column, and the boundaries between
# channels run through the back-to-back macro rows.

import itertools
import re
import sys


def placements(text):
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {}
    for found in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for found in re.finditer(r"- (\S+) \+ NET .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
        places["PIN " + found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return places


# Units by the square's regions (specification, section 15.3), for the count
# by unit, and the ports of each edge's interface
SQUARE_UNITS = {
    "score": ["u_score_in"],
    "set0": ["g_set[0]"],
    "set1": ["g_set[1]"],
    "model": ["u_lm_unit", "u_lex_store", "u_loader", "u_axi", "u_lattice", "u_axi_reset_sync", "u_axi_reset_copy"],
    "spine": ["g_lane", "u_token_feed", "u_bank_xbar", "u_frame_ctrl", "g_core_reset", "u_core_reset_sync"],
}
SQUARE_PORTS = {"score_": "score", "lat_": "model", "axi_": "model"}


def unit_region(name):
    if name.startswith("PIN "):
        for prefix, region in SQUARE_PORTS.items():
            if name[4:].startswith(prefix) and name[4:] not in ("axi_aclk", "axi_aresetn"):
                return region
        return None
    plain = name.replace("\\", "")
    for region, units in SQUARE_UNITS.items():
        for unit in units:
            if plain.startswith(unit + ".") or plain.startswith(unit + "["):
                return region
    return None


def count_by_unit(text):
    """Nets between the square's regions, each cell in the region of its
    unit and each cell that synthesis left without a unit name in the
    region that most of its neighbours' units share"""
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = []
    for found in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section, re.M | re.S):
        if "+ USE CLOCK" in found.group(2):
            continue
        nets.append(["PIN " + pin if inst == "PIN" else inst
                     for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))])
    region = {}
    for members in nets:
        for name in members:
            if name not in region:
                region[name] = unit_region(name)
    for _ in range(8):
        votes = {}
        for members in nets:
            if len(members) > 16:
                continue
            known = [region[name] for name in members if region[name]]
            for name in members:
                if region[name] is None and not name.startswith("PIN "):
                    for other in known:
                        votes.setdefault(name, {}).setdefault(other, 0)
                        votes[name][other] += 1
        if not votes:
            break
        for name, tally in votes.items():
            region[name] = max(sorted(tally), key=tally.get)
    counts = {}
    for members in nets:
        regions = {region[name] for name in members if region[name]}
        for pair in itertools.combinations(sorted(regions), 2):
            counts[pair] = counts.get(pair, 0) + 1
    unplaced = sum(1 for name, value in region.items() if value is None and not name.startswith("PIN "))
    return counts, unplaced


def print_square(counts, names):
    for name in names:
        total = 0
        for other in ["spine"] + names:
            pair = tuple(sorted((name, other)))
            if other != name:
                print(f"{other:6s} - {name:6s} {counts.get(pair, 0):6d} nets")
                total += counts.get(pair, 0)
        print(f"{name:6s} total  {total:6d} nets")


def main():
    square = "--square" in sys.argv[1:]
    by_unit = "--by-unit" in sys.argv[1:]
    names = [arg for arg in sys.argv[1:] if arg not in ("--square", "--by-unit")]
    if len(names) != 1:
        sys.exit("usage: channel_wires.py [--square [--by-unit]] PLACED_DEF")
    text = open(names[0]).read()
    if by_unit:
        counts, unplaced = count_by_unit(text)
        print(f"cells without a region: {unplaced}")
        print_square(counts, ["score", "set0", "set1", "model"])
        return
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = placements(text)

    def corner(name):
        if name not in places:
            sys.exit(f"channel_wires.py: {name} not in the DEF")
        return places[name]

    west_x = corner("u_lex_store.u_sram_0.u_macro")[0]
    south_top = corner("g_set\\[0\\].u_set_ctrl.u_sram_0_1.u_macro")[1]
    north_bottom = corner("g_set\\[1\\].u_set_ctrl.u_sram_0_0.u_macro")[1]
    north_top = corner("g_set\\[1\\].u_set_ctrl.u_sram_0_1.u_macro")[1]
    model_bottom = corner("u_lex_store.u_sram_0.u_macro")[1]
    south_limit = (south_top + north_bottom) // 2
    north_limit = (north_top + model_bottom) // 2

    def region(point):
        x, y = point
        if x < west_x:
            return "spine"
        if y < south_limit:
            return "south"
        if y < north_limit:
            return "north"
        return "model"

    # The square's spine runs between the columns, and its channels are
    # bounded by the back-to-back rows from the score memories northward
    if square:
        names = ["score", "set0", "set1", "model"]
        # The columns stand flush with the core's sides, as wide as the
        # lexicon memories
        die_x1 = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text).group(1))
        margin = corner("u_lex_store.u_sram_0.u_macro")[0]
        spine_x1 = corner("u_lex_store.u_sram_1.u_macro")[0]
        spine_x0 = margin + (die_x1 - margin - spine_x1)
        limits = [corner("g_set\\[0\\].u_set_ctrl.u_sram_0_0.u_macro")[1],
                  (south_top + north_bottom) // 2, (north_top + model_bottom) // 2]

        def region(point):
            x, y = point
            if spine_x0 <= x < spine_x1:
                return "spine"
            for name, limit in zip(names, limits):
                if y < limit:
                    return name
            return "model"

    section = text[text.index("\nNETS "):text.index("END NETS")]
    counts = {}
    for found in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section, re.M | re.S):
        body = found.group(2)
        if "+ USE CLOCK" in body:
            continue
        regions = set()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            key = "PIN " + pin if inst == "PIN" else inst
            if key not in places:
                sys.exit(f"channel_wires.py: no place for {key}")
            regions.add(region(places[key]))
        for pair in itertools.combinations(sorted(regions), 2):
            counts[pair] = counts.get(pair, 0) + 1

    if square:
        print(f"spine from x = {spine_x0 / units:.1f} to {spine_x1 / units:.1f} um")
        print_square(counts, names)
        return
    print(f"west column at x = {west_x / units:.1f} um")
    for pair in [("south", "spine"), ("north", "spine"), ("model", "spine"),
                 ("north", "south"), ("model", "north"), ("model", "south")]:
        print(f"{pair[1]:6s} - {pair[0]:6s} {counts.get(pair, 0):6d} nets")


if __name__ == "__main__":
    main()
