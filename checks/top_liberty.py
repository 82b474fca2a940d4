#!/usr/bin/env python3
# Top Liberty view against flat timing

import argparse
import os
import re
import sys
import threading
from pathlib import Path

from spef_stitch import StitchError
from sta_sessions import add_flat_arguments, annotation, missing_inputs, run_session, run_sessions, stitch_parasitics

HERE = Path(__file__).resolve().parent
PRINTING = threading.Lock()

parser = argparse.ArgumentParser()
add_flat_arguments(parser, threads=2)
parser.add_argument("--liberty", action="append", required=True, help="CORNER=LIB, the top's view at each corner")
parser.add_argument("--sdc", required=True, help="functional constraints of the top")
parser.add_argument("--tolerance-ps", type=float, default=0.5, help="rounding allowed to the view's slack")
args = parser.parse_args()


def fail(text):
    print(f"FAIL top liberty: {text}")
    sys.exit(1)


views = {}
for entry in args.liberty:
    corner, _, path = entry.partition("=")
    if not path:
        fail(f"--liberty {entry} is not CORNER=LIB")
    views[corner] = path

# Check every input before the first session
missing = missing_inputs(args, views, [args.sdc, *views.values()])
if missing:
    fail(f"missing input {', '.join(missing)}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Wrap the view in a module with the top's ports
header = Path(args.top_netlist).read_text(errors="replace")
start = header.find("module tracker_top")
if start < 0:
    fail(f"{args.top_netlist} has no module tracker_top")
body = header[start:header.find("endmodule", start)]
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
if not declarations:
    fail(f"no port declarations in tracker_top of {args.top_netlist}")
names = [name for _, _, name in declarations]
wrapper = out / "tracker_top_model.v"
with open(wrapper, "w") as stream:
    stream.write(f"module tracker_top_model ({', '.join(names)});\n")
    for direction, width, name in declarations:
        stream.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    stream.write(f"  tracker_top u_model ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
print(f"wrapped the view in {wrapper}: {len(names)} ports")

# Stitch the parasitics into one flat file for each corner
try:
    parasitics = stitch_parasitics(args, views, out)
except StitchError as error:
    fail(f"cannot stitch the parasitics: {error}")


def session(kind, corner):
    log = out / f"{kind}.{corner}.log"
    environment = dict(os.environ, LIBERTY_KIND=kind, LIBERTY_CORNER=corner, LIBERTY_SDC=args.sdc,
                       LIBERTY_VIEW=views[corner], LIBERTY_WRAPPER=str(wrapper),
                       LIBERTY_PART_NETLIST=args.part_netlist, LIBERTY_TOP_NETLIST=args.top_netlist,
                       LIBERTY_SPEF=str(parasitics[corner]),
                       CHECK_THREADS=str(max(1, args.threads // args.sessions)))
    with PRINTING:
        print(f"running the {kind} top at {corner}, log {log}", flush=True)
    status = run_session(args, HERE / "timing" / "liberty_ports.tcl", log, environment)
    if status is None:
        return kind, corner, None, f"timed out after {args.timeout} s"
    lines = Path(log).read_text(errors="replace").splitlines()
    if status != 0 or not any(line.startswith("LIBERTY DONE") for line in lines):
        errors = [line for line in lines if "rror" in line][:3]
        return kind, corner, None, f"ended with status {status}: {'; '.join(errors) or 'see ' + str(log)}"

    # Check that every driver with a load has its parasitics in full
    if kind == "flat":
        counts, loaded, missing = annotation(lines, "LIBERTY")
        if missing:
            return kind, corner, None, f"the annotation report in {log} lacks {', '.join(missing)}"
        if counts["loaded"] or counts["partially unannotated"]:
            return kind, corner, None, (f"{counts['loaded']} drivers with a load have no parasitics and "
                                        f"{counts['partially unannotated']} are partially annotated, in {log}")
        with PRINTING:
            print(f"flat at {corner}: {counts['unannotated']} drivers without parasitics, none with a load", flush=True)
    slacks = {}
    for line in lines:
        if not line.startswith("PORT "):
            continue
        words = line.split()
        if len(words) != 4:
            return kind, corner, None, f"cannot read {line!r} in {log}"
        slacks[words[1]] = (words[2], None if words[3] == "none" else float(words[3]))
    return kind, corner, slacks, str(log)


jobs = [(kind, corner) for corner in views for kind in ("flat", "model")]
finished = run_sessions(args, session, jobs)
problems = [f"{kind}/{corner}: {text}" for kind, corner, slacks, text in finished if slacks is None]
if problems:
    for problem in problems:
        print(f"error: {problem}")
    fail(f"{len(problems)} of {len(jobs)} sessions gave no result")
found = {(kind, corner): slacks for kind, corner, slacks, _ in finished}

# Compare each port: the view's setup slack must not exceed the flat one
print(f"{'corner':6s} {'ports':>6s} {'unconstrained':>13s} {'tightest margin':>16s}  port (flat minus view, ps)")
faults = []
for corner in views:
    flat, model = found[("flat", corner)], found[("model", corner)]
    rows, unconstrained, tightest = [], 0, None
    for port, (direction, flat_slack) in sorted(flat.items()):
        if flat_slack is None:
            unconstrained += 1
            continue
        model_slack = model.get(port, (direction, None))[1]
        if model_slack is None:
            faults.append(f"{corner} {port}: the view has no arc, flat slack {flat_slack:.1f} ps")
            rows.append(f"{port},{direction},{flat_slack:.2f},,")
            continue
        margin = flat_slack - model_slack
        rows.append(f"{port},{direction},{flat_slack:.2f},{model_slack:.2f},{margin:.2f}")
        if tightest is None or margin < tightest[0]:
            tightest = (margin, port)
        if margin < -args.tolerance_ps:
            faults.append(f"{corner} {port}: the view's slack {model_slack:.1f} ps is above the flat {flat_slack:.1f} ps")
    extra = sorted(port for port, (_, slack) in model.items() if slack is not None and flat.get(port, ("", None))[1] is None)
    if extra:
        print(f"note: {corner}: the view times {len(extra)} ports that the flat run leaves unconstrained, first {extra[0]}")
    (out / f"ports.{corner}.csv").write_text("port,direction,flat_slack_ps,view_slack_ps,margin_ps\n" + "\n".join(rows) + "\n")
    if tightest is None:
        fail(f"{corner}: the flat run constrains no port")
    print(f"{corner:6s} {len(rows):6d} {unconstrained:13d} {tightest[0]:16.2f}  {tightest[1]}")

if faults:
    for fault in faults[:10]:
        print(f"error: {fault}")
    fail(f"{len(faults)} port arcs of the view are faster than the flat run (tolerance {args.tolerance_ps:g} ps)")
print(f"PASS top liberty: no port arc of the view is faster than the flat run at {', '.join(views)} "
      f"(tolerance {args.tolerance_ps:g} ps)")
