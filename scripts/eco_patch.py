#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto a routed layout's netlist.

usage: eco_patch.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST TOP PATCH_TCL REPORT LIBERTY...
"""

import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    position = 0

    def expression(at):
        # One net bit or a constant, a bus, or a concatenation: a list of bits, most significant first.
        if words[at] == "{":
            bits = []
            at += 1
            while words[at] != "}":
                part, at = expression(at)
                bits.extend(part)
                if words[at] == ",":
                    at += 1
            return bits, at + 1
        word = words[at]
        if re.match(r"\d+'", word):
            width = int(word.split("'")[0])
            value = word.split("'")[1][1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[word.split("'")[1][0].lower()]
            number = int(value, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], at + 1
        name = name_of(word)
        at += 1
        if at < len(words) and words[at] == "[":
            index = words[at + 1]
            if words[at + 2] == ":":
                high, low = int(index), int(words[at + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at + 5
            return [f"{name}[{index}]"], at + 3
        return [name], at

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(name_of(words[position + 1]))
        modules[module.name] = module
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire", "reg"):
                position += 1
                bus = None
                if words[position] == "[":
                    bus = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = name_of(words[position])
                    if bus:
                        module.ranges[name] = bus
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    position += 1
                    if words[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
            elif word == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                master = name_of(word)
                position += 1
                if words[position] == "#":
                    raise SystemExit(f"eco: parameters on {master} in {path}")
                instance = name_of(words[position])
                position += 2
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    pin = name_of(words[position + 1])
                    if words[position + 3] == ")":
                        bits, position = [], position + 4
                    else:
                        bits, position = expression(position + 3)
                        position += 1
                    pins[pin] = bits
                position += 2
                module.instances.append((master, instance, pins))
        position += 1
    return modules


def expand_bus(module, bits):
    if len(bits) == 1 and bits[0] in module.ranges:
        high, low = module.ranges[bits[0]]
        step = -1 if high >= low else 1
        return [f"{bits[0]}[{bit}]" for bit in range(high, low + step, step)]
    return bits


# LIBERTY
def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|clock_gating_integrated_cell)\s*[\(:]", line):
                    sequential.add(cell)
    return directions, sequential, functions


# DESIGN GRAPH
class Design:
    def __init__(self, modules, top, liberty):
        self.module = modules[top]
        directions, self.sequential, self.functions = liberty
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        for left, right in self.module.assigns:
            alias[left] = right
        self.alias = alias
        for port, direction in self.module.directions.items():
            for bit in expand_bus(self.module, [port]):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for master, instance, pins in self.module.instances:
            if master in modules:
                pin_directions = modules[master].directions
                kind = "module"
            elif master in directions:
                pin_directions = directions[master]
                kind = "sequential" if master in self.sequential else "combinational"
                if master.startswith(("fakeram", "dfea_part")):
                    kind = "macro"
            else:
                raise SystemExit(f"eco: no pin directions for {master} ({instance})")
            connections = {}
            for pin, bits in pins.items():
                base = pin
                if base not in pin_directions:
                    raise SystemExit(f"eco: {master} has no pin {pin}")
                if master in modules:
                    bits = expand_bus(modules[master], bits) if False else bits
                width = len(bits)
                for offset, bit in enumerate(bits):
                    name = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    bit = self.resolve(bit)
                    connections[name] = (pin_directions[base], bit)
                    if pin_directions[base] == "output":
                        self.driver[bit] = (instance, name)
                    else:
                        self.loads[bit].append((instance, name))
            self.cells[instance] = (master, kind, connections)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit


def register_name(instance):
    return instance.split("$")[0]


def clock_pin(master):
    return "CLK"


# CONE VALUES
# Both netlists are simulated on the same random values of register outputs,
# ports and macro pins, many patterns at once in the bits of an integer. The
# patterns come in segments in which a leaf is 1 with probability 1/2, 1/4,
# 3/4 and so on down to 1/32 and up to 31/32, so that wide AND and OR terms
# (a state decode, all partitions done) also take both values. An endpoint
# whose values differ has a new next-state function. The final equivalence
# check proves the result, so a change that no pattern shows is caught there.
SEGMENT = 1024
BIASES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (4, "and"), (4, "or"), (5, "and"), (5, "or")]
PATTERNS = SEGMENT * len(BIASES)
MASK = (1 << PATTERNS) - 1


def liberty_expression(text):
    text = text.replace("&", "*").replace("|", "+")
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^()]", text)
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        word = take()
        if word == "!":
            value = f"(MASK ^ {primary()})"
        elif word == "(":
            value = disjunction()
            take()
        elif word in ("0", "1"):
            value = "0" if word == "0" else "MASK"
        else:
            value = f"values['{word}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value} | {exclusive()})"
        return value

    return compile(disjunction(), text, "eval")


def random_value(text):
    def uniform(index):
        digest = b""
        seed = f"{text} {index}".encode()
        while len(digest) * 8 < SEGMENT:
            seed = hashlib.sha256(seed).digest()
            digest += seed
        return int.from_bytes(digest[:SEGMENT // 8], "little")

    value = 0
    for position, (count, operator) in enumerate(BIASES):
        segment = uniform(f"{position} 0")
        for index in range(1, count):
            if operator == "and":
                segment &= uniform(f"{position} {index}")
            else:
                segment |= uniform(f"{position} {index}")
        value |= segment << (position * SEGMENT)
    return value


def signatures(design):
    memo = {}
    compiled = {}

    def net(bit):
        if bit in memo:
            return memo[bit]
        if bit.startswith("1'b"):
            value = MASK if bit.endswith("1") else 0
        elif bit not in design.driver:
            value = random_value(f"undriven {bit}")
        else:
            source = design.driver[bit]
            if source[0] == "port":
                value = random_value(f"port {source[1]}")
            else:
                instance, pin = source
                master, kind, connections = design.cells[instance]
                if kind == "sequential":
                    state = random_value(f"register {register_name(instance)}")
                    function = design.functions.get(master, {}).get(pin, "IQ")
                    value = state if function.strip() in ("IQ", "Q") else MASK ^ state
                elif kind in ("macro", "module"):
                    value = random_value(f"instance {instance} {pin}")
                else:
                    key = (master, pin)
                    if key not in compiled:
                        text = design.functions.get(master, {}).get(pin)
                        if text is None:
                            raise SystemExit(f"eco: no function for {master}/{pin}")
                        compiled[key] = liberty_expression(text)
                    memo[bit] = 0
                    inputs = {name: net(value[1]) for name, value in connections.items() if value[0] != "output"}
                    value = eval(compiled[key], {"MASK": MASK}, {"values": inputs})
        memo[bit] = value
        return value

    return net


# CONE SUPPORT
# The register outputs, ports and macro pins that a cone reads. An endpoint
# whose support differs between the netlists has changed, whatever the random
# patterns showed: a new input may matter only under a condition that no
# pattern met (the top's any-fail bit reads 40 flags in place of 8).
def supports(design):
    memo = {}

    def net(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit.startswith("1'b") or bit not in design.driver:
            leaves = frozenset()
        else:
            source = design.driver[bit]
            if source[0] == "port":
                leaves = frozenset([f"port {source[1]}"])
            else:
                instance, pin = source
                master, kind, connections = design.cells[instance]
                if kind == "sequential":
                    leaves = frozenset([f"register {register_name(instance)}"])
                elif kind in ("macro", "module"):
                    leaves = frozenset([f"instance {instance} {pin}"])
                else:
                    leaves = frozenset()
                    for name, value in connections.items():
                        if value[0] != "output":
                            leaves = leaves | net(value[1])
        memo[bit] = leaves
        return leaves

    return net


def endpoints(design):
    points = {}
    for instance, (master, kind, connections) in design.cells.items():
        if kind == "combinational":
            continue
        for pin, (direction, bit) in connections.items():
            if direction == "output":
                continue
            if kind == "sequential":
                if pin == clock_pin(master):
                    continue
                points[("register", register_name(instance), pin)] = bit
            else:
                points[("instance", instance, pin)] = bit
    for port, direction in design.module.directions.items():
        if direction == "output":
            for bit in expand_bus(design.module, [port]):
                points[("port", bit, "")] = design.resolve(bit)
    return points


def main():
    sys.setrecursionlimit(200000)
    old_path, new_path, layout_path, top, patch_path, report_path = sys.argv[1:7]
    liberty = read_liberty(sys.argv[7:])
    old = Design(parse_netlist(old_path), top, liberty)
    new = Design(parse_netlist(new_path), top, liberty)
    layout = Design(parse_netlist(layout_path), top, liberty)

    old_points = endpoints(old)
    new_points = endpoints(new)
    old_net = signatures(old)
    new_net = signatures(new)
    old_support = supports(old)
    new_support = supports(new)
    # The support is compared only inside the changed units (ECO_SCOPES),
    # because the two syntheses may read a redundant input differently in
    # units whose RTL did not change.
    scopes = os.environ.get("ECO_SCOPES", "").split()

    # A one-bit register that became bit 0 of a bus keeps its layout cell.
    old_registers = {register_name(name) for name, cell in old.cells.items() if cell[1] == "sequential"}

    def old_key(key):
        if key in old_points:
            return key
        if key[0] == "register" and key[1].endswith("[0]") and key[1][:-3] in old_registers:
            return ("register", key[1][:-3], key[2])
        return None

    changed = []
    added = []
    for key, bit in sorted(new_points.items()):
        previous = old_key(key)
        if previous is None:
            if key[0] != "register":
                raise SystemExit(f"eco: new endpoint {key} is not a register")
            added.append(key)
        elif new_net(bit) != old_net(old_points[previous]):
            changed.append((key, previous))
        elif any(key[1].startswith(scope) for scope in scopes) and new_support(bit) != old_support(old_points[previous]):
            changed.append((key, previous))
    kept = {old_key(key) for key in new_points}
    removed = sorted(key for key in old_points if key not in kept)

    # LAYOUT NAMES
    layout_registers = {}
    for name, cell in layout.cells.items():
        if cell[1] == "sequential":
            layout_registers[register_name(name)] = name

    def layout_register(name):
        if name in layout_registers:
            return layout_registers[name]
        if name.endswith("[0]") and name[:-3] in layout_registers:
            return layout_registers[name[:-3]]
        return None

    new_registers = {}
    for key in added:
        instance = next(name for name, cell in new.cells.items()
                        if cell[1] == "sequential" and register_name(name) == key[1])
        new_registers[key[1]] = instance

    # NEW CONES
    # Every gate of the new netlist behind a changed or added endpoint, down to
    # the leaves, which map to the layout's nets.
    gates = {}
    leaves = {}

    def walk(bit):
        if bit in leaves or bit.startswith("1'b"):
            return
        source = new.driver.get(bit)
        if source is None:
            raise SystemExit(f"eco: new netlist net {bit} has no driver")
        if source[0] == "port":
            leaves[bit] = ("port", source[1])
            return
        instance, pin = source
        master, kind, connections = new.cells[instance]
        if kind == "sequential":
            name = register_name(instance)
            if name in new_registers:
                leaves[bit] = ("new", new_registers[name], pin)
            else:
                target = layout_register(name)
                if target is None:
                    raise SystemExit(f"eco: register {name} is in neither layout nor the added list")
                leaves[bit] = ("layout", target, pin)
            return
        if kind in ("macro", "module"):
            if instance not in layout.cells:
                raise SystemExit(f"eco: leaf {instance}/{pin} has no layout instance")
            leaves[bit] = ("layout", instance, pin)
            return
        if instance in gates:
            return
        gates[instance] = master
        for name, (direction, value) in connections.items():
            if direction != "output":
                walk(value)

    for key, _ in changed:
        walk(new_points[key])
    for key in added:
        walk(new_points[key])

    # Leaf nets in the layout. A port net goes through its port buffer, since
    # every port must meet a buffer before any logic.
    def layout_net(leaf):
        if leaf[0] == "port":
            bit = leaf[1]
            buffers = [load for load, pin in layout.loads.get(bit, []) if layout.cells[load][0].startswith("BUF")]
            if not buffers:
                raise SystemExit(f"eco: port {bit} has no buffer in the layout")
            buffer = layout.cells[sorted(buffers)[0]][2]
            return next(value[1] for value in buffer.values() if value[0] == "output")
        instance, pin = leaf[1], leaf[2]
        connections = layout.cells[instance][2]
        if pin not in connections:
            raise SystemExit(f"eco: layout cell {instance} has no pin {pin}")
        return connections[pin][1]

    # OLD CONES
    # The changed endpoints' D pins leave their old nets. A gate whose outputs
    # then drive nothing is removed, down the cone.
    detached = []
    for key, previous in changed:
        if key[0] == "register":
            instance = layout_register(previous[1])
            if instance is None:
                raise SystemExit(f"eco: no layout register for {previous[1]}")
            detached.append((instance, key[2]))
        elif key[0] == "instance":
            detached.append((key[1], key[2]))
        else:
            raise SystemExit(f"eco: output port {key[1]} changed; the patch does not handle ports")
    for key in removed:
        if key[0] != "register":
            raise SystemExit(f"eco: endpoint {key} removed")
    removed_registers = sorted({layout_register(key[1]) for key in removed if layout_register(key[1])})

    loads = {bit: set(items) for bit, items in layout.loads.items()}
    for instance, pin in detached:
        bit = layout.cells[instance][2][pin][1]
        loads[bit].discard((instance, pin))
    dead = set(removed_registers)
    for instance in removed_registers:
        for pin, (direction, bit) in layout.cells[instance][2].items():
            if direction != "output":
                loads.get(bit, set()).discard((instance, pin))
    work = [layout.cells[instance][2][pin][1] for instance, pin in detached]
    for instance in removed_registers:
        work.extend(bit for direction, bit in layout.cells[instance][2].values() if direction != "output")
    while work:
        bit = work.pop()
        source = layout.driver.get(bit)
        if not source or source[0] == "port":
            continue
        instance = source[0]
        master, kind, connections = layout.cells[instance]
        if kind != "combinational" or instance in dead:
            continue
        outputs = [value[1] for value in connections.values() if value[0] == "output"]
        if any(loads.get(output) for output in outputs) or any(output in layout.module.directions for output in outputs):
            continue
        dead.add(instance)
        for pin, (direction, value) in connections.items():
            if direction != "output":
                loads.get(value, set()).discard((instance, pin))
                work.append(value)

    # PATCH
    def tcl(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_net(name):
        if re.match(r"^[A-Za-z_][A-Za-z0-9_]*\[\d+\]$", name):
            return "{" + name + "}"
        return tcl(name)

    new_nets = {}
    counter = [0]

    def net_for(bit):
        if bit.startswith("1'b"):
            return ("tie", bit[-1])
        if bit in leaves:
            leaf = leaves[bit]
            if leaf[0] == "new":
                return ("new", bit)
            return ("layout", layout_net(leaf))
        return ("new", bit)

    lines = []
    gate_names = {}
    for instance, master in sorted(gates.items()):
        counter[0] += 1
        gate_names[instance] = f"eco_{counter[0]}"
    for instance in sorted(new_registers.values()):
        gate_names[instance] = instance

    for instance in sorted(dead):
        lines.append(f"eco_remove {tcl(instance)}")
    for instance, pin in detached:
        lines.append(f"eco_disconnect {tcl(instance)} {pin}")

    def connect(cell_name, pin, bit):
        kind, value = net_for(bit)
        if kind == "tie":
            lines.append(f"eco_tie {tcl(cell_name)} {pin} {value}")
        elif kind == "layout":
            lines.append(f"eco_connect {tcl(cell_name)} {pin} {tcl_net(value)}")
        else:
            if value not in new_nets:
                new_nets[value] = f"eco_net_{len(new_nets) + 1}"
                lines.append(f"eco_net {new_nets[value]}")
            lines.append(f"eco_connect {tcl(cell_name)} {pin} {new_nets[value]}")

    for instance, master in sorted(gates.items()):
        lines.append(f"eco_create {master} {gate_names[instance]}")
    for instance in sorted(new_registers.values()):
        lines.append(f"eco_create {new.cells[instance][0]} {tcl(instance)}")
    for instance in sorted(gate_names):
        master, kind, connections = new.cells[instance]
        for pin, (direction, bit) in sorted(connections.items()):
            if kind == "sequential" and pin == clock_pin(master):
                continue
            connect(gate_names[instance], pin, bit)
    for key, previous in changed:
        layout_cell = layout_register(previous[1]) if key[0] == "register" else key[1]
        connect(layout_cell, key[2], new_points[key])

    # New registers take the clock of a layout register on the same clock net of the new netlist.
    for instance in sorted(new_registers.values()):
        master, kind, connections = new.cells[instance]
        clock = connections[clock_pin(master)][1]
        peers = [layout_register(register_name(load)) for load, pin in new.loads[clock]
                 if new.cells[load][1] == "sequential" and layout_register(register_name(load))]
        prefix = instance.split(".")[0]
        peers = sorted(set(peer for peer in peers if peer.startswith(prefix + "."))) or sorted(set(peers))
        if not peers:
            raise SystemExit(f"eco: no layout register shares the clock of {instance}")
        lines.append(f"eco_clock {tcl(instance)} [list {' '.join(tcl(peer) for peer in peers)}]")

    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(report_path, "w") as handle:
        handle.write(f"endpoints changed {len(changed)}\n")
        for key, _ in changed:
            handle.write(f"changed {key[0]} {key[1]} {key[2]}\n")
        handle.write(f"endpoints added {len(added)}\n")
        for key in added:
            handle.write(f"added {key[0]} {key[1]} {key[2]}\n")
        handle.write(f"endpoints removed {len(removed)}\n")
        for key in removed:
            handle.write(f"removed {key[0]} {key[1]} {key[2]}\n")
        handle.write(f"gates new {len(gates)}\n")
        handle.write(f"registers new {len(new_registers)}\n")
        handle.write(f"cells removed {len(dead)}\n")
        for instance in sorted(dead):
            handle.write(f"remove {instance} {layout.cells[instance][0]}\n")
    print(f"eco: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed; "
          f"{len(gates)} gates and {len(new_registers)} registers new, {len(dead)} cells removed")


if __name__ == "__main__":
    main()
