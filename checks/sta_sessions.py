# Timer sessions of the flat checks

import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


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
