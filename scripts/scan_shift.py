#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
USAGE = "usage: scan_shift.py TOP INCLUDE NETLIST..."
SKIPPED = {"wire", "reg", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


# NETLIST READING
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


def expression(items, widths):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("{", "}", ","):
            position += 1
            continue
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", item):
            bits.extend("1'b" + value for value in item.split("'")[1][1:].replace("_", ""))
            position += 1
            continue
        if re.fullmatch(r"\d+'.*", item):
            raise NetlistError(f"constant {item} is not in binary")
        net = name(item)
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            select = "".join(items[position + 2:close])
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{net}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{net}[{int(select)}]")
            position = close + 1
            continue
        if net in widths:
            high, low = widths[net]
            step = -1 if high >= low else 1
            bits.extend(f"{net}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(net)
        position += 1
    return bits


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.ports = {}       # bit name -> direction
        self.port_order = {}  # port name -> bits, most significant first
        self.instances = []   # (cell, instance, {pin: [bits]})
        self.aliases = []     # (left bits, right bits)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            module = Module(name(items[position + 1]))
            end = items.index("endmodule", position)
            body = items[position:end]
            position = end + 1
            statements = []
            current = []
            for item in body:
                if item == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(item)
            widths = {}
            for statement in statements[1:]:
                if statement and statement[0] in ("input", "output", "inout"):
                    rest = [item for item in statement[1:] if item not in ("wire", "logic", "reg")]
                    span = None
                    if rest and rest[0] == "[":
                        close = rest.index("]")
                        high, low = (int(value) for value in "".join(rest[1:close]).split(":"))
                        span = (high, low)
                        rest = rest[close + 1:]
                    for port in [name(item) for item in rest if item != ","]:
                        if span:
                            widths[port] = span
                        bits = expression([port], widths)
                        module.port_order[port] = bits
                        for bit in bits:
                            module.ports[bit] = statement[0]
                elif statement and statement[0] == "wire":
                    rest = statement[1:]
                    if rest and rest[0] == "[":
                        close = rest.index("]")
                        high, low = (int(value) for value in "".join(rest[1:close]).split(":"))
                        for net in [name(item) for item in rest[close + 1:] if item != ","]:
                            widths[net] = (high, low)
            for statement in statements[1:]:
                if not statement or statement[0] in ("input", "output", "inout") or statement[0] in SKIPPED:
                    continue
                if statement[0] == "assign":
                    equals = statement.index("=")
                    module.aliases.append((expression(statement[1:equals], widths),
                                           expression(statement[equals + 1:], widths)))
                    continue
                if len(statement) < 3 or statement[2] != "(":
                    raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:8])}")
                cell, instance = name(statement[0]), name(statement[1])
                pins = {}
                inner = statement[3:-1]
                index = 0
                while index < len(inner):
                    if inner[index] == ".":
                        pin = name(inner[index + 1])
                        depth = 0
                        start = index + 3
                        stop = start
                        while stop < len(inner):
                            if inner[stop] == "(":
                                depth += 1
                            elif inner[stop] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            stop += 1
                        pins[pin] = expression(inner[start:stop], widths) if stop > start else []
                        index = stop + 1
                    else:
                        index += 1
                module.instances.append((cell, instance, pins))
            modules[module.name] = module
    return modules


# CHAIN TRACING
def cell_kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"SDF", base):
        return "scan"
    if re.match(r"D[HL]L", base):
        return "latch"
    return None


class Graph:
    def __init__(self, module, modules, chains):
        self.module = module
        self.chains = chains
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.outputs = {}
        for bit, direction in module.ports.items():
            if direction == "output":
                self.outputs.setdefault(self.find(bit), []).append(bit)
        self.scan_flops = set()
        for cell, instance, pins in module.instances:
            connections = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cell in modules:
                    names = modules[cell].port_order.get(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if not names or len(names) != len(bits):
                    raise NetlistError(f"{module.name}: {instance} connects {len(bits)} bits to {cell} pin {pin}")
                connections.update(zip(names, bits))
            for pin, bit in connections.items():
                self.loads.setdefault(self.find(bit), []).append((cell, instance, pin, connections))
            if cell_kind(cell) == "scan":
                self.scan_flops.add(instance)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def next_stage(self, net):
        """From a chain net, the next flop, block or output port, with the inversions before it."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            root = self.find(current)
            if root in seen:
                continue
            seen.add(root)
            for port in self.outputs.get(root, []):
                if re.fullmatch(r"scan_out\[\d+\]", port):
                    found.append(("port", port, parity, None))
            for cell, instance, pin, connections in self.loads.get(root, []):
                kind = cell_kind(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    queue.append((connections["Y"], parity ^ (kind == "inverter")))
                elif kind == "latch" and pin == "D":
                    queue.append((connections["Q"], parity))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", instance, parity, connections))
                elif cell in self.chains and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, parity, (cell, pin, connections)))
        return found

    def trace(self, start):
        length = 0
        parity = 0
        net = start
        flops = []
        while True:
            stages = self.next_stage(net)
            if len(stages) != 1:
                where = ", ".join(stage[1] for stage in stages) or "nothing"
                raise NetlistError(f"{self.module.name}: after {net} the chain goes to {where}")
            kind, name, inversions, detail = stages[0]
            parity ^= inversions
            if kind == "port":
                return length, parity, name, flops
            flops.append(name)
            if kind == "flop":
                length += 1
                if "QN" in detail:
                    parity ^= 1
                    net = detail["QN"]
                else:
                    net = detail["Q"]
                continue
            cell, pin, connections = detail
            inner_length, inner_parity, inner_end = self.chains[cell][pin]
            length += inner_length
            parity ^= inner_parity
            net = connections[inner_end]


def chains_of(module_name, modules, known):
    module = modules[module_name]
    for cell, _, _ in module.instances:
        if cell in modules and cell not in known:
            known[cell] = chains_of(cell, modules, known)
    graph = Graph(module, modules, known)
    inputs = [bit for bit in module.ports if re.fullmatch(r"scan_in\[\d+\]", bit)]
    inputs.sort(key=lambda bit: int(bit[8:-1]))
    if not inputs:
        raise NetlistError(f"{module_name} has no scan_in port")
    result = {}
    stitched = set()
    for bit in inputs:
        length, parity, end, flops = graph.trace(bit)
        result[bit] = (length, parity, end)
        stitched.update(flops)
    loose = graph.scan_flops - stitched
    if loose:
        sample = ", ".join(sorted(loose)[:5])
        raise NetlistError(f"{module_name}: {len(loose)} scan flops on no chain, such as {sample}")
    return result


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    top, output, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        modules = read_modules(paths)
        if top not in modules:
            raise NetlistError(f"no module {top} in {', '.join(paths)}")
        chains = chains_of(top, modules, {})
    except (NetlistError, KeyError, ValueError, IndexError) as error:
        print(f"scan chains: FAIL {error}")
        sys.exit(1)

    failed = False
    rows = []
    for index in range(len(chains)):
        length, parity, end = chains[f"scan_in[{index}]"]
        rows.append((length, parity))
        note = ""
        if end != f"scan_out[{index}]":
            note = f"  FAIL ends at {end}"
            failed = True
        if length == 0:
            note = "  FAIL no flop"
            failed = True
        print(f"chain {index:3d}  length {length:6d}  {'inverting' if parity else 'in phase'}{note}")

    with open(output, "w") as handle:
        handle.write(f"// Scan chains of {top}, traced from its netlist by scripts/scan_shift.py.\n")
        handle.write(f"localparam int CHAINS = {len(rows)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[0]) for row in rows) + "};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
    print(f"scan chains: {'FAIL' if failed else 'traced'} {len(rows)} chains of {top}, "
          f"{min(row[0] for row in rows)} to {max(row[0] for row in rows)} flops")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
