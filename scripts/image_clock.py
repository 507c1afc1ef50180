# ==============================================================================
# image_clock.py    Picture of the clock wires and memory clock pins
# ==============================================================================
# klayout -zz -r scripts/image_clock.py -rd def_file=A.def -rd out=FILE.png

import glob
import os
import re

import pya

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
WIRE = 1200


def die_area(path):
    for line in open(path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    raise RuntimeError("no DIEAREA in " + path)


# Macro sizes and the centres of their clock pins, in the macro's own frame
def macro_views():
    views = {}
    pattern = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
    for path in glob.glob(pattern):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\w*CLK)\n(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body)
                if rect:
                    xa, ya, xb, yb = (float(value) for value in rect.groups())
                    pins[pin] = (round((xa + xb) * 500), round((ya + yb) * 500))
            views[name] = (round(float(width) * 1000), round(float(height) * 1000), pins)
    return views


def place(point, origin, size, orient):
    (x, y), (ox, oy), (width, height) = point, origin, size
    x, y = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}[orient]
    return ox + x, oy + y


x0, y0, x1, y1 = die_area(def_file)
views = macro_views()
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
    if master in views:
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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
outline, memories, tree, buffer_layer, memory_wires, memory_pins = (layout.layer(n, 0) for n in range(1, 7))
top.shapes(outline).insert(pya.Box(x0, y0, x1, y1))
for master, x, y, orient in macros.values():
    width, height, _ = views[master]
    top.shapes(memories).insert(pya.Box(x, y, x + width, y + height))
for box in clock_wires:
    top.shapes(tree).insert(box)
for x, y in buffers:
    top.shapes(buffer_layer).insert(pya.Box(x - 4000, y - 4000, x + 4000, y + 4000))
for name, boxes in memory_nets.items():
    if name == "pins":
        continue
    for box in boxes:
        top.shapes(memory_wires).insert(box)
marked = 0
for inst, pin in memory_nets.get("pins", []):
    master, x, y, orient = macros[inst]
    width, height, pins = views[master]
    if pin not in pins:
        continue
    px, py = place(pins[pin], (x, y), (width, height), orient)
    top.shapes(memory_pins).insert(pya.Box(px - 10000, py - 10000, px + 10000, py + 10000))
    marked += 1

scratch = out + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = [(1, 0x000000, 1), (2, 0xd8dce8, 0), (3, 0x3060c0, 0), (4, 0x104080, 0), (5, 0xe07000, 0), (6, 0xe00000, 0)]
for number, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox((x0 - 20000) / 1000, (y0 - 20000) / 1000, (x1 + 20000) / 1000, (y1 + 20000) / 1000))
width = 2400
view.save_image(out, width, round(width * (y1 - y0 + 40000) / (x1 - x0 + 40000)))
os.remove(scratch)
print(f"image_clock: {len(macros)} memories, {len(buffers)} clock buffers, {marked} memory clock pins marked")
