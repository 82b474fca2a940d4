#!/usr/bin/env python3
# Scan chain tracing and shift bench

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="step", required=True)
trace = sub.add_parser("trace", help="trace every chain and write the shift bench")
trace.add_argument("--netlist", required=True, help="stitched netlist of the level")
trace.add_argument("--module", required=True)
trace.add_argument("--chains", type=int, required=True, help="scan_in and scan_out width")
trace.add_argument("--part-netlist", help="netlist of tracker_part, for a top that places it")
trace.add_argument("--cells", required=True, help="cell models, to find the modules the netlist needs")
trace.add_argument("--out", required=True, help="folder for the bench and the chain list")
trace.add_argument("--period", type=float, default=10.0, help="shift period in ns")
describe = sub.add_parser("describe", help="write each chain's clock, ports and flops in order")
describe.add_argument("--netlist", required=True, help="stitched netlist of the level")
describe.add_argument("--module", required=True)
describe.add_argument("--chains", type=int, required=True, help="scan_in and scan_out width")
describe.add_argument("--part-netlist", help="netlist of tracker_part, for a top that places it")
describe.add_argument("--out", required=True, help="TOML file of the chains")
describe.add_argument("--written-by", required=True, help="make target named in the file's header")
judge = sub.add_parser("judge", help="read the bench's log")
judge.add_argument("--log", required=True)
judge.add_argument("--chains", type=int, required=True)
judge.add_argument("--level", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL scan: {text}")
    sys.exit(1)


# Judge a finished run
if args.step == "judge":
    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error.strerror}")
    own = [line for line in lines if line.startswith(("SCAN ", "chain "))]
    for line in own:
        if line.startswith("chain ") or line.startswith("SCAN FAIL"):
            print(line)
    verdicts = [line for line in own if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    passed = [line for line in own if line.startswith("chain ") and line.endswith(" shifts")]
    if len(verdicts) != 1 or verdicts[0] != "SCAN PASS":
        fail(f"{args.level}: {verdicts[-1] if verdicts else 'the bench ended without a verdict'}")
    if len(passed) != args.chains:
        fail(f"{args.level}: {len(passed)} of {args.chains} chains reported as shifting")
    print(f"PASS scan: {args.level}, {args.chains} chains shift")
    sys.exit(0)

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width or None)
        self.instances = {}      # name -> (master, {pin bit: net})
        self.drivers = {}        # net -> (instance, pin bit)
        self.aliases = {}        # net -> net, from assign statements


def bits(expression, widths):
    """Return the nets of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in split_top(expression[1:-1]) for net in bits(part, widths)]
    if not expression:
        return []
    match = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths and widths[expression]:
        high, low = widths[expression]
        return [f"{expression}[{index}]" for index in range(high, low - 1, -1)]
    return [expression.replace(" ", "")]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def parse(path, wanted):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(wanted) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        fail(f"{path} holds no module {wanted}")
    module = Module(wanted)
    body = found.group(1)
    statements = body.split(";")
    widths = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                widths[name] = (int(high), int(low)) if high is not None else None
                if kind != "wire":
                    module.ports.append((kind, name, widths[name]))
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            left, right = bits(match.group(1), widths), bits(match.group(2), widths)
            if len(left) != len(right):
                fail(f"{path}: cannot read the assignment {statement[:80]!r}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin.group(1)] = pin.group(2)
        module.instances[name] = (master, connections)
    return module, widths


def expand(module, widths, port_widths):
    """Give each instance's pins bit by bit, and find each net's driver"""
    for name, (master, connections) in module.instances.items():
        per_bit = {}
        for pin, expression in connections.items():
            nets = bits(expression, widths)
            width = port_widths.get(master, {}).get(pin)
            if width and len(nets) == width[0] - width[1] + 1:
                for offset, net in enumerate(nets):
                    per_bit[f"{pin}[{width[0] - offset}]"] = net
            elif len(nets) == 1:
                per_bit[pin] = nets[0]
            elif master.startswith("fake"):
                for offset, net in enumerate(nets):
                    per_bit[f"{pin}[{len(nets) - 1 - offset}]"] = net
            else:
                fail(f"{module.name}: cannot match {len(nets)} nets to pin {pin} of {name} ({master})")
        module.instances[name] = (master, per_bit)


# Cell kinds met along a chain
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH(x\d)_ASAP7_75t_(R|L|SL)$")
OUTPUTS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN", "Q"}


class Chain:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.path = []
        self.order = []          # flop names from scan_out back to scan_in
        self.clocks = set()      # ports that clock the flops
        self.problem = None


def plain(name):
    """Return an instance name without the escape of the netlist"""
    return name.lstrip("\\")


def clock_source(module, net):
    """Follow a clock net back through buffers, inverters and clock gates to the port that drives it"""
    inputs = {name for direction, name, _ in module.ports if direction == "input"}
    for _ in range(256):
        while net in module.aliases:
            net = module.aliases[net]
        if net in inputs:
            return net
        driver = module.drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        instance, pin = driver
        master, pins = module.instances[instance]
        if pin == "GCLK" and "CLK" in pins:
            net = pins["CLK"]
        elif pin == "Y" and "A" in pins:
            net = pins["A"]
        else:
            return f"{instance} ({master})"
    return f"a loop at {net}"


def trace_chain(module, partition_chains, index):
    """Walk from scan_out[index] back to a scan_in bit"""
    chain = Chain()
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        while net in module.aliases:
            net = module.aliases[net]
        if net in seen:
            chain.problem = f"loops back to {net}"
            return chain
        seen.add(net)
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            chain.start = int(match.group(1))
            return chain
        driver = module.drivers.get(net)
        if driver is None:
            chain.problem = f"net {net} has no driver"
            return chain
        instance, pin = driver
        master, pins = module.instances[instance]
        if BUFFER.match(master) and pin == "Y":
            net = pins.get("A")
        elif INVERTER.match(master) and pin == "Y":
            chain.inversions += 1
            net = pins.get("A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            chain.flops += 1
            chain.inversions += 1
            chain.path.append(instance)
            chain.order.append(plain(instance))
            chain.clocks.add(clock_source(module, pins.get("CLK", "")))
            net = pins.get("SI")
        elif master in partition_chains and pin.startswith("scan_out["):
            inner = partition_chains[master][int(pin[len("scan_out["):-1])]
            if inner.problem or inner.start != int(pin[len("scan_out["):-1]):
                chain.problem = f"passes through {instance}, whose chain {pin} is broken"
                return chain
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.path.append(f"{instance} ({inner.flops} flops)")
            chain.order += [f"{plain(instance)}/{flop}" for flop in inner.order]
            chain.clocks |= {clock_source(module, pins.get(clock, "")) for clock in inner.clocks}
            net = pins.get(f"scan_in[{inner.start}]")
        else:
            chain.problem = f"reaches {instance} ({master}) at pin {pin}"
            return chain
        if net is None:
            chain.problem = f"{instance} ({master}) has an unconnected input"
            return chain


def load(path, name, port_widths):
    module, widths = parse(path, name)
    expand(module, widths, port_widths)
    for instance, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            is_output = base in OUTPUTS or (master in port_widths and port_widths[master].get(("dir", base)) == "output")
            if is_output:
                module.drivers[net] = (instance, pin)
    return module


def port_table(module):
    table = {(("dir", name)): direction for direction, name, _ in module.ports}
    table.update({name: width for _, name, width in module.ports if width})
    return table


# Trace the partition, then the top through it
port_widths = {}
partition_chains = {}
if args.part_netlist:
    print(f"reading {args.part_netlist}")
    part = load(args.part_netlist, "tracker_part", {})
    chains = [trace_chain(part, {}, index) for index in range(8)]
    for index, chain in enumerate(chains):
        if chain.problem:
            fail(f"tracker_part chain {index} cannot be traced: it {chain.problem}")
    partition_chains["tracker_part"] = chains
    port_widths["tracker_part"] = port_table(part)

print(f"reading {args.netlist}")
module = load(args.netlist, args.module, port_widths)
chains = []
for index in range(args.chains):
    chain = trace_chain(module, partition_chains, index)
    if chain.problem:
        fail(f"{args.module} chain {index} cannot be traced: it {chain.problem}")
    if chain.start != index:
        fail(f"{args.module} chain {index} starts at scan_in[{chain.start}]")
    chains.append(chain)

# Describe the chains, scan_in first
if args.step == "describe":
    lines = [f"# Scan chains of {args.module}, written by {args.written_by} from {args.netlist}", ""]
    inputs = {name for direction, name, _ in module.ports if direction == "input"}
    for index, chain in enumerate(chains):
        if len(chain.clocks) != 1 or not chain.clocks <= inputs:
            fail(f"{args.module} chain {index} is clocked by {', '.join(sorted(chain.clocks))}, not by one clock port")
        lines += ["[[chain]]", f"index = {index}", f"clock = {json.dumps(next(iter(chain.clocks)))}",
                  f"length = {chain.flops}", f"scan_in = \"scan_in[{index}]\"", f"scan_out = \"scan_out[{index}]\"",
                  f"inverted = {'true' if chain.inversions % 2 else 'false'}", "flops = ["]
        lines += [f"    {json.dumps(flop)}," for flop in reversed(chain.order)]
        lines += ["]", ""]
        print(f"chain {index}: {chain.flops} flops on {next(iter(chain.clocks))}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}: {args.chains} chains, {sum(chain.flops for chain in chains)} flops")
    sys.exit(0)

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "chains.txt", "w") as stream:
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain.inversions % 2 else "true"
        line = f"chain {index}: {chain.flops} flops, {chain.inversions} inversions, output {polarity}"
        print(line)
        stream.write(line + "\n")
        stream.write("  " + " <- ".join(reversed(chain.path[-3:])) + " ... " + " <- ".join(reversed(chain.path[:3])) + "\n")
if any(chain.flops == 0 for chain in chains):
    fail(f"{args.module} has an empty chain")

# Check that every cell has a model
cells = set(re.findall(r"^module\s+(\w+)", Path(args.cells).read_text(), re.M))
cells.update(port_widths)
masters = {master for master, _ in module.instances.values()}
if args.part_netlist:
    masters |= {master for master, _ in part.instances.values()}
stubs = sorted(master for master in masters - cells if re.match(r"^(TAPCELL|FILLER|DECAP)", master))
missing = sorted(master for master in masters - cells if master not in stubs)
# The clock gate and the memories come from their own models
missing = [master for master in missing if not re.match(r"^(ICGx1_ASAP7_75t_R|fake\w+)$", master)]
if missing:
    fail(f"no model for {', '.join(missing[:5])}")
with open(out / "stubs.v", "w") as stream:
    for master in stubs:
        stream.write(f"module {master};\nendmodule\n")

# Write the shift bench
longest = max(chain.flops for chain in chains)
cycles = longest + 256
connections = []
declarations = []
for direction, name, width in module.ports:
    vector = f"[{width[0]}:{width[1]}] " if width else ""
    if name in ("clk_core", "hclk"):
        connections.append(f".{name}(clk)")
    elif name == "scan_en":
        connections.append(f".{name}(1'b1)")
    elif name in ("scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif direction == "input":
        level = "1'b1" if name in ("core_rst_n", "hresetn", "rst_n") else "'0"
        declarations.append(f"  wire {vector}{name} = {level};")
        connections.append(f".{name}({name})")
    else:
        declarations.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
lengths = ", ".join(str(chain.flops) for chain in chains)
inverted = "".join("1" if chain.inversions % 2 else "0" for chain in reversed(chains))
half = args.period / 2
bench = f"""// Scan shift bench of {args.module}, written by checks/scan_chains.py from the traced chains

`timescale 1ns/1ps

module tb_scan;

  localparam int CHAINS = {args.chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {args.chains}'b{inverted};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(declarations)}

  {args.module} dut ({", ".join(connections)});

  always #{half} clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [63:0] state = 64'h9E3779B97F4A7C15;

  initial begin
    $display("SCAN shifting {args.module}: %0d chains, %0d cycles at {args.period} ns, scan_en high", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= LENGTH[index]) begin
          compared[index]++;
          if (scan_out[index] !== (sent[cycle - LENGTH[index]][index] ^ INVERTED[index])) begin
            mismatches[index]++;
            if (mismatches[index] <= 3)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", index, cycle, scan_out[index],
                       sent[cycle - LENGTH[index]][index] ^ INVERTED[index]);
          end
        end
      end
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      sent[cycle] = state[CHAINS-1:0];
      scan_in = state[CHAINS-1:0];
      if (cycle % 256 == 0) $display("SCAN cycle %0d", cycle);
    end
    begin
      int broken = 0;
      for (int index = 0; index < CHAINS; index++) begin
        if (mismatches[index] == 0 && compared[index] >= 200) $display("chain %0d: %0d flops, %0d bits compared, shifts", index, LENGTH[index], compared[index]);
        else begin
          broken++;
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, does not shift", index, LENGTH[index], mismatches[index], compared[index]);
        end
      end
      if (broken == 0) $display("SCAN PASS");
      else $display("SCAN FAIL: %0d of %0d chains do not shift", broken, CHAINS);
    end
    $finish;
  end

endmodule
"""
(out / "tb_scan.sv").write_text(bench)
print(f"wrote {out / 'tb_scan.sv'}: {args.chains} chains, longest {longest} flops, {cycles} cycles")
