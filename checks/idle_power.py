#!/usr/bin/env python3
# Idle against sustained standard-cell power

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIMIT_PCT = 15.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

parser = argparse.ArgumentParser()
parser.add_argument("--sim", help="gate-level workload program; left out when both activities are given")
parser.add_argument("--period-ns", default="0.8889")
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--part-spef", required=True)
parser.add_argument("--top-spef")
parser.add_argument("--part-sdc", required=True)
parser.add_argument("--top-sdc")
parser.add_argument("--part-libs", required=True, help="Liberty of the partition's memories")
parser.add_argument("--top-libs", help="Liberty of the top's memory and of the partition")
parser.add_argument("--part-lefs", required=True, help="LEF of the partition's memories")
parser.add_argument("--top-lefs", help="LEF of the top's memory and of the partition")
parser.add_argument("--signoff-part",
                    help="sign-off report of the partition, whose power is compared with the sustained window")
parser.add_argument("--signoff-top", help="sign-off report of the top, compared the same way")
parser.add_argument("--tolerance-pct", type=float, default=5.0,
                    help="largest difference from sign-off's power over the same window")
parser.add_argument("--sustain-activity", help="SAIF of the sustained window, in place of a run")
parser.add_argument("--idle-activity", help="SAIF of the idle window, in place of a run")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--openroad", default="openroad", help="the timer of the sign-off command's power check")
parser.add_argument("--partitions-only", action="store_true",
                    help="the run had the top as RTL: report the partitions, and fail, since the top is not measured")
parser.add_argument("--top-only", action="store_true",
                    help="the run had the partitions as RTL: report the top, and fail, since the partitions are not measured")
args = parser.parse_args()


def fail(text):
    print(f"FAIL idle power: {text}")
    sys.exit(1)


out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if args.partitions_only and args.top_only:
    fail("--partitions-only and --top-only leave nothing to measure")
needed = []
if not args.top_only:
    needed += [args.part_netlist, args.part_spef, args.part_sdc, *args.part_libs.split(), *args.part_lefs.split()]
if not args.partitions_only:
    needed += [args.top_netlist, args.top_sdc, *(args.top_libs or "").split(), *(args.top_lefs or "").split()]
    # A synthesized top has no parasitics yet, which must be asked for by name
    if args.top_spef != "none":
        needed.append(args.top_spef)
needed += [report for report in (args.signoff_part, args.signoff_top) if report]
for path in needed:
    if not path or not Path(path).is_file():
        fail(f"missing input {path or 'of the top'}")


def simulate(name, extra):
    log = out / f"{name}.log"
    command = [str(Path(args.sim).resolve()), "+test=workload", f"+period_ns={args.period_ns}", *extra]
    print(f"running the workload on the netlists ({name}), log {log}", flush=True)
    with open(log, "w") as stream:
        try:
            subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=out)
        except subprocess.TimeoutExpired:
            fail(f"the {name} run timed out after {args.timeout} s")
    return log.read_text(errors="replace").splitlines()


def fix_duration(path, start, end):
    """Verilator counts the window's transitions but gives the whole run as the duration and as time at 0"""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not duration or not scale:
        fail(f"{path}: no DURATION or TIMESCALE")
    unit = 1e-3 if scale.group(1) == "ps" else 1.0
    window = round((end - start) / unit)
    whole = int(duration.group(1))
    if abs(whole * unit - end) > 1.0:
        fail(f"{path}: the run ends at {whole * unit:.1f} ns, not at the window's end {end:.1f} ns")
    before = whole - window

    def zero_time(match):
        return f"(T0 {max(0, int(match.group(1)) - before)})"

    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    text = re.sub(r"\(T0 (\d+)\)", zero_time, text)

    # Keep the bench's tree alone, since the reader takes one top instance
    kept, keep = [], True
    for line in text.splitlines():
        if line.startswith(" (INSTANCE "):
            keep = line.split()[1] == "tb_top"
        elif line == ")":
            keep = True
        if keep:
            kept.append(line)
    if not any(line.startswith(" (INSTANCE tb_top") for line in kept):
        fail(f"{path} has no tb_top instance")
    Path(path).write_text("\n".join(kept) + "\n")


# Find the windows in a full, passing run
activities = {}
if args.sustain_activity and args.idle_activity:
    activities = {"sustain": args.sustain_activity, "idle": args.idle_activity}
    print("activity given, no simulation run")
elif not args.sim or not Path(args.sim).is_file():
    fail(f"no workload program {args.sim}")
else:
    lines = simulate("workload", [])
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload does not pass on the netlists: {own[-1] if own else 'no output'}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = {}
    for name in ("sustain", "idle"):
        try:
            windows[name] = (figures[f"{name}_start_ns"], figures[f"{name}_end_ns"])
        except KeyError:
            fail(f"the workload printed no FIGURE {name}_start_ns or {name}_end_ns")
    print("the workload passes on the netlists; windows " +
          ", ".join(f"{name} {start:.1f} to {end:.1f} ns" for name, (start, end) in windows.items()))

    # Count each window's activity in a run of its own
    for name, (start, end) in windows.items():
        saif = out / f"{name}.saif"
        saif.unlink(missing_ok=True)
        lines = simulate(name, [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_file={saif.resolve()}"])
        if not any(line.startswith("POWER window closes") for line in lines) or not saif.is_file():
            fail(f"the {name} window gave no activity file")
        fix_duration(saif, start, end)
        activities[name] = str(saif)

# Net activity of each level instance, from the window's counts
SCOPES = {"tracker_top": ("tb_top", "dut")}
SCOPES.update({partition: ("tb_top", "dut", partition) for partition in PARTITIONS})
levels = []
if not args.top_only:
    levels += PARTITIONS
if not args.partitions_only:
    levels.insert(0, "tracker_top")


def net_activity(window, path):
    """Write one file per level instance: net, transitions per ns, fraction of time high"""
    text = Path(path).read_text(errors="replace")
    match = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not match or not scale:
        fail(f"{path}: no DURATION or TIMESCALE")
    duration = int(match.group(1))
    unit_ns = 1e-3 if scale.group(1) == "ps" else 1.0
    if duration <= 0:
        fail(f"{path}: the window is empty")
    wanted = {SCOPES[level]: level for level in levels}
    files = {level: open(out / f"activity.{window}.{level}.txt", "w") for level in levels}
    counts = {level: 0 for level in levels}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        item = line.strip()
        if item.startswith("(INSTANCE "):
            stack.append(item.split()[1])
        elif item == "(NET":
            stack.append(None)
        elif item == ")":
            if stack:
                stack.pop()
        elif item.startswith("(") and " (T0 " in item and stack and stack[-1] is None:
            scope = tuple(name for name in stack if name is not None)
            if scope not in wanted:
                continue
            fields = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) .*\(TC (\d+)\)", item)
            if not fields:
                fail(f"{path}:{number}: cannot read {item!r}")
            name = fields.group(1).replace("\\", "")
            low, high, floating, unknown, toggles = (int(fields.group(index)) for index in (2, 3, 4, 5, 6))
            if abs(low + high + floating + unknown - duration) > 1:
                fail(f"{path}:{number}: {name} spans {low + high + floating + unknown}, not the window's {duration}")
            level = wanted[scope]
            files[level].write(f"{name} {toggles / (duration * unit_ns):.9g} {high / duration:.9g}\n")
            counts[level] += 1
    for level, stream in files.items():
        stream.close()
        if counts[level] == 0:
            fail(f"{path} holds no nets of {'/'.join(SCOPES[level])}")
    print(f"{window}: nets counted " + ", ".join(f"{level} {count}" for level, count in counts.items()), flush=True)
    return duration * unit_ns


durations = {}
for window, activity in activities.items():
    if not Path(activity).is_file():
        fail(f"missing activity {activity}")
    durations[window] = net_activity(window, activity)


def run_tcl(script, log, environment):
    command = [args.openroad, "-no_init", "-no_splash", "-exit", str(HERE / "power" / script)]
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
        except (subprocess.TimeoutExpired, OSError) as error:
            stream.write(f"\n{error}\n")
            return None


def level_files(level):
    part = level != "tracker_top"
    return dict(POWER_NETLIST=args.part_netlist if part else args.top_netlist,
                POWER_MODULE="tracker_part" if part else "tracker_top",
                POWER_SDC=args.part_sdc if part else args.top_sdc,
                POWER_MACRO_LIBS=args.part_libs if part else args.top_libs,
                POWER_MACRO_LEFS=args.part_lefs if part else args.top_lefs)


# Group the cells of each netlist and take its port loads from the mode's constraints
netlists = []
if not args.top_only:
    netlists.append("tracker_part")
if not args.partitions_only:
    netlists.append("tracker_top")


def groups(netlist):
    files = level_files("tracker_top" if netlist == "tracker_top" else "u_part0")
    environment = dict(os.environ, CHECK_THREADS="1", POWER_GROUPS=str(out / f"groups.{netlist}.txt"),
                       POWER_PORTS=str(out / f"ports.{netlist}.sdc"), **files)
    log = out / f"groups.{netlist}.log"
    status = run_tcl("cell_groups.tcl", log, environment)
    if status != 0 or "GROUPS written" not in log.read_text(errors="replace"):
        return netlist, f"no cell groups (status {status}), {log}"
    return netlist, None


def macro_cells(libs):
    names = set()
    for lib in libs.split():
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as stream:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stream.read(), re.M))
    return names


print(f"grouping the cells of {' and '.join(netlists)}", flush=True)
with ThreadPoolExecutor(max_workers=args.threads) as pool:
    problems = [text for _, text in pool.map(groups, netlists) if text]
if problems:
    for problem in problems:
        print(f"error: {problem}")
    fail("the cells could not be grouped")

membership = {}
for netlist in netlists:
    found = {}
    for line in (out / f"groups.{netlist}.txt").read_text().splitlines():
        group, domain, instance = line.split(" ", 2)
        if group == "sequential":
            if domain != "-" or instance not in found:
                found[instance] = ("sequential", domain)
        elif instance not in found:
            found[instance] = ("clock", domain)
    membership[netlist] = found
macros = {"tracker_part": macro_cells(args.part_libs), "tracker_top": macro_cells(args.top_libs or "")}


def power(window, level):
    netlist = "tracker_top" if level == "tracker_top" else "tracker_part"
    spef = args.top_spef if level == "tracker_top" else args.part_spef
    instances = out / f"instances.{window}.{level}.txt"
    instances.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_THREADS="1", POWER_ACTIVITY=str(out / f"activity.{window}.{level}.txt"),
                       POWER_SPEF="" if spef == "none" else spef, POWER_PORTS=str(out / f"ports.{netlist}.sdc"),
                       POWER_INSTANCES=str(instances), **level_files(level))
    log = out / f"power.{window}.{level}.log"
    status = run_tcl("report_power.tcl", log, environment)
    if status is None:
        return window, level, None, f"timed out or could not start, {log}"
    text = log.read_text(errors="replace")
    if status != 0 or "INSTANCES written" not in text or not instances.is_file():
        return window, level, None, f"no power report (status {status}), {log}"
    unannotated = re.search(r"^UNANNOTATED (\d+)$", text, re.M)
    annotated = re.search(r"^ANNOTATED (\d+)$", text, re.M)
    if not unannotated or not annotated:
        return window, level, None, f"no annotation count, {log}"
    if int(unannotated.group(1)) > 0:
        return window, level, None, f"{unannotated.group(1)} pins have no simulated activity, {log}"

    # Sum each instance into its group, unit and clock
    cells = dict(re.findall(r"^CELL (\S+) (\S+)$", text, re.M))
    sums = {}
    count = 0
    for line in instances.read_text(errors="replace").splitlines():
        fields = line.split()
        if len(fields) != 5 or not re.match(r"^-?\d", fields[0]):
            continue
        try:
            total = float(fields[3])
        except ValueError:
            return window, level, None, f"cannot read {line!r} in {instances}"
        instance = fields[4].replace("\\", "")
        if cells.get(instance) in macros[netlist]:
            group, domain = "macro", "-"
        else:
            group, domain = membership[netlist].get(instance, ("combinational", "-"))
        unit = instance.split(".", 1)[0] if "." in instance and instance.startswith("u_") else "-"
        key = (group, domain, unit)
        sums[key] = sums.get(key, 0.0) + total
        count += 1
    if count == 0 or count != len(cells):
        return window, level, None, f"{count} instances reported of {len(cells)}, {instances}"
    return window, level, sums, str(log)


jobs = [(window, level) for window in activities for level in levels]
print(f"reporting power of {', '.join(levels)} in {len(activities)} windows, {args.threads} sessions at a time",
      flush=True)
with ThreadPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(lambda job: power(*job), jobs))
problems = [f"{window}/{level}: {text}" for window, level, sums, text in results if sums is None]
if problems:
    for problem in problems:
        print(f"error: {problem}")
    fail(f"{len(problems)} of {len(jobs)} power reports are missing")
found = {(window, level): sums for window, level, sums, _ in results}

# Keep every group's sum for the breakdown
with open(out / "breakdown.tsv", "w") as stream:
    stream.write("window\tlevel\tgroup\tclock\tunit\tpower_mw\n")
    for (window, level), sums in sorted(found.items()):
        for (group, domain, unit), total in sorted(sums.items()):
            stream.write(f"{window}\t{level}\t{group}\t{domain}\t{unit}\t{1e3 * total:.6f}\n")


def cell_power(window, level, group=None):
    return sum(total for (name, _, _), total in found[(window, level)].items()
               if name != "macro" and (group is None or name == group))


print(f"{'level':12s} {'window':8s} {'clock mW':>9s} {'seq mW':>9s} {'comb mW':>9s} {'cells mW':>9s}")
for level in levels:
    for window in activities:
        print(f"{level:12s} {window:8s} " + " ".join(f"{1e3 * cell_power(window, level, group):9.3f}"
              for group in ("clock", "sequential", "combinational", None)))
print(f"{'level':12s} {'sustained mW':>13s} {'idle mW':>10s} {'idle share':>11s}")
for level in levels + ["total"]:
    names = levels if level == "total" else [level]
    sustain = sum(cell_power("sustain", name) for name in names)
    idle = sum(cell_power("idle", name) for name in names)
    share = 100.0 * idle / sustain if sustain > 0 else float("inf")
    print(f"{level:12s} {1e3 * sustain:13.3f} {1e3 * idle:10.3f} {share:10.1f}%")

# Compare the sustained window with sign-off's power over the same window
mismatched = []
for report, level in ((args.signoff_part, "u_part0"), (args.signoff_top, "tracker_top")):
    if not report or level not in levels:
        continue
    if level == "tracker_top" and args.top_spef == "none":
        print(f"sign-off {level}: not compared, since this netlist has no parasitics")
        continue
    try:
        figures = json.loads(Path(report).read_text())["figures"]
        theirs = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
        span = figures["workload_ns"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read sign-off's power in {report}: {error}")
    if abs(span - durations["sustain"]) > 1.0:
        fail(f"sign-off's power in {report} covers {span:.1f} ns, not the sustained window's {durations['sustain']:.1f} ns")
    ours = 1e3 * cell_power("sustain", level)
    difference = 100.0 * (ours - theirs) / theirs
    print(f"sign-off {level}: {theirs:.3f} mW of standard cells in its window, here {ours:.3f} mW ({difference:+.1f}%)")
    if abs(difference) > args.tolerance_pct:
        mismatched.append(f"{level} {difference:+.1f}%")

scope = ""
if args.partitions_only:
    scope = " (the four partitions alone)"
elif args.top_only:
    scope = " (the top alone)"
if share > LIMIT_PCT:
    print(f"FAIL idle power: idle standard-cell power is {share:.1f}% of the sustained{scope} (limit {LIMIT_PCT:g}%)")
    sys.exit(1)
if mismatched:
    print(f"FAIL idle power: the sustained window is off sign-off's power by more than {args.tolerance_pct:g}% "
          f"({', '.join(mismatched)}); the idle share would be {share:.1f}%")
    sys.exit(1)
if args.partitions_only or args.top_only:
    print(f"FAIL idle power: only part of the design was measured as its netlist; "
          f"the idle share{scope} is {share:.1f}% (limit {LIMIT_PCT:g}%)")
    sys.exit(1)
print(f"PASS idle power: idle standard-cell power is {share:.1f}% of the sustained (limit {LIMIT_PCT:g}%)")
