#!/usr/bin/env python3
"""Equivalence of the base and ECO issue units for starts of 1 and above."""

import os
import re
import subprocess
import sys

base_path, eco_path, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(out_dir, exist_ok=True)


# A SUBSTRING word whose start is below 1
def clipped(word):
    return f"({word}[63:62] == 2'd1 && ({word}[35] || {word}[35:20] == 16'd0))"


CARE_SET = f"""
  always_comb begin
    assume (!{clipped('head')});
  end
"""

# Slots in use hold what the port took, so the care set holds whenever the
# host sends no start below 1. The pointer and count lines make it inductive.
INVARIANT = f"""
  always_comb begin
    assume (!(qry_valid && {clipped('qry_data')}));
  end

  always_comb begin
    assert (entries != 2'd3);
    assert (entries[0] == (write_pointer ^ read_pointer));
    assert (!(qry_ready && entries == 2'd2));
    assert (!((entries == 2'd2 || (entries == 2'd1 && !read_pointer)) && {clipped('entry[0]')}));
    assert (!((entries == 2'd2 || (entries == 2'd1 && read_pointer)) && {clipped('entry[1]')}));
  end
"""

UNCONSTRAINED_INVARIANT = INVARIANT.replace("assume (!(qry_valid", "assume (!(1'b0")


def module_copy(source, name, extra, path):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^module ssu_issue\b", f"module {name}", text, count=1, flags=re.M)
    cut = text.rindex("endmodule")
    with open(path, "w") as handle:
        handle.write(text[:cut] + extra + "\n" + text[cut:])


def yosys(name, script):
    script_path = os.path.join(out_dir, f"{name}.ys")
    log_path = os.path.join(out_dir, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    subprocess.run(["yosys", "-q", "-l", log_path, script_path],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    with open(log_path) as handle:
        return handle.read()


def equivalence(name, base_extra):
    base_copy = os.path.join(out_dir, f"{name}_base.sv")
    eco_copy = os.path.join(out_dir, f"{name}_eco.sv")
    module_copy(base_path, "issue_base", base_extra, base_copy)
    module_copy(eco_path, "issue_eco", "", eco_copy)
    log = yosys(name, f"""read_slang --compat=vcs {base_copy} {eco_copy} --top issue_base --top issue_eco
proc
memory -nomap
memory_map
opt_clean
rename issue_base gold
rename issue_eco gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -set-assumes -seq 2
equiv_induct -set-assumes -seq 2
equiv_status
""")
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    points = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold\b", log)
    if not found:
        return None, 0, points
    return int(found.group(1)), int(found.group(2)), points


def induction(name, extra):
    copy = os.path.join(out_dir, f"{name}.sv")
    module_copy(base_path, "issue_base", extra, copy)
    log = yosys(name, f"""read_slang --compat=vcs {copy} --top issue_base
proc
memory -nomap
memory_map
opt_clean
async2sync
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 8 issue_base
""")
    if "Induction step proven: SUCCESS!" in log:
        return True
    if "model found for base case: FAIL!" in log:
        return False
    return None


results = []

# Check each register and output under the care set, and without it
proven, unproven, _ = equivalence("care_set", CARE_SET)
print(f"prove_issue: care set, {proven} points proven, {unproven} unproven")
results.append(proven is not None and proven > 0 and unproven == 0)
proven, unproven, points = equivalence("no_care_set", "")
print(f"prove_issue: no care set, {proven} points proven, {unproven} unproven (must be above 0)")
for name in sorted(set(points)):
    print(f"prove_issue:   {name:24s} {points.count(name):3d} bits differ")
results.append(proven is not None and unproven > 0)

# Check that the port keeps the care set, and that the proof needs the host's rule
held = induction("invariant", INVARIANT)
print(f"prove_issue: care set held by the port: {'proven' if held else 'not proven'}")
results.append(held is True)
held = induction("no_host_rule", UNCONSTRAINED_INVARIANT)
print(f"prove_issue: without the host's rule: {'proven' if held else 'counterexample' if held is False else 'no result'} (must give a counterexample)")
results.append(held is False)

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
