# Timer sessions of the flat checks

import hashlib
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from spef_stitch import StitchError, stitch

ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


def add_flat_arguments(parser, threads):
    """Add the netlists, parasitics and session settings that every flat check reads"""
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-spef", required=True, help="partition SPEF, CORNER stands for the corner's name")
    parser.add_argument("--top-spef", required=True, help="top SPEF, CORNER stands for the corner's name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=threads)
    parser.add_argument("--sessions", type=int, default=2, help="sessions run side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--sta", default="sta")


def missing_inputs(args, corners, others):
    """List the netlists, each corner's parasitics and the other inputs that are not there"""
    needed = [args.part_netlist, args.top_netlist, *others]
    for corner in corners:
        needed += [args.part_spef.replace("CORNER", corner), args.top_spef.replace("CORNER", corner)]
    return [path for path in needed if not Path(path).is_file()]


def run_session(args, script, log, environment):
    """Run one timer session into its log, and give its exit status, or None at the time-out"""
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(script)]
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def run_sessions(args, session, jobs):
    """Run session(*job) for every job, args.sessions at a time, in the jobs' order"""
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        return list(pool.map(lambda job: session(*job), jobs))


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 24):
            value.update(block)
    return value.hexdigest()


def stitch_parasitics(args, corners, out):
    """Stitch both levels' parasitics into one flat SPEF for each corner, and give each corner's file.
    A corner whose two files hold the same bytes as an earlier corner's shares that corner's flat file."""
    files, made = {}, {}
    for corner in corners:
        pair = (args.top_spef.replace("CORNER", corner), args.part_spef.replace("CORNER", corner))
        key = tuple(digest(path) for path in pair)
        if key in made:
            print(f"parasitics of {corner}: the same files as {made[key][0]}, so {made[key][1]} serves both", flush=True)
            files[corner] = made[key][1]
            continue
        path = Path(out) / f"flat.{corner}.spef"
        print(f"stitching the parasitics of {corner} into {path}", flush=True)
        try:
            stitch(*pair, args.top_netlist, args.part_netlist, path, report=lambda text: print(text, flush=True))
        except StitchError as error:
            raise StitchError(f"{corner}: {error}")
        made[key] = (corner, path)
        files[corner] = path
    return files


def annotation(lines, tag):
    """Drivers without parasitics in a session's log, from report_unannotated_drivers: the counts, the first
    drivers with a load, and what is missing from the report"""
    counts, loaded = {}, []
    listed = re.compile(rf"^{tag} unannotated listed (\d+) loaded (\d+)$")
    for line in lines:
        if match := ANNOTATION.match(line):
            counts[match.group(2)] = int(match.group(1))
        elif match := listed.match(line):
            counts["listed"], counts["loaded"] = int(match.group(1)), int(match.group(2))
        elif line.startswith(f"{tag} unannotated with a load: "):
            loaded.append(line.split(": ", 1)[1])
    missing = [key for key in ("unannotated", "partially unannotated", "listed") if key not in counts]
    if not missing and counts["listed"] != counts["unannotated"]:
        missing.append(f"a full list ({counts['listed']} listed of {counts['unannotated']})")
    return counts, loaded, missing
