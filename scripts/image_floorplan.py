# ==============================================================================
# image_floorplan.py    Picture of the floorplan with channels and pins
# ==============================================================================
# klayout -zz -r scripts/image_floorplan.py -rd def_file=FLOORPLAN.def -rd out=FILE.png

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco"))
from layout_picture import COMPONENT, Picture  # noqa: E402

HALO = 20000
PIN_MARK = 14000
PIN_GROUPS = [("score_", 6), ("lat_", 7), ("axi_", 7), ("scan_", 8), ("test_mode", 8)]

picture = Picture(def_file)
text = open(def_file).read()
rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
core_y0 = min(y for _, y in rows)
core_y1 = max(y for _, y in rows) + 3780

# Memories, with the keep-out on each pin edge
memories = []
section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for line in section.splitlines():
    match = COMPONENT.match(line)
    if match and picture.memory(match.group(2), int(match.group(3)), int(match.group(4))):
        width, height = picture.sizes[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        memories.append((x, y, x + width, y + height, match.group(5) == "FS"))
halos, channels, pins_layers = picture.layer(4), picture.layer(5), {}
for x0, y0, x1, y1, north in memories:
    edge = (y1, y1 + HALO) if north else (y0 - HALO, y0)
    picture.top.shapes(halos).insert(pya.Box(x0, edge[0], x1, edge[1]))

# Channels: from each pin edge to the pin edge or core edge that it faces
for x0, y0, x1, y1, north in memories:
    reach = core_y1 if north else core_y0
    for a0, b0, a1, b1, other_north in memories:
        if a1 <= x0 or x1 <= a0:
            continue
        if north and b0 >= y1 and not other_north:
            reach = min(reach, b0)
        if not north and b1 <= y0 and other_north:
            reach = max(reach, b1)
    low, high = (y1, reach) if north else (reach, y0)
    picture.top.shapes(channels).insert(pya.Box(x0, low, x1, high))

# The spine between the memory columns flush with the core's sides
west = min(memory[0] for memory in memories)
east = max(memory[2] for memory in memories)
spine_x0 = max(memory[2] for memory in memories if memory[0] - west < 1000)
spine_x1 = min(memory[0] for memory in memories if east - memory[2] < 1000)
if spine_x0 < spine_x1:
    picture.top.shapes(picture.layer(10)).insert(pya.Box(spine_x0, core_y0, spine_x1, core_y1))

# Pins by interface, clocks and resets in black
section = text[text.index("\nPINS "):text.index("END PINS")]
for name, x, y in re.findall(r"- (\S+) \+ NET .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
    number = 9
    for prefix, layer_number in PIN_GROUPS:
        if name.startswith(prefix):
            number = layer_number
    if name in ("VDD", "VSS"):
        continue
    picture.mark(picture.layer(number), int(x), int(y), PIN_MARK)

picture.save([(5, 0xfff0c0, 0), (10, 0xd8f0d0, 0), (1, 0x000000, 1), (2, 0xb8c0d8, 0), (4, 0x8090b8, 0), (6, 0xc02020, 0),
              (7, 0x20a040, 0), (8, 0x8040c0, 0), (9, 0x000000, 0)], out)
print(f"image_floorplan: {len(memories)} memories")
