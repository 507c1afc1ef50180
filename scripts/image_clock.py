# ==============================================================================
# image_clock.py    Picture of the clock wires and memory clock pins
# ==============================================================================
# klayout -zz -r scripts/image_clock.py -rd def_file=A.def -rd out=FILE.png

import glob
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco"))
from layout_picture import COMPONENT, Picture  # noqa: E402

SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
WIRE = 1200


# Centres of each memory's clock pins, in the macro's own frame
def macro_clock_pins():
    views = {}
    pattern = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
    for path in glob.glob(pattern):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\w*CLK)\n(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body)
                if rect:
                    xa, ya, xb, yb = (float(value) for value in rect.groups())
                    pins[pin] = (round((xa + xb) * 500), round((ya + yb) * 500))
            views[name] = pins
    return views


def place(point, origin, size, orient):
    (x, y), (ox, oy), (width, height) = point, origin, size
    x, y = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}[orient]
    return ox + x, oy + y


picture = Picture(def_file)
clock_pins = macro_clock_pins()
text = open(def_file).read()

# Memories and clock buffers
macros = {}
buffers = []
section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for line in section.splitlines():
    match = COMPONENT.match(line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master in picture.sizes:
        macros[name.replace("\\", "")] = (master, int(x), int(y), orient)
    elif name.startswith("clkbuf_"):
        buffers.append((int(x), int(y)))
# Clock nets, those that reach a memory clock pin apart
memory_nets = {}
clock_wires = []
section = text[text.index("\nNETS "):text.index("END NETS")]
for body in section.split(";\n"):
    if "+ USE CLOCK" not in body:
        continue
    pins = re.findall(r"\( (\S+) (\w*CLK) \)", body)
    to_memory = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst.replace("\\", "") in macros]
    for match in SEGMENT.finditer(body):
        _, xa, ya, xb, yb = match.groups()
        xa, ya = int(xa), int(ya)
        xb = xa if xb == "*" else int(xb)
        yb = ya if yb == "*" else int(yb)
        segment = pya.Box(min(xa, xb) - WIRE, min(ya, yb) - WIRE, max(xa, xb) + WIRE, max(ya, yb) + WIRE)
        if to_memory:
            memory_nets.setdefault(body.split()[1], []).append(segment)
        else:
            clock_wires.append(segment)
    for inst, pin in to_memory:
        memory_nets.setdefault("pins", []).append((inst, pin))

tree, buffer_layer, memory_wires, memory_pins = (picture.layer(number) for number in range(3, 7))
for master, x, y, orient in macros.values():
    picture.memory(master, x, y)
for box in clock_wires:
    picture.top.shapes(tree).insert(box)
for x, y in buffers:
    picture.mark(buffer_layer, x, y, 8000)
for name, boxes in memory_nets.items():
    if name == "pins":
        continue
    for box in boxes:
        picture.top.shapes(memory_wires).insert(box)
marked = 0
for inst, pin in memory_nets.get("pins", []):
    master, x, y, orient = macros[inst]
    pins = clock_pins.get(master, {})
    if pin not in pins:
        continue
    px, py = place(pins[pin], (x, y), picture.sizes[master], orient)
    picture.mark(memory_pins, px, py, 20000)
    marked += 1

picture.save([(1, 0x000000, 1), (2, 0xd8dce8, 0), (3, 0x3060c0, 0), (4, 0x104080, 0), (5, 0xe07000, 0), (6, 0xe00000, 0)], out)
print(f"image_clock: {len(macros)} memories, {len(buffers)} clock buffers, {marked} memory clock pins marked")
