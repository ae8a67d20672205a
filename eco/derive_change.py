#!/usr/bin/env python3
"""ECO netlist change on the base layout."""

import collections
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
FLOW_VT = os.environ.get("FLOW_VT", "L SL").split()
SYNTH_VT = os.environ.get("SYNTH_VT", "L").split()[0]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]
WIDTH = 256
MASK = (1 << WIDTH) - 1

# Query word fields of the issue unit's head entry (bit positions in the 64-bit word)
FIELDS = {"length": (4, 16), "start": (20, 16), "strlen": (36, 15), "base": (51, 10), "half": (61, 1), "op": (62, 2)}

def log(text):
    print(f"derive_change: {text}", flush=True)


# Cell library
def read_liberty():
    cells = {}
    paths = []
    for vt in FLOW_VT:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib.gz")
        paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n  cell \((\S+?)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2))
                function = re.search(r'\bfunction : "([^"]*)";', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = {"pins": pins, "sequential": bool(re.search(r"\bff \(", body))}
    return cells


def python_function(function):
    if function in ("0", "1"):
        return {"0": "0", "1": "MASK"}[function]
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


# Base netlist
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        header_end = text.find(";", text.find("module ")) + 1
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for match in instance.finditer(text, header_end):
            master, name, body = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin in connection.finditer(body):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [database_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
                elif value:
                    pins[pin.group(1)] = database_name(value)
            self.instances[database_name(name)] = (master, pins)

        # Drivers and loads of each net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.topological()

    def is_output(self, master, pin):
        if master not in self.cells:
            return pin.startswith("rd_out")
        return self.cells[master]["pins"].get(pin, (None,))[0] == "output"

    def is_cut(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return True
        return any(d == "output" and f is None for d, f in cell["pins"].values())

    def flops(self):
        return [name for name, (master, pins) in self.instances.items()
                if self.cells.get(master, {}).get("sequential") and "QN" in pins and "D" in pins]

    def topological(self):
        state = {}
        order = []
        for start in self.instances:
            if start in state or self.is_cut(start):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if self.is_output(master, pin) or net not in self.driver:
                        continue
                    source = self.driver[net][0]
                    if source not in state and not self.is_cut(source):
                        stack.append((source, False))
        return order

    def simulate(self, rng, fixed, bias=0):
        value = {}
        for net, kind in self.ports.items():
            if kind == "input":
                value[net] = random_word(rng, bias)
        for net, (name, _) in self.driver.items():
            if self.is_cut(name):
                value[net] = fixed.get(net, random_word(rng, bias))
        code = {}
        for name in self.order:
            master, pins = self.instances[name]
            inputs = {pin: value.get(net, 0) for pin, net in pins.items()}
            for pin, (direction, function) in self.cells[master]["pins"].items():
                if direction == "output" and pin in pins:
                    key = (master, pin)
                    if key not in code:
                        code[key] = compile(python_function(function), master, "eval")
                    value[pins[pin]] = eval(code[key], {"MASK": MASK}, {"v": inputs}) & MASK
        return value

    def cone(self, net):
        cells, cuts, stack = [], set(), [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or self.is_cut(self.driver[current][0]):
                cuts.add(current)
                continue
            name = self.driver[current][0]
            cells.append(name)
            master, pins = self.instances[name]
            stack += [n for p, n in pins.items() if not self.is_output(master, p)]
        return cells, cuts


# Database names escape the brackets of a Verilog escaped identifier
def database_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def random_word(rng, bias):
    word = rng.getrandbits(WIDTH)
    for _ in range(abs(bias)):
        word = word & rng.getrandbits(WIDTH) if bias > 0 else word | rng.getrandbits(WIDTH)
    return word


# Register correspondence by random simulation
# Synthesis keeps a second copy of some registers (the issue unit's read pointer feeds
# the head select from a copy without an RTL name). Registers are split into classes
# until every class has one next-state signature, starting from a single class.
def register_classes(netlist, rng):
    flops = netlist.flops()
    classes = {flop: 0 for flop in flops}
    count = 1
    for _ in range(60):
        state = {k: rng.getrandbits(WIDTH) for k in set(classes.values())}
        fixed = {netlist.instances[f][1]["QN"]: state[classes[f]] for f in flops}
        value = netlist.simulate(rng, fixed)
        keys = {}
        classes = {f: keys.setdefault((classes[f], value.get(netlist.instances[f][1]["D"], 0)), len(keys))
                   for f in flops}
        if len(keys) == count:
            break
        count = len(keys)
    return classes


def register(name):
    return database_name(f"\\u_issue.{name}_reg")


# Reference signals of the issue unit, from register values
def head_bits(netlist):
    bits = {}
    for index in range(64):
        names = [register(f"entry[{entry}][{index}]") for entry in (0, 1)]
        if all(name in netlist.instances for name in names):
            bits[index] = names
    return bits


def reference_values(netlist, value, entries):
    def state(name):
        return ~value[netlist.instances[name][1]["QN"]] & MASK

    pointer = state(register("read_pointer"))
    return {index: (pointer & state(one)) | (~pointer & state(zero) & MASK)
            for index, (zero, one) in entries.items()}


def find_signals(netlist, classes, wanted, rng):
    flops = netlist.flops()
    signatures = collections.defaultdict(list)
    references = collections.defaultdict(list)
    for bias in (0, 0, 2, -2, 3, -3):
        state = {k: random_word(rng, bias) for k in set(classes.values())}
        fixed = {netlist.instances[f][1]["QN"]: state[classes[f]] for f in flops}
        value = netlist.simulate(rng, fixed, bias)
        for net, word in value.items():
            signatures[net].append(word)
        for index, word in reference_values(netlist, value, wanted).items():
            references[index].append(word)
    by_signature = collections.defaultdict(list)
    for net, words in signatures.items():
        if all(w == 0 for w in words) or all(w == MASK for w in words):
            continue
        by_signature[tuple(words)].append(net)
    found = {}
    for index, words in references.items():
        candidates = [(net, False) for net in by_signature.get(tuple(words), [])]
        candidates += [(net, True) for net in by_signature.get(tuple(~w & MASK for w in words), [])]
        if candidates:
            found[index] = candidates
    return found


def depth(netlist):
    level = {}
    for name in netlist.order:
        master, pins = netlist.instances[name]
        inputs = [level.get(n, 0) for p, n in pins.items() if not netlist.is_output(master, p)]
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                level[net] = 1 + max(inputs, default=0)
    return level


# SAT proof of the chosen nets against the reference, with the register classes assumed
def prove(netlist, classes, wanted, chosen, folder):
    representative = {}
    for flop, key in sorted(classes.items()):
        representative.setdefault(key, netlist.instances[flop][1]["QN"])
    cut_map = {}
    cells = set()
    for index, (net, _) in chosen.items():
        cone_cells, cuts = netlist.cone(net)
        cells.update(cone_cells)
        for cut in cuts:
            source = netlist.driver.get(cut)
            if source and source[0] in classes:
                cut_map[cut] = representative[classes[source[0]]]
            else:
                cut_map[cut] = cut
    for zero, one in wanted.values():
        for name in (zero, one, register("read_pointer")):
            qn = netlist.instances[name][1]["QN"]
            cut_map.setdefault(qn, representative[classes[name]])
    names = {}

    def wire(net):
        net = cut_map.get(net, net)
        return names.setdefault(net, f"n{len(names)}")

    inputs = sorted({cut_map[c] for c in cut_map})
    lines = ["module check(" + ", ".join(wire(n) for n in inputs) + ", difference);"]
    lines += [f"  input {wire(n)};" for n in inputs]
    lines.append(f"  output [{len(chosen) - 1}:0] difference;")
    for name in sorted(cells):
        master, pins = netlist.instances[name]
        for net in pins.values():
            if net not in cut_map:
                names.setdefault(net, f"n{len(names)}")
    declared = set(wire(n) for n in inputs)
    for net in sorted(set(names.values()) - declared):
        lines.append(f"  wire {net};")
    for number, name in enumerate(sorted(cells)):
        master, pins = netlist.instances[name]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items())
        lines.append(f"  {master} g{number} ({connections});")

    def state(name):
        return f"~{wire(netlist.instances[name][1]['QN'])}"

    pointer = state(register("read_pointer"))
    for bit, (index, (net, inverted)) in enumerate(sorted(chosen.items())):
        zero, one = wanted[index]
        reference = f"({pointer} ? {state(one)} : {state(zero)})"
        lines.append(f"  assign difference[{bit}] = {'~' if inverted else ''}{wire(net)} ^ {reference};")
    lines.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    with open(f"{folder}/check.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    script = [f"read_liberty -ignore_miss_func {path}" for path in library_files()]
    script += ["read_verilog check.v", "hierarchy -top check", "flatten", "opt_clean"]
    for bit in range(len(chosen)):
        script.append(f"sat -prove difference[{bit}] 0")
    with open(f"{folder}/check.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "check.log", "check.ys"], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"derive_change: yosys stopped in the SAT check, see {folder}/check.log")

    # Read one verdict for each bit, in the order of the script
    with open(f"{folder}/check.log") as handle:
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", handle.read())
    if len(verdicts) != len(chosen):
        sys.exit(f"derive_change: {len(verdicts)} SAT verdicts for {len(chosen)} bits, see {folder}/check.log")
    indices = [index for index, _ in sorted(chosen.items())]
    return [index for index, verdict in zip(indices, verdicts) if "FAIL" in verdict]


def library_files(vts=None):
    paths = []
    for vt in vts.split() if vts else FLOW_VT:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib.gz")
    return paths


# Load pin of the net that leads to a pin through its own buffers
# The new logic goes ahead of such buffers, so that hold buffers on the way stay in the path.
def cut_point(netlist, instance, pin):
    net = netlist.instances[instance][1][pin]
    while net in netlist.driver and len(netlist.loads[net]) == 1:
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if not master.startswith("BUF") or "A" not in pins:
            break
        instance, pin, net = name, "A", pins["A"]
    return net, (instance, pin)


# Logic of the change in Verilog, with the base nets it reads and the pins it drives
# The selects and the muxes ahead of the moved pins are written as cells, one AO22 a bit,
# and each register gets its own pair of select drivers to keep their fanout low. So are
# the reselected head bits and the length adder's carry tree. The rest (clip check, the
# adder's rows and sums, empty check) is left to the mapper.
def change_module(netlist, signals, directory):
    ports, inputs, outputs, body, endpoints = [], {}, {}, [], []
    reference = []
    count = collections.Counter()

    def both(line):
        body.append(line)
        reference.append(line)

    def read(port, net, inverted=False):
        inputs[port] = net
        ports.append(f"input {port}")
        return f"~{port}" if inverted else port

    def state(port, name):
        return read(f"{port}_n", netlist.instances[name][1]["QN"], True)

    def cell(master, **pins):
        count[master] += 1
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        body.append(f"{master}_ASAP7_75t_{SYNTH_VT} {master.lower()}_{count[master]} ({connections});")

    def field(name):
        low, width = FIELDS[name]
        bits, reference_bits = [], []
        for index in range(low, low + width):
            port = f"{name}_{index - low}"
            if index in signals:
                net, inverted = signals[index]
                bits.append(read(port + ("_n" if inverted else ""), net, inverted))
                reference_bits.append(bits[-1])
            else:
                zero, one = [read(f"{port}_entry_{e}_n", netlist.instances[register(f"entry[{e}][{index}]")][1]["QN"])
                             for e in (0, 1)]
                body.append(f"wire {port};")
                cell("AOI22x1", A1="pointer", A2=one, B1="pointer_n", B2=zero, Y=port)
                bits.append(port)
                reference_bits.append(f"({pointer} ? ~{one} : ~{zero})")
        body.append(f"wire [{width - 1}:0] {name} = {{{', '.join(reversed(bits))}}};")
        reference.append(f"wire [{width - 1}:0] {name} = {{{', '.join(reversed(reference_bits))}}};")

    def moved(port, instance, pin):
        endpoints.append((instance, pin))
        net, load = cut_point(netlist, instance, pin)
        outputs[port] = load
        ports.append(f"output {port}")
        return read(f"{port}_base", net)

    # Clip check
    # Head bits without a base net are selected again from the entries' outputs (AOI22 on
    # QN), with the pointer in both polarities from cells of their own, so the load on the
    # register's output grows by two pins only.
    pointer = state("read_pointer", register("read_pointer"))
    if any(index not in signals for low, width in FIELDS.values() for index in range(low, low + width)):
        body.append("wire pointer, pointer_n;")
        cell("INVx3", A="read_pointer_n", Y="pointer")
        cell("BUFx4", A="read_pointer_n", Y="pointer_n")
    for name in FIELDS:
        field(name)
    lookup = state("lookup_pending", register("lookup_pending"))
    valid = " | ".join(state(f"entries_{i}", register(f"entries[{i}]")) for i in range(2))
    both("wire clip = (op == 2'd1) & (start[15] | (start == 16'd0));")
    both(f"wire clip_row = clip & ~{lookup};")
    both(f"wire valid = {valid};")
    both("wire clip_go = clip_row & valid;")

    # Clipped length and empty flag from the head entry
    # The old next state of length_1 comes through the stage's load enable, long after the head.
    adder(body, cell)
    reference.append("wire [16:0] clip_length = {1'b0, length} + {start[15], start} - 17'd1;")
    both("wire clip_empty = clip_length[16] | (clip_length[15:0] == 16'd0) | (strlen == 15'd0);")

    # Stage 1 registers
    clipped = {
        "target_1": ["1'b0"] * 4 + [f"base[{i}]" for i in range(10)] + ["1'b0"] * 2,
        "available_1": [f"strlen[{i}]" for i in range(15)] + ["1'b0"],
        "length_1": [f"clip_length[{i}]" for i in range(16)],
        "flags": ["clip_empty", "1'b0"],
    }
    for group, values in clipped.items():
        body.append(f"wire select_{group}, select_{group}_n;")
        cell("AND2x4", A="clip_row", B="valid", Y=f"select_{group}")
        cell("NAND2x2", A="clip_row", B="valid", Y=f"select_{group}_n")
        for bit, value in enumerate(values):
            if group == "flags":
                port = ["empty_1", "status_1_0"][bit]
                old = moved(port, register(["empty_1", "status_1[0]"][bit]), "D")
            else:
                port = f"{group}_{bit}"
                old = moved(port, register(f"{group}[{bit}]"), "D")
            reference.append(f"assign {port} = clip_go ? {value} : {old};")
            if value == "1'b0":
                cell("AND2x2", A=f"select_{group}_n", B=old, Y=port)
            else:
                body.append(f"wire {port}_clip = {value};")
                cell("AO22x1", A1=f"select_{group}", A2=f"{port}_clip", B1=f"select_{group}_n", B2=old, Y=port)

    # Directory macros, address and enable of each half
    # A clipped query reads from the string's base row unless the half is being written.
    # It reads the half it names when that half is ready (read_valid, and read_half, the
    # inverse of the ingest's fill_half). The half check is taken from those registers,
    # because the status logic settles late.
    ready = state("read_valid", database_name("\\u_ingest.read_valid_reg"))
    filling = state("fill_half", database_name("\\u_ingest.fill_half_reg"))
    for half, macro in sorted(directory.items()):
        write = read(f"write_{half}", netlist.instances[macro][1]["we_in"])
        body.append(f"wire address_select_{half} = clip_row & ~{write};")
        body.append(f"wire address_select_{half}_n = ~address_select_{half};")
        for bit in range(8):
            old = moved(f"address_{half}_{bit}", macro, f"addr_in[{bit}]")
            body.append(f"wire address_{half}_{bit}_clip = base[{bit + 2}];")
            reference.append(f"assign address_{half}_{bit} = clip_row & ~{write} ? base[{bit + 2}] : {old};")
            cell("AO22x1", A1=f"address_select_{half}", A2=f"address_{half}_{bit}_clip",
                 B1=f"address_select_{half}_n", B2=old, Y=f"address_{half}_{bit}")
        enable = moved(f"enable_{half}", macro, "ce_in")
        match = f"half & ~{filling}" if half else f"~half & {filling}"
        both(f"assign enable_{half} = {enable} | (clip_go & {ready} & {match});")

    text = ["// ECO logic of the issue unit, generated by eco/derive_change.py", ""]
    for module, lines in (("eco_change", body), ("eco_reference", reference)):
        text.append(f"module {module}(" + ", ".join(p.split()[1] for p in ports) + ");")
        text += [f"  {p};" for p in ports]
        text += [f"  {line}" for line in lines]
        text += ["endmodule", ""]
    return "\n".join(text), inputs, outputs, endpoints


# Clipped length, length + start - 1 over 17 bits
# The minus one is taken in first. With an all-ones third operand a full adder gives XNOR
# as sum and OR as carry, so no borrow ripples through the start. The two rows are then
# added with a Sklansky carry tree of AO21 cells, four levels deep, which the mapper
# would otherwise flatten into a chain when it maps for area. Bit 0 of the carry row is
# zero, so the tree starts at bit 1.
def adder(body, cell):
    body.append("wire [16:0] operand = {start[15], start};")
    body.append("wire [16:0] row_sum = ~({1'b0, length} ^ operand);")
    body.append("wire [16:0] row_carry = {length | operand[15:0], 1'b0};")
    body.append("wire [16:0] half_sum = row_sum ^ row_carry;")
    body.append("wire [15:1] row_generate = row_sum[15:1] & row_carry[15:1];")

    # Carry tree over bits 1 to 15
    width = 15
    generate = {j: f"row_generate[{j + 1}]" for j in range(width)}
    propagate = {j: f"half_sum[{j + 1}]" for j in range(width)}
    first = {j: j for j in range(width)}
    nodes = []
    for level in range(4):
        step_generate, step_propagate, step_first = dict(generate), dict(propagate), dict(first)
        for j in range(width):
            if not (j >> level) & 1:
                continue
            low = ((j >> level) << level) - 1
            name = f"carry_{level}_{j}"
            nodes.append(("generate", name, propagate[j], generate[low], generate[j]))
            step_generate[j] = name
            step_first[j] = first[low]
            if first[low] > 0:
                nodes.append(("propagate", f"{name}_p", propagate[j], propagate[low]))
                step_propagate[j] = f"{name}_p"
        generate, propagate, first = step_generate, step_propagate, step_first
    loads = collections.Counter(net for node in nodes for net in node[2:])
    for node in nodes:
        kind, name = node[0], node[1]
        strength = 2 if loads[name] >= 3 else 1
        body.append(f"wire {name};")
        if kind == "generate":
            cell(f"AO21x{strength}", A1=node[2], A2=node[3], B=node[4], Y=name)
        else:
            cell("AND2x2", A=node[2], B=node[3], Y=name)
    carries = ["1'b0", "1'b0"] + [generate[j] for j in range(width)]
    body.append("wire [16:0] clip_length = half_sum ^ {" + ", ".join(reversed(carries)) + "};")


def map_change(folder):
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        libraries += glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{SYNTH_VT}VT_SS_nldm_*.lib.gz")
    liberty = " ".join(f"-liberty {path}" for path in libraries)
    dont_use = " ".join(f"-dont_use {pattern}" for pattern in DONT_USE)
    script = [
        f"read_liberty -lib {' '.join(libraries)}",
        "read_verilog change.v",
        "hierarchy -top eco_change",
        "synth -top eco_change -flatten -noabc",
        f"abc {liberty} {dont_use} -script +strash;dch,-f;map,-a;topo;stime,-p",
        "opt_clean -purge",
        "splitnets -ports",
        f"stat {liberty}",
        "write_verilog -noattr -noexpr -nohex -nodec change_mapped.v",
    ]
    with open(f"{folder}/map.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", "map.log", "map.ys"], cwd=folder, check=True)


# Proof of the mapped change against its behavioural description
def prove_change(folder):
    script = [f"read_liberty -ignore_miss_func {path}" for path in library_files(SYNTH_VT)]
    script += [
        "read_verilog change.v",
        "delete eco_change",
        "read_verilog change_mapped.v",
        "proc",
        "flatten",
        "opt_clean",
        "miter -equiv -flatten -make_assert eco_reference eco_change miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts -show-ports miter",
    ]
    with open(f"{folder}/prove_change.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "prove_change.log", "prove_change.ys"], cwd=folder,
                            capture_output=True, text=True)
    return result.returncode == 0


def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict((p, n.strip().lstrip("\\")) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances.append((master, pins))
    aliases = dict((a.lstrip("\\"), b.lstrip("\\")) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return instances, aliases


# OpenROAD edit commands
# eco_cells lists the new cells, and eco_nets every net that gains or loses a pin.
# eco_anchor gives each cell that drives a moved pin the base net it now follows, so that
# the placement can keep it on the old path.
def change_tcl(instances, aliases, inputs, outputs, cells):
    lines = ["# ECO edits, generated by eco/derive_change.py", "",
             "set block [ord::get_db_block]", "set db [ord::get_db]",
             "set eco_cells {}", "set eco_nets {}", "set eco_anchor {}", ""]
    nets = {}

    def net(name):
        name = aliases.get(name, name)
        if name.startswith("1'b"):
            sys.exit(f"derive_change: the mapped change ties a pin to {name}")
        if name in inputs:
            return f"[$block findNet {{{inputs[name]}}}]"
        if name not in nets:
            nets[name] = f"eco_{name}" if name in outputs else f"eco_net_{len(nets)}"
            lines.append(f"lappend eco_nets [odb::dbNet_create $block {nets[name]}]")
        return f"[$block findNet {nets[name]}]"

    # Check the base nets
    lines.append("foreach name {")
    lines += [f"  {{{n}}}" for n in sorted(set(inputs.values()))]
    lines.append("} {")
    lines.append("  set net [$block findNet $name]")
    lines.append('  if {$net eq "NULL"} { error "eco: base net $name not found" }')
    lines.append("  lappend eco_nets $net")
    lines.append("}")
    lines.append("")

    # Add the cells
    for number, (master, pins) in enumerate(instances):
        lines.append(f"set instance [odb::dbInst_create $block [$db findMaster {master}] eco_cell_{number}]")
        lines.append("lappend eco_cells $instance")
        for pin, name in pins.items():
            lines.append(f"[$instance findITerm {pin}] connect {net(name)}")
            port = aliases.get(name, name)
            if cells[master]["pins"][pin][0] == "output" and f"{port}_base" in inputs:
                lines.append(f"dict set eco_anchor eco_cell_{number} {{{inputs[f'{port}_base']}}}")
    lines.append("")

    # Move the loads to the new drivers
    for port, (instance, pin) in sorted(outputs.items()):
        lines.append(f"set iterm [[$block findInst {{{instance}}}] findITerm {{{pin}}}]")
        lines.append("lappend eco_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net(port)}")
    lines.append("set eco_nets [lsort -unique $eco_nets]")

    return "\n".join(lines) + "\n"


def main():
    base_netlist, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(2024)

    log(f"reading {base_netlist}")
    cells = read_liberty()
    netlist = Netlist(base_netlist, cells)
    log(f"{len(netlist.instances)} instances, {len(netlist.order)} in logic order")

    classes = register_classes(netlist, rng)
    merged = len(classes) - len(set(classes.values()))
    log(f"{len(set(classes.values()))} register classes, {merged} registers merged")

    # Find the head entry's fields among the base nets
    wanted = head_bits(netlist)
    needed = sorted(i for low, width in FIELDS.values() for i in range(low, low + width))
    wanted = {i: wanted[i] for i in needed}
    found = find_signals(netlist, classes, wanted, rng)
    level = depth(netlist)
    chosen = {}
    for index in needed:
        if index in found:
            chosen[index] = min(found[index], key=lambda c: (c[1], level.get(c[0], 0), c[0]))
    # Keep only the matches that SAT proves, and try the next candidate of a bit that fails
    # Simulation can pass a net that differs from the head bit only on rare values: on run-4's
    # netlist one of the 39 matches failed its proof.
    for attempt in range(8):
        failing = prove(netlist, classes, wanted, chosen, f"{folder}/prove")
        if not failing:
            break
        for index in failing:
            found[index] = [c for c in found[index] if c != chosen[index]]
            del chosen[index]
            if found[index]:
                chosen[index] = min(found[index], key=lambda c: (c[1], level.get(c[0], 0), c[0]))
        log(f"head bits {failing} failed their SAT proof, {len([i for i in failing if i in chosen])} with another candidate")
    else:
        sys.exit(f"derive_change: head bits still fail their SAT proof after 8 attempts, see {folder}/prove/check.log")
    missing = sorted(set(needed) - set(chosen))
    log(f"{len(chosen)} head bits found by simulation and proved by SAT, {len(missing)} selected again from the entries {missing}")

    # Directory macros by half
    directory = {}
    for name, (master, _) in netlist.instances.items():
        if master.startswith("fakeram7_256x32"):
            directory[int(re.search(r"g_half\\\[(\d)\\\]", name).group(1))] = name
    if sorted(directory) != [0, 1]:
        sys.exit("derive_change: expected two directory macros")

    text, inputs, outputs, endpoints = change_module(netlist, chosen, directory)
    with open(f"{folder}/change.v", "w") as handle:
        handle.write(text)
    map_change(folder)
    if not prove_change(folder):
        sys.exit(f"derive_change: the mapped change differs from its description, see {folder}/prove_change.log")
    log("mapped change proved equal to its behavioural description by SAT")
    instances, aliases = read_mapped(f"{folder}/change_mapped.v")
    with open(f"{folder}/change.tcl", "w") as handle:
        handle.write(change_tcl(instances, aliases, inputs, outputs, cells))
    with open(f"{folder}/endpoints.tcl", "w") as handle:
        handle.write("# Pins whose timing the change alters, generated by eco/derive_change.py\n")
        handle.write("set eco_endpoints {\n" + "".join(f"  {{{{{i}}} {{{p}}}}}\n" for i, p in endpoints) + "}\n")
    summary = {
        "cells": len(instances),
        "masters": dict(collections.Counter(m for m, _ in instances)),
        "head_bits": {str(i): {"net": n, "inverted": inv} for i, (n, inv) in chosen.items()},
        "inputs": inputs,
        "moved_pins": {port: list(load) for port, load in outputs.items()},
    }
    with open(f"{folder}/change.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(instances)} cells in the change, {len(outputs)} pins moved to it")


if __name__ == "__main__":
    main()
