# ==============================================================================
# image_eco.py    Picture of an ECO's cells on the layout
# ==============================================================================
# klayout -zz -r eco/image_eco.py -rd start_def=START.def -rd final_def=ECO.def -rd out=FILE.png

import glob
import os
import re

import pya

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")


def components(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, _ = match.groups()
                found[name] = (master, int(x), int(y))
    return found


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


start = components(start_def)
final = components(final_def)
x0, y0, x1, y1 = die_area(final_def)
sizes = macro_sizes()

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vdec")
layers = [layout.layer(number, 0) for number in (1, 2, 3, 4)]
outline, macros, cells, marks = layers
top.shapes(outline).insert(pya.Box(x0, y0, x1, y1))

added = resized = 0
for name, (master, x, y) in final.items():
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    if master in sizes:
        width, height = sizes[master]
        top.shapes(macros).insert(pya.Box(x, y, x + width, y + height))
        continue
    if name in start and start[name][0] == master:
        top.shapes(cells).insert(pya.Box(x, y, x + 2000, y + 3780))
        continue
    if name in start:
        resized += 1
    else:
        added += 1
    # Marks of 14 um, so that single cells show at the scale of the die
    top.shapes(marks).insert(pya.Box(x - 7000, y - 7000, x + 7000, y + 7000))

scratch = out + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, colour, dither in ((1, 0x000000, 1), (2, 0x7080b0, 0), (3, 0xd0d0d0, 0), (4, 0xe00000, 0)):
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
print(f"image_eco: {added} added and {resized} resized cells marked")
