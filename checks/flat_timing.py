#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import sys
from pathlib import Path

from spef_stitch import StitchError
from sta_sessions import add_flat_arguments, annotation, missing_inputs, run_session, run_sessions, stitch_parasitics

HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
add_flat_arguments(parser, threads=4)
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, once for each mode")
parser.add_argument("--corners", default="SS FF")
parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
args = parser.parse_args()


def fail(text):
    print(f"FAIL flat timing: {text}")
    sys.exit(1)


modes = []
for entry in args.mode:
    name, _, sdc = entry.partition("=")
    modes.append((name, sdc))
corners = args.corners.split()

# Check every input before the first session
missing = missing_inputs(args, corners, [sdc for _, sdc in modes])
if missing:
    fail(f"missing input {', '.join(missing)}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
threads = max(1, args.threads // args.sessions)
print(f"flat timing of tracker_top with four copies of tracker_part, clocks {args.clocks}")
print(f"  netlists {args.top_netlist}, {args.part_netlist}")
print(f"  parasitics {args.top_spef}, {args.part_spef} (CORNER in {', '.join(corners)})")

# Stitch the parasitics into one flat file for each corner
try:
    parasitics = stitch_parasitics(args, corners, out)
except StitchError as error:
    fail(f"cannot stitch the parasitics: {error}")


def session(mode, sdc, corner):
    log = out / f"{mode}.{corner}.log"
    # Clock arrivals mean something only behind a built tree, and are read in the main mode alone
    arrivals_wanted = "1" if args.clocks == "propagated" and mode == modes[0][0] else "0"
    environment = dict(os.environ, FLAT_ARRIVALS=arrivals_wanted, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_CLOCKS=args.clocks,
                       FLAT_PART_NETLIST=args.part_netlist, FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_SPEF=str(parasitics[corner]), CHECK_THREADS=str(threads))
    print(f"running {mode} at {corner}, log {log}", flush=True)
    status = run_session(args, HERE / "timing" / "flat_timing.tcl", log, environment)
    if status is None:
        return mode, corner, None, f"timed out after {args.timeout} s"
    return mode, corner, status, log


jobs = [(mode, sdc, corner) for mode, sdc in modes for corner in corners]
finished = run_sessions(args, session, jobs)

SLACK = re.compile(r"^FLAT (setup|hold) wns (\S+) tns (\S+) failing (\d+)$")
ARRIVAL = re.compile(r"^FLAT arrival (u_part\d) clock_pin (\S+) registers (\S+) count (\d+)$")
TOP = re.compile(r"^FLAT arrival top registers (\S+) count (\d+)$")
results, arrivals, problems, unannotated = {}, {}, [], {}
for mode, corner, status, log in finished:
    if status is None:
        problems.append(f"{mode}/{corner} {log}")
        continue
    text = Path(log).read_text(errors="replace")
    lines = text.splitlines()
    if status != 0 or "FLAT DONE" not in lines:
        errors = [line for line in lines if "rror" in line][:3]
        problems.append(f"{mode}/{corner} ended with status {status} before its last step: {'; '.join(errors) or 'see ' + str(log)}")
        continue
    for line in lines:
        if match := SLACK.match(line):
            kind, worst, total, failing = match.groups()
            try:
                results[(mode, corner, kind)] = (float(worst), float(total), int(failing))
            except ValueError:
                problems.append(f"{mode}/{corner}: cannot read {line!r}")
        elif match := ARRIVAL.match(line):
            arrivals[(mode, corner, match.group(1))] = match.groups()[1:]
        elif match := TOP.match(line):
            arrivals[(mode, corner, "top")] = match.groups()
    for kind in ("setup", "hold"):
        if (mode, corner, kind) not in results:
            problems.append(f"{mode}/{corner}: no {kind} slack in {log}")
    counts, loaded, missing = annotation(lines, "FLAT")
    if missing:
        problems.append(f"{mode}/{corner}: the annotation report lacks {', '.join(missing)}")
    else:
        unannotated[(mode, corner)] = (counts, loaded)

# Summarize the parasitics. A driver on a net without a load has no wire to extract, so only drivers with a
# load must be annotated, and every one of them in full.
faults = []
print(f"{'mode':6s} {'corner':6s} {'unannotated drivers':>20s} {'with a load':>12s} {'partially annotated':>20s}")
for (mode, corner), (counts, loaded) in unannotated.items():
    print(f"{mode:6s} {corner:6s} {counts['unannotated']:20d} {counts['loaded']:12d} {counts['partially unannotated']:20d}")
    if counts["loaded"]:
        faults.append(f"{mode}/{corner}: {counts['loaded']} drivers with a load have no parasitics, first {loaded[0]}")
    if counts["partially unannotated"]:
        faults.append(f"{mode}/{corner}: {counts['partially unannotated']} drivers are partially annotated")
print("limit: no driver with a load may lack parasitics, in full or in part")

# Summarize the slack
print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'fails':>6s} {'hold WNS':>9s} {'hold TNS':>9s} {'fails':>6s}  (ps)")
worst = None
for mode, _ in modes:
    for corner in corners:
        if (mode, corner, "setup") not in results or (mode, corner, "hold") not in results:
            continue
        setup, hold = results[(mode, corner, "setup")], results[(mode, corner, "hold")]
        print(f"{mode:6s} {corner:6s} {setup[0]:10.1f} {setup[1]:11.1f} {setup[2]:6d} {hold[0]:9.1f} {hold[1]:9.1f} {hold[2]:6d}")
        for kind, value in (("setup", setup[0]), ("hold", hold[0])):
            if worst is None or value < worst[0]:
                worst = (value, f"{kind} {mode}/{corner}")

if args.clocks == "ideal":
    print("clock arrival: not reported, since the clocks are ideal")
else:
    print(f"clock arrival (ps), mode {modes[0][0]}: each partition's clock pin and registers against the top's registers")
for mode, _ in modes:
    for corner in corners:
        top = arrivals.get((mode, corner, "top"))
        if not top:
            continue
        print(f"  {mode}/{corner}: top registers {top[0]} ({top[1]})")
        for index in range(4):
            entry = arrivals.get((mode, corner, f"u_part{index}"))
            if entry:
                pin, mean, count = entry
                gap = f"{float(mean) - float(top[0]):+.1f}" if "none" not in (mean, top[0]) else "n/a"
                print(f"    u_part{index}: clock pin {pin}, registers {mean} ({count}), registers minus top {gap}")

if problems:
    for problem in problems:
        print(f"error: {problem}")
    fail(f"{len(problems)} of {len(jobs)} sessions gave no result")
if faults:
    for fault in faults:
        print(f"error: {fault}")
    fail(f"parasitics missing in {len(faults)} of {len(jobs)} sessions")
if worst[0] < 0:
    print(f"FAIL flat timing: worst slack {worst[0]:.1f} ps ({worst[1]}), clocks {args.clocks}")
    sys.exit(1)
print(f"PASS flat timing: worst slack {worst[0]:.1f} ps ({worst[1]}), clocks {args.clocks}")
