#!/usr/bin/env python3
# ============================================================================
# channel_wires.py    Signal nets between the spine and the channels
# ============================================================================

# Counts the signal nets of a placed DEF that join the spine to each of the
# three macro channels, and the channels to each other. The counts size the
# channels in the specification (section 9.3). Regions follow the macros:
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


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: channel_wires.py PLACED_DEF")
    text = open(sys.argv[1]).read()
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

    print(f"west column at x = {west_x / units:.1f} um")
    for pair in [("south", "spine"), ("north", "spine"), ("model", "spine"),
                 ("north", "south"), ("model", "north"), ("model", "south")]:
        print(f"{pair[1]:6s} - {pair[0]:6s} {counts.get(pair, 0):6d} nets")


if __name__ == "__main__":
    main()
