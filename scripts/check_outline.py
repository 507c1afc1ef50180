#!/usr/bin/env python3
# ==============================================================================
# check_outline.py    Outline, pins and macros against the A step
# ==============================================================================
"""Compare a layout's outline, signal pins and macro places, or an abstract's
size and pin shapes, with those of the A step.

    check_outline.py REFERENCE.def LAYOUT.def
    check_outline.py REFERENCE.lef ABSTRACT.lef

Exits 1 on any difference and on a file that it cannot read in full.
"""

import re
import sys


def fail(message):
    print(f"FAIL outline: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def def_view(path):
    text = read(path)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    if "\nPINS " not in text or "END PINS" not in text:
        fail(f"{path} has no PINS section")
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        if "+ SPECIAL" in body:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", body)
        place = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not shapes or not place:
            fail(f"{path}: pin {name} has no shape or no place")
        pins[name] = (tuple(shapes), tuple(place))
    declared = re.search(r"\nPINS (\d+) ;", text)
    macros = {}
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        macros[name] = (master, x, y, orient)
    return {"size": die.group(1), "pins": pins, "macros": macros, "declared": int(declared.group(1))}


def lef_view(path):
    text = read(path)
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, " ".join(words[1:5])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (tuple(shapes), ())
    if not pins:
        fail(f"{path} has no signal pin")
    return {"size": size.group(1), "pins": pins, "macros": {}, "declared": None}


def view(path):
    if path.endswith(".def"):
        return def_view(path)
    if path.endswith(".lef"):
        return lef_view(path)
    fail(f"{path} is neither a DEF nor a LEF file")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    reference, layout = (view(path) for path in sys.argv[1:])
    faults = []
    if reference["size"] != layout["size"]:
        faults.append(f"outline {layout['size']}, the A step has {reference['size']}")
    for name in sorted(set(reference["pins"]) | set(layout["pins"])):
        if name not in layout["pins"]:
            faults.append(f"pin {name} is missing")
        elif name not in reference["pins"]:
            faults.append(f"pin {name} is not a pin of the A step")
        elif reference["pins"][name] != layout["pins"][name]:
            faults.append(f"pin {name} moved: {layout['pins'][name]}, the A step has {reference['pins'][name]}")
    for name in sorted(set(reference["macros"]) | set(layout["macros"])):
        if reference["macros"].get(name) != layout["macros"].get(name):
            faults.append(f"macro {name} at {layout['macros'].get(name)}, the A step has {reference['macros'].get(name)}")
    for fault in faults:
        print(f"FAIL outline: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS outline: {layout['size']}, {len(layout['pins'])} signal pins and "
          f"{len(layout['macros'])} macros as in the A step")


if __name__ == "__main__":
    main()
