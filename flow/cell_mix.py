#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of a gate netlist."""

import re
import sys
from collections import Counter

SLVT_LIMIT = 32.0

netlist = sys.argv[1]
cells = Counter()
macros = Counter()
cell_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(netlist):
    match = cell_line.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master = match.group(1)
    vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if vt:
        cells[vt.group(1)] += 1
    else:
        macros[master] += 1

total = sum(cells.values())
if total == 0:
    sys.exit(f"{netlist}: no standard cells found")
print(f"{netlist}: {total} standard cells, {sum(macros.values())} other instances")
for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"  {name:5s} {cells[vt]:7d}  {100.0 * cells[vt] / total:5.1f}%")
for master, count in sorted(macros.items()):
    print(f"  {master} x {count}")
share = 100.0 * cells["SL"] / total
if share > SLVT_LIMIT:
    sys.exit(f"SLVT share {share:.1f}% is over the limit of {SLVT_LIMIT:.0f}%")
