#!/usr/bin/env python3
"""Cell count of a netlist, by flavour."""

import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
cells = Counter()
spares = 0
for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?([\w$./\[\]]+)\s*\(", netlist, re.M):
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    # spare cells carry no logic until a change uses them
    if name.startswith("spare_"):
        spares += 1
        continue
    cells[master] += 1

flavours = Counter()
for master, count in cells.items():
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    flavours[found.group(1) if found else master] += count

kit_cells = sum(count for name, count in flavours.items() if name in ("SL", "L", "R"))
print(f"cells {sum(cells.values())}")
print(f"{spares} spare cells left out")
for name in ("L", "R", "SL"):
    print(f"{name}VT {flavours[name]}")
for name, count in sorted(flavours.items()):
    if name not in ("SL", "L", "R"):
        print(f"{name} {count}")
share = 100.0 * flavours["SL"] / kit_cells if kit_cells else 0.0
print(f"SLVT share {share:.1f}% of {kit_cells} kit cells (at most 28%)")
if share > 28.0:
    sys.exit(1)
