# ==============================================================================
# image_spares.py    Picture of the spare cells by kind
# ==============================================================================
# klayout -zz -r eco/image_spares.py -rd def_file=A.def -rd used_file=USED.txt -rd out=FILE.png

import glob
import os
import re

import pya

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")

# Layers: outline, memories, logic, then the spares by kind and those in use
KINDS = (("logic", 4, 0x1060d0), ("flop", 5, 0x008000), ("hold", 6, 0xe08000),
         ("slew", 7, 0x8000c0), ("tie", 8, 0x808080), ("used", 9, 0xe00000))


def kind(name, master):
    if "_tie" in name:
        return "tie"
    if name.startswith("spare_g"):
        return "flop" if "sdfrbpq" in master else "logic"
    return "slew" if "_buf4" in name else "hold"


def die_area(path):
    for line in open(path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    raise RuntimeError("no DIEAREA in " + path)


def macro_sizes():
    sizes = {}
    pattern = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
    for path in glob.glob(pattern):
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


used = set()
if used_file:
    used = {line.split()[0] for line in open(used_file) if line.strip()}
x0, y0, x1, y1 = die_area(def_file)
sizes = macro_sizes()

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
outline, macros, cells = (layout.layer(number, 0) for number in (1, 2, 3))
layers = {name: layout.layer(number, 0) for name, number, _ in KINDS}
top.shapes(outline).insert(pya.Box(x0, y0, x1, y1))

counts = {}
inside = False
for line in open(def_file):
    if line.startswith("COMPONENTS "):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = COMPONENT.match(line) if inside else None
    if not match:
        continue
    name, master, x, y, _ = match.groups()
    x, y = int(x), int(y)
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    if master in sizes:
        width, height = sizes[master]
        top.shapes(macros).insert(pya.Box(x, y, x + width, y + height))
    elif not name.startswith("spare_"):
        top.shapes(cells).insert(pya.Box(x, y, x + 2000, y + 3780))
    else:
        group = "used" if name in used else kind(name, master)
        counts[group] = counts.get(group, 0) + 1
        # Marks of 8 um, so that single cells show at the scale of the die
        size = 12000 if group == "used" else 8000
        top.shapes(layers[group]).insert(pya.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

scratch = out + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = [(1, 0x000000, 1), (2, 0xb0b8d0, 0), (3, 0xe0e0e0, 0)] + [(number, colour, 0) for _, number, colour in KINDS]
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
print("image_spares: " + ", ".join(f"{counts[name]} {name}" for name, _, _ in KINDS if name in counts))
