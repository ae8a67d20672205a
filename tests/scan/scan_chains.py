#!/usr/bin/env python3
"""Scan chain tracer for a gate-level netlist."""

import collections
import re
import sys

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"scan_chains: cannot read the netlist at: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word" if SIMPLE_NAME.match(value) else "escaped"
            if kind == "escaped":
                value = "\\" + value
        result.append((kind, value))
    return result


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise SystemExit("scan_chains: the netlist ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SystemExit(f"scan_chains: expected {expected!r} but read {value!r} (token {self.index})")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Read a net reference: a name, a bit of a bus, a constant or a concatenation
    def expression(self):
        value = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return tuple(parts)
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                self.take()
                index += ":" + self.take()
            self.take("]")
            value = f"{value}[{index}]"
        return value


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))
    instances = {}
    assigns = {}
    ports = {}
    while reader.peek() is not None and reader.peek() != "module":
        reader.take()
    reader.take("module")
    top = reader.take()
    reader.skip_statement()
    while reader.peek() != "endmodule":
        keyword = reader.take()
        if keyword in ("input", "output", "inout"):
            width = None
            if reader.peek() == "[":
                reader.take()
                high = int(reader.take())
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                width = (high, low)
            names = [reader.take()]
            while reader.peek() == ",":
                reader.take()
                names.append(reader.take())
            reader.take(";")
            for name in names:
                ports[name] = (keyword, width)
        elif keyword == "wire":
            reader.skip_statement()
        elif keyword == "assign":
            target = reader.expression()
            reader.take("=")
            source = reader.expression()
            reader.take(";")
            assigns[target] = source
        else:
            master = keyword
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression() if reader.peek() != ")" else None
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            instances[name] = (master, pins)
    return top, ports, instances, assigns


# Read the output pins of every cell model
def read_outputs(model_paths):
    outputs = collections.defaultdict(set)
    module = re.compile(r"^\s*module\s+(\w+)")
    declaration = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*[;,]?\s*$")
    for path in model_paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = module.match(line)
                if match:
                    current = match.group(1)
                    outputs[current] = set()
                    continue
                match = declaration.match(line)
                if match and current:
                    for name in match.group(1).split(","):
                        outputs[current].add(name.strip())
    return outputs


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: scan_chains.py NETLIST PARAMETERS REPORT MODEL...")
    netlist, parameters, report = sys.argv[1:4]
    outputs = read_outputs(sys.argv[4:])
    top, ports, instances, assigns = read_netlist(netlist)
    print(f"scan_chains: read {len(instances)} instances of module {top}")

    # Index every net by its driving pin
    drivers = {}
    problems = []
    for name, (master, pins) in instances.items():
        for pin in outputs.get(master, ()):
            net = pins.get(pin)
            if isinstance(net, str):
                if net in drivers:
                    problems.append(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for target, source in assigns.items():
        drivers[target] = ("assign", source)
    missing = sorted({master for master, _ in instances.values() if master not in outputs})
    if missing:
        print("scan_chains: no model for " + ", ".join(missing))

    # Trace each chain back from its scan_out port to its scan_in port
    flops_seen = collections.Counter()
    lengths = []
    inversions = []
    lines = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = []
        inverted = 0
        cells = 0
        broken = None
        visited = set()
        while net != start:
            if not isinstance(net, str):
                broken = f"at an open or bus connection {net!r}"
                break
            if re.match(r"^\d*'", net):
                broken = f"at the constant {net}"
                break
            if net in visited:
                broken = f"in a loop through {net}"
                break
            visited.add(net)
            if net in drivers and drivers[net][0] == "assign":
                net = drivers[net][1]
                continue
            if net not in drivers:
                port = net.split("[")[0]
                what = f"input port {net}" if port in ports else f"net {net} without a driver"
                broken = f"at {what}"
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inverted ^= 1
                net = pins.get("SI")
            elif BUFFER.match(master) and pin == "Y":
                cells += 1
                net = pins.get("A")
            elif INVERTER.match(master) and pin == "Y":
                cells += 1
                inverted ^= 1
                net = pins.get("A")
            else:
                broken = f"at {name} ({master} pin {pin}) driving {net}"
                break
        flops.reverse()
        for name in flops:
            flops_seen[name] += 1
        lengths.append(len(flops))
        inversions.append(inverted)
        if broken:
            problems.append(f"chain {chain} does not reach {start}: broken {broken}, {len(flops)} flops after the break")
        head = flops[0] if flops else "-"
        tail = flops[-1] if flops else "-"
        lines.append(f"{chain:5d} {len(flops):7d} {cells:7d} {'yes' if inverted else 'no':>8}  {head}  {tail}")
        state = "broken" if broken else "traced"
        print(f"scan_chains: chain {chain}: {len(flops)} flops, {cells} buffers and inverters, "
              f"{'inverting' if inverted else 'non-inverting'}, {state}")

    # Check that every scan flop sits on exactly one chain
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if flops_seen[name] == 0]
    repeated = [name for name, count in flops_seen.items() if count > 1]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")
    print(f"scan_chains: {len(scan_flops)} scan flops, {sum(lengths)} on chains")

    # Write the chain table and the testbench parameters
    with open(report, "w") as handle:
        handle.write(f"netlist {netlist}\n")
        handle.write("chain   flops   cells inverted  first flop  last flop\n")
        handle.write("\n".join(lines) + "\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
    with open(parameters, "w") as handle:
        handle.write("// Written by tests/scan/scan_chains.py from " + netlist + "\n")
        handle.write("localparam [32*16-1:0] CHAIN_LENGTH = {"
                     + ", ".join(f"32'd{length}" for length in reversed(lengths)) + "};\n")
        handle.write("localparam [15:0] CHAIN_INVERTED = 16'b"
                     + "".join(str(bit) for bit in reversed(inversions)) + ";\n")

    for problem in problems:
        print(f"scan_chains: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
