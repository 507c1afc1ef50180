# ==============================================================================
# stream_gds.py    Merged GDS of the routed decoder
# ==============================================================================
#
# Run by KLayout: klayout -zz -r flow/stream_gds.py -rd technology_file=LYT
#                 -rd def_file=DEF -rd cells_file=LIST -rd out_file=GDS

import sys

import pya

# technology_file, def_file, cells_file and out_file come from -rd

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# Cell layouts stand in for the LEF views of the same name
with open(cells_file) as listing:
    cell_files = [line.strip() for line in listing if line.strip()]
cell_layouts = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
options.lefdef_config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "vdec":
    sys.exit("stream: the DEF has no top cell vdec")

# Every placed cell must have come with its layout
known = set()
for library in cell_layouts:
    for cell in library.each_cell():
        known.add(cell.name)
missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name in known:
        continue
    missing.add(name)
if missing:
    sys.exit("stream: no layout for " + ", ".join(sorted(missing)[:20]))

layout.write(out_file)
print(f"stream: wrote {out_file} with {len(cell_files)} cell libraries")
