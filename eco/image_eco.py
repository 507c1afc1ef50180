# ==============================================================================
# image_eco.py    Picture of an ECO's cells on the layout
# ==============================================================================
# klayout -zz -r eco/image_eco.py -rd start_def=START.def -rd final_def=ECO.def -rd out=FILE.png

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import FILLERS, Picture, components  # noqa: E402

start = components(start_def)
final = components(final_def)
picture = Picture(final_def)
marks = picture.layer(4)

added = resized = 0
for name, (master, x, y) in final.items():
    if master.startswith(FILLERS) or picture.memory(master, x, y):
        continue
    if name in start and start[name][0] == master:
        picture.cell(x, y)
        continue
    if name in start:
        resized += 1
    else:
        added += 1
    # Marks of 14 um, so that single cells show at the scale of the die
    picture.mark(marks, x, y, 14000)

picture.save(((1, 0x000000, 1), (2, 0x7080b0, 0), (3, 0xd0d0d0, 0), (4, 0xe00000, 0)), out)
print(f"image_eco: {added} added and {resized} resized cells marked")
