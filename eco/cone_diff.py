#!/usr/bin/env python3
"""Registers and logic cones that differ between two syntheses."""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
CELL_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs, self.outputs = set(), set()
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                port = PORT.match(line)
                if port:
                    direction, high, low, name = port.groups()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                    continue
                start = CELL_START.match(line)
                if not start or start.group(1) in ("module", "input", "output", "wire"):
                    continue
                pins = {}
                for pin_line in lines:
                    if pin_line.strip() == ");":
                        break
                    pin = PIN.match(pin_line)
                    if pin:
                        nets = [net.lstrip("\\") for net in NET.findall(pin.group(2))]
                        pins[pin.group(1)] = list(reversed(nets))
                self.cells[start.group(2).lstrip("\\")] = (start.group(1), pins)

        # Drivers and loads of each net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))
        self.registers = {n for n, (k, _) in self.cells.items() if k.startswith(("DFF", "SDF"))}

    def is_logic(self, name):
        return not SEQUENTIAL.match(self.cells[name][0])

    def inputs_of(self, name):
        return [(p, n) for p, nets in self.cells[name][1].items() if p not in OUTPUT_PINS for n in nets]

    def outputs_of(self, name):
        return [(p, n) for p, nets in self.cells[name][1].items() if p in OUTPUT_PINS for n in nets]


def walk(root, memo, children, combine):
    # Depth-first without recursion, since buffer chains can be long
    stack = [root]
    while stack:
        node = stack[-1]
        if node in memo:
            stack.pop()
            continue
        missing = [child for child in children(node) if child not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[node] = combine(node)
        stack.pop()
    return memo[root]


class Structure:
    """Numbers cones by structure, with the numbers shared by both netlists."""

    def __init__(self):
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def fanin(self, netlist):
        memo = {}

        def children(net):
            if net in netlist.inputs or net not in netlist.driver or "'" in net:
                return []
            name = netlist.driver[net][0]
            return [n for _, n in netlist.inputs_of(name)] if netlist.is_logic(name) else []

        def combine(net):
            if "'" in net:
                return self.number(("const", net))
            if net in netlist.inputs or net not in netlist.driver:
                return self.number(("input", net))
            name, pin, bit = netlist.driver[net]
            if not netlist.is_logic(name):
                return self.number(("register", name, pin, bit))
            kind = netlist.cells[name][0]
            return self.number((kind, pin) + tuple(sorted((p, memo[n]) for p, n in netlist.inputs_of(name))))

        return lambda net: walk(net, memo, children, combine)

    def fanout(self, netlist):
        memo = {}

        def children(net):
            return [n for name, _, _ in netlist.loads.get(net, []) if netlist.is_logic(name)
                    for _, n in netlist.outputs_of(name)]

        def combine(net):
            uses = []
            if net in netlist.outputs:
                uses.append(("port", net))
            for name, pin, bit in netlist.loads.get(net, []):
                if netlist.is_logic(name):
                    kind = netlist.cells[name][0]
                    uses.append((kind, pin) + tuple(sorted((p, memo[n]) for p, n in netlist.outputs_of(name))))
                elif pin not in CLOCK_PINS:
                    uses.append(("endpoint", name, pin, bit))
            return self.number(tuple(sorted(uses)))

        return lambda net: walk(net, memo, children, combine)


def group(name):
    return re.sub(r"\[\d+\]_reg$|_reg$|\[\d+\]$", "", name)


def endpoints(netlist, fanin):
    points = {}
    for name, (kind, pins) in netlist.cells.items():
        if netlist.is_logic(name):
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for bit, net in enumerate(nets):
                points[(name, pin, bit)] = fanin(net)
    for port in netlist.outputs:
        points[(port, "port", 0)] = fanin(port)
    return points


def cell_keys(netlist, fanin, fanout):
    # A logic cell is known by its type with either its inputs' or its outputs' cone
    keys = {}
    for name in netlist.cells:
        if netlist.is_logic(name):
            kind = netlist.cells[name][0]
            outputs = [n for _, n in netlist.outputs_of(name)]
            keys[name] = ((kind, tuple(fanin(n) for n in outputs)), (kind, tuple(fanout(n) for n in outputs)))
    return keys


def unmatched(keys, other_keys):
    other_fanin = {k[0] for k in other_keys.values()}
    other_fanout = {k[1] for k in other_keys.values()}
    return [name for name, (by_fanin, by_fanout) in keys.items()
            if by_fanin not in other_fanin and by_fanout not in other_fanout]


def main():
    base_path, eco_path = sys.argv[1], sys.argv[2]
    structure = Structure()
    print(f"cone_diff: reading {base_path}")
    base = Netlist(base_path)
    print(f"cone_diff: reading {eco_path}")
    eco = Netlist(eco_path)

    # Compare the cone of every register, macro and output pin
    print("cone_diff: numbering cones")
    base_fanin, eco_fanin = structure.fanin(base), structure.fanin(eco)
    base_points, eco_points = endpoints(base, base_fanin), endpoints(eco, eco_fanin)
    changed = collections.defaultdict(list)
    for key in sorted(set(base_points) & set(eco_points)):
        if base_points[key] != eco_points[key]:
            changed[group(key[0])].append(key)

    # Find logic cells that match in neither direction
    print("cone_diff: matching cells")
    base_keys = cell_keys(base, base_fanin, structure.fanout(base))
    eco_keys = cell_keys(eco, eco_fanin, structure.fanout(eco))
    added_cells = unmatched(eco_keys, base_keys)
    removed_cells = unmatched(base_keys, eco_keys)

    print("\nRegisters added")
    for name in sorted(eco.registers - base.registers):
        print(f"  {name}")
    print("\nRegisters removed")
    for name in sorted(base.registers - eco.registers):
        print(f"  {name}")
    print("\nCones that differ")
    for name, points in sorted(changed.items()):
        pins = sorted({pin for _, pin, _ in points})
        print(f"  {name:40s} {len(points):4d} bits  {' '.join(pins)}")
    print("\nLogic cells added, by type")
    for kind, count in collections.Counter(eco.cells[n][0] for n in added_cells).most_common():
        print(f"  {kind:28s} {count}")

    print("\nSummary")
    print(f"  endpoints compared     {len(set(base_points) & set(eco_points))}")
    print(f"  endpoints that differ  {sum(len(p) for p in changed.values())}")
    print(f"  registers added        {len(eco.registers - base.registers)}")
    print(f"  registers removed      {len(base.registers - eco.registers)}")
    print(f"  logic cells added      {len(added_cells)}")
    print(f"  logic cells removed    {len(removed_cells)}")
    print(f"  logic cells            {len(base_keys)} base, {len(eco_keys)} ECO")


if __name__ == "__main__":
    main()
