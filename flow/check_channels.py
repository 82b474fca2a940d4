#!/usr/bin/env python3
"""Channel check between the partitions."""

import argparse
import re
import sys

SWAPPED = {"W", "E", "FW", "FE"}


def read_sizes(lef_paths):
    """Return the SIZE of every macro in the LEF files, in microns."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_placed(def_path, master):
    """Return name and box of each placed instance of one master in the DEF, in microns."""
    units = None
    placed = []
    pattern = re.compile(
        r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    )
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) == master:
                name, _, x, y, orient = match.groups()
                placed.append((name, int(x), int(y), orient))
    if units is None:
        sys.exit(f"check_channels: {def_path} has no UNITS line")
    return [(name, x / units, y / units, orient) for name, x, y, orient in placed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--master", required=True, help="cell name of the partition")
    parser.add_argument("--max", type=float, required=True, help="widest channel allowed, in um")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    if args.master not in sizes:
        sys.exit(f"check_channels: FAIL, no SIZE of {args.master} in {' '.join(args.lef_files)}")
    width, height = sizes[args.master]
    boxes = []
    for name, x, y, orient in read_placed(args.def_file, args.master):
        dx, dy = (height, width) if orient in SWAPPED else (width, height)
        boxes.append((name, x, y, x + dx, y + dy))
    print(f"check_channels: {len(boxes)} placed {args.master} in {args.def_file}")
    if len(boxes) < 2:
        sys.exit("check_channels: FAIL, fewer than two partitions, so no channel to check")

    # Take each partition's nearest neighbour to the north and to the east among those facing it
    failures = 0
    channels = 0
    for name, x0, y0, x1, y1 in boxes:
        for direction in ("north", "east"):
            gaps = []
            for other, ox0, oy0, ox1, oy1 in boxes:
                if other == name:
                    continue
                if direction == "north" and ox0 < x1 and x0 < ox1 and oy0 >= y0:
                    gaps.append((oy0 - y1, other))
                if direction == "east" and oy0 < y1 and y0 < oy1 and ox0 >= x0:
                    gaps.append((ox0 - x1, other))
            if not gaps:
                continue
            gap, other = min(gaps)
            channels += 1
            ok = 0 <= gap <= args.max + 1e-6
            failures += not ok
            verdict = "ok" if ok else "FAIL"
            print(f"{verdict:4} channel {name} to {other} ({direction}): {gap:.3f} um, limit {args.max:.3f} um")
    if channels == 0:
        sys.exit("check_channels: FAIL, no two partitions face each other")
    if failures:
        sys.exit(f"check_channels: FAIL, {failures} of {channels} channels")
    print(f"check_channels: all {channels} channels within {args.max:.3f} um")


if __name__ == "__main__":
    main()
