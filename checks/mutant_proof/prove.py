#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
SOURCE = ROOT / "build" / "source"
CLOCK = "clk_core"
GATE_CELL = "ICGx1_ASAP7_75t_R"
MEMORY_CLOCKS = {"fakeram7_64x256": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}


class ProofError(Exception):
    pass


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError(f"{command[0]} ran past {timeout} s, see {log}")
    if done.returncode != 0:
        raise ProofError(f"{command[0]} exited with {done.returncode}, see {log}")


def param(value, width):
    return format(value, f"0{width}b")


# Copy the RTL, with the mutation applied in the gate copy
def prepare(work, side, patch=None):
    shutil.copytree(SOURCE / "rtl", work / side / "rtl")
    if patch is None:
        return
    done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work / side),
                           "-i", str(patch)], capture_output=True, text=True)
    if done.returncode != 0:
        raise ProofError(f"{patch.name} does not apply: {done.stdout.strip()} {done.stderr.strip()}")
    leftovers = list((work / side).rglob("*.rej")) + list((work / side).rglob("*.orig"))
    if leftovers:
        raise ProofError(f"{patch.name} left {leftovers[0].name}")
    changed = [path for path in (SOURCE / "rtl").iterdir()
               if path.read_bytes() != (work / side / "rtl" / path.name).read_bytes()]
    if not changed:
        raise ProofError(f"{patch.name} changes nothing")


# Read, cut and lower one copy
def build(work, side, patch=None):
    prepare(work, side, patch)
    elaborate(work, side, 1800)
    counts = cut(work, side)
    lower(work, side, 1800)
    return counts


# Read one copy, flatten it and keep the clock gates and memories as boxes
def elaborate(work, side, timeout):
    design = json.loads((SOURCE / "designs" / "tracker_part.json").read_text())
    files = [str(work / side / pathlib.Path(name)) for name in design["files"]]
    script = work / f"{side}.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {HERE / 'boxes.v'}",
        f"read_slang --top {design['top']} --single-unit --ignore-timing --ignore-assertions "
        f"-I{work / side / 'rtl'} " + " ".join(files),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "chformal -remove",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "opt_clean",
        f"rename {design['top']} {side}",
        f"write_json {work / side}.json",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / f"{side}.yosys.log"), "-s", str(script)],
        work / f"{side}.yosys.out", work, timeout)


# Turn gated flip-flops into enabled ones on the root clock, then cut out the memories and registers
def cut(work, side):
    netlist = json.loads((work / f"{side}.json").read_text())
    module = netlist["modules"][side]
    ports = module["ports"]
    cells = module["cells"]
    clock_bit = ports[CLOCK]["bits"][0]
    next_bit = 1 + max(bit for name in module["netnames"].values() for bit in name["bits"] if isinstance(bit, int))
    added = 0

    def new_cell(kind, inputs):
        nonlocal next_bit, added
        output = next_bit
        next_bit += 1
        added += 1
        connections = dict(inputs, Y=[output])
        cells[f"$mutant_proof${kind[1:]}${added}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {"A_SIGNED": param(0, 32), "B_SIGNED": param(0, 32), "A_WIDTH": param(1, 32),
                           "B_WIDTH": param(1, 32), "Y_WIDTH": param(1, 32)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": connections,
        }
        return output

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = name

    # Root clock and enable of a clock net, the enables of nested gates ANDed
    sources = {clock_bit: (clock_bit, None)}

    def source(bit):
        if bit in sources:
            return sources[bit]
        if bit not in gates:
            raise ProofError(f"{side}: a clock net is neither {CLOCK} nor a clock gate's output")
        pins = cells[gates[bit]]["connections"]
        root, outer = source(pins["CLK"][0])
        enable = new_cell("$or", {"A": pins["ENA"], "B": pins["SE"]})
        if outer is not None:
            enable = new_cell("$and", {"A": [outer], "B": [enable]})
        sources[bit] = (root, enable)
        return sources[bit]

    converted = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in ("$dff",):
            if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                raise ProofError(f"{side}: {name} is clocked on the falling edge")
            root, enable = source(cell["connections"]["CLK"][0])
            cell["connections"]["CLK"] = [root]
            if enable is not None:
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = param(1, 32)
                cell["connections"]["EN"] = [enable]
                cell["port_directions"]["EN"] = "input"
                converted += 1
        elif kind.startswith("$") and ("CLK" in cell["connections"] or "C" in cell["connections"]):
            raise ProofError(f"{side}: {name} is a {kind}, which this proof does not convert")

    # Memory pins become ports: inputs to the memory are compared, its read data is shared and free
    memories = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in MEMORY_CLOCKS:
            continue
        memories += 1
        for pin, bits in cell["connections"].items():
            if pin in MEMORY_CLOCKS[cell["type"]]:
                root, enable = source(bits[0])
                bits = [enable] if enable is not None else ["1"]
            direction = cell["port_directions"][pin]
            port = f"{name}.{pin}"
            if port in ports:
                raise ProofError(f"{side}: port {port} exists already")
            ports[port] = {"direction": "output" if direction == "input" else "input", "bits": bits}
        del cells[name]

    # Registers become ports too: the state is a shared input and the next state a compared output
    public = {tuple(net["bits"]): name for name, net in module["netnames"].items() if not net.get("hide_name")}
    registers = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        state = cell["connections"]["Q"]
        base = public.get(tuple(state), name)
        following = cell["connections"]["D"]
        if cell["type"] == "$dffe":
            width = len(state)
            following = list(range(next_bit, next_bit + width))
            next_bit += width
            cells[f"$mutant_proof$hold${name}"] = {
                "hide_name": 1,
                "type": "$mux",
                "parameters": {"WIDTH": param(width, 32)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": state, "B": cell["connections"]["D"], "S": cell["connections"]["EN"],
                                "Y": following},
            }
        for port, direction, bits in ((f"state:{base}", "input", state), (f"next:{base}", "output", following)):
            if port in ports:
                raise ProofError(f"{side}: port {port} exists already")
            ports[port] = {"direction": direction, "bits": bits}
        del cells[name]
        registers += 1

    for bit, name in gates.items():
        del cells[name]
    used = {bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits}
    used |= {bit for port in ports.values() if port["direction"] == "output" for bit in port["bits"]}
    if used & set(gates):
        raise ProofError(f"{side}: a gated clock is used as data")
    stateful = [cell["type"] for cell in cells.values()
                if not cell["type"].startswith("$") or re.search(r"ff|latch|\$sr$|mem|any", cell["type"])]
    if stateful:
        raise ProofError(f"{side}: a {stateful[0]} is left after the cut")

    netlist["modules"] = {side: module}
    (work / f"{side}.cut.json").write_text(json.dumps(netlist))
    return {"gates": len(gates), "converted": converted, "memories": memories, "registers": registers}


# Lower one cut copy to gates, folding the constants of the tap arithmetic
def lower(work, side, timeout):
    script = work / f"{side}.lower.ys"
    script.write_text("\n".join([
        f"read_json {work / side}.cut.json",
        "setattr -unset init",
        "setundef -undriven -zero",
        "opt_expr",
        "opt_clean",
        "wreduce",
        "opt_clean",
        "techmap",
        "opt_expr",
        "opt_clean",
        f"write_json {work / side}.gates.json",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / f"{side}.lower.log"), "-s", str(script)], work / f"{side}.lower.out", work,
        timeout)


# Build the miter of both copies, with the invariant if one is given, and write it as AIGER
def miter(work, gold, invariant, timeout):
    script = work / "miter.ys"
    script.write_text("\n".join([
        f"read_json {gold / 'gold.gates.json'}",
        f"read_json {work / 'gate.gates.json'}",
        "miter -equiv -make_outputs gold gate miter",
        "hierarchy -top miter",
        "flatten",
        f"write_json {work / 'miter.json'}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / "miter.yosys.log"), "-s", str(script)], work / "miter.yosys.out", work,
        timeout)

    netlist = json.loads((work / "miter.json").read_text())
    module = netlist["modules"]["miter"]
    ports = module["ports"]
    cells = module["cells"]
    next_bit = 1 + max(bit for name in module["netnames"].values() for bit in name["bits"] if isinstance(bit, int))

    def gate(kind, a, b=None):
        nonlocal next_bit
        output = next_bit
        next_bit += 1
        pins = {"A": [a], "Y": [output]}
        parameters = {"A_SIGNED": param(0, 32), "A_WIDTH": param(1, 32), "Y_WIDTH": param(1, 32)}
        if b is not None:
            pins["B"] = [b]
            parameters.update({"B_SIGNED": param(0, 32), "B_WIDTH": param(1, 32)})
        cells[f"$mutant_proof${kind[1:]}${output}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {pin: "output" if pin == "Y" else "input" for pin in pins}, "connections": pins,
        }
        return output

    # Check that the outputs agree where the invariant holds, that it holds after every step, and from zeros
    bad = ports["trigger"]["bits"][0]
    if invariant:
        holds = {}
        for where in ("state", "next", "zero"):
            output = next_bit
            next_bit += 1
            pins = {"holds": [output]}
            for pin, register in invariant["registers"].items():
                if f"in_state:{register}" not in ports:
                    raise ProofError(f"the invariant's register {register} is not in the miter")
                if where == "state":
                    bits = ports[f"in_state:{register}"]["bits"]
                elif where == "next":
                    bits = ports[f"gold_next:{register}"]["bits"]
                else:
                    bits = ["0"] * len(ports[f"in_state:{register}"]["bits"])
                pins[pin] = bits
            cells[f"invariant_{where}"] = {
                "hide_name": 0, "type": invariant["module"], "parameters": {}, "attributes": {},
                "port_directions": {pin: "output" if pin == "holds" else "input" for pin in pins},
                "connections": pins,
            }
            holds[where] = output
        differs = gate("$and", bad, holds["state"])
        breaks = gate("$and", holds["state"], gate("$not", holds["next"]))
        bad = gate("$or", gate("$or", differs, breaks), gate("$not", holds["zero"]))
    for name in [name for name, port in ports.items() if port["direction"] == "output"]:
        del ports[name]
    ports["bad"] = {"direction": "output", "bits": [bad]}
    (work / "miter.bad.json").write_text(json.dumps(netlist))

    script = work / "miter.aig.ys"
    script.write_text("\n".join(([f"read_verilog {HERE / invariant['file']}"] if invariant else []) + [
        f"read_json {work / 'miter.bad.json'}",
        "hierarchy -top miter",
        "flatten",
        "techmap",
        "aigmap",
        "setundef -undriven -zero",
        "opt_clean",
        f"write_aiger {work / 'miter.aig'}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / "miter.aig.log"), "-s", str(script)], work / "miter.aig.out", work, timeout)
    header = (work / "miter.aig").read_bytes().split(b"\n", 1)[0].decode()
    fields = header.split()
    if fields[0] != "aig" or int(fields[3]) != 0 or int(fields[4]) != 1:
        raise ProofError(f"miter.aig has the header '{header}', not one output and no latches")
    return header


# Prove the miter's output constant zero
def prove(work, seconds):
    command = f"read_aiger {work / 'miter.aig'}; print_stats; strash; iprove -v"
    log = work / "abc.log"
    run(["timeout", str(seconds), "yosys-abc", "-c", command], log, work, seconds + 60)
    text = log.read_text()
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE)\b", text, re.M)
    if verdicts == ["UNSATISFIABLE"]:
        return "proved", text
    if verdicts == ["SATISFIABLE"]:
        return "counterexample", text
    last = [line for line in text.splitlines() if line.strip()][-1:]
    raise ProofError(f"undecided: {last[0] if last else 'no output'}")


def main():
    global SOURCE
    parser = argparse.ArgumentParser(description="Prove mutants of the partition equivalent to its RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "mutant_proof"))
    parser.add_argument("--source", default=str(SOURCE), help="the revision's patched copy of the sources")
    parser.add_argument("--list", default=str(HERE / "mutants.toml"))
    parser.add_argument("--only", nargs="*", help="names of the mutants to prove")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each proof")
    parser.add_argument("--jobs", type=int, default=1, help="mutants proved at once")
    args = parser.parse_args()
    SOURCE = pathlib.Path(args.source).resolve()

    mutants = tomllib.loads(pathlib.Path(args.list).read_text())["mutant"]
    if args.only:
        unknown = set(args.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            print(f"FAIL mutant proof: unknown mutants {sorted(unknown)}")
            return 1
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    gold = out / "gold"
    shutil.rmtree(gold, ignore_errors=True)
    gold.mkdir(parents=True)
    print("Building the original partition", flush=True)
    start = time.monotonic()
    try:
        counts = build(gold, "gold")
    except ProofError as error:
        print(f"FAIL mutant proof: the original does not build: {error}")
        return 1
    print(f"  {counts['gates']} clock gates, {counts['converted']} gated registers, "
          f"{counts['memories']} memories and {counts['registers']} registers cut out, "
          f"{time.monotonic() - start:.0f} s", flush=True)

    def attempt(mutant):
        work = out / mutant["name"]
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        start = time.monotonic()
        try:
            build(work, "gate", HERE / "patches" / f"{mutant.get('patch', mutant['name'])}.patch")
            miter(work, gold, mutant.get("invariant"), 1800)
            result, _ = prove(work, args.seconds)
        except ProofError as error:
            result = f"error: {error}"
        return result, time.monotonic() - start

    failed = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        print(f"Proving {len(mutants)} mutants, {args.jobs} at a time", flush=True)
        futures = {mutant["name"]: pool.submit(attempt, mutant) for mutant in mutants}
        for mutant in mutants:
            name = mutant["name"]
            expect = mutant["expect"]
            result, seconds = futures[name].result()
            if expect == "equivalent":
                good = result == "proved"
            elif expect == "fails":
                good = result == "counterexample"
            else:
                good = False
                result = f"{result} (unknown expectation '{expect}')"
            print(f"{'pass' if good else 'FAIL'} {name} ({mutant['what']}): {result}, expected {expect}, "
                  f"{seconds:.0f} s", flush=True)
            rows.append([name, expect, result, f"{seconds:.0f}"])
            if not good:
                failed.append(name)

    with open(out / "results.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["mutant", "expected", "result", "seconds"])
        writer.writerows(rows)
    if failed:
        print(f"FAIL mutant proof: {len(failed)} of {len(mutants)} not as expected: {' '.join(failed)}")
        return 1
    print(f"PASS mutant proof: {len(mutants)} of {len(mutants)} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
