#!/usr/bin/env python3
# Boundary nets of the flat design

import argparse
import sys
from collections import defaultdict

# Node numbers of the joined nets: each partition half is moved up by SPAN, the joints sit at JUNCTION
SPAN = 1000000
JUNCTION = 999000000
HEADER_UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class SpefError(Exception):
    pass


def read_spef(path):
    """Give the header fields, the name map and each D_NET with the raw lines of its sections"""
    header, names, nets = {}, {}, []
    section = "header"
    net = None
    with open(path, errors="replace") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: cannot read {line!r}")
                net = {"name": words[1], "conn": [], "cap": [], "res": []}
                nets.append(net)
                section = "net"
                continue
            if line.startswith("*R_NET") or line.startswith("*D_PNET") or line.startswith("*R_PNET"):
                raise SpefError(f"{path}:{number}: {line.split()[0]} is not supported")
            if section == "header":
                words = line.split(maxsplit=1)
                header[words[0]] = words[1] if len(words) > 1 else ""
            elif section == "names":
                words = line.split()
                if len(words) != 2 or not words[0].startswith("*"):
                    raise SpefError(f"{path}:{number}: cannot read name map line {line!r}")
                names[words[0]] = words[1]
            elif section == "net":
                if line in ("*CONN", "*CAP", "*RES"):
                    part = line[1:].lower()
                    continue
                if line == "*END":
                    section = "between"
                    net = None
                    continue
                if line.startswith("*L ") or line.startswith("*S ") or line.startswith("*C ") or line.startswith("*N "):
                    continue
                net[part].append(line)
    return header, names, nets


def expand(token, names):
    """Replace the name map index in a token, keeping a pin or node suffix"""
    if not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    if head not in names:
        raise SpefError(f"{head} is not in the name map")
    return names[head] + colon + tail


# The timer keeps one parasitic network for each flat net. Read after the partition's SPEF in each copy, the
# top's SPEF leaves a net that crosses a partition pin with the top's half alone, and the wire and pins inside
# the partition hang off it unannotated. Such nets are written again with both halves joined at the pin, to be
# read last. Coupling capacitance is grounded at the net's own node, as the timer counts it without crosstalk.
def stitch(top_path, part_path, instances, out_path):
    """Write the joined boundary nets of every instance, and give how many were written"""
    top_header, top_names, top_nets = read_spef(top_path)
    part_header, part_names, part_nets = read_spef(part_path)
    for key in HEADER_UNITS:
        if top_header.get(key) != part_header.get(key):
            raise SpefError(f"{key} differs: top {top_header.get(key)!r}, partition {part_header.get(key)!r}")
    delimiter = top_header["*DELIMITER"].strip() or ":"
    divider = top_header["*DIVIDER"].strip() or "/"

    # Index the partition's port nets by port
    port_nets = {}
    for net in part_nets:
        ports = [line.split()[1] for line in net["conn"] if line.startswith("*P ")]
        for port in ports:
            port_nets[expand(port, part_names)] = net

    # Join every top net that reaches a partition pin
    instance_set = set(instances)
    joined = 0
    with open(out_path, "w") as stream:
        for key, value in top_header.items():
            if key == "*PROGRAM":
                value = '"boundary_spef.py"'
            stream.write(f"{key} {value}\n")
        stream.write("\n")
        for net in top_nets:
            name = expand(net["name"], top_names)
            crossings = []
            for line in net["conn"]:
                words = line.split()
                if words[0] != "*I":
                    continue
                instance, _, pin = expand(words[1], top_names).rpartition(delimiter)
                if instance in instance_set:
                    crossings.append((words[1], instance, pin))
            if not crossings:
                continue
            write_joined(stream, name, net, crossings, top_names, port_nets, part_names, delimiter, divider)
            joined += 1
    return joined


def write_joined(stream, name, net, crossings, top_names, port_nets, part_names, delimiter, divider):
    """Write one top net with the partition's half of each crossing joined at its pin"""
    connections, caps, resistors = [], defaultdict(float), []
    junctions = {token: f"{name}{delimiter}{JUNCTION + index}" for index, (token, _, _) in enumerate(crossings)}
    own_prefix = net["name"] + delimiter

    # Map the top's nodes: the crossing pins become internal nodes
    def top_node(token):
        if token in junctions:
            return junctions[token]
        if token.startswith(own_prefix):
            return f"{name}{delimiter}{token[len(own_prefix):]}"
        return expand(token, top_names)

    top_pins = set()
    for line in net["conn"]:
        words = line.split()
        if words[0] == "*I" and words[1] in junctions:
            continue
        top_pins.add(words[1])
        connections.append(" ".join([words[0], expand(words[1], top_names), *words[2:]]))

    def top_local(token):
        return token in junctions or token in top_pins or token.startswith(own_prefix)

    add_caps(net["cap"], top_local, top_node, caps)
    for line in net["res"]:
        words = line.split()
        resistors.append((top_node(words[1]), top_node(words[2]), words[3]))

    # Add each partition's half, its nodes numbered apart from the top's
    for index, (token, instance, pin) in enumerate(crossings):
        inner = port_nets.get(pin)
        if inner is None:
            raise SpefError(f"{name}: the partition's SPEF has no net at port {pin}")
        inner_prefix = inner["name"] + delimiter
        offset = SPAN * (index + 1)
        ports = {line.split()[1] for line in inner["conn"] if line.startswith("*P ")}
        if len(ports) != 1:
            raise SpefError(f"{name}: the partition's net at {pin} reaches {len(ports)} ports")
        inner_pins = set()

        def inner_node(node, instance=instance, inner_prefix=inner_prefix, offset=offset, ports=ports,
                       junction=junctions[token]):
            if node in ports:
                return junction
            if node.startswith(inner_prefix):
                number = int(node[len(inner_prefix):])
                if number >= SPAN:
                    raise SpefError(f"{name}: node {node} of the partition's net is numbered beyond {SPAN}")
                return f"{name}{delimiter}{offset + number}"
            return instance + divider + expand(node, part_names)

        for line in inner["conn"]:
            words = line.split()
            if words[0] == "*P":
                continue
            inner_pins.add(words[1])
            connections.append(" ".join([words[0], inner_node(words[1]), *words[2:]]))

        def inner_local(node, inner_prefix=inner_prefix, ports=ports, inner_pins=inner_pins):
            return node in ports or node in inner_pins or node.startswith(inner_prefix)

        add_caps(inner["cap"], inner_local, inner_node, caps)
        for line in inner["res"]:
            words = line.split()
            resistors.append((inner_node(words[1]), inner_node(words[2]), words[3]))

    # Write the net
    total = sum(caps.values())
    stream.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    stream.writelines(f"{line}\n" for line in connections)
    stream.write("*CAP\n")
    stream.writelines(f"{count} {node} {value:.6g}\n" for count, (node, value) in enumerate(caps.items(), 1))
    stream.write("*RES\n")
    stream.writelines(f"{count} {first} {second} {value}\n" for count, (first, second, value) in enumerate(resistors, 1))
    stream.write("*END\n\n")


def add_caps(lines, local, node_name, caps):
    """Add ground and coupling capacitance to the net's own nodes"""
    for line in lines:
        words = line.split()
        if len(words) == 3:
            caps[node_name(words[1])] += float(words[2])
        elif len(words) == 4:
            first, second, value = words[1], words[2], float(words[3])
            if local(first):
                caps[node_name(first)] += value
            elif local(second):
                caps[node_name(second)] += value
            else:
                raise SpefError(f"coupling {line!r} touches no node of its net")
        else:
            raise SpefError(f"cannot read capacitance {line!r}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--instances", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        count = stitch(args.top_spef, args.part_spef, args.instances.split(), args.out)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL boundary spef: {error}")
        sys.exit(1)
    print(f"wrote {count} boundary nets to {args.out}")
