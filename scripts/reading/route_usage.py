"""Global-route tile usage of groute.odb."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Global-route tile usage")
parser.add_argument("--groute", required=True, help="groute.odb of the flow")
parser.add_argument("--settings", required=True, help="flow settings with the routing layers and adjustments")
parser.add_argument("--mode", required=True, choices=["full", "reduction"])
parser.add_argument("--out", required=True, help="folder of the intermediate files")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()
script = f"route_usage {arguments.mode}"
layout.require(script, arguments.groute)
layout.require(script, arguments.settings)
os.makedirs(arguments.out, exist_ok=True)


def grid_of(block):
    gcell = block.getGCellGrid()
    if gcell is None:
        layout.fail(script, f"{arguments.groute} holds no gcell grid")
    tech = block.getTech()
    grid = {"x": list(gcell.getGridX()), "y": list(gcell.getGridY()), "capacity": {}, "usage": {}}
    for name in layout.ROUTING_LAYERS:
        layer = tech.findLayer(name)
        grid["capacity"][name] = [
            [gcell.getCapacity(layer, x, y) for x in range(len(grid["x"]))] for y in range(len(grid["y"]))
        ]
        grid["usage"][name] = [[gcell.getUsage(layer, x, y) for x in range(len(grid["x"]))] for y in range(len(grid["y"]))]
    return grid


def write(grid, name):
    with open(f"{arguments.out}/grid_{name}.json", "w") as handle:
        json.dump(grid, handle)
    print(f"{script}: wrote {arguments.out}/grid_{name}.json", flush=True)


# Read the placement
tech = Tech()
design = Design(tech)
design.readDb(arguments.groute)
block = design.getBlock()
print(f"{script}: read {arguments.groute}", flush=True)

# Keep the grid that the groute stage wrote, before this session routes anything
if arguments.mode == "full":
    write(grid_of(block), "stored")

# Drop every signal and clock net but one in the reduction run. The grid then holds the capacity that
# blockages and layer adjustments take, because the router adds that reduction to every tile's usage.
if arguments.mode == "reduction":
    kept = None
    dropped = 0
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if kept is None and net.getITermCount() == 2 and net.getBTermCount() == 0:
            kept = net.getName()
            continue
        odb.dbNet.destroy(net)
        dropped += 1
    print(f"{script}: dropped {dropped} nets, kept {kept}", flush=True)

# Route with the flow's layers and adjustments
design.evalTclString(f"source {arguments.settings}")
design.evalTclString(f"set_thread_count {arguments.threads}")
design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock met3-met4")
design.evalTclString("foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
design.evalTclString("global_route -congestion_iterations 30 -allow_congestion -verbose")
print(f"{script}: global route done", flush=True)

# Write the capacity and usage of every tile
write(grid_of(block), arguments.mode)
