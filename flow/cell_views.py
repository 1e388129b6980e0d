#!/usr/bin/env python3
"""Run-time copy of the standard cells' LEF for the flow's antenna check and repair.

The kit's LEF gives the diode's pin (diode_2 DIODE) and the outputs of dlymetal6s2s_1 and dlymetal6s4s_1 a gate
area beside their diffusion area. No gate stands behind those pins, but check_antennas and repair_antennas add
the area to the gates of a net: a diode then lowers the net's ratio as if it were a gate, and three diodes on a
net of 1,160 um of met3 into one buf_1 input passed the check at a true ratio of 9,444 against 3,258
(tests/antenna/diodes.def). The copy drops the gate area of every pin that has a diffusion area, so that a diode
counts as diffusion alone.
"""
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
dropped = []


def pin(match):
    body = match.group(0)
    if "ANTENNADIFFAREA" in body and "ANTENNAGATEAREA" in body:
        dropped.append(match.group(1))
        body = re.sub(r"\n[ \t]*ANTENNAGATEAREA[^\n]*;", "", body)
    return body


def macro(match):
    name = match.group(1)
    before = len(dropped)
    body = re.sub(r"\n\s*PIN\s+(\S+).*?\n\s*END\s+\1(?=\s)", pin, match.group(0), flags=re.S)
    for index in range(before, len(dropped)):
        dropped[index] = f"{name}/{dropped[index]}"
    return body


text = re.sub(r"\nMACRO\s+(\S+).*?\nEND\s+\1(?=\s)", macro, text, flags=re.S)
if not dropped:
    sys.exit("cell_views: no pin with both a gate and a diffusion area; the kit's LEF has changed")
open(out, "w").write(text)
print(f"cell_views: {out}, gate area dropped from {len(dropped)} pins with diffusion: {' '.join(dropped)}")
