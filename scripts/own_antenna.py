"""Own antenna check of a routed database, layer by layer, from its drawn wires.

Run by `openroad -python -no_init scripts/own_antenna.py`, with the settings in the environment:
OWN_ODB (the routed database), OWN_TECH_LEF, OWN_CELL_LEF and OWN_SRAM_LEF (the LEFs whose antenna values
count; the SRAM's is the flow's run-time copy, which gives each input pin a gate area of 0.06 um2),
OWN_ANTENNA_REPORT (the report to write) and OWN_ANTENNA_NETS (optional: only these nets, space separated).

The partial ratio of each metal and cut layer is judged as the wafer sees it while that layer is etched: the
wires and vias of the layer and of the layers below it, and the pins drawn on them, are joined into pieces by
their drawn shapes; a piece that holds gate pins and wire of the layer has the ratio of that wire's side area
(metal) or area (cut) to the gate area of those pins. A driver's or diode's diffusion counts only within a piece
that joins it on that layer or below, and sets the limit from the layer's ANTENNADIFFSIDEAREARATIO or
ANTENNADIFFAREARATIO table, read at no diffusion where none is joined (400 on met1 to met5). Side area is the
perimeter of the merged shapes times the layer's thickness.

Not judged: the metal and gates inside the cells and the SRAMs beyond their LEF pin shapes and the gate area of
the SRAM copy's pins, and wires of special nets. The check fails on a net without wires that has gate pins, on
an unread antenna table, and on any ratio over its limit.
"""

import os
import re
import sys
import time

import numpy as np
import odb


def fail(message):
    print(f"OWN_ANTENNA FAIL: {message}", flush=True)
    sys.exit(1)


def read_tech(path):
    """Layers in order, with type, thickness and antenna table."""
    layers = []
    current = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match and current is None:
            current = {"name": match.group(1), "type": None, "thickness": None, "pwl": None}
            continue
        if current is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(current['name'])}\s*$", line):
            layers.append(current)
            current = None
            continue
        match = re.match(r"\s*TYPE\s+(\w+)", line)
        if match:
            current["type"] = match.group(1)
        match = re.match(r"\s*THICKNESS\s+([\d.]+)", line)
        if match:
            current["thickness"] = float(match.group(1))
        match = re.match(r"\s*ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*)\)\s*;", line)
        if match:
            points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", match.group(2))]
            current["pwl"] = points
            current["side"] = match.group(1) is not None
    return layers


def read_pin_areas(paths):
    """Gate and diffusion area of each (master, pin) from the LEFs."""
    gate, diff = {}, {}
    # An END line is matched up to the white space after the name, since a bus pin's name (din0[11]) ends in a
    # bracket, after which a word boundary never falls
    for path in paths:
        text = open(path).read()
        for master, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1(?=\s)", text, re.S):
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
                gates = [float(a) for a in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)]
                diffs = [float(a) for a in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body)]
                # A pin with diffusion counts as diffusion alone: the kit's LEF also gives the diode's pin
                # (diode_2) and two delay cells' outputs a gate area, which no gate stands behind
                if diffs:
                    diff[(master, pin)] = max(diffs)
                elif gates:
                    gate[(master, pin)] = max(gates)
    return gate, diff


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 if x1 == x0 else y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y1 + (y1 - y0) * (x - x1) / (x1 - x0)


def union_perimeter(boxes):
    """Perimeter of the union of boxes (N x 4 array of x1 y1 x2 y2), in the boxes' units."""
    xs = np.unique(np.concatenate([boxes[:, 0], boxes[:, 2]]))
    ys = np.unique(np.concatenate([boxes[:, 1], boxes[:, 3]]))
    if len(xs) * len(ys) > 4e7:
        # Too large to grid: the sum of the boxes' perimeters, never less than the union's
        return float(np.sum(2 * (boxes[:, 2] - boxes[:, 0]) + 2 * (boxes[:, 3] - boxes[:, 1])))
    grid = np.zeros((len(xs) + 1, len(ys) + 1), dtype=bool)
    ix1 = np.searchsorted(xs, boxes[:, 0]) + 1
    ix2 = np.searchsorted(xs, boxes[:, 2]) + 1
    iy1 = np.searchsorted(ys, boxes[:, 1]) + 1
    iy2 = np.searchsorted(ys, boxes[:, 3]) + 1
    for a, b, c, d in zip(ix1, ix2, iy1, iy2):
        grid[a:b, c:d] = True
    dx = np.diff(xs)
    dy = np.diff(ys)
    # Cell (i, j) of the grid spans xs[i-1]..xs[i] and ys[j-1]..ys[j]
    vertical = grid[1:, 1:-1] != grid[:-1, 1:-1]
    horizontal = grid[1:-1, 1:] != grid[1:-1, :-1]
    return float(np.sum(vertical * dy[None, :]) + np.sum(horizontal * dx[:, None]))


class Pieces:
    """Union-find over shapes."""

    def __init__(self, count):
        self.parent = np.arange(count)

    def find(self, i):
        root = i
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[i] != root:
            self.parent[i], i = root, self.parent[i]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[max(ra, rb)] = min(ra, rb)


def touching(a, b):
    """Index pairs of boxes in a and b that overlap or abut."""
    if len(a) == 0 or len(b) == 0:
        return []
    hit = ((a[:, None, 0] <= b[None, :, 2]) & (b[None, :, 0] <= a[:, None, 2])
           & (a[:, None, 1] <= b[None, :, 3]) & (b[None, :, 1] <= a[:, None, 3]))
    return np.argwhere(hit)


def main():
    env = os.environ
    for key in ("OWN_ODB", "OWN_TECH_LEF", "OWN_CELL_LEF", "OWN_SRAM_LEF", "OWN_ANTENNA_REPORT"):
        if not env.get(key):
            fail(f"{key} is not set")
        if key != "OWN_ANTENNA_REPORT" and not os.path.isfile(env[key]):
            fail(f"{key} {env[key]} is missing")
    start = time.time()
    layers = read_tech(env["OWN_TECH_LEF"])
    order = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    # From li1 up: li1 mcon met1 via met2 ... met5
    names = [layer["name"] for layer in order]
    if "li1" not in names:
        fail("the technology LEF has no li1")
    order = order[names.index("li1"):]
    level = {layer["name"]: index for index, layer in enumerate(order)}
    for layer in order:
        if layer["pwl"] is None:
            fail(f"no antenna table for {layer['name']}")
        if layer["type"] == "ROUTING" and not layer["thickness"]:
            fail(f"no thickness for {layer['name']}")
    gate_area, diff_area = read_pin_areas([env["OWN_CELL_LEF"], env["OWN_SRAM_LEF"]])
    if not gate_area:
        fail("no gate areas read from the LEFs")

    db = odb.dbDatabase.create()
    odb.read_db(db, env["OWN_ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    wanted = set(env.get("OWN_ANTENNA_NETS", "").split())
    # Every signal input of a master in use must have a gate area read from the LEFs
    unread = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        for mterm in master.getMTerms():
            if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"):
                key = (master.getName(), mterm.getName())
                if key not in gate_area and key not in diff_area:
                    unread.add(f"{key[0]}/{key[1]}")
    if unread:
        fail(f"{len(unread)} input pins in use have no antenna area in the LEFs, e.g. {' '.join(sorted(unread)[:5])}")

    violations = []
    checked = 0
    via_boxes = {}
    unrouted = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if wanted and net.getName() not in wanted:
            continue
        pins = []  # (level, box, gate, diff, name)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            gate = gate_area.get((master, pin), 0.0)
            diff = diff_area.get((master, pin), 0.0)
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getName() in level:
                    pins.append((level[layer.getName()], (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                 gate, diff, f"{inst.getName()}/{pin}"))
        if not any(p[2] > 0 for p in pins):
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        shapes = []  # (level, box)
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = path_shape.point.getX(), path_shape.point.getY()
                    if via.getName() not in via_boxes:
                        via_boxes[via.getName()] = [
                            (level[b.getTechLayer().getName()], b.xMin(), b.yMin(), b.xMax(), b.yMax())
                            for b in via.getBoxes() if b.getTechLayer().getName() in level]
                    for lv, x1, y1, x2, y2 in via_boxes[via.getName()]:
                        shapes.append((lv, (x + x1, y + y1, x + x2, y + y2)))
                    continue
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in level:
                    shapes.append((level[layer.getName()], (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        checked += 1
        elements = [(lv, box) for lv, box in shapes] + [(p[0], p[1]) for p in pins]
        count = len(elements)
        lv = np.array([e[0] for e in elements])
        box = np.array([e[1] for e in elements], dtype=np.int64)
        pieces = Pieces(count)
        pin_offset = len(shapes)
        for top in range(len(order)):
            # Join the shapes of this layer among themselves and to those of the layer below
            here = np.nonzero(lv == top)[0]
            for i, j in touching(box[here], box[here]):
                if i < j:
                    pieces.union(here[i], here[j])
            below = np.nonzero(lv == top - 1)[0]
            for i, j in touching(box[here], box[below]):
                pieces.union(here[i], below[j])
            layer = order[top]
            if len(here) == 0:
                continue
            roots = np.array([pieces.find(i) for i in range(count)])
            active = lv <= top
            for root in np.unique(roots[here]):
                members = np.nonzero((roots == root) & active)[0]
                # One entry a pin, though a pin of several shapes has several elements
                member_pins = list({pins[m - pin_offset][4]: pins[m - pin_offset]
                                    for m in members if m >= pin_offset}.values())
                gate = sum(p[2] for p in member_pins)
                if gate <= 0:
                    continue
                diff = sum(p[3] for p in member_pins)
                layer_boxes = box[[m for m in members if lv[m] == top and m < pin_offset]]
                if len(layer_boxes) == 0:
                    continue
                if layer["type"] == "ROUTING":
                    area = union_perimeter(layer_boxes) / dbu * layer["thickness"]
                else:
                    area = float(np.sum((layer_boxes[:, 2] - layer_boxes[:, 0]) * (layer_boxes[:, 3] - layer_boxes[:, 1]))) / dbu / dbu
                ratio = area / gate
                limit = pwl(layer["pwl"], diff)
                if ratio > limit:
                    gates = sorted((p for p in member_pins if p[2] > 0), key=lambda p: p[2])
                    violations.append((ratio / limit, net.getName(), layer["name"], ratio, limit, gate, diff,
                                       gates[0][4], len(gates)))
    with open(env["OWN_ANTENNA_REPORT"], "w") as report:
        report.write(f"# own antenna check of {env['OWN_ODB']}: {checked} nets with gate pins and wires\n")
        report.write("# net layer ratio limit gate_um2 diff_um2 first_gate gates\n")
        for v in sorted(violations, reverse=True):
            report.write(f"{v[1]} {v[2]} {v[3]:.0f} {v[4]:.0f} {v[5]:.4f} {v[6]:.4f} {v[7]} {v[8]}\n")
        for name in unrouted:
            report.write(f"{name} unrouted\n")
    nets = sorted({v[1] for v in violations})
    print(f"own_antenna: {checked} nets checked in {time.time() - start:.0f} s; {len(violations)} layer ratios "
          f"over the limit on {len(nets)} nets; {len(unrouted)} nets with gate pins have no wires", flush=True)
    for v in sorted(violations, reverse=True)[:12]:
        print(f"own_antenna:   {v[1]} {v[2]} ratio {v[3]:.0f} against {v[4]:.0f} (gate {v[5]:.3f} um2, "
              f"diffusion {v[6]:.3f} um2, {v[8]} gates, e.g. {v[7]})", flush=True)
    if checked == 0:
        fail("no net was checked")
    if violations or unrouted:
        fail(f"{len(nets)} nets over an antenna ratio, {len(unrouted)} unrouted")
    print("OWN_ANTENNA PASS: no layer ratio over its limit", flush=True)


main()
