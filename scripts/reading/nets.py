"""Nets of the slew misses in the production revision."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

SCRIPT = "nets"
CONE_DEPTH = 12
CONE_CELLS = 4000
STAGES = ("placed", "droute", "final")


# Read the slew misses at the limit, keeping the worst slew of a pin listed twice
def read_report(path, limit):
    layout.require(SCRIPT, path)
    pins = {}
    sections = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.strip() == "max slew":
                sections += 1
            if len(fields) == 5 and fields[4] == "(VIOLATED)" and abs(float(fields[1]) - limit) < 1e-9:
                pins[fields[0]] = max(float(fields[2]), pins.get(fields[0], 0.0))
    if not sections:
        layout.fail(SCRIPT, f"{path} has no max slew section")
    if not pins:
        layout.fail(SCRIPT, f"{path} lists no pin over the {limit} ns limit")
    return pins


def port_group(name):
    return re.sub(r"\[\d+\]$", "", layout.plain(name))


# Collect the units that a generated cell's cone reaches, stopping at named cells and ports
def cone_units(inst, forward):
    units = collections.Counter()
    seen = {inst.getId()}
    frontier = [inst]
    for _ in range(CONE_DEPTH):
        following = []
        for cell in frontier:
            if forward:
                out = layout.output_iterm(cell)
                terms = layout.loads(out.getNet()) if out else []
            else:
                terms = [layout.driver(iterm.getNet()) for iterm in layout.input_iterms(cell)]
            for term in terms:
                if term is None:
                    continue
                if not isinstance(term, layout.odb.dbITerm):
                    units[f"port {port_group(term.getName())}"] += 1
                    continue
                other = term.getInst()
                if other.getId() in seen or layout.is_diode(other):
                    continue
                seen.add(other.getId())
                unit = layout.unit_of(other.getName())
                if unit:
                    units[unit] += 1
                elif layout.is_register(other):
                    units[layout.plain(other.getName())] += 1
                else:
                    following.append(other)
        frontier = following
        if not frontier or len(seen) > CONE_CELLS:
            break
    return units


# Name the generic units that carry at least a tenth of the cone's hits
def label(units, share=0.1):
    generic = collections.Counter()
    for unit, count in units.items():
        generic[layout.generic(unit)] += count
    total = sum(generic.values())
    if not total:
        return "none"
    kept = [unit for unit, count in generic.most_common() if count >= share * total]
    return " + ".join(kept)


# Find the unit of a chain end: a port, a named cell, or the cone of a generated cell
def cell_units(term, forward):
    if term is None:
        return collections.Counter({"undriven": 1}), "none"
    if not isinstance(term, layout.odb.dbITerm):
        return collections.Counter({f"port {port_group(term.getName())}": 1}), "port"
    inst = term.getInst()
    unit = layout.unit_of(inst.getName())
    if unit:
        return collections.Counter({unit: 1}), "name"
    if layout.is_register(inst):
        return collections.Counter({layout.plain(inst.getName()): 1}), "name"
    return cone_units(inst, forward), "cone"


# Walk back through repair buffers to the cell that starts the chain
def origin(net):
    buffers = []
    term = layout.driver(net)
    while isinstance(term, layout.odb.dbITerm) and layout.is_transparent(term.getInst()):
        buffers.append(layout.plain(term.getInst().getName()))
        inputs = layout.input_iterms(term.getInst())
        if not inputs:
            break
        term = layout.driver(inputs[0].getNet())
    return term, buffers


# Walk forward through repair buffers to the cells that end the chain
def terminals(net, found=None, buffers=None):
    found = [] if found is None else found
    buffers = [] if buffers is None else buffers
    for term in layout.loads(net):
        if isinstance(term, layout.odb.dbITerm):
            inst = term.getInst()
            if layout.is_diode(inst):
                continue
            if layout.is_transparent(inst):
                out = layout.output_iterm(inst)
                buffers.append(layout.plain(inst.getName()))
                if out is not None:
                    terminals(out.getNet(), found, buffers)
                continue
        found.append(term)
    return found, buffers


def end_key(term):
    return layout.term_name(term)


# Trace a chain in another database from its start to a set of chain ends
def chain_in(block, start_name, end_names):
    if start_name.startswith("port "):
        bterm = block.findBTerm(start_name[5:])
        if bterm is None:
            return None
        nets = [bterm.getNet()]
    else:
        inst_name, pin = start_name.rsplit("/", 1)
        inst = layout.find_inst(block, inst_name)
        if inst is None:
            return None
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        nets = [iterm.getNet()]
    used_nets = []
    buffers = []
    ends = []

    def walk(net):
        reached = False
        for term in layout.loads(net):
            if isinstance(term, layout.odb.dbITerm):
                inst = term.getInst()
                if layout.is_diode(inst):
                    continue
                if layout.is_transparent(inst):
                    out = layout.output_iterm(inst)
                    if out is not None and walk(out.getNet()):
                        buffers.append(layout.plain(inst.getName()))
                        reached = True
                    continue
            name = f"port {layout.plain(term.getName())}" if not isinstance(term, layout.odb.dbITerm) else end_key(term)
            if name in end_names:
                ends.append(term)
                reached = True
        if reached:
            used_nets.append(net)
        return reached

    walk(nets[0])
    if not ends:
        return None
    start_point = start_term_point(block, start_name)
    points = [start_point] + [layout.term_point(term) for term in ends]
    length = sum(layout.wire_length(layout.wire_segments(net)) for net in used_nets)
    return {
        "hpwl": layout.hpwl(points),
        "routed": length,
        "buffers": len(buffers),
        "ends": len(ends),
        "nets": len(used_nets),
    }


def start_term_point(block, start_name):
    if start_name.startswith("port "):
        return layout.term_point(block.findBTerm(start_name[5:]))
    inst_name, pin = start_name.rsplit("/", 1)
    return layout.term_point(layout.find_inst(block, inst_name).findITerm(pin))


def name_of_start(term):
    if term is None:
        return None
    if isinstance(term, layout.odb.dbITerm):
        return end_key(term)
    return f"port {layout.plain(term.getName())}"


def name_of_end(term):
    if isinstance(term, layout.odb.dbITerm):
        return end_key(term)
    return f"port {layout.plain(term.getName())}"


parser = argparse.ArgumentParser(description="Nets of the slew misses")
parser.add_argument("--flow", required=True, help="flow output folder of lra (build/flow/lra)")
parser.add_argument("--slew-report", required=True, help="sign-off max_slew.rpt of lra_eco")
parser.add_argument("--out", required=True, help="folder of the intermediate files")
parser.add_argument("--limit", type=float, default=1.0, help="transition limit in ns")
arguments = parser.parse_args()
for stage in STAGES:
    layout.require(SCRIPT, f"{arguments.flow}/{stage}.odb")

# Find the nets of the misses in the production revision
pins = read_report(arguments.slew_report, arguments.limit)
print(f"nets: {len(pins)} pins over the {arguments.limit} ns limit", flush=True)
eco = layout.load(SCRIPT, f"{arguments.flow}/eco/lra_eco.odb")
geometry = layout.macro_geometry(SCRIPT, eco)
print(f"nets: east of the middle row from x = {geometry['east_middle'][0]:.1f} um", flush=True)
by_net = collections.defaultdict(list)
for pin, slew in pins.items():
    inst_name, mterm = pin.rsplit("/", 1)
    inst = layout.find_inst(eco, inst_name)
    if inst is None:
        layout.fail(SCRIPT, f"instance {inst_name} is not in the database")
    iterm = inst.findITerm(mterm)
    if iterm is None or iterm.getNet() is None:
        layout.fail(SCRIPT, f"pin {pin} has no net")
    by_net[iterm.getNet().getName()].append((pin, slew, layout.is_diode(inst)))
print(f"nets: {len(by_net)} nets", flush=True)

# Describe each net
records = []
for net_name, members in by_net.items():
    net = eco.findNet(net_name)
    drive = layout.driver(net)
    sinks = layout.loads(net)
    diodes = sum(1 for term in sinks if isinstance(term, layout.odb.dbITerm) and layout.is_diode(term.getInst()))
    points = [layout.term_point(term) for term in net.getITerms()] + [layout.term_point(term) for term in net.getBTerms()]
    segments = layout.wire_segments(net)
    route_box = None
    if segments:
        route_box = (
            min(s[1] for s in segments),
            min(s[2] for s in segments),
            max(s[3] for s in segments),
            max(s[4] for s in segments),
        )
    east = geometry["east_middle"]
    gaps = sorted(name for name, box in geometry["gaps"].items() if any(layout.overlaps(s[1:], box) for s in segments))
    mouths = sorted(name for name, box in geometry["mouths"].items() if any(layout.overlaps(s[1:], box) for s in segments))
    start, back_buffers = origin(net)
    ends, forward_buffers = terminals(net)
    source_units, source_how = cell_units(start, forward=False)
    end_units = collections.Counter()
    end_how = set()
    for term in ends:
        units, how = cell_units(term, forward=True)
        end_units.update(units)
        end_how.add(how)
    driver_inst = drive.getInst() if isinstance(drive, layout.odb.dbITerm) else None
    record = {
        "net": layout.plain(net_name),
        "driver": layout.term_name(drive) if drive is not None else None,
        "driver_master": driver_inst.getMaster().getName().replace("sky130_fd_sc_hd__", "") if driver_inst else "port",
        "fanout": len(sinks) - diodes,
        "diodes": diodes,
        "pins_over": len(members),
        "diode_pins_over": sum(1 for _, _, diode in members if diode),
        "worst_slew": max(slew for _, slew, _ in members),
        "hpwl": layout.hpwl(points),
        "pin_box": layout.box_of(points),
        "routed": layout.wire_length(segments),
        "routed_db": net.getWire().getLength() / layout.MICRON if net.getWire() else 0.0,
        "route_box": route_box,
        "route_box_east": bool(route_box and layout.overlaps(route_box, east)),
        "wire_east": any(layout.overlaps(s[1:], east) for s in segments),
        "pins_east": sum(1 for point in points if layout.inside(point, east)),
        "route_east_of_row": bool(route_box and route_box[2] > east[0]),
        "gaps": gaps,
        "mouths": mouths,
        "pins_in_gaps": sorted(
            name for name, box in geometry["gaps"].items() if any(layout.inside(point, box) for point in points)
        ),
        "pins_across_middle": bool(
            min(point[1] for point in points) < geometry["east_middle"][1]
            and max(point[1] for point in points) > geometry["east_middle"][3]
        ),
        "start": name_of_start(start),
        "start_master": start.getInst().getMaster().getName().replace("sky130_fd_sc_hd__", "")
        if isinstance(start, layout.odb.dbITerm)
        else "port",
        "buffers_before": back_buffers,
        "ends": sorted(name_of_end(term) for term in ends),
        "buffers_after": forward_buffers,
        "source_units": dict(source_units),
        "source_how": source_how,
        "end_units": dict(end_units),
        "end_how": sorted(end_how),
        "source_class": label(source_units),
        "end_class": label(end_units),
    }
    record["class"] = f"{record['source_class']} -> {record['end_class']}"
    records.append(record)
    print(
        f"nets: {record['net']} {record['driver']} {record['driver_master']} fanout {record['fanout']}"
        f" diodes {diodes} pins {len(members)} worst {record['worst_slew']:.3f} {record['class']}",
        flush=True,
    )

# Measure the same chains in the base revision
for stage in STAGES:
    block = layout.load(SCRIPT, f"{arguments.flow}/{stage}.odb")
    for record in records:
        base = None
        if record["start"] is not None:
            base = chain_in(block, record["start"], set(record["ends"]))
        record[f"chain_{stage}"] = base
        same = None
        if record["driver"] and record["driver_master"] != "port":
            inst_name, pin = record["driver"].rsplit("/", 1)
            inst = layout.find_inst(block, inst_name)
            if inst is not None and inst.findITerm(pin).getNet() is not None:
                net = inst.findITerm(pin).getNet()
                points = [layout.term_point(term) for term in net.getITerms()]
                points += [layout.term_point(term) for term in net.getBTerms()]
                same = {
                    "net": layout.plain(net.getName()),
                    "master": inst.getMaster().getName().replace("sky130_fd_sc_hd__", ""),
                    "hpwl": layout.hpwl(points),
                    "routed": layout.wire_length(layout.wire_segments(net)),
                    "fanout": len(layout.loads(net)),
                }
        record[f"driver_{stage}"] = same
    print(f"nets: measured the chains in {stage}", flush=True)
    del block
for record in records:
    record["chain_eco"] = chain_in(eco, record["start"], set(record["ends"])) if record["start"] else None

# Write the records
os.makedirs(arguments.out, exist_ok=True)
records.sort(key=lambda record: -record["worst_slew"])
settings = {"limit": arguments.limit, "slew_report": arguments.slew_report, "flow": arguments.flow}
with open(f"{arguments.out}/nets.json", "w") as handle:
    json.dump({"settings": settings, "geometry": geometry, "nets": records}, handle, indent=1)
print(f"nets: wrote {arguments.out}/nets.json with {len(records)} nets", flush=True)

# List the drivers, and the pins with their sign-off slews, for the own timing run
with open(f"{arguments.out}/drivers.txt", "w") as handle:
    handle.write("".join(record["driver"].rsplit("/", 1)[0] + "\n" for record in records if record["driver_master"] != "port"))
with open(f"{arguments.out}/pins.txt", "w") as handle:
    handle.write("".join(f"{pin} {pins[pin]:.6f}\n" for pin in sorted(pins)))
print(f"nets: wrote {arguments.out}/drivers.txt and {arguments.out}/pins.txt", flush=True)
