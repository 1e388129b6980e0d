"""Stored global-route usage of groute.odb by area."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

SCRIPT = "stored_usage"

parser = argparse.ArgumentParser(description="Stored global-route usage by area")
parser.add_argument("--groute", required=True, help="groute.odb of a flow")
arguments = parser.parse_args()

# Read the grid that the groute stage stored
block = layout.load(SCRIPT, arguments.groute)
geometry = layout.macro_geometry(SCRIPT, block)
grid = block.getGCellGrid()
if grid is None:
    layout.fail(SCRIPT, f"{arguments.groute} holds no gcell grid")
tech = block.getTech()
xs = [x / layout.MICRON for x in grid.getGridX()]
ys = [y / layout.MICRON for y in grid.getGridY()]
die = block.getDieArea()
x_end = die.xMax() / layout.MICRON
y_end = die.yMax() / layout.MICRON
areas = layout.usage_areas(geometry, (0.0, 0.0, x_end, y_end))

# Print usage over capacity and the tiles at or over capacity, per area and layer. The stored usage
# includes the capacity that blockages and layer adjustments take.
print(f"stored_usage: {len(xs)} by {len(ys)} tiles, usage over capacity and tiles at or over capacity", flush=True)
print(f"stored_usage: {'Area':40s} {'Tiles':>6s} | " + " | ".join(f"{name:>17s}" for name in layout.ROUTING_LAYERS))
for area, boxes in areas.items():
    tiles = layout.tiles_in(boxes, xs, ys, x_end, y_end)
    if not tiles:
        layout.fail(SCRIPT, f"no tile lies in the {area}")
    cells = []
    for name in layout.ROUTING_LAYERS:
        layer = tech.findLayer(name)
        used = capacity = full = 0
        for i, j in tiles:
            tile_used = grid.getUsage(layer, i, j)
            tile_capacity = grid.getCapacity(layer, i, j)
            used += tile_used
            capacity += tile_capacity
            if tile_capacity > 0 and tile_used >= tile_capacity:
                full += 1
        cells.append(f"{100.0 * used / max(capacity, 1):5.1f}% {full:5d} full")
    print(f"stored_usage: {area:40s} {len(tiles):6d} | " + " | ".join(f"{cell:>17s}" for cell in cells), flush=True)
