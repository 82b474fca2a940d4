#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="final netlist of tracker_part")
parser.add_argument("--top", required=True, help="final netlist of tracker_top")
parser.add_argument("--copies", type=int, default=4, help="partitions placed in the top")
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def count(path):
    """Return the cells of each flavour and the other instances of one netlist"""
    flavours, others, physical = Counter(), Counter(), 0
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL vt: cannot read {path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"FAIL vt: {path} holds {len(modules)} modules, expected one flat module")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            flavours[flavour.group(1)] += 1
        else:
            others[master] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"FAIL vt: no standard cell found in {path}")
    return flavours, others, physical


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def show(name, flavours, others, physical):
    total = sum(flavours.values())
    print(f"{name}: {total} standard cells ({physical} tap, fill or decap cells left out)")
    for key, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"  {label:5s} {flavours[key]:8d}  {100.0 * flavours[key] / total:5.1f}%")
    for master, number in sorted(others.items()):
        print(f"  {master} x {number}")


# Count each level
print(f"reading {args.part}")
part, part_others, part_physical = count(args.part)
show("tracker_part", part, part_others, part_physical)
print(f"reading {args.top}")
top, top_others, top_physical = count(args.top)
show("tracker_top", top, top_others, top_physical)

placed = top_others.get("tracker_part", 0)
if placed != args.copies:
    sys.exit(f"FAIL vt: the top netlist places {placed} copies of tracker_part, expected {args.copies}")

# Add the copies to the top
total = Counter(top)
for key, number in part.items():
    total[key] += args.copies * number
print(f"whole design: {sum(total.values())} standard cells, {args.copies} partitions and the top")

figures = {"tracker_part": share(part), "tracker_top": share(top), "total": share(total)}
failed = [name for name, value in figures.items() if value > LIMIT_PCT]
summary = ", ".join(f"{name} {value:.2f}%" for name, value in figures.items())
if failed:
    print(f"FAIL vt: SLVT share over {LIMIT_PCT:g}% at {', '.join(failed)} ({summary})")
    sys.exit(1)
print(f"PASS vt: SLVT share at most {LIMIT_PCT:g}% ({summary})")
