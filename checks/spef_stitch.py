#!/usr/bin/env python3
# Flat SPEF of the top with its partitions

import argparse
import re
import sys
import time
from pathlib import Path

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SYNTAX = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW") + SYNTAX + UNITS
INDEX = re.compile(r"\*(\d+)(:\d+(?!\S))?")
PLAIN_NODE = re.compile(r"(?m)^\d+ (?:\S+ )?[^*\s\d.+-]")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SPEF_PLAIN = re.compile(r"[A-Za-z0-9_]")


class StitchError(Exception):
    pass


class Spef:
    """Header, name map, ports and the text of each D_NET of one SPEF file"""

    def __init__(self, path):
        self.path = str(path)
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise StitchError(f"cannot read {path}: {error}")
        self.header = {}
        self.names = {}
        self.ports = {}
        self.nets = []
        self.map_text = ""

        # Split the sections
        first_net = text.find("\n*D_NET ")
        if first_net < 0:
            raise StitchError(f"{path} holds no D_NET")
        map_at = text.find("\n*NAME_MAP", 0, first_net)
        ports_at = text.find("\n*PORTS", 0, first_net)
        for keyword in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS"):
            if text.find("\n" + keyword, 0, first_net) >= 0:
                raise StitchError(f"{path}: section {keyword} is not supported")
        header_end = min(at for at in (map_at, ports_at, first_net) if at >= 0)

        # Read the header
        for line in text[:header_end].splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            keyword, _, rest = line.partition(" ")
            if keyword not in HEADER:
                raise StitchError(f"{path}: unknown header line {line!r}")
            self.header[keyword] = rest.strip()
        for keyword in SYNTAX + UNITS:
            if keyword not in self.header:
                raise StitchError(f"{path}: no {keyword} in the header")
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]

        # Read the name map
        if map_at >= 0:
            map_end = ports_at if ports_at > map_at else first_net
            self.map_text = text[map_at + len("\n*NAME_MAP"):map_end].strip("\n") + "\n"
            for line in self.map_text.splitlines():
                if not line.strip():
                    continue
                words = line.split()
                if len(words) != 2 or not words[0].startswith("*") or not words[0][1:].isdigit():
                    raise StitchError(f"{path}: cannot read name map line {line!r}")
                self.names[int(words[0][1:])] = words[1]

        # Read the ports
        if ports_at >= 0:
            for line in text[ports_at + len("\n*PORTS"):first_net].splitlines():
                words = line.split()
                if not words:
                    continue
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise StitchError(f"{path}: cannot read port line {line!r}")
                self.ports[self.resolve(words[0])] = words[1]

        # Cut the nets, each up to its *END
        for block in text[first_net:].split("\n*D_NET ")[1:]:
            head, _, body = block.partition("\n")
            words = head.split()
            if len(words) != 2:
                raise StitchError(f"{path}: cannot read the line {'*D_NET ' + head!r}")
            body = body.rstrip()
            if not body.endswith("*END"):
                raise StitchError(f"{path}: net {words[0]} does not end with *END, so the file is cut short or malformed")
            for keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                if "\n" + keyword in body:
                    raise StitchError(f"{path}: {keyword} after net {words[0]} is not supported")
            self.nets.append((words[0], words[1], body[:-len("*END")]))

    def resolve(self, token):
        """Name of a net or instance token, through the name map"""
        if token.startswith("*") and token[1:].isdigit():
            index = int(token[1:])
            if index not in self.names:
                raise StitchError(f"{self.path}: no name map entry for {token}")
            return self.names[index]
        return token


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_escape(name):
    return "".join(character if SPEF_PLAIN.match(character) else "\\" + character for character in name)


def total_sum(values):
    """Add SPEF values, single or triples"""
    parts = [value.split(":") for value in values]
    width = len(parts[0])
    if any(len(part) != width for part in parts):
        raise StitchError(f"cannot add the totals {values}: single values and triples mixed")
    return ":".join(f"{sum(float(part[index]) for part in parts):.9g}" for index in range(width))


# Netlist connections of the partition's instances

def module_text(path, module):
    text = Path(path).read_text(errors="replace")
    match = re.search(rf"(?m)^\s*module\s+{re.escape(module)}\b", text)
    if not match:
        raise StitchError(f"{path} has no module {module}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise StitchError(f"{path}: module {module} has no endmodule")
    return text[match.start():end]


def port_bits(path, module):
    """Bits of each port of the module, most significant first, and each port's direction"""
    text = module_text(path, module)
    bits, directions = {}, {}
    for direction, left, right, names in re.findall(
            r"(?m)^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if left:
                step = -1 if int(left) >= int(right) else 1
                bits[name] = [f"{name}[{bit}]" for bit in range(int(left), int(right) + step, step)]
            else:
                bits[name] = [name]
            directions[name] = {"input": "I", "output": "O", "inout": "B"}[direction]
    if not bits:
        raise StitchError(f"{path}: no port declarations in module {module}")
    return bits, directions


class Connections:
    """The nets on each pin of the partition's instances in the top's netlist"""

    def __init__(self, path, top, part, part_ports):
        self.path = path
        self.text = module_text(path, top)
        self.part_ports = part_ports
        self.vectors = None
        self.instances = {}
        for match in re.finditer(rf"(?m)^\s*{re.escape(part)}\s+(\\\S+|[\w$]+)\s*\(", self.text):
            name = match.group(1).lstrip("\\")
            self.instances[name] = self.read_instance(name, match.end() - 1)
        if not self.instances:
            raise StitchError(f"{path}: module {top} holds no instance of {part}")

    def read_instance(self, name, position):
        tokens = VERILOG_TOKEN.finditer(self.text, position)
        self.stream = (token.group(0) for token in tokens)
        self.pending = None
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise StitchError(f"{self.path}: instance {name} has a connection by position, not supported")
            port = self.next().lstrip("\\")
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if port not in self.part_ports:
                raise StitchError(f"{self.path}: instance {name} connects {port}, which the partition does not have")
            wanted = self.part_ports[port]
            if bits and len(bits) != len(wanted):
                raise StitchError(f"{self.path}: {name}.{port} has {len(bits)} bits connected for {len(wanted)}")
            for index, pin in enumerate(wanted):
                pins[pin] = bits[index] if bits else None
        self.expect(";")
        for port, wanted in self.part_ports.items():
            for pin in wanted:
                pins.setdefault(pin, None)
        return pins

    def next(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        try:
            return next(self.stream)
        except StopIteration:
            raise StitchError(f"{self.path}: instance text ends early")

    def peek(self):
        if self.pending is None:
            self.pending = self.next()
        return self.pending

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise StitchError(f"{self.path}: found {token!r} where {wanted!r} belongs in an instance of the partition")

    def expression(self):
        token = self.next()
        if token == "{":
            if self.peek().isdigit():
                count = int(self.next())
                self.expect("{")
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.next()
                bits += self.expression()
            self.expect("}")
            return bits
        if "'" in token:
            return self.constant(token)
        escaped = token.startswith("\\")
        name = token[1:] if escaped else token
        if not (escaped or re.match(r"[A-Za-z_]", name)):
            raise StitchError(f"{self.path}: cannot read {token!r} in a connection of the partition")
        if self.peek() == "[":
            self.next()
            left = int(self.next())
            right = left
            if self.peek() == ":":
                self.next()
                right = int(self.next())
            self.expect("]")
            step = -1 if left >= right else 1
            return [("net", escaped, name, bit) for bit in range(left, right + step, step)]
        vector = self.vector(name)
        if vector:
            left, right = vector
            step = -1 if left >= right else 1
            return [("net", escaped, name, bit) for bit in range(left, right + step, step)]
        return [("net", escaped, name, None)]

    def constant(self, token):
        size, _, value = token.partition("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if any(character in "xXzZ?" for character in digits):
            width = int(size) if size else len(digits) * {2: 1, 8: 3, 16: 4}.get(base, 1)
            return [("const", "x")] * width
        number = int(digits, base)
        width = int(size) if size else max(1, number.bit_length())
        return [("const", str((number >> bit) & 1)) for bit in range(width - 1, -1, -1)]

    def vector(self, name):
        if self.vectors is None:
            self.vectors = {}
            for left, right, names in re.findall(
                    r"(?m)^\s*(?:wire|input|output|inout|tri)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", self.text):
                for declared in names.split(","):
                    self.vectors[declared.strip().lstrip("\\")] = (int(left), int(right))
        return self.vectors.get(name)


def net_spef_name(bit):
    _, escaped, name, index = bit
    base = spef_escape(name) if escaped else name
    return base if index is None else f"{base}[{index}]"


# Stitching

def stitch(top_path, part_path, top_netlist, part_netlist, out_path, top_module="tracker_top",
           part_module="tracker_part", report=print):
    """Write one flat SPEF of the top with every instance of the partition, and give the counts"""
    started = time.time()
    Path(out_path).unlink(missing_ok=True)
    report(f"reading {top_path} and {part_path}")
    top = Spef(top_path)
    part = Spef(part_path)
    if top.header.get("*DESIGN", "").strip('"') != top_module:
        raise StitchError(f"{top_path} is the SPEF of {top.header.get('*DESIGN')}, not {top_module}")
    if part.header.get("*DESIGN", "").strip('"') != part_module:
        raise StitchError(f"{part_path} is the SPEF of {part.header.get('*DESIGN')}, not {part_module}")

    # Check that both files speak the same units and syntax
    for keyword in UNITS + SYNTAX + ("*DESIGN_FLOW",):
        top_value = " ".join(top.header.get(keyword, "").upper().split())
        part_value = " ".join(part.header.get(keyword, "").upper().split())
        if top_value != part_value:
            raise StitchError(f"{keyword} differs: {top_value!r} in the top, {part_value!r} in the partition")
    divider, delimiter = top.divider, top.delimiter

    # Find the instances and their connections
    bits, directions = port_bits(part_netlist, part_module)
    connections = Connections(top_netlist, top_module, part_module, bits)
    instances = sorted(connections.instances)
    report(f"instances of {part_module}: {', '.join(instances)}")
    pin_direction = {pin: directions[port] for port, pins in bits.items() for pin in pins}
    spef_pins = {unescape(pin): pin for pin in part.ports}
    for pin, direction in pin_direction.items():
        if pin not in spef_pins:
            raise StitchError(f"port {pin} of the netlist is not among the partition SPEF's ports")
        if part.ports[spef_pins[pin]] != direction:
            raise StitchError(f"port {pin} is {direction} in the netlist and {part.ports[spef_pins[pin]]} in the SPEF")
    if len(spef_pins) != len(pin_direction):
        extra = sorted(set(spef_pins) - set(pin_direction))
        raise StitchError(f"the partition SPEF has {len(extra)} ports that the netlist lacks, first {extra[0]}")

    # Find the partition's port nets
    part_nets = {}
    port_net = {}
    for token, total, body in part.nets:
        if "\n*P " not in "\n" + body:
            continue
        ports = [line.split()[1] for line in body.splitlines() if line.startswith("*P ")]
        if len(ports) != 1:
            raise StitchError(f"{part_path}: net {part.resolve(token)} connects {len(ports)} ports, not supported")
        port = part.resolve(ports[0])
        if port in port_net:
            raise StitchError(f"{part_path}: port {port} is on two nets")
        port_net[port] = token
        part_nets[token] = (total, body, highest_id(token, body))

    # Find each partition pin on the top's nets
    instance_token = {}
    reverse = {}
    for index, name in top.names.items():
        reverse.setdefault(unescape(name), index)
    for instance in instances:
        index = reverse.get(instance)
        instance_token[f"*{index}" if index is not None else spef_escape(instance)] = instance
    instance_alternation = "|".join(re.escape(token) for token in instance_token)
    hierarchical_pin = re.compile(rf"(?m)^\*I ({instance_alternation}){re.escape(delimiter)}(\S+) (\S)")
    any_pin = re.compile(rf"(?:^|\s)(?:{instance_alternation}){re.escape(delimiter)}")
    top_net_of = {}
    top_nets = {}
    for token, total, body in top.nets:
        found = hierarchical_pin.findall(body)
        if not found:
            continue
        top_nets[token] = [(instance_token[inst], part.resolve(pin) if pin.startswith("*") else pin, direction)
                           for inst, pin, direction in found]
        for instance, pin, direction in top_nets[token]:
            if pin not in part.ports:
                raise StitchError(f"{top_path}: net {top.resolve(token)} reaches {instance}{delimiter}{pin}, "
                                  f"which is no port of the partition")
            if direction != part.ports[pin]:
                raise StitchError(f"{top_path}: {instance}{delimiter}{pin} is {direction} in the top and "
                                  f"{part.ports[pin]} in the partition")
            if (instance, pin) in top_net_of:
                raise StitchError(f"{top_path}: {instance}{delimiter}{pin} is on two nets")
            top_net_of[(instance, pin)] = token

    # Number the partition's names after the top's
    top_last = max(top.names, default=0)
    part_last = max(part.names, default=0)
    copy_base = {instance: top_last + number * part_last for number, instance in enumerate(instances)}

    # Plan each boundary net: its join node and the numbers of the partition's nodes on it
    join, sub_nodes, merged = {}, {}, set()
    kinds = ("joined", "no top wire", "open", "tied", "no partition net")
    counts = {kind: 0 for kind in kinds}
    counts.update({f"joined {direction}": 0 for direction in "IOB"})
    examples = {kind: [] for kind in kinds}
    extra_nets = []
    top_tokens = {token for token, _, _ in top.nets}
    next_id = {token: highest_id(token, body) for token, _, body in top.nets if token in top_nets}
    for instance in instances:
        for pin in part.ports:
            plain = unescape(pin)
            label = f"{instance}{divider}{plain}"
            bit = connections.instances[instance][plain]
            net_token = port_net.get(pin)
            token = top_net_of.get((instance, pin))
            netlist_name = net_spef_name(bit) if bit and bit[0] == "net" else None
            if token is not None:
                kind = "joined"
                if unescape(netlist_name or "") != unescape(top.resolve(token)):
                    raise StitchError(f"{label} is on {top.resolve(token)} in the top SPEF and on {netlist_name} "
                                      f"in the top netlist")
            elif bit is None:
                kind = "open"
            elif bit[0] == "const":
                kind = "tied"
            else:
                # A top net without a wire has a name map entry at most
                kind = "no top wire"
                index = reverse.get(unescape(netlist_name))
                token = f"*{index}" if index is not None else netlist_name
                if token in top_tokens and token not in top_nets:
                    raise StitchError(f"{label} is on {unescape(netlist_name)} in the top netlist, whose net in the "
                                      f"top SPEF does not reach it")
                if token not in next_id:
                    next_id[token] = 0
                    extra_nets.append(token)
                    top_nets[token] = []
                top_nets[token].append((instance, pin, part.ports[pin]))
            counts[kind] += 1
            if kind == "joined":
                counts[f"joined {part.ports[pin]}"] += 1
            examples[kind].append(label if kind != "no top wire" else f"{label} ({unescape(netlist_name)})")

            # Keep an open or tied port's net inside the instance, with the port as an internal node
            if token is None:
                if net_token is not None:
                    own = copy_name(net_token, copy_base[instance], spef_escape(instance) + divider)
                    join[(instance, pin)] = f"{own}{delimiter}{part_nets[net_token][2] + 1}"
                continue

            join_id = next_id[token] + 1
            join[(instance, pin)] = f"{token}{delimiter}{join_id}"
            next_id[token] = join_id
            if net_token is None:
                counts["no partition net"] += 1
                examples["no partition net"].append(label)
                continue
            sub_nodes[(instance, net_token)] = (token, join_id + 1)
            merged.add((instance, net_token))
            next_id[token] = join_id + 1 + part_nets[net_token][2]

    report(f"  partition pins joined to the top's wire: {counts['joined']} (inputs {counts['joined I']}, "
           f"outputs {counts['joined O']}, bidirectional {counts['joined B']})")
    phrases = {"no top wire": "whose top net has no wire", "open": "left open at the top",
               "tied": "tied to a constant at the top", "no partition net": "without a net in the partition SPEF"}
    for kind in kinds[1:]:
        shown = f", first {', '.join(examples[kind][:2])}" if examples[kind] else ""
        report(f"  partition pins {phrases[kind]}: {counts[kind]}{shown}")

    mapper = {instance: PartitionNames(instance, copy_base[instance], part, sub_nodes, join, divider, delimiter)
              for instance in instances}
    top_mapper = TopNames(instance_token, part, join, delimiter)

    out_path = Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    temporary = out_path.with_name(out_path.name + ".partial")
    try:
        nets_written, grounded = write_flat(temporary, top, part, instances, copy_base, top_nets, extra_nets, merged,
                                            part_nets, port_net, mapper, top_mapper, any_pin, divider)
    except BaseException:
        temporary.unlink(missing_ok=True)
        raise
    temporary.replace(out_path)
    seconds = time.time() - started
    report(f"  coupling capacitors grounded at a partition pin of a boundary net: {grounded}")
    report(f"wrote {out_path}: {nets_written} nets, {len(instances)} copies, in {seconds:.1f} s")
    counts.update(nets=nets_written, seconds=seconds, instances=instances, grounded=grounded)
    return counts


def write_flat(path, top, part, instances, copy_base, top_nets, extra_nets, merged, part_nets, port_net, mapper,
               top_mapper, any_pin, divider):
    """Write the flat file, and give the count of nets and of grounded coupling capacitors"""
    nets_written = 0
    tally = {"grounded": 0}
    with open(path, "w", buffering=1 << 22) as stream:
        # Header and name map
        for keyword in HEADER:
            if keyword in top.header:
                stream.write(f"{keyword} {top.header[keyword]}\n")
        stream.write("\n*NAME_MAP\n")
        stream.write(top.map_text)
        for instance in instances:
            prefix = spef_escape(instance) + divider
            base = copy_base[instance]
            stream.write("".join(f"*{index + base} {prefix}{name}\n" for index, name in part.names.items()))
        stream.write("\n*PORTS\n")
        stream.write("".join(f"{name} {direction}\n" for name, direction in top.ports.items()))
        stream.write("\n")

        # Top nets, with the partition nets that they reach
        for token, total, body in top.nets:
            if token in top_nets:
                joined = [(mapper[instance], port_net.get(pin)) for instance, pin, _ in top_nets[token]]
                stream.write(merged_net(token, total, body, joined, top_mapper, part_nets, tally))
            elif any_pin.search(body):
                stream.write(f"*D_NET {token} {total}\n" + rewrite_lines(body, top_mapper.node) + "*END\n\n")
            else:
                stream.write(f"*D_NET {token} {total}\n{body}*END\n\n")
            nets_written += 1
        for token in extra_nets:
            joined = [(mapper[instance], port_net.get(pin)) for instance, pin, _ in top_nets[token]]
            stream.write(merged_net(token, None, "", joined, top_mapper, part_nets, tally))
            nets_written += 1

        # Partition nets of every copy
        for instance in instances:
            names = mapper[instance]
            for token, total, body in part.nets:
                if (instance, token) in merged:
                    continue
                if token in part_nets or PLAIN_NODE.search(body):
                    if token in part_nets:
                        body = "\n".join(line for line in body.splitlines() if not line.startswith("*P ")) + "\n"
                    stream.write(f"*D_NET {names.net(token)} {total}\n" + rewrite_lines(body, names.node) + "*END\n\n")
                else:
                    stream.write(f"*D_NET {names.net(token)} {total}\n" + INDEX.sub(names.index_match, body)
                                 + "*END\n\n")
                nets_written += 1
    return nets_written, tally["grounded"]


def highest_id(token, body):
    """Highest internal node number of the net"""
    numbers = re.findall(rf"(?:^|\s){re.escape(token)}:(\d+)(?!\S)", body)
    return max((int(number) for number in numbers), default=0)


def copy_name(token, base, prefix):
    """A partition name in the flat file: renumbered, or under the instance's path"""
    return f"*{int(token[1:]) + base}" if token.startswith("*") else prefix + token


class PartitionNames:
    """Names of one copy's nets and nodes in the flat file"""

    def __init__(self, instance, base, part, sub_nodes, join, divider, delimiter):
        self.base = base
        self.part = part
        self.prefix = spef_escape(instance) + divider
        self.delimiter = delimiter
        self.sub_nodes = {net_token: mapping for (owner, net_token), mapping in sub_nodes.items() if owner == instance}
        self.ports = {pin: node for (owner, pin), node in join.items() if owner == instance}

    def name(self, token):
        return copy_name(token, self.base, self.prefix)

    def net(self, token):
        mapping = self.sub_nodes.get(token)
        if mapping:
            return mapping[0]
        return self.name(token)

    def index_match(self, match):
        index = int(match.group(1))
        suffix = match.group(2)
        if suffix:
            mapping = self.sub_nodes.get(match.group(0)[:-len(suffix)])
            if mapping:
                return f"{mapping[0]}{self.delimiter}{mapping[1] + int(suffix[1:])}"
            return f"*{index + self.base}{suffix}"
        return f"*{index + self.base}"

    def node(self, token):
        at = token.rfind(self.delimiter)
        if at < 0:
            pin = self.part.resolve(token)
            if pin not in self.ports:
                raise StitchError(f"{self.part.path}: node {token} is no port of the partition")
            return self.ports[pin]
        head, tail = token[:at], token[at + 1:]
        if tail.isdigit():
            mapping = self.sub_nodes.get(head)
            if mapping:
                return f"{mapping[0]}{self.delimiter}{mapping[1] + int(tail)}"
        return f"{self.name(head)}{self.delimiter}{tail}"


class TopNames:
    """Names of the top's nodes in the flat file: each partition pin becomes its join node"""

    def __init__(self, instance_token, part, join, delimiter):
        self.instance_token = instance_token
        self.part = part
        self.join = join
        self.delimiter = delimiter

    def pin(self, token):
        at = token.rfind(self.delimiter)
        if at < 0:
            return None
        instance = self.instance_token.get(token[:at])
        if instance is None:
            return None
        pin = self.part.resolve(token[at + 1:]) if token[at + 1:].startswith("*") else token[at + 1:]
        return (instance, pin)

    def node(self, token):
        key = self.pin(token)
        if key is None:
            return token
        if key not in self.join:
            raise StitchError(f"top node {token} is a partition pin without a join node")
        return self.join[key]


def rewrite_lines(body, node):
    """Rename every node of a net's sections"""
    lines = []
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        first = words[0]
        if first in ("*CONN", "*CAP", "*RES"):
            lines.append(first)
        elif first == "*I":
            words[1] = node(words[1])
            lines.append(" ".join(words))
        elif first == "*P":
            lines.append(line)
        elif first.isdigit() and len(words) in (3, 4):
            lines.append(" ".join([first] + [node(word) for word in words[1:-1]] + [words[-1]]))
        else:
            raise StitchError(f"cannot read the net line {line!r}")
    return "\n".join(lines) + "\n"


def merged_net(token, total, body, joined, top_mapper, part_nets, tally):
    """One boundary net: the top's wire and each partition port net, joined at the partition pin"""
    connections, grounded, coupled, resistors = [], {}, [], []
    totals = [total] if total is not None else []

    def add(body_text, node, keep, inside):
        section = None
        for line in body_text.splitlines():
            words = line.split()
            if not words:
                continue
            first = words[0]
            if first in ("*CONN", "*CAP", "*RES"):
                section = first
            elif first == "*P":
                if keep(words[1], True):
                    connections.append(line)
            elif first == "*I":
                if keep(words[1], False):
                    words[1] = node(words[1])
                    connections.append(" ".join(words))
                    if inside is not None:
                        inside.add(words[1])
            elif section == "*CAP" and len(words) == 3:
                grounded.setdefault(node(words[1]), []).append(words[2])
            elif section == "*CAP" and len(words) == 4:
                ends = (node(words[1]), node(words[2]))
                # The timer keeps a coupling capacitor only at a node whose own net is the net being read, and
                # a pin inside an instance sits on the instance's net. Ground the capacitor at such a pin, as
                # the timer grounds every other coupling capacitor, so that it is not lost.
                pins = [end for end in ends if inside is not None and end in inside]
                if pins:
                    for pin in pins:
                        grounded.setdefault(pin, []).append(words[3])
                    tally["grounded"] += 1
                else:
                    coupled.append(f"{ends[0]} {ends[1]} {words[3]}")
            elif section == "*RES" and len(words) == 4:
                resistors.append(f"{node(words[1])} {node(words[2])} {words[3]}")
            else:
                raise StitchError(f"net {token}: cannot read the line {line!r}")

    if body:
        add(body, top_mapper.node, lambda name, is_port: is_port or top_mapper.pin(name) is None, None)
    for names, net_token in joined:
        if net_token is None:
            continue
        net_total, net_body, _ = part_nets[net_token]
        totals.append(net_total)
        add(net_body, names.node, lambda name, is_port: not is_port, set())

    lines = [f"*D_NET {token} {total_sum(totals)}", "*CONN", *connections, "*CAP"]
    number = 0
    for name, values in grounded.items():
        number += 1
        lines.append(f"{number} {name} {values[0] if len(values) == 1 else total_sum(values)}")
    for entry in coupled:
        number += 1
        lines.append(f"{number} {entry}")
    lines.append("*RES")
    lines += [f"{number} {entry}" for number, entry in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write one flat SPEF of the top with its partition's copies")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-module", default="tracker_top")
    parser.add_argument("--part-module", default="tracker_part")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        stitch(args.top_spef, args.part_spef, args.top_netlist, args.part_netlist, args.out, args.top_module,
               args.part_module)
    except StitchError as error:
        print(f"FAIL spef stitch: {error}")
        sys.exit(1)
    print(f"PASS spef stitch: {args.out}")


if __name__ == "__main__":
    main()
