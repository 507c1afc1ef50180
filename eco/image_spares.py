# ==============================================================================
# image_spares.py    Picture of the spare cells by kind
# ==============================================================================
# klayout -zz -r eco/image_spares.py -rd def_file=A.def -rd used_file=USED.txt -rd out=FILE.png

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import FILLERS, Picture, components  # noqa: E402

# Layers: outline, memories, logic, then the spares by kind and those in use
KINDS = (("logic", 4, 0x1060d0), ("flop", 5, 0x008000), ("hold", 6, 0xe08000),
         ("slew", 7, 0x8000c0), ("tie", 8, 0x808080), ("used", 9, 0xe00000))


def kind(name, master):
    if "_tie" in name:
        return "tie"
    if name.startswith("spare_g"):
        return "flop" if "sdfrbpq" in master else "logic"
    return "slew" if "_buf4" in name else "hold"


used = set()
if used_file:
    used = {line.split()[0] for line in open(used_file) if line.strip()}
picture = Picture(def_file)
layers = {name: picture.layer(number) for name, number, _ in KINDS}

counts = {}
for name, (master, x, y) in components(def_file).items():
    if master.startswith(FILLERS) or picture.memory(master, x, y):
        continue
    if not name.startswith("spare_"):
        picture.cell(x, y)
        continue
    group = "used" if name in used else kind(name, master)
    counts[group] = counts.get(group, 0) + 1
    # Marks of 8 um, and 12 um for the spares in use, so that single cells
    # show at the scale of the die
    picture.mark(layers[group], x, y, 12000 if group == "used" else 8000)

styles = [(1, 0x000000, 1), (2, 0xb0b8d0, 0), (3, 0xe0e0e0, 0)] + [(number, colour, 0) for _, number, colour in KINDS]
picture.save(styles, out)
print("image_spares: " + ", ".join(f"{counts[name]} {name}" for name, _, _ in KINDS if name in counts))
