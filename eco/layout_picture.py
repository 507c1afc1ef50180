# ==============================================================================
# layout_picture.py    DEF reading and drawing for the layout pictures (ECO, spares, clock)
# ==============================================================================

import glob
import os
import re

import pya

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
CELL_SIZE = (2000, 3780)
MARGIN = 20000


def components(path):
    """Master and place of each component, in the order of the DEF."""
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


class Picture:
    """The die outline on layer 1, memories on layer 2 and plain cells on
    layer 3, with marks on further layers."""

    def __init__(self, def_path):
        self.area = die_area(def_path)
        self.sizes = macro_sizes()
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("vdec")
        self.outline, self.macros, self.cells = (self.layout.layer(number, 0) for number in (1, 2, 3))
        self.top.shapes(self.outline).insert(pya.Box(*self.area))

    def layer(self, number):
        return self.layout.layer(number, 0)

    def memory(self, master, x, y):
        """Draws a memory and tells whether the master is one."""
        if master not in self.sizes:
            return False
        width, height = self.sizes[master]
        self.top.shapes(self.macros).insert(pya.Box(x, y, x + width, y + height))
        return True

    def cell(self, x, y):
        self.top.shapes(self.cells).insert(pya.Box(x, y, x + CELL_SIZE[0], y + CELL_SIZE[1]))

    def mark(self, layer, x, y, size):
        self.top.shapes(layer).insert(pya.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

    def save(self, styles, out):
        """Styles are (layer number, colour, dither pattern), drawn in that
        order, over the die and a margin around it."""
        x0, y0, x1, y1 = self.area
        scratch = out + ".gds"
        self.layout.write(scratch)
        view = pya.LayoutView()
        view.load_layout(scratch, True)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.clear_layers()
        for number, colour, dither in styles:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(pya.DBox((x0 - MARGIN) / 1000, (y0 - MARGIN) / 1000,
                               (x1 + MARGIN) / 1000, (y1 + MARGIN) / 1000))
        width = 2400
        view.save_image(out, width, round(width * (y1 - y0 + 2 * MARGIN) / (x1 - x0 + 2 * MARGIN)))
        os.remove(scratch)
