# Start of a held route that mends a route's markers
#
# Writes, for flow/held_route.py, the nets named in a detailed router's marker report, the markers' boxes,
# an empty list of changed cells, and a link to the routed DEF to start from.

import os
import re
import sys

report, routed_def, prefix = sys.argv[1:4]
nets = set()
boxes = []
with open(report) as handle:
    for line in handle:
        match = re.match(r"\s*srcs:(.*)", line)
        if match:
            nets |= {source[4:] for source in match.group(1).split() if source.startswith("net:")}
        match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            boxes.append(" ".join(match.groups()))

# Write the lists and link the DEF
with open(f"{prefix}.nets", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(nets)))
with open(f"{prefix}.markers", "w") as handle:
    handle.write("".join(f"{box}\n" for box in boxes))
open(f"{prefix}.cells", "w").close()
if os.path.lexists(f"{prefix}.def"):
    os.remove(f"{prefix}.def")
os.symlink(os.path.abspath(routed_def), f"{prefix}.def")
print(f"mend_markers: {len(boxes)} markers in {report}, {len(nets)} nets named in them")
