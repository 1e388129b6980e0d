"""Tables of the slew-miss reading, filled into the report template."""
import argparse
import collections
import json
import os
import re
import sys

SCRIPT = "report"
LONG_NET = 500.0
WIRE_DROP = 0.15
SLOW_INPUT = 0.6
PORT_WIRE = 100.0
TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cause.md.in")

parser = argparse.ArgumentParser(description="Report of the slew-miss reading")
parser.add_argument("--work", required=True, help="folder of the intermediate files")
parser.add_argument("--out", required=True, help="folder of the report")
arguments = parser.parse_args()


def fail(message):
    print(f"READING FAIL: {SCRIPT}: {message}", flush=True)
    sys.exit(1)


def read_json(name):
    path = f"{arguments.work}/{name}"
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return json.load(handle)


def read_lines(name):
    path = f"{arguments.work}/{name}"
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


# Read the intermediate files
nets = read_json("nets.json")
records = nets["nets"]
geometry = nets["geometry"]
limit = nets["settings"]["limit"]
distances = read_json("distances.json")
usage = read_json("route_usage.json")
print(f"report: {len(records)} nets, {sum(r['pins_over'] for r in records)} pins", flush=True)

# Read the driver slews of the own timing run
driver_slews = collections.defaultdict(dict)
for pin, direction, slew in read_lines("slews.txt"):
    inst, mterm = pin.rsplit("/", 1)
    driver_slews[inst][(mterm, direction)] = float(slew)
pin_slews = {fields[0]: float(fields[1]) for fields in read_lines("pin_slews.txt")}
signoff_slews = {fields[0]: float(fields[1]) for fields in read_lines("pins.txt")}
if set(pin_slews) != set(signoff_slews):
    fail("pin_slews.txt and pins.txt list different pins")
for record in records:
    inst, mterm = record["driver"].rsplit("/", 1)
    pins = driver_slews[inst]
    if (mterm, "output") not in pins:
        fail(f"slews.txt has no output slew of {record['driver']}")
    record["driver_slew"] = pins[(mterm, "output")]
    inputs = {name: slew for (name, direction), slew in pins.items() if direction == "input"}
    if "CLK" in inputs:
        inputs = {"CLK": inputs["CLK"]}
    record["input_slew"] = max(inputs.values())
    record["wire_drop"] = record["worst_slew"] - record["driver_slew"]
    if record["wire_drop"] >= WIRE_DROP:
        record["cause"] = "wire"
    elif record["input_slew"] >= SLOW_INPUT:
        record["cause"] = "slow input"
    else:
        record["cause"] = "driver load"


def kept_units(units, share=0.1):
    total = sum(units.values())
    return [unit for unit, count in sorted(units.items(), key=lambda item: -item[1]) if count >= share * total]


def generic(unit):
    return re.sub(r"g_link\[\d+\]", "g_link[k]", unit)


def links_of(units):
    return {int(match) for unit in units for match in re.findall(r"g_link\[(\d+)\]", unit)}


# Label each net by the units that its chain joins
def classify(record):
    sources = kept_units(record["source_units"])
    ends = kept_units(record["end_units"])
    source_label = " + ".join(dict.fromkeys(generic(unit) for unit in sources))
    end_label = " + ".join(dict.fromkeys(generic(unit) for unit in ends))
    links = links_of(sources) | links_of(ends)
    note = ""
    if len(links) == 1 and "g_link" in source_label and "g_link" in end_label:
        note = " (one link)"
    elif len(links) > 1 and "g_link" in source_label and "g_link" in end_label:
        note = " (across links)"
    return f"{source_label} to {end_label}{note}", " + ".join(sources), " + ".join(ends)


def short_gap(name):
    row, pair = name.split(" ", 1)
    return f"{row[0].upper()}{pair.replace('|', '-')}"


def passages(record):
    parts = []
    for gap in record["gaps"]:
        ends = [mouth.rsplit(" ", 1)[1][0].upper() for mouth in record["mouths"] if mouth.startswith(gap + " ")]
        parts.append(f"{short_gap(gap)} {'+'.join(ends) if ends else 'inside'}")
    for mouth in record["mouths"]:
        gap = mouth.rsplit(" ", 1)[0]
        if gap not in record["gaps"]:
            parts.append(f"{short_gap(gap)} {mouth.rsplit(' ', 1)[1][0].upper()} (outside)")
    return ", ".join(parts) if parts else "none"


def east(record):
    if record["route_box_east"] or record["pins_east"]:
        pieces = []
        if record["wire_east"]:
            pieces.append("wire")
        elif record["route_box_east"]:
            pieces.append("box")
        if record["pins_east"]:
            pieces.append(f"{record['pins_east']} pins")
        return "beside: " + ", ".join(pieces)
    if record["route_east_of_row"]:
        return "east, other rows"
    return "no"


def number(value, digits=0):
    return "n/a" if value is None else f"{value:,.{digits}f}"


for record in records:
    record["class_label"], record["source_label"], record["end_label"] = classify(record)

# Tabulate the nets
net_lines = [
    "| Net | Driver (master) | Fanout | Diodes | Pins over | Worst slew (ns) | Driver out / in slew (ns) | HPWL (um) | Routed (um) | East of middle row | Gaps and mouths | Chain joins |",
    "|---|---|---:|---:|---:|---:|---|---:|---:|---|---|---|",
]
for record in records:
    net_lines.append(
        f"| `{record['net']}` | `{record['driver']}` ({record['driver_master']}) | {record['fanout']} | {record['diodes']} |"
        f" {record['pins_over']} | {record['worst_slew']:.3f} | {record['driver_slew']:.3f} / {record['input_slew']:.3f} |"
        f" {number(record['hpwl'])} | {number(record['routed'])} |"
        f" {east(record)} | {passages(record)} | {record['source_label']} to {record['end_label']} |"
    )

# Tabulate the classes
classes = collections.defaultdict(lambda: {"nets": 0, "pins": 0, "long": 0, "worst": 0.0, "routed": []})
for record in records:
    entry = classes[record["class_label"]]
    entry["nets"] += 1
    entry["pins"] += record["pins_over"]
    entry["long"] += record["routed"] >= LONG_NET
    entry["worst"] = max(entry["worst"], record["worst_slew"])
    entry["routed"].append(record["routed"])
class_lines = [
    f"| Class (source to sinks) | Nets | Pins | Nets routed over {LONG_NET:.0f} um | Longest route (um) | Worst slew (ns) |",
    "|---|---:|---:|---:|---:|---:|",
]
for name, entry in sorted(classes.items(), key=lambda item: (-item[1]["pins"], item[0])):
    class_lines.append(
        f"| {name} | {entry['nets']} | {entry['pins']} | {entry['long']} | {max(entry['routed']):,.0f} | {entry['worst']:.3f} |"
    )
class_lines.append(f"| all | {len(records)} | {sum(r['pins_over'] for r in records)} | "
                   f"{sum(r['routed'] >= LONG_NET for r in records)} | {max(r['routed'] for r in records):,.0f} | "
                   f"{max(r['worst_slew'] for r in records):.3f} |")


# Tabulate where the slew is made
cause_lines = [
    "| Where the slew is made | Nets | Pins | Routed, median (um) | Worst slew (ns) |",
    "|---|---:|---:|---:|---:|",
]
for cause, text in (
    ("wire", f"on the wire (load slew at least {WIRE_DROP:.2f} ns above the driver's)"),
    ("slow input", f"in the driver, from an input slew of {SLOW_INPUT:.1f} ns or more"),
    ("driver load", "in the driver, from its own load"),
):
    chosen = [record for record in records if record["cause"] == cause]
    if not chosen:
        continue
    routed = sorted(record["routed"] for record in chosen)
    cause_lines.append(
        f"| {text} | {len(chosen)} | {sum(r['pins_over'] for r in chosen)} | {routed[len(routed) // 2]:,.0f} |"
        f" {max(r['worst_slew'] for r in chosen):.3f} |"
    )
own_slews = list(pin_slews.values())

# Tabulate the places that the routes pass
def count(predicate):
    chosen = [record for record in records if predicate(record)]
    return (
        len(chosen),
        sum(record["pins_over"] for record in chosen),
        sum(record["hpwl"] for record in chosen),
        sum(record["routed"] for record in chosen),
    )


place_rows = [
    ("with route box or pins beside the middle row's east end", lambda r: r["route_box_east"] or r["pins_east"] > 0),
    ("with wire beside the middle row's east end", lambda r: r["wire_east"]),
    ("routed east of the middle row's east face at another height", lambda r: r["route_east_of_row"] and not r["route_box_east"]),
    ("passing a middle-row gap, south mouth", lambda r: any(m.startswith("middle") and m.endswith("south") for m in r["mouths"])),
    ("passing a middle-row gap, north mouth", lambda r: any(m.startswith("middle") and m.endswith("north") for m in r["mouths"])),
    ("passing a gap of the south row", lambda r: any(g.startswith("south") for g in r["gaps"])),
    ("passing a gap of the north row", lambda r: any(g.startswith("north") for g in r["gaps"])),
    ("with pins inside a middle-row gap", lambda r: any(g.startswith("middle") for g in r["pins_in_gaps"])),
    ("with pins south and north of the middle row", lambda r: r["pins_across_middle"]),
    ("passing no gap and not east of the middle row", lambda r: not r["gaps"] and not r["mouths"] and not r["route_east_of_row"]),
    (f"routed {LONG_NET:.0f} um or more", lambda r: r["routed"] >= LONG_NET),
    (f"routed under {LONG_NET:.0f} um", lambda r: r["routed"] < LONG_NET),
    ("routed at least 1.5 times their HPWL", lambda r: r["routed"] >= 1.5 * r["hpwl"]),
    ("routed at least 1.5 times their HPWL, through a middle-row gap",
     lambda r: r["routed"] >= 1.5 * r["hpwl"] and any(g.startswith("middle") for g in r["gaps"])),
    ("all", lambda r: True),
]
place_lines = ["| Nets | Nets | Pins | HPWL, sum (um) | Routed, sum (um) |", "|---|---:|---:|---:|---:|"]
for label, predicate in place_rows:
    nets_count, pins_count, hpwl_sum, routed_sum = count(predicate)
    place_lines.append(f"| {label} | {nets_count} | {pins_count} | {hpwl_sum:,.0f} | {routed_sum:,.0f} |")

# Compare the nets with the base revision
base_lines = [
    "| Net (lra_eco) | Driver master lra / lra_eco | Driver net HPWL, placed (um) | Routed droute | Routed final | Routed lra_eco | lra_eco / final | Chain HPWL, placed (um) | Chain buffers placed / final / lra_eco | Chain routed droute / final / lra_eco (um) |",
    "|---|---|---:|---:|---:|---:|---:|---:|---|---|",
]
totals = collections.Counter()
for record in records:
    placed = record["driver_placed"]
    droute = record["driver_droute"]
    final = record["driver_final"]
    chains = [record.get(f"chain_{stage}") for stage in ("placed", "droute", "final", "eco")]
    ratio = record["routed"] / final["routed"] if final and final["routed"] else None
    if final and final["routed"]:
        totals["final"] += final["routed"]
        totals["eco"] += record["routed"]
        totals["compared"] += 1
        totals["longer"] += record["routed"] > final["routed"] * 1.02
        totals["shorter"] += record["routed"] < final["routed"] * 0.98
    master = f"{final['master'] if final else 'absent'} / {record['driver_master']}"
    chain_buffers = " / ".join(str(chain["buffers"]) if chain else "n/a" for chain in (chains[0], chains[2], chains[3]))
    chain_routed = " / ".join(number(chain["routed"]) if chain else "n/a" for chain in chains[1:])
    base_lines.append(
        f"| `{record['net']}` | {master} | {number(placed['hpwl']) if placed else 'absent'} |"
        f" {number(droute['routed']) if droute else 'absent'} | {number(final['routed']) if final else 'absent'} |"
        f" {number(record['routed'])} | {number(ratio, 2)} | {number(chains[0]['hpwl']) if chains[0] else 'n/a'} |"
        f" {chain_buffers} | {chain_routed} |"
    )
chain_totals = collections.Counter()
for record in records:
    chains = [record.get(f"chain_{stage}") for stage in ("placed", "droute", "final", "eco")]
    if all(chains):
        chain_totals["nets"] += 1
        chain_totals["hpwl"] += chains[0]["hpwl"]
        chain_totals["droute"] += chains[1]["routed"]
        chain_totals["final"] += chains[2]["routed"]
        chain_totals["eco"] += chains[3]["routed"]

# Tabulate the register distances
bank_lines = [
    "| Bank | Row | Registers | Buffers on the path (min / median / max) | Distance to dout1 pin, min / median / max (um) |",
    "|---:|---|---:|---|---|",
]
row_of = {bank: row for row, members in geometry["rows"].items() for bank in members}
for bank, entry in sorted(distances["banks"].items(), key=lambda item: int(item[0])):
    chain = entry["buffers"]
    bank_lines.append(
        f"| {bank} | {row_of[int(bank)]} | {entry['count']} | {chain['min']} / {chain['median']:.0f} / {chain['max']} |"
        f" {entry['min']:,.0f} / {entry['median']:,.0f} / {entry['max']:,.0f} |"
    )
link_lines = [
    "| Link | Registers | Buffers (min / max) | Distance to port, min / median / max (um) | Farthest register (um) |",
    "|---:|---:|---|---|---|",
]
for link, entry in sorted(distances["links"].items(), key=lambda item: int(item[0])):
    farthest = entry["farthest"][0]
    link_lines.append(
        f"| {link} | {entry['registers']} | {entry['buffers']['min']} / {entry['buffers']['max']} |"
        f" {entry['min']:,.0f} / {entry['median']:,.0f} / {entry['max']:,.0f} | `{farthest[2]}` from `{farthest[1]}`, {farthest[0]:,.0f} |"
    )
output = distances["out_data"]
output_lines = [
    "| Ports | Registers | Buffers (min / max) | Distance to port, min / median / max (um) | Farthest register (um) |",
    "|---|---:|---|---|---|",
    f"| `out_data[319:0]` | {output['count']} | {output['buffers']['min']} / {output['buffers']['max']} |"
    f" {output['min']:,.0f} / {output['median']:,.0f} / {output['max']:,.0f} |"
    f" `{output['farthest'][0][2]}` to `{output['farthest'][0][1]}`, {output['farthest'][0][0]:,.0f} |",
]

# Tabulate the route usage
usage_lines = [
    "| Area | Layer | Tiles | Demand (tracks) | Free (tracks) | Demand / free | Full tiles | Heat map, this route | Heat map, groute.odb |",
    "|---|---|---:|---:|---:|---:|---:|---:|---:|",
]
for row in usage["rows"]:
    if row["area"].startswith("mouth "):
        continue
    usage_lines.append(
        f"| {row['area']} | {row['layer']} | {row['tiles']:,} | {row['demand']:,.0f} | {row['free']:,.0f} |"
        f" {100 * row['share']:.1f}% | {row['full_tiles']:,} | {100 * row['heatmap']:.1f}% | {100 * row['stored_heatmap']:.1f}% |"
    )
mouth_lines = ["| Mouth | met1 | met2 | met3 | met4 |", "|---|---:|---:|---:|---:|"]
mouths = collections.defaultdict(dict)
for row in usage["rows"]:
    if row["area"].startswith("mouth "):
        mouths[row["area"][6:].replace("|", "-")][row["layer"]] = f"{100 * row['share']:.0f}% ({row['full_tiles']} full)"
for name, layers in mouths.items():
    mouth_lines.append(f"| {name} | " + " | ".join(layers[layer] for layer in ("met1", "met2", "met3", "met4")) + " |")


# List the region boxes
def box(values):
    return f"x {values[0]:,.1f} to {values[2]:,.1f}, y {values[1]:,.1f} to {values[3]:,.1f} um"


region_lines = ["| Region | Box |", "|---|---|"]
for row, members in geometry["rows"].items():
    first = geometry["banks"][str(members[0])]
    last = geometry["banks"][str(members[-1])]
    region_lines.append(f"| {row} row (banks {', '.join(str(m) for m in members)}) | {box((first[0], first[1], last[2], last[3]))} |")
region_lines.append(f"| beside the middle row's east end | {box(geometry['east_middle'])} |")
for name, values in geometry["gaps"].items():
    region_lines.append(f"| gap {name.replace('|', '-')} | {box(values)} |")

# Work out the figures of the text
middle_gap = [record for record in records if any(gap.startswith("middle") for gap in record["gaps"])]
growth = sorted(
    (record for record in records if record["driver_final"] and record["driver_final"]["routed"]),
    key=lambda record: record["driver_final"]["routed"] - record["routed"],
)[:5]
single = collections.Counter()
for record in records:
    chains = [record.get(f"chain_{stage}") for stage in ("placed", "droute", "final", "eco")]
    if all(chains) and len(record["ends"]) == 1:
        single["nets"] += 1
        single["hpwl"] += chains[0]["hpwl"]
        single["final"] += chains[2]["routed"]
        single["eco"] += chains[3]["routed"]
absent = sorted(record["net"] for record in records if not record["driver_final"])
links_within = sorted(int(link) for link, entry in distances["links"].items() if entry["median"] <= PORT_WIRE)
die = {row["layer"]: row["demand"] for row in usage["rows"] if row["area"] == "whole die"}
demand_lines = ["| Layer | Route demand, this reading (tracks) | Router's demand, its log (tracks) |", "|---|---:|---:|"]
for layer in ("met1", "met2", "met3", "met4"):
    demand_lines.append(f"| {layer} | {int(die[layer]):,} | {usage['router_demand'][layer]:,} |")

# Fill the template
fields = {
    "flow": nets["settings"]["flow"],
    "slew_report": nets["settings"]["slew_report"],
    "limit": f"{limit:.1f}",
    "pins": str(sum(record["pins_over"] for record in records)),
    "nets_count": str(len(records)),
    "diode_pins": str(sum(record["diode_pins_over"] for record in records)),
    "gap_nets": str(len(middle_gap)),
    "gap_pins": str(sum(record["pins_over"] for record in middle_gap)),
    "gap_routed": f"{sum(record['routed'] for record in middle_gap):,.0f}",
    "gap_hpwl": f"{sum(record['hpwl'] for record in middle_gap):,.0f}",
    "length_agreement": f"{max(abs(record['routed'] - record['routed_db']) for record in records):.1f}",
    "own_delta": f"{1000 * max(abs(pin_slews[pin] - signoff_slews[pin]) for pin in pin_slews):.0f}",
    "long_net": f"{LONG_NET:.0f}",
    "wire_drop": f"{WIRE_DROP:.2f}",
    "slow_input": f"{SLOW_INPUT:.1f}",
    "port_wire": f"{PORT_WIRE:.0f}",
    "links_within": ", ".join(str(link) for link in links_within) or "none",
    "links_beyond": ", ".join(str(int(link)) for link in sorted(distances["links"], key=int) if int(link) not in links_within) or "none",
    "output_median": f"{distances['out_data']['median']:,.0f}",
    "growth": ", ".join(
        f"`{record['net']}` ({record['driver_final']['routed']:,.0f} to {record['routed']:,.0f} um)" for record in growth
    ),
    "chain_ratio": f"{chain_totals['final'] / chain_totals['hpwl']:.2f}" if chain_totals["hpwl"] else "n/a",
    "chain_growth": f"{100 * (chain_totals['eco'] / chain_totals['final'] - 1):.1f}" if chain_totals["final"] else "n/a",
    "single_nets": str(single["nets"]),
    "single_hpwl": f"{single['hpwl']:,.0f}",
    "single_final": f"{single['final']:,.0f}",
    "single_eco": f"{single['eco']:,.0f}",
    "absent_count": str(len(absent)),
    "absent": ", ".join(f"`{name}`" for name in absent) or "none",
    "demand": "\n".join(demand_lines),
    "nets": "\n".join(net_lines),
    "classes": "\n".join(class_lines),
    "places": "\n".join(place_lines),
    "base": "\n".join(base_lines),
    "banks": "\n".join(bank_lines),
    "links": "\n".join(link_lines),
    "outputs": "\n".join(output_lines),
    "usage": "\n".join(usage_lines),
    "mouths": "\n".join(mouth_lines),
    "regions": "\n".join(region_lines),
    "causes": "\n".join(cause_lines),
    "own_over": str(sum(1 for slew in own_slews if slew > limit)),
    "own_pins": str(len(own_slews)),
    "compared": str(totals["compared"]),
    "longer": str(totals["longer"]),
    "shorter": str(totals["shorter"]),
    "final_total": f"{totals['final']:,.0f}",
    "eco_total": f"{totals['eco']:,.0f}",
    "chain_nets": str(chain_totals["nets"]),
    "chain_hpwl": f"{chain_totals['hpwl']:,.0f}",
    "chain_droute": f"{chain_totals['droute']:,.0f}",
    "chain_final": f"{chain_totals['final']:,.0f}",
    "chain_eco": f"{chain_totals['eco']:,.0f}",
}
if not os.path.isfile(TEMPLATE):
    fail(f"missing template {TEMPLATE}")
with open(TEMPLATE) as handle:
    text = handle.read()
for key, value in fields.items():
    text = text.replace("{{" + key + "}}", value)
left = re.findall(r"\{\{\w+\}\}", text)
if left:
    fail(f"unfilled fields {' '.join(sorted(set(left)))}")

# Write the report
os.makedirs(arguments.out, exist_ok=True)
with open(f"{arguments.out}/cause.md", "w") as handle:
    handle.write(text)
print(f"report: wrote {arguments.out}/cause.md", flush=True)
for key in ("pins", "nets_count", "diode_pins", "gap_nets", "gap_pins", "compared", "longer", "shorter", "chain_nets"):
    print(f"report: {key} {fields[key]}", flush=True)
