#!/usr/bin/env python3
# ============================================================================
# check_frozen.py    Frozen objects of an ECO against its start
# ============================================================================
"""Compares an ECO's final DEF with the DEF that it started from. Flops,
clock gates, memories and clock tree cells keep their masters, places and
orientations, and none is added; pins and the power grid's wiring are
unchanged; every net whose connections are unchanged keeps its routing
exactly, save those that the ECO's route left free beside its changed
cells, which the files after the two DEFs list one a line. A net with a pin
on a new, removed, resized or moved cell counts as touched. Clock nets keep
their wires even where they are listed; a clock net whose pins changed is
named. With --spares, every cell but fill keeps its master and place, and
only spare cells are added.
Usage: check_frozen.py [--spares] START.def ECO.def [RELEASED.txt ...]
"""

import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
FROZEN_MASTERS = re.compile(r"^(sg13g2_s?df\w+|sg13g2_s?lgcp\w+|sg13g2_dl[lh]\w+|RM_IHPSG13_\w+)$")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL frozen: {message}")


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if start is None or end < 0:
        sys.exit(f"FAIL frozen: no complete {name} section in {path}")
    return int(start.group(1)), text[start.end():end]


def statements(body):
    """Statements of a DEF section, each from its '-' to its ';'."""
    return [" ".join(part.split()) for part in re.split(r"(?m)^\s*(?=- )", body) if part.strip()]


def read(path):
    text = open(path).read()
    design = {}

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        match = COMPONENT.match(statement)
        if match is None:
            sys.exit(f"FAIL frozen: unparsed component in {path}: {statement[:120]}")
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    if len(components) != count:
        sys.exit(f"FAIL frozen: {path} declares {count} components and holds {len(components)}")
    design["components"] = components

    count, body = section(text, "PINS", path)
    design["pins"] = statements(body)
    if len(design["pins"]) != count:
        sys.exit(f"FAIL frozen: {path} declares {count} pins and holds {len(design['pins'])}")

    _, body = section(text, "SPECIALNETS", path)
    grid = {}
    for statement in statements(body):
        name = statement.split()[1]
        wiring = statement.find(" + ROUTED")
        if wiring < 0:
            sys.exit(f"FAIL frozen: special net {name} of {path} has no wiring")
        grid[name] = statement[wiring:]
    design["grid"] = grid

    count, body = section(text, "NETS", path)
    nets = {}
    for statement in statements(body):
        name = statement.split()[1]
        head, _, wiring = statement.partition(" + ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
        nets[name] = (pins, wiring, " + USE CLOCK" in head)
    if len(nets) != count:
        sys.exit(f"FAIL frozen: {path} declares {count} nets and holds {len(nets)}")
    design["nets"] = nets
    return design


arguments = sys.argv[1:]
spares_only = arguments[0] == "--spares"
if spares_only:
    arguments = arguments[1:]
start = read(arguments[0])
final = read(arguments[1])
released = set()
for path in arguments[2:]:
    released |= {line.strip().replace("\\", "") for line in open(path) if line.strip()}

# Flops, clock gates, memories and every cell on a clock net
clocked = {instance for pins, _, clock in start["nets"].values() if clock for instance, _ in pins}
clocked_final = {instance for pins, _, clock in final["nets"].values() if clock for instance, _ in pins}
frozen = {name for name, (master, *_rest) in start["components"].items()
          if FROZEN_MASTERS.match(master) or name in clocked}
for name in sorted(frozen):
    if name not in final["components"]:
        fail(f"{name} was removed")
    elif final["components"][name] != start["components"][name]:
        fail(f"{name} changed from {start['components'][name]} to {final['components'][name]}")
# A spare flop joins no clock net until a change puts it to use
for name, (master, *_rest) in sorted(final["components"].items()):
    if name in start["components"]:
        continue
    if name in clocked_final or (FROZEN_MASTERS.match(master) and not (spares_only and name.startswith("spare_"))):
        fail(f"{name} ({master}) was added among the frozen kinds")

# Every other cell, for a stage that only adds spares
if spares_only:
    fill = ("sg13g2_fill_", "sg13g2_decap_")
    for name, place in sorted(start["components"].items()):
        if place[0].startswith(fill):
            continue
        if final["components"].get(name) != place:
            fail(f"{name} changed from {place} to {final['components'].get(name)}")
    for name, (master, *_rest) in sorted(final["components"].items()):
        if name not in start["components"] and not master.startswith(fill) and not name.startswith("spare_"):
            fail(f"{name} ({master}) was added and is no spare")

# Pins and the power grid
if start["pins"] != final["pins"]:
    changed = sum(1 for a, b in zip(start["pins"], final["pins"]) if a != b)
    fail(f"{changed + abs(len(start['pins']) - len(final['pins']))} pins changed")
if start["grid"] != final["grid"]:
    fail(f"power grid wiring changed on {', '.join(n for n in start['grid'] if start['grid'][n] != final['grid'].get(n))}")

# Routes of the nets whose connections the ECO left alone
changed_cells = {name for name, place in start["components"].items() if final["components"].get(name) != place}
touched = 0
rerouted = []
freed = []
opened = []
for name, (pins, wiring, clock) in start["nets"].items():
    if name not in final["nets"] or final["nets"][name][0] != pins or any(cell in changed_cells for cell, _ in pins):
        touched += 1
        if clock:
            opened.append(name)
    elif final["nets"][name][1] != wiring:
        if clock:
            fail(f"clock net {name} kept its connections but was routed again")
        elif name.replace("\\", "") in released:
            freed.append(name)
        else:
            rerouted.append(name)
for name in rerouted[:20]:
    fail(f"net {name} kept its connections but was routed again")
if len(rerouted) > 20:
    fail(f"{len(rerouted) - 20} more untouched nets were routed again")

print(f"frozen: {len(frozen)} flops, clock gates, memories and clock tree cells compared")
print(f"frozen: {len(start['pins'])} pins, {len(start['grid'])} supply nets compared")
print(f"frozen: {touched} nets touched, {len(start['nets']) - touched} untouched, of which {len(rerouted)} routed again")
print(f"frozen: {len(opened)} clock nets with changed pins{': ' + ', '.join(opened) if opened else ''}")
print(f"frozen: {len(released)} nets left free beside changed cells, {len(freed)} of them untouched and routed again")
if failures:
    sys.exit(1)
print("PASS frozen")
