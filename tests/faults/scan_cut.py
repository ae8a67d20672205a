#!/usr/bin/env python3
"""Planted fault: cut one scan chain in a netlist copy."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
victim = int(sys.argv[3]) if len(sys.argv) > 3 else 5000

# Tie the scan input of the n-th scan flop in file order to 0, which cuts its chain there
flop = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\S+)")
scan_input = re.compile(r"\.SI\(([^()]*)\)")
count = 0
inside = None
done = False
lines = []
with open(source) as handle:
    for line in handle:
        match = flop.match(line)
        if match and not done:
            count += 1
            if count == victim:
                inside = match.group(1)
        if inside and not done:
            found = scan_input.search(line)
            if found:
                print(f"scan_cut: {inside} SI {found.group(1)} tied to 1'b0")
                line = line[:found.start(1)] + "1'b0" + line[found.end(1):]
                done = True
            elif ";" in line:
                raise SystemExit(f"scan_cut: {inside} has no SI connection")
        lines.append(line)

if not done:
    raise SystemExit(f"scan_cut: fewer than {victim} scan flops in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
