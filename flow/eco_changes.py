#!/usr/bin/env python3
# Functional ECO change list

"""Compare the synthesized netlist of the changed RTL with the routed netlist, and write the cells that
the routed design must gain, each with its connections, as a Tcl file for the layout session.

Registers pair by name. A new register, and each kept net that the ECO joins to old logic, brings its
fan-in cone of the synthesized netlist, back to old registers, ports, macro pins and tie cells, which map
to the routed design's nets. Gate and net names of the cone are new, prefixed with the ECO's name.
"""

import argparse
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$", 1)[0]


def read_directions(lefs):
    """Return {master: {pin: direction}} from LEF files."""
    directions = defaultdict(dict)
    for path in lefs:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = clean(name)
                bits = [name] if not high else [f"{name}[{i}]" for i in range(min(int(high), int(low)),
                                                                               max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for left, right in ASSIGN.findall(body):
            self.alias[clean(left)] = clean(right)
        for master, name, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            name = clean(name)
            connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
            if master not in directions:
                raise SystemExit(f"{path}: no LEF gives the pins of {master} ({name})")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin} in the LEF")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        return self.alias.get(name, name)


def is_register(master):
    return bool(re.match(r"^(S?DFF|SDF|DFFASR)", master))


def is_macro(master):
    return master == "tracker_part" or master.startswith("fake")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--terms", nargs="*", default=[], help="kept nets that the ECO joins to old logic")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="Tcl file of the change list")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    synth = Netlist(args.synth, directions)
    layout = Netlist(args.layout, directions)
    print(f"Read {len(synth.cells)} synthesized and {len(layout.cells)} routed cells")

    # Pair registers by name
    layout_registers = {register_name(name): name for name, (master, _) in layout.cells.items()
                        if is_register(master)}
    synth_registers = {register_name(name): name for name, (master, _) in synth.cells.items()
                       if is_register(master)}
    new_registers = sorted(synth_registers[key] for key in synth_registers if key not in layout_registers)
    lost = sorted(key for key in layout_registers if key not in synth_registers)
    if lost:
        raise SystemExit(f"registers of the routed design missing from the synthesized netlist: {lost[:10]}")
    print(f"New registers: {len(new_registers)}")

    # Map a synthesized net that old logic drives to the routed design's net
    def mapped(net):
        net = synth.net(net)
        if net in synth.inputs:
            routed = layout.net(net)
            loads = layout.loads.get(routed, [])
            if len(loads) == 1 and re.match(r"^BUF", layout.cells[loads[0][0]][0]):
                buffer = loads[0][0]
                return layout.cells[buffer][1]["Y"]
            return routed
        if net not in synth.driver:
            raise SystemExit(f"synthesized net {net} has no driver")
        cell, pin = synth.driver[net]
        master = synth.cells[cell][0]
        if is_register(master) and register_name(cell) in layout_registers:
            routed = layout.cells[layout_registers[register_name(cell)]][1]
            if pin not in routed:
                raise SystemExit(f"routed register {register_name(cell)} has no pin {pin}")
            return routed[pin]
        if is_macro(master) and cell in layout.cells:
            return layout.cells[cell][1][pin]
        return None

    # Walk the fan-in cones back to mapped nets
    new_cells = set(new_registers)
    queue = deque()
    for name in new_registers:
        master, connections = synth.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] == "input" and pin != "CLK":
                queue.append(net)
    for term in args.terms:
        if term not in synth.driver:
            raise SystemExit(f"kept net {term} is not in the synthesized netlist")
        queue.append(term)
    net_map = {}
    seen = set()
    while queue:
        net = synth.net(queue.popleft())
        if net in seen:
            continue
        seen.add(net)
        routed = mapped(net)
        if routed is not None:
            net_map[net] = routed
            continue
        cell, _ = synth.driver[net]
        master, connections = synth.cells[cell]
        if is_register(master):
            continue
        if re.match(r"^ICG", master):
            raise SystemExit(f"cone reaches the clock gate {cell} through a data pin")
        new_cells.add(cell)
        for pin, other in connections.items():
            if directions[master][pin] == "input":
                queue.append(other)

    # Find each new register's clock: the clock gate or port behind its clock pin
    def clock_source(net):
        for _ in range(64):
            net = synth.net(net)
            if net in synth.inputs:
                return "port", net
            cell, _ = synth.driver[net]
            master, connections = synth.cells[cell]
            if re.match(r"^ICG", master):
                return "gate", cell
            if not re.match(r"^(BUF|INV|CKINV)", master):
                raise SystemExit(f"clock of a new register passes {master} {cell}")
            net = connections["A"]
        raise SystemExit(f"no clock source behind {net}")

    combinational = sorted(new_cells - set(new_registers))
    print(f"New logic cells: {len(combinational)}")
    by_master = defaultdict(int)
    for name in new_cells:
        by_master[synth.cells[name][0]] += 1

    def safe(name):
        return args.prefix + "_" + re.sub(r"[^A-Za-z0-9]", "_", name)

    def tcl(text):
        return "{" + text + "}"

    lines = [f"# {args.prefix}: change list, written by flow/eco_changes.py from {args.synth} and {args.layout}",
             f"# {len(new_registers)} registers and {len(combinational)} logic cells"]
    for name in new_registers + combinational:
        master, connections = synth.cells[name]
        instance = name if name in new_registers else safe(name)
        pins = []
        for pin, net in sorted(connections.items()):
            net = synth.net(net)
            if pin == "CLK" and name in new_registers:
                kind, source = clock_source(net)
                pins.append(f"{pin} clock {tcl(kind + ' ' + source)}")
            elif net in net_map:
                pins.append(f"{pin} routed {tcl(net_map[net])}")
            else:
                pins.append(f"{pin} new {tcl(safe(net))}")
        lines.append(f"eco_cell {tcl(instance)} {master} {{{' '.join(pins)}}}")
    for term in args.terms:
        lines.append(f"eco_term {tcl(term)} {tcl(safe(synth.net(term)) if synth.net(term) not in net_map else net_map[synth.net(term)])}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    # Report the old registers and outputs whose cones now reach new logic
    new_nets = {synth.net(net) for name in new_cells for pin, net in synth.cells[name][1].items()
                if directions[synth.cells[name][0]][pin] == "output"}
    reached = set()
    for name, (master, connections) in synth.cells.items():
        if name in new_cells:
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "input" and synth.net(net) in new_nets:
                reached.add(name)
    endpoints = set()
    frontier = deque(reached)
    visited = set()
    while frontier:
        cell = frontier.popleft()
        if cell in visited:
            continue
        visited.add(cell)
        master, connections = synth.cells[cell]
        if is_register(master) or is_macro(master):
            endpoints.add(register_name(cell))
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "output":
                net = synth.net(net)
                if net in synth.outputs:
                    endpoints.add(net)
                for load, _ in synth.loads.get(net, []):
                    frontier.append(load)
    print("Old endpoints whose fan-in now reaches new logic:")
    for endpoint in sorted(endpoints):
        print(f"  {endpoint}")
    print("New cells by master:")
    for master, count in sorted(by_master.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    sys.exit(main())
