#!/usr/bin/env python3
# Hand-off package of both levels

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

COMMENTS = {".lef": ("# ", ""), ".sdc": ("# ", ""), ".lib": ("/* ", " */"), ".v": ("// ", "")}
GENERATOR_LINE = re.compile(r"^\s*(#|//|/\*)\s*generated-by:")
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def fail(text):
    print(f"FAIL handoff: {text}")
    sys.exit(1)


def copy_view(source, target, written_by):
    """Copy a text view, with a header that names the make target in place of the generator's line"""
    suffix = Path(source).suffix
    if suffix not in COMMENTS:
        fail(f"no comment syntax known for {source}")
    try:
        lines = Path(source).read_text().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")
    if lines and GENERATOR_LINE.match(lines[0]):
        lines = lines[1:]
    opening, closing = COMMENTS[suffix]
    header = f"{opening}Written by {written_by} from {source}{closing}\n"
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(header + "".join(lines))
    print(f"wrote {target}")


def signoff_power_mw(report, level, layout):
    """Power over the sustained window, from a sign-off report of this very layout"""
    try:
        content = json.loads(Path(report).read_text())
        name, figures, inputs = content["name"], content["figures"], content["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {report}: {error}")
    if name != level:
        fail(f"{report} is the report of {name}, not of {level}")
    try:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {layout}: {error.strerror}")
    if inputs.get(layout) != digest:
        fail(f"{report} was not made on the present {layout}; run sign-off on it again")
    value = figures.get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{report} gives no power_mw figure ({value!r})")
    return float(value)


def idle_check_power_mw(folder, level):
    """Idle power of one level from the idle power check: the Total row of its power.idle.LEVEL.log"""
    log = Path(folder) / f"power.idle.{level}.log"
    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the idle check's {log}: {error.strerror}")
    totals = re.findall(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    if len(totals) != 1:
        fail(f"{log} has {len(totals)} Total rows, not one")
    try:
        watts = float(totals[0])
    except ValueError:
        fail(f"cannot read the Total row of {log}")
    if not math.isfinite(watts) or watts <= 0:
        fail(f"{log} gives a total of {totals[0]} W")
    return 1e3 * watts


def write_power(args):
    peak = {"tracker_part": signoff_power_mw(args.part_report, "tracker_part", args.part_layout),
            "tracker_top": signoff_power_mw(args.top_report, "tracker_top", args.top_layout)}
    copies = {name: idle_check_power_mw(args.idle, name) for name in PARTITIONS}
    # The partition's Liberty view carries no power, so the top's own report leaves the partitions out
    idle = {"tracker_part": max(copies.values()),
            "tracker_top": idle_check_power_mw(args.idle, "tracker_top") + sum(copies.values())}
    sources = {"peak": "sign-off power_mw over the sustained window", "idle": "idle power check over the idle window"}
    rows = ["level,rail,window,power_mw,current_ma,source"]
    for level in ("tracker_part", "tracker_top"):
        for window, figures in (("peak", peak), ("idle", idle)):
            for rail in ("VDD", "VSS"):
                power = figures[level]
                rows.append(f"{level},{rail},{window},{power:.3f},{power / args.supply_v:.3f},{sources[window]}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    for level in ("tracker_part", "tracker_top"):
        print(f"{level}: peak {peak[level]:.2f} mW, idle {idle[level]:.2f} mW")
    print(f"wrote {args.out}")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
view = steps.add_parser("view", help="copy a LEF, Liberty, SDC or netlist view with its header")
view.add_argument("source")
view.add_argument("target")
view.add_argument("--written-by", required=True, help="make target named in the header")
power = steps.add_parser("power", help="write the power of each level, rail and window")
power.add_argument("--part-report", required=True, help="sign-off report.json of tracker_part")
power.add_argument("--top-report", required=True, help="sign-off report.json of tracker_top")
power.add_argument("--part-layout", required=True, help="GDS of tracker_part that the report must name")
power.add_argument("--top-layout", required=True, help="GDS of tracker_top that the report must name")
power.add_argument("--idle", required=True, help="output folder of the idle power check")
power.add_argument("--supply-v", type=float, required=True)
power.add_argument("--out", required=True)
args = parser.parse_args()

if args.step == "view":
    copy_view(args.source, args.target, args.written_by)
else:
    write_power(args)
