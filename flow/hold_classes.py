#!/usr/bin/env python3
"""Hold buffer classes of a routed netlist"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"FAIL hold classes: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(name.strip() for name in declaration.group(1).split(","))
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return inputs, cells, drivers, loads


def port_of(net, inputs):
    return re.sub(r"\[\d+\]$", "", net) if re.sub(r"\[\d+\]$", "", net) in inputs or net in inputs else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    inputs, cells, drivers, loads = read_netlist(args.netlist, args.module)
    holds = {name for name in cells if re.match(r"\\?%s\d+$" % args.prefix, name)}
    if not cells:
        sys.exit("FAIL hold classes: no cells read")
    print(f"hold classes: {len(cells)} cells, {len(holds)} hold buffers in {args.module}")

    classes = Counter()
    ports = Counter()
    endpoints = Counter()
    for name in holds:
        # Follow the chain back to the first cell that is not a buffer put in by the repair
        net = cells[name][1]["A"]
        while net in drivers and drivers[net][0] in holds:
            net = cells[drivers[net][0]][1]["A"]
        start = "register"
        port = None
        if port_of(net, inputs):
            start = "input port"
            port = port_of(net, inputs)
        elif net in drivers:
            driver, _ = drivers[net]
            master, connections = cells[driver]
            if driver.lstrip("\\").startswith("input") and port_of(connections.get("A", ""), inputs):
                start = "input port"
                port = port_of(connections.get("A", ""), inputs)
            elif not re.match(r"(SDF|DFF|ICG|fake)", master):
                start = "logic"
                # A gate between an input buffer and the chain still counts as the port's path
                for pin, other in connections.items():
                    if other in drivers and pin not in ("Y",):
                        before, _ = drivers[other]
                        if before.lstrip("\\").startswith("input") and port_of(cells[before][1].get("A", ""), inputs):
                            start = "input port"
                            port = port_of(cells[before][1].get("A", ""), inputs)
                    elif port_of(other, inputs):
                        start = "input port"
                        port = port_of(other, inputs)
        # Follow it forward to the first pin that is not a hold buffer
        net = cells[name][1]["Y"]
        seen = set()
        end = "logic"
        while True:
            nexts = [(cell, pin) for cell, pin in loads.get(net, []) if cell in holds and cell not in seen]
            others = [(cell, pin) for cell, pin in loads.get(net, []) if cell not in holds]
            if others:
                cell, pin = others[0]
                master = cells[cell][0]
                if pin == "SI":
                    end = "scan input"
                elif re.match(r"(SDF|DFF)", master):
                    end = "register"
                elif master.startswith("fake"):
                    end = "memory"
                elif master.startswith("ICG"):
                    end = "clock gate"
                elif cell.lstrip("\\").startswith("output"):
                    end = "output port"
                break
            if not nexts:
                end = "output port" if net in inputs else "logic"
                break
            seen.add(nexts[0][0])
            net = cells[nexts[0][0]][1]["Y"]
        classes[(start, end)] += 1
        if port:
            ports[port] += 1

    for (start, end), count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {start:10s} -> {end:12s} {count:6d}")
    print(f"  {'all':26s} {len(holds):6d}")
    groups = Counter()
    for port, count in ports.items():
        groups[re.sub(r"_.*", "_*", port)] += count
    print("  input port chains by port group: " + ", ".join(f"{group} {count}" for group, count in groups.most_common()))


if __name__ == "__main__":
    main()
