#!/usr/bin/env python3
# Static IR drop of both levels at the peak workload

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

LIMIT_PCT = 3.0
PEAK_SCALE = 1.25

parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="sign-off folder of tracker_part")
parser.add_argument("--top", required=True, help="sign-off folder of tracker_top")
parser.add_argument("--maps", required=True, help="folder for the PNG maps")
parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, in volts")
args = parser.parse_args()


def fail(text):
    print(f"FAIL ir: {text}")
    sys.exit(1)


DROP = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")
WINDOW = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")


def drops(folder):
    """Return the drop of each supply net, in percent of the supply, from one level's report"""
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power check, so the drop's power is unknown")
    window = [WINDOW.search(note) for note in power.get("notes", [])]
    window = [match for match in window if match]
    if not window:
        fail(f"{path}: the power check does not count over the sustained window, so its drop is not at the peak")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{path}: the ir check ({check.get('status')}) gives no drop of any supply net")
    print(f"{path}: verdict {report.get('verdict')}, power from {window[0].group(1)} to {window[0].group(2)} ns, "
          f"ir check {check.get('status')}, "
          + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(found.items())))
    return found


# Add the drops of the two levels
part = drops(args.part)
top = drops(args.top)
if set(part) != set(top):
    fail(f"the levels name different supply nets: tracker_part {sorted(part)}, tracker_top {sorted(top)}")

print(f"{'net':6s} {'tracker_part':>12s} {'tracker_top':>12s} {'sum':>8s} {'x1.25':>8s}")
worst = 0.0
worst_net = None
for net in sorted(part):
    total = PEAK_SCALE * (part[net] + top[net])
    print(f"{net:6s} {part[net]:11.3f}% {top[net]:11.3f}% {part[net] + top[net]:7.3f}% {total:7.3f}%")
    if total >= worst:
        worst, worst_net = total, net

# Draw the maps
PALETTE = numpy.array([[0, 0, 96], [0, 64, 255], [0, 200, 200], [64, 220, 0], [255, 220, 0], [255, 64, 0], [160, 0, 0]], float)


def colours(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(PALETTE) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(PALETTE) - 1)
    weight = (position - low)[..., None]
    return (PALETTE[low] * (1 - weight) + PALETTE[high] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(level, csv_path, out):
    x, y, volts = [], [], []
    with open(csv_path) as stream:
        for row in csv.DictReader(stream):
            try:
                x.append(float(row["X location"]))
                y.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                fail(f"{csv_path}: cannot read the row {row}")
    if not volts:
        fail(f"{csv_path} holds no voltage")
    x, y, volts = numpy.array(x), numpy.array(y), numpy.array(volts)
    ground = numpy.median(volts) < args.supply / 2
    drop = PEAK_SCALE * (volts if ground else args.supply - volts)

    # Bin the pins, worst drop in each pixel
    width = 480
    span_x, span_y = max(x.max() - x.min(), 1e-3), max(y.max() - y.min(), 1e-3)
    height = max(16, int(round(width * span_y / span_x)))
    column = numpy.minimum(((x - x.min()) / span_x * (width - 1)).astype(int), width - 1)
    row = numpy.minimum(((y.max() - y) / span_y * (height - 1)).astype(int), height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (row, column), drop)

    # Spread each pin over the empty pixels beside it, since pins lie on the rows' rails
    filled = grid.copy()
    for _ in range(4):
        spread = filled.copy()
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            spread = numpy.maximum(spread, numpy.roll(filled, (shift_row, shift_column), axis=(0, 1)))
        filled = numpy.where(filled < 0, spread, filled)
    grid = filled
    scale = max(drop.max(), 1e-9)
    pixels = colours(grid / scale)
    pixels[grid < 0] = (255, 255, 255)

    # Add a colour bar below, low drop on the left
    bar = colours(numpy.tile(numpy.linspace(0, 1, width), (12, 1)))
    gap = numpy.full((4, width, 3), 255, numpy.uint8)
    image = numpy.concatenate([pixels, gap, bar])
    write_png(out, image)
    print(f"{out}: {level} {csv_path.name}, {len(volts)} pins, drop at 1.25 x power from "
          f"{1e3 * drop.min():.2f} (blue) to {1e3 * drop.max():.2f} mV (dark red)")


maps = Path(args.maps)
maps.mkdir(parents=True, exist_ok=True)
for level, folder in (("tracker_part", args.part), ("tracker_top", args.top)):
    files = sorted((Path(folder) / "ir").glob("*.voltage.csv"))
    if not files:
        fail(f"{folder}/ir holds no voltage file for the maps")
    for csv_path in files:
        draw(level, csv_path, maps / f"{level}.{csv_path.name.split('.')[0]}.png")

summary = f"worst rail {worst_net} {worst:.3f}% at 1.25 x the workload's power, both levels added"
if worst > LIMIT_PCT:
    print(f"FAIL ir: {summary} (limit {LIMIT_PCT:g}%)")
    sys.exit(1)
print(f"PASS ir: {summary} (limit {LIMIT_PCT:g}%)")
