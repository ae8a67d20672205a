#!/usr/bin/env python3
"""Cell counts and areas of the synthesized netlist."""

import collections
import glob
import os
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# Read cell sizes from the kit's LEF files
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None

# Count instances by master
counts = collections.Counter()
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
with open(netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match and match.group(1) in sizes:
            counts[match.group(1)] += 1

macros = {m: n for m, n in counts.items() if m.startswith("fakeram")}
cells = {m: n for m, n in counts.items() if m not in macros}
flops = {m: n for m, n in cells.items() if m.startswith(("DFF", "SDF"))}
gates = {m: n for m, n in cells.items() if m.startswith("ICG")}


def area(table):
    return sum(sizes[m] * n for m, n in table.items())


def scan_twin(master):
    drive = re.search(r"x(\d)", master).group(1)
    return master.replace(master.split("_")[0], "SDFHx" + drive)


flop_scan_area = sum(sizes[scan_twin(m)] * n for m, n in flops.items())
cell_area = area(cells)
scan_cell_area = cell_area - area(flops) + flop_scan_area
macro_area = area(macros)
flavours = collections.Counter()
for master, number in cells.items():
    flavours[master.rsplit("_", 1)[1]] += number

lines = [
    f"netlist                          {netlist}",
    f"standard cells                   {sum(cells.values())}",
    f"flops                            {sum(flops.values())}",
    f"clock gates                      {sum(gates.values())}",
    f"macros                           {sum(macros.values())}",
    f"standard-cell area um2           {cell_area:.1f}",
    f"flop area um2                    {area(flops):.1f}",
    f"flop area at scan size um2       {flop_scan_area:.1f}",
    f"cell area, flops at scan size    {scan_cell_area:.1f}",
    f"macro area um2                   {macro_area:.1f}",
    f"core area at 0.48 um2            {scan_cell_area / 0.48 + macro_area:.1f}",
]
for flavour, number in sorted(flavours.items()):
    lines.append(f"cells of flavour {flavour:<4}            {number} ({100.0 * number / sum(cells.values()):.1f}%)")
lines.append("")
lines.append("cells by master")
for master, number in sorted(counts.items()):
    lines.append(f"  {master:<28} {number}")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:12 + len(flavours)]))
