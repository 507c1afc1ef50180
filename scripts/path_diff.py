#!/usr/bin/env python3
# ============================================================================
# path_diff.py    Two layouts' figures of one timing path, side by side
# ============================================================================

import argparse
import re
import sys

SCALARS = ("slack", "data_arrival", "data_required", "launch_edge", "capture_edge",
           "launch_clock_arrival", "capture_clock_arrival", "clock_uncertainty",
           "clock_reconvergence_pessimism", "library_setup_time")


def fail(text):
    sys.exit(f"FAIL path_diff: {text}")


def read_figures(path):
    scalars = {}
    columns = {}
    records = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "# columns":
            columns[fields[1]] = fields[2:]
            records.setdefault(fields[1], [])
            continue
        if line.startswith("#") or not line.strip():
            continue
        kind = fields[0]
        if kind in columns:
            if len(fields) - 1 != len(columns[kind]):
                fail(f"{path}:{number}: {len(fields) - 1} fields where {kind} has {len(columns[kind])}")
            records[kind].append(dict(zip(columns[kind], fields[1:])))
        elif len(fields) == 2:
            scalars[kind] = fields[1]
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in SCALARS + ("startpoint", "endpoint"):
        if key not in scalars:
            fail(f"{path} has no {key}")
    for kind in ("point", "net", "coupling"):
        if kind not in records:
            fail(f"{path} has no {kind} records")
    return scalars, records


def number(text):
    return None if text in ("-", "") else float(text)


def delta(before, after):
    if before is None or after is None:
        return "."
    return f"{after - before:+.4f}"


def show(value):
    return "." if value is None else f"{value:.4f}"


def table(headings, rows):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [headings] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# DEF routes
# ----------------------------------------------------------------------------

def read_def_nets(path):
    nets = {}
    inside = False
    statement = []
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*)(.*);$", text)
        if match is None:
            fail(f"unparsed net in {path}: {text[:120]}")
        name, pins, rest = match.groups()
        connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", pins)))
        route = rest.split("+ ROUTED", 1)
        segments = []
        if len(route) == 2:
            wire = re.split(r"\s\+\s(?!ROUTED)", route[1])[0]
            segments = sorted(" ".join(part.split()) for part in wire.split(" NEW "))
        nets[plain(name)] = (connections, tuple(segments))
    if not inside:
        fail(f"{path} has no NETS section")
    if statement:
        fail(f"{path} ends inside a net")
    return nets


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def route_changes(before_def, after_def):
    before = read_def_nets(before_def)
    after = read_def_nets(after_def)
    state = {}
    for name, (connections, segments) in after.items():
        if name not in before:
            state[name] = "added"
        elif before[name][0] != connections:
            state[name] = "connections changed"
        elif before[name][1] != segments:
            state[name] = "rerouted"
        else:
            state[name] = "unchanged"
    for name in before:
        if name not in after:
            state[name] = "removed"
    return state


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares two outputs of scripts/path_compare.tcl.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--defs", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"),
                        help="DEF files of both layouts, to tell which nets were routed again")
    parser.add_argument("--rerouted", metavar="FILE", help="writes the nets routed again, one a line")
    parser.add_argument("--coupling-step", type=float, default=0.5,
                        help="smallest change of a coupling capacitance listed, in fF")
    options = parser.parse_args()

    before, before_records = read_figures(options.before)
    after, after_records = read_figures(options.after)

    # Path and timing summary
    print(f"before: {before.get('layout', options.before)}")
    print(f"after:  {after.get('layout', options.after)}")
    for key in ("startpoint", "endpoint"):
        same = "same" if before[key] == after[key] else "DIFFERENT"
        print(f"{key}: {before[key]} -> {after[key]} ({same})")
    for key in ("constraints", "reset_arcs", "scene"):
        if before.get(key) != after.get(key):
            print(f"warning: {key} differs, {before.get(key)} against {after.get(key)}")

    value = {}
    for name, figures in (("before", before), ("after", after)):
        value[name] = {key: number(figures[key]) for key in SCALARS}
        item = value[name]
        item["launch_latency"] = item["launch_clock_arrival"] - item["launch_edge"]
        item["capture_latency"] = item["capture_clock_arrival"] - item["capture_edge"]
        item["data_path_delay"] = item["data_arrival"] - item["launch_clock_arrival"]

    rows = []
    for key in ("slack", "data_arrival", "data_required", "launch_clock_arrival", "capture_clock_arrival",
                "launch_latency", "capture_latency", "data_path_delay", "clock_reconvergence_pessimism",
                "clock_uncertainty", "library_setup_time"):
        rows.append([key, show(value["before"][key]), show(value["after"][key]),
                     delta(value["before"][key], value["after"][key])])
    print()
    print(table(["figure (ns)", "before", "after", "change"], rows))

    # Slack change by part. Required time is the capture clock plus the
    # uncertainty, pessimism removal and setup terms, each given signed.
    change = {key: value["after"][key] - value["before"][key] for key in value["before"]}
    parts = [
        ("launch clock", -change["launch_clock_arrival"]),
        ("data path", -change["data_path_delay"]),
        ("capture clock", change["capture_clock_arrival"]),
        ("clock reconvergence pessimism", change["clock_reconvergence_pessimism"]),
        ("clock uncertainty", change["clock_uncertainty"]),
        ("library setup time", change["library_setup_time"]),
    ]
    total = sum(part for _, part in parts)
    print()
    print(table(["slack change by part (ns)", "change"],
                [[label, f"{part:+.4f}"] for label, part in parts] +
                [["sum", f"{total:+.4f}"], ["slack change", f"{change['slack']:+.4f}"]]))
    if abs(total - change["slack"]) > 0.001:
        fail(f"the parts add to {total:+.4f} ns, the slack changed by {change['slack']:+.4f} ns")

    # Route states from the DEF files
    state = route_changes(*options.defs) if options.defs else {}
    if options.defs:
        counts = {}
        for name, kind in state.items():
            counts[kind] = counts.get(kind, 0) + 1
        print()
        print("nets by route state: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
        if options.rerouted:
            with open(options.rerouted, "w") as out:
                for name in sorted(name for name, kind in state.items() if kind == "rerouted"):
                    out.write(name + "\n")

    def route_state(name):
        return state.get(name, "?") if state else "."

    # Nets of the path, in path order
    for section in ("launch", "data", "capture"):
        old = {record["net"]: record for record in before_records["net"] if record["section"] == section}
        new = [record for record in after_records["net"] if record["section"] == section]
        names = [record["net"] for record in new] + [name for name in old if name not in {r["net"] for r in new}]
        rows = []
        delay_sum = 0.0
        for name in names:
            a = old.get(name)
            b = next((record for record in new if record["net"] == name), None)
            figures = []
            for key in ("cap", "spef_coupling", "resistance", "driver_delay", "wire_delay"):
                x = number(a[key]) if a else None
                y = number(b[key]) if b else None
                figures.append((x, y))
            if a and b:
                delay_sum += figures[3][1] - figures[3][0] + figures[4][1] - figures[4][0]
            record = b or a
            rows.append([name, record["cell"],
                         show(figures[0][0]), show(figures[0][1]), delta(*figures[0]),
                         show(figures[1][0]), show(figures[1][1]),
                         f"{figures[2][0]:.1f}" if figures[2][0] is not None else ".",
                         f"{figures[2][1]:.1f}" if figures[2][1] is not None else ".",
                         delta(*figures[3]), delta(*figures[4]),
                         record["released"], route_state(name)])
        print()
        print(f"{section} nets: capacitance and coupling in fF, resistance in ohm, delay changes in ns")
        print(table(["net", "driver cell", "cap", "cap", "change", "coupling", "coupling", "res", "res",
                     "driver", "wire", "released", "route"], rows))
        print(f"{section} nets: driver and wire delay changes add to {delay_sum:+.4f} ns")

    # Coupling neighbours whose capacitance to a path net changed
    old = {(r["net"], r["neighbour"]): number(r["cap"]) for r in before_records["coupling"]}
    new = {(r["net"], r["neighbour"]): number(r["cap"]) for r in after_records["coupling"]}
    released = {r["neighbour"]: r["released"] for r in before_records["coupling"] + after_records["coupling"]}
    rows = []
    for key in sorted(set(old) | set(new), key=lambda k: -abs(new.get(k, 0.0) - old.get(k, 0.0))):
        step = new.get(key, 0.0) - old.get(key, 0.0)
        if abs(step) < options.coupling_step:
            continue
        rows.append([key[0], key[1], show(old.get(key)), show(new.get(key)), f"{step:+.4f}",
                     released[key[1]], route_state(key[1])])
    print()
    print(f"coupling to path nets that changed by {options.coupling_step} fF or more (fF)")
    print(table(["path net", "neighbour", "before", "after", "change", "released", "route"], rows))

    # Coupling change summed by the kind of path net and the neighbour's
    # route state, or its release state where no DEF files were given
    data_nets = {r["net"] for r in before_records["net"] + after_records["net"] if r["section"] == "data"}
    sums = {}
    for key in set(old) | set(new):
        group = "data" if key[0] in data_nets else "clock"
        kind = route_state(key[1]) if state else released[key[1]]
        sums[(group, kind)] = sums.get((group, kind), 0.0) + new.get(key, 0.0) - old.get(key, 0.0)
    print()
    print("coupling change to path nets by neighbour state (fF)")
    print(table(["path nets", "neighbours", "change"],
                [[group, kind, f"{sums[(group, kind)]:+.4f}"] for group, kind in sorted(sums)]))

    if state:
        neighbours = {key[1] for key in set(old) | set(new)}
        path_nets = {r["net"] for r in before_records["net"] + after_records["net"]}
        for label, names in (("path nets", path_nets), ("coupling neighbours", neighbours - path_nets)):
            kinds = {}
            for name in names:
                kinds.setdefault(route_state(name), []).append(name)
            print()
            print(f"{label} by route state: " + ", ".join(f"{kind} {len(kinds[kind])}" for kind in sorted(kinds)))
            for kind in sorted(kinds):
                if kind != "unchanged":
                    print(f"  {kind}: " + " ".join(sorted(kinds[kind])))


if __name__ == "__main__":
    main()
