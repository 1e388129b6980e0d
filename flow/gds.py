#!/usr/bin/env python3
"""GDS stream-out."""
import os
import re
import sys

import klayout.db as db

out = os.environ["FLOW_OUT"]
tech_file, layers, def_path, gds_path = sys.argv[1:5]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
cell_gds = sys.argv[5:]
top_name = "lra"

# Read the layer map of the flow's KLayout technology, with the LEF files named by absolute path,
# because KLayout looks for relative LEF paths beside the DEF and drops the vias when it misses them.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
if layers:
    options.lefdef_config.map_file = layers

# Read the routed DEF
print(f"gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {top_name}")

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the top's pin shapes to the drawing datatype, so that the port metal is drawn and connected
copied = 0
for name, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"gds: copied {copied} pin shapes to their drawing layers")

# Keep only the top's tree, and stop on a cell without a layout
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, e.g. {empty[:5]}")
orphans = [cell.name for cell in result.top_cells() if cell.name != top_name]
if orphans:
    sys.exit(f"gds: orphan cells {orphans[:5]}")

# Write fixed dates in the library and structure headers, so that a stream of the same layout is the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_path, save_options)
print(f"gds: wrote {gds_path} with {sum(1 for _ in result.each_cell())} cells")
