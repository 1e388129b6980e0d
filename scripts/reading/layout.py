"""Database helpers of the reading scripts."""
import collections
import os
import re
import sys

import odb

MICRON = 1000.0
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER_MASTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
DIODE_MASTER = "sky130_fd_sc_hd__diode_2"
GENERATED = re.compile(r"^_\d+_$")
MOUTH_DEPTH = 30.0
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]


def fail(script, message):
    print(f"READING FAIL: {script}: {message}", flush=True)
    sys.exit(1)


def require(script, path):
    if not path or not os.path.isfile(path):
        fail(script, f"missing input {path or '(none given)'}")
    return path


# Read a database, refusing a missing file, since read_db aborts on one
def load(script, path):
    require(script, path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(script, f"{path} holds no block")
    print(f"{script}: read {path}", flush=True)
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


def is_diode(inst):
    return inst.getMaster().getName() == DIODE_MASTER


def is_register(inst):
    return inst.getMaster().isSequential() or plain(inst.getName()).endswith("_reg")


# Follow repair buffers and delay cells, and repair inverters, which carry no unit name
def is_transparent(inst):
    master = inst.getMaster().getName()
    if is_register(inst) or inst.getMaster().isBlock():
        return False
    if BUFFER_MASTER.match(master):
        return True
    return bool(INVERTER_MASTER.match(master)) and not GENERATED.match(inst.getName()) and "." not in inst.getName()


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]


def output_iterm(inst):
    for iterm in signal_iterms(inst):
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterms(inst):
    return [iterm for iterm in signal_iterms(inst) if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def loads(net):
    items = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    items += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return items


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"
    return plain(term.getName())


def term_point(term):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / MICRON, (box.yMin() + box.yMax()) / 2 / MICRON)


def hpwl(points):
    if not points:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


# List the wire rectangles of a net in um with their layers, vias left out
def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            segments.append(
                (
                    shape.layer.getName(),
                    box.xMin() / MICRON,
                    box.yMin() / MICRON,
                    box.xMax() / MICRON,
                    box.yMax() / MICRON,
                )
            )
    return segments


# Count each rectangle as its long side less its width, which drops the end extensions
def wire_length(segments):
    total = 0.0
    for _, x0, y0, x1, y1 in segments:
        width = x1 - x0
        height = y1 - y0
        total += max(width, height) - min(width, height)
    return total


# Name g_link[k].u_lane for the link units, else the first level of the hierarchy
def unit_of(name):
    parts = plain(name).split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_link"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def generic(unit):
    return re.sub(r"g_link\[\d+\]", "g_link[k]", unit) if unit else unit


# Find the macro boxes by bank, their rows, the gaps between the macros of a row and the gap mouths
def macro_geometry(script, block):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.search(r"g_link\[(\d+)\]", plain(inst.getName()))
            if match is None:
                fail(script, f"macro {plain(inst.getName())} belongs to no link")
            box = inst.getBBox()
            banks[int(match.group(1))] = (box.xMin() / MICRON, box.yMin() / MICRON, box.xMax() / MICRON, box.yMax() / MICRON)
    rows = collections.defaultdict(list)
    for bank, box in banks.items():
        rows[round(box[1], 2)].append(bank)
    names = ["south", "middle", "north"]
    if len(rows) != len(names):
        fail(script, f"{len(banks)} macros stand in {len(rows)} rows, not in three")
    geometry = {"banks": banks, "rows": {}, "gaps": {}, "mouths": {}}
    for index, y in enumerate(sorted(rows)):
        row = names[index]
        members = sorted(rows[y], key=lambda bank: banks[bank][0])
        geometry["rows"][row] = members
        for left, right in zip(members, members[1:]):
            x0 = banks[left][2]
            x1 = banks[right][0]
            y0 = banks[left][1]
            y1 = banks[left][3]
            gap = f"{row} {left}|{right}"
            geometry["gaps"][gap] = (x0, y0, x1, y1)
            geometry["mouths"][f"{gap} south"] = (x0, y0 - MOUTH_DEPTH, x1, y0 + MOUTH_DEPTH)
            geometry["mouths"][f"{gap} north"] = (x0, y1 - MOUTH_DEPTH, x1, y1 + MOUTH_DEPTH)
    core = block.getCoreArea()
    middle = geometry["rows"]["middle"]
    east = banks[middle[-1]]
    geometry["core"] = (core.xMin() / MICRON, core.yMin() / MICRON, core.xMax() / MICRON, core.yMax() / MICRON)
    geometry["east_middle"] = (east[2], east[1], core.xMax() / MICRON, east[3])
    return geometry


# Name the areas of the usage tables
def usage_areas(geometry, die_box, single_mouths=False):
    areas = {"east strip beside the middle row": [geometry["east_middle"]]}
    areas["south mouths of the middle row's gaps"] = [
        box for name, box in geometry["mouths"].items() if name.startswith("middle") and name.endswith("south")
    ]
    areas["north mouths of the middle row's gaps"] = [
        box for name, box in geometry["mouths"].items() if name.startswith("middle") and name.endswith("north")
    ]
    if single_mouths:
        for name, box in geometry["mouths"].items():
            if name.startswith("middle"):
                areas[f"mouth {name}"] = [box]
    areas["whole die"] = [die_box]
    return areas


# Select the tiles whose centre lies in one of the boxes
def tiles_in(boxes, xs, ys, x_end, y_end):
    selected = []
    for j, y0 in enumerate(ys):
        y1 = ys[j + 1] if j + 1 < len(ys) else y_end
        for i, x0 in enumerate(xs):
            x1 = xs[i + 1] if i + 1 < len(xs) else x_end
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(inside(centre, box) for box in boxes):
                selected.append((i, j))
    return selected


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
