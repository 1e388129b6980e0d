"""Register distances from their pins in the placed base."""
import argparse
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

SCRIPT = "distances"
LINKS = 10
WORD = 32
MAX_BUFFERS = 3

parser = argparse.ArgumentParser(description="Register distances from their pins")
parser.add_argument("--flow", required=True, help="flow output folder of lra (build/flow/lra)")
parser.add_argument("--out", required=True, help="folder of the intermediate files")
arguments = parser.parse_args()
block = layout.load(SCRIPT, f"{arguments.flow}/placed.odb")


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def figures(values):
    if not values:
        return {"count": 0}
    return {
        "count": len(values),
        "min": min(values),
        "median": statistics.median(values),
        "max": max(values),
    }


# Follow a net back through repair buffers to the term that drives it
def source(net, limit=64):
    buffers = 0
    term = layout.driver(net)
    while isinstance(term, layout.odb.dbITerm) and layout.is_transparent(term.getInst()) and buffers < limit:
        buffers += 1
        term = layout.driver(layout.input_iterms(term.getInst())[0].getNet())
    return term, buffers


# Measure the read registers of each bank against their dout1 pins
banks = {}
for bank in range(LINKS):
    sram = layout.find_inst(block, f"g_link[{bank}].u_bank.u_sram")
    if sram is None:
        layout.fail(SCRIPT, f"bank {bank} has no g_link[{bank}].u_bank.u_sram")
    distances = []
    direct = 0
    through = 0
    chain = []
    other = []
    for bit in range(WORD):
        register = layout.find_inst(block, f"g_link[{bank}].u_lane.read_data[{bit}]_reg")
        if register is None:
            other.append(f"read_data[{bit}]_reg missing")
            continue
        data = register.findITerm("D")
        pin = sram.findITerm(f"dout1[{bit}]")
        term, buffers = source(data.getNet())
        if isinstance(term, layout.odb.dbITerm) and term.getInst().getId() == sram.getId():
            if term.getMTerm().getName() != f"dout1[{bit}]":
                other.append(f"bit {bit} from {term.getMTerm().getName()}")
            chain.append(buffers)
            if buffers:
                through += 1
            else:
                direct += 1
        else:
            other.append(f"bit {bit} D from {layout.term_name(term) if term else 'nothing'}")
        distances.append(manhattan(layout.term_point(data), layout.term_point(pin)))
    banks[bank] = dict(figures(distances), direct=direct, buffered=through, buffers=figures(chain), notes=other)
    print(f"distances: bank {bank} {banks[bank]}", flush=True)


# Collect the registers that a port net reaches through at most a few buffers
def port_registers(net, depth=0):
    found = []
    for term in layout.loads(net):
        if not isinstance(term, layout.odb.dbITerm):
            continue
        inst = term.getInst()
        if layout.is_register(inst):
            found.append((term, depth))
        elif layout.is_transparent(inst) and depth < MAX_BUFFERS:
            out = layout.output_iterm(inst)
            if out is not None:
                found += port_registers(out.getNet(), depth + 1)
    return found


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# Measure the link input registers against their ports
links = {}
for link in range(LINKS):
    distances = []
    registers = set()
    far = []
    ports = [f"link_data[{WORD * link + bit}]" for bit in range(WORD)] + [f"link_valid[{link}]", f"link_first[{link}]"]
    unserved = 0
    depths = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None:
            layout.fail(SCRIPT, f"port {port} is not in the database")
        served = port_registers(bterm.getNet())
        if not served:
            unserved += 1
        for term, depth in served:
            depths.append(depth)
            distance = manhattan(layout.term_point(term), layout.term_point(bterm))
            distances.append(distance)
            registers.add(term.getInst().getName())
            far.append((distance, port, layout.term_name(term)))
    far.sort(reverse=True)
    links[link] = dict(
        figures(distances), registers=len(registers), ports_without=unserved, buffers=figures(depths), farthest=far[:3]
    )
    print(f"distances: link {link} {links[link]}", flush=True)

# Measure the output registers against their out_data ports
outputs = []
output_buffers = []
unserved = 0
for bterm in block.getBTerms():
    name = layout.plain(bterm.getName())
    if not name.startswith("out_data["):
        continue
    register, buffers = source(bterm.getNet(), MAX_BUFFERS)
    if not isinstance(register, layout.odb.dbITerm) or not layout.is_register(register.getInst()):
        unserved += 1
        continue
    output_buffers.append(buffers)
    outputs.append((manhattan(layout.term_point(register), layout.term_point(bterm)), name, layout.term_name(register)))
outputs.sort(reverse=True)
output_figures = dict(
    figures([item[0] for item in outputs]), ports_without=unserved, buffers=figures(output_buffers), farthest=outputs[:5]
)
print(f"distances: out_data {output_figures}", flush=True)

# Write the figures
os.makedirs(arguments.out, exist_ok=True)
with open(f"{arguments.out}/distances.json", "w") as handle:
    json.dump({"banks": banks, "links": links, "out_data": output_figures}, handle, indent=1)
print(f"distances: wrote {arguments.out}/distances.json", flush=True)
