#!/usr/bin/env python3
# Partition views against flat timing

import argparse
import csv
import os
import sys
import threading
from pathlib import Path

from spef_stitch import StitchError
from sta_sessions import add_flat_arguments, annotation, missing_inputs, run_session, run_sessions, stitch_parasitics

HERE = Path(__file__).resolve().parent
PRINTING = threading.Lock()
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
GROUPS = ("obs", "jones", "configuration", "scan", "scan_enable", "reset")
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")

parser = argparse.ArgumentParser()
add_flat_arguments(parser, threads=4)
parser.add_argument("--part-views", required=True, help="folder of tracker_part_slow.lib, _typical.lib and _fast.lib")
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, once for each mode")
parser.add_argument("--hold-corners", default="FF")
parser.add_argument("--setup-corners", default="SS")
parser.add_argument("--hold-margin", type=float, required=True, help="ps the view's hold slack may stand above flat")
parser.add_argument("--setup-margin", type=float, required=True, help="ps the view's setup slack may stand above flat")
parser.add_argument("--budgets", choices=("top", "all"), default="top",
                    help="flat port budgets count from the top's registers, as through the view, or from all")
args = parser.parse_args()


def fail(text):
    print(f"FAIL view timing: {text}")
    sys.exit(1)


modes = []
for entry in args.mode:
    name, _, sdc = entry.partition("=")
    if not sdc:
        fail(f"--mode {entry} is not NAME=SDC")
    modes.append((name, sdc))
judged = {"min": args.hold_corners.split(), "max": args.setup_corners.split()}
unknown = [corner for corner in judged["min"] + judged["max"] if corner not in ROLES]
if unknown:
    fail(f"unknown corner {', '.join(unknown)}")
corners = [corner for corner in ROLES if corner in judged["min"] + judged["max"]]
if not corners:
    fail("no corner to judge")
views = {corner: str(Path(args.part_views) / f"tracker_part_{ROLES[corner]}.lib") for corner in corners}

# Check every input before the first session
missing = missing_inputs(args, corners, [sdc for _, sdc in modes] + list(views.values()))
if missing:
    fail(f"missing input {', '.join(missing)}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
print("partition views against flat timing of tracker_top, at every input pin group of u_part0 to u_part3")
print(f"  netlists {args.top_netlist}, {args.part_netlist}")
print(f"  parasitics {args.top_spef}, {args.part_spef} (CORNER in {', '.join(corners)}), stitched flat, "
      f"flat port budgets from {args.budgets} registers")
print(f"  views {', '.join(views.values())}")

# Stitch both levels' parasitics into one flat file for each corner
try:
    flat_spef = stitch_parasitics(args, corners, out)
except StitchError as error:
    fail(f"cannot stitch the parasitics: {error}")


def session(kind, mode, sdc, corner):
    log = out / f"{kind}.{mode}.{corner}.log"
    environment = dict(os.environ, VIEW_KIND=kind, VIEW_CORNER=corner, VIEW_SDC=sdc, VIEW_PART_LIB=views[corner],
                       VIEW_PART_NETLIST=args.part_netlist, VIEW_TOP_NETLIST=args.top_netlist,
                       VIEW_PART_SPEF=args.part_spef.replace("CORNER", corner),
                       VIEW_TOP_SPEF=args.top_spef.replace("CORNER", corner), VIEW_FLAT_SPEF=str(flat_spef[corner]),
                       VIEW_BUDGETS=args.budgets,
                       CHECK_THREADS=str(max(1, args.threads // args.sessions)))
    with PRINTING:
        print(f"running the {kind} top, {mode} at {corner}, log {log}", flush=True)
    status = run_session(args, HERE / "timing" / "view_timing.tcl", log, environment)
    if status is None:
        return kind, mode, corner, None, f"timed out after {args.timeout} s"
    lines = Path(log).read_text(errors="replace").splitlines()
    if status != 0 or "VIEW DONE" not in lines:
        errors = [line for line in lines if "rror" in line][:3]
        return kind, mode, corner, None, f"ended with status {status}: {'; '.join(errors) or 'see ' + str(log)}"
    found = {"slack": {}, "pin": {}, "reference": {}, "gates": None}

    # Every driver with a load must carry parasitics, in full
    counts, loaded, absent = annotation(lines, "VIEW")
    if absent:
        return kind, mode, corner, None, f"the annotation report in {log} lacks {', '.join(absent)}"
    if counts["loaded"] or counts["partially unannotated"]:
        return kind, mode, corner, None, (f"parasitics missing: {counts['loaded']} drivers with a load unannotated, "
                                          f"{counts['partially unannotated']} partially annotated, first {(loaded or ['-'])[0]}")
    for line in lines:
        if not line.startswith("VIEW ") or line.startswith("VIEW unannotated"):
            continue
        words = line.split()
        try:
            if words[1] == "SLACK":
                delay, group, instance, slack = words[2:6]
                detail = words[7:-2] if slack != "none" else words[7:8]
                found["slack"][(delay, group, instance)] = (None if slack == "none" else float(slack), detail)
            elif words[1] == "PIN":
                found["pin"][(words[2], words[4])] = (words[3], None if words[5] == "none" else float(words[5]))
            elif words[1] == "REFERENCE":
                found["reference"][words[2]] = words[3:]
            elif words[1] == "GATES":
                found["gates"] = int(words[2])
            elif words[1] not in ("PATH", "DONE"):
                raise ValueError(words[1])
        except (IndexError, ValueError):
            return kind, mode, corner, None, f"cannot read {line!r} in {log}"
    return kind, mode, corner, found, str(log)


jobs = [(kind, mode, sdc, corner) for mode, sdc in modes for corner in corners for kind in ("view", "flat")]
finished = run_sessions(args, session, jobs)
problems = [f"{kind} {mode}/{corner}: {text}" for kind, mode, corner, found, text in finished if found is None]
results = {(kind, mode, corner): found for kind, mode, corner, found, _ in finished if found is not None}
logs = {(kind, mode, corner): text for kind, mode, corner, found, text in finished if found is not None}

# Compare each group of each partition
missing, above, rows = [], [], []
margins = {"min": args.hold_margin, "max": args.setup_margin}
for delay, label in (("min", "hold"), ("max", "setup")):
    for corner in judged[delay]:
        for mode, _ in modes:
            view, flat = results.get(("view", mode, corner)), results.get(("flat", mode, corner))
            if view is None or flat is None:
                continue
            print(f"\n{label} at {corner}, mode {mode} (ps, difference is view minus flat, margin {margins[delay]:g})")
            for clock in sorted(set(view["reference"]) | set(flat["reference"])):
                view_pin = view["reference"].get(clock, ["none", "none", "none"])
                flat_pin = flat["reference"].get(clock, ["none", "none", "none"])
                print(f"  port budgets of {clock} count from {view_pin[0]} ({view_pin[1]}/{view_pin[2]} early/late) "
                      f"through the view, {flat_pin[0]} ({flat_pin[1]}/{flat_pin[2]}) flat")
                if view_pin[0] != flat_pin[0]:
                    print(f"  note: the two sessions count the port budgets of {clock} from different registers")
            if view["gates"] or flat["gates"]:
                print(f"  clock gates whose scan enable was taken out of case analysis: {view['gates']} through the view, "
                      f"{flat['gates']} flat")
            print(f"  {'group':14s} {'instance':8s} {'view':>8s} {'flat':>8s} {'diff':>7s}  flat worst path")
            for group in GROUPS:
                worst = None
                for instance in INSTANCES:
                    key = (delay, group, instance)
                    if key not in view["slack"] or key not in flat["slack"]:
                        missing.append(f"{label} {mode}/{corner} {group} {instance}: no figure in a session's log")
                        continue
                    (view_slack, view_detail), (flat_slack, flat_detail) = view["slack"][key], flat["slack"][key]
                    if view_slack is None and flat_slack is None:
                        text = "/".join(sorted({view_detail[0], flat_detail[0]}))
                        print(f"  {group:14s} {instance:8s} {'none':>8s} {'none':>8s} {'':>7s}  {text}")
                        rows.append([label, corner, mode, group, instance, "", "", "", text])
                        if not text.startswith("constant_"):
                            missing.append(f"{label} {mode}/{corner} {group} {instance}: unconstrained both ways")
                        continue
                    if view_slack is None or flat_slack is None:
                        side = "view" if view_slack is None else "flat"
                        missing.append(f"{label} {mode}/{corner} {group} {instance}: no path through the {side}")
                        print(f"  {group:14s} {instance:8s} {str(view_slack):>8s} {str(flat_slack):>8s}")
                        continue
                    difference = view_slack - flat_slack
                    path = " -> ".join(flat_detail)
                    mark = " <" if difference > margins[delay] else ""
                    print(f"  {group:14s} {instance:8s} {view_slack:8.2f} {flat_slack:8.2f} {difference:7.2f}  {path}{mark}")
                    rows.append([label, corner, mode, group, instance, f"{view_slack:.2f}", f"{flat_slack:.2f}",
                                 f"{difference:.2f}", path])
                    if difference > margins[delay]:
                        above.append(f"{label} {mode}/{corner} {group} {instance}: view {view_slack:.1f} ps, "
                                     f"flat {flat_slack:.1f} ps")
                    if worst is None or difference > worst[0]:
                        worst = (difference, instance)
                if worst:
                    print(f"  {'':14s} {'largest':8s} {'':>8s} {'':>8s} {worst[0]:7.2f}  {worst[1]}")

            # Write each pin's slack both ways, as a guide to where the view departs
            pins = out / f"pins.{label}.{mode}.{corner}.csv"
            with open(pins, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["pin", "group", "view_slack_ps", "flat_slack_ps", "difference_ps"])
                largest = None
                for (pin_delay, pin), (group, view_slack) in sorted(view["pin"].items()):
                    if pin_delay != delay:
                        continue
                    flat_slack = flat["pin"].get((delay, pin), (group, None))[1]
                    both = view_slack is not None and flat_slack is not None
                    difference = view_slack - flat_slack if both else None
                    writer.writerow([pin, group, view_slack, flat_slack, "" if difference is None else f"{difference:.2f}"])
                    if difference is not None and (largest is None or difference > largest[0]):
                        largest = (difference, pin)
            if largest:
                print(f"  each pin's worst slack in {pins}; largest difference {largest[0]:.2f} ps at {largest[1]}")

with open(out / "groups.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["check", "corner", "mode", "group", "instance", "view_slack_ps", "flat_slack_ps", "difference_ps",
                     "flat_path"])
    writer.writerows(rows)
print(f"\nworst paths of each group, clock paths expanded, at the end of each log: {', '.join(sorted(logs.values()))}")

if problems:
    for problem in problems:
        print(f"error: {problem}")
    fail(f"{len(problems)} of {len(jobs)} sessions gave no result")
if missing or above:
    for fault in (above + missing)[:20]:
        print(f"error: {fault}")
    verdicts = []
    if above:
        verdicts.append(f"the view stands above flat by more than the margin at {len(above)} groups "
                        f"(hold {args.hold_margin:g} ps, setup {args.setup_margin:g} ps)")
    if missing:
        verdicts.append(f"{len(missing)} group figures are missing")
    fail(", and ".join(verdicts))
print(f"PASS view timing: every group's view slack within the margin of flat (hold {args.hold_margin:g} ps at "
      f"{', '.join(judged['min'])}, setup {args.setup_margin:g} ps at {', '.join(judged['max'])}, modes "
      f"{', '.join(mode for mode, _ in modes)})")
