#!/usr/bin/env python3
# ============================================================================
# power_split.py    Sign-off workload power by cell class
# ============================================================================

import argparse
import math
import re
import sys

from cell_classes import CLASSES, InputError, classify, is_filler, is_macro, read_def, write_csv

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
SRAM_KINDS = ("1P_256x64", "1P_512x64", "1P_256x32", "1P_512x32", "2P_512x32")
SRAM = re.compile(r"RM_IHPSG13_(\dP_\d+x\d+)_")


def read_power(path):
    """Returns the cell and total power in W of every instance of the table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}: header is not '{HEADER}'")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            name, cell = fields[:2]
            watts = [float(value) for value in fields[2:]]
            if not name or not cell or not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        if name in power:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        power[name] = (cell, watts[3])
    return power


def sram_kind(master):
    match = SRAM.match(master)
    if match is None:
        raise InputError(f"{master}: SRAM kind not known")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Groups sign-off's per-instance power by cell class.")
    parser.add_argument("power_file", metavar="INSTANCES_TSV")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--csv", metavar="OUT")
    args = parser.parse_args()

    try:
        power = read_power(args.power_file)
        masters, clock_drivers = read_def(args.def_file)

        # Instances of the table against the layout
        groups = {}
        for name, (cell, watts) in power.items():
            master = masters.get(name)
            if master is None:
                if is_filler(cell) and watts == 0.0:
                    continue
                raise InputError(f"{name} ({cell}) of {args.power_file} is not in {args.def_file}")
            if master != cell:
                raise InputError(f"{name} is {cell} in {args.power_file} but {master} in {args.def_file}")
            if is_filler(master):
                group = "fill and decap"
            elif is_macro(master):
                group = "macros " + sram_kind(master)
            else:
                group = classify(name, master, name in clock_drivers)
            groups.setdefault(group, []).append(watts)
        missing = [name for name, master in masters.items() if name not in power and not is_filler(master)]
        if missing:
            raise InputError(f"{len(missing)} instances of {args.def_file} are not in {args.power_file}, "
                             f"first {missing[0]}")
    except InputError as error:
        sys.exit(f"power_split: {error}")

    # Class sums against the table total
    total = math.fsum(watts for _, watts in power.values())
    grouped = math.fsum(math.fsum(values) for values in groups.values())
    if total <= 0.0:
        sys.exit(f"power_split: {args.power_file}: total power is {total} W")
    if not math.isclose(grouped, total, rel_tol=1e-9):
        sys.exit(f"power_split: classes add to {grouped} W, the table to {total} W")

    milliwatts = {group: 1000.0 * math.fsum(values) for group, values in groups.items()}
    known = [f"macros {kind}" for kind in SRAM_KINDS]
    others = sorted(group for group in milliwatts if group.startswith("macros ") and group not in known)
    order = [*CLASSES, *known, *others, "fill and decap"]
    rows = [(group, milliwatts.get(group, 0.0)) for group in order]
    rows.append(("total", 1000.0 * total))

    # Summaries, already counted above
    summaries = {
        "clock network": ("clock tree", "clock padding", "clock gates"),
        "all flops": ("scan flops", "flops"),
        "all macros": (*known, *others),
    }
    for summary, members in summaries.items():
        rows.append((summary, sum(milliwatts.get(group, 0.0) for group in members)))

    table = [(group, f"{value:.3f}", f"{100.0 * value / (1000.0 * total):.1f}") for group, value in rows]
    width = max(len(group) for group, _, _ in table)
    print(f"{'class':<{width}}  {'mW':>8}  {'share %':>7}")
    for group, value, share in table:
        print(f"{group:<{width}}  {value:>8}  {share:>7}")
    if args.csv:
        write_csv(args.csv, f"scripts/power_split.py from {args.power_file} and {args.def_file}",
                  [("class", "power_mw", "share_percent"), *table])


if __name__ == "__main__":
    main()
