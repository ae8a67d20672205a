# haubourdin-ssu

The SSU is the code-point SUBSTRING and POSITION unit of one string slice of a
database analytics accelerator. Strings arrive on a 512-bit AXI4-Stream and
are stored in a ping-pong string buffer with a beat index and a select
directory. POSITION turns a byte offset into a code-point position, and
SUBSTRING streams the bytes of a code-point range out on a second 512-bit
stream. A 288-bit pass-through bus crosses the block on its own clock, and
control registers sit on APB. The block is hardened flat in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

![Placed layout](runs/placed.png)

The picture is the detailed-placement database of the run `place-2` (RTL of
commit 0b7b758, power grid of 8a63e42): data banks in one row north of centre, the index
columns and directory macros at the west, the ECO region beside them.

## Targets and results

Figures come from the runs named, on the commit given. Timing at placement
uses ideal clocks; the macro figures rest on the kit's typical-only views and
are estimates. Nothing here is signed off: no full `signoff run` has been made
yet, so the verdict on the design is open.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock `clk` | 0.8889 ns | 0.8889 ns in the SDC | constraints/ssu_func.sdc |
| placed WNS on `clk`, SS, 5% OCV, 25 ps uncertainty | no worse than -45 ps | -6.8 ps (TNS -71.0 ps, 29 endpoints) | `place-2`, 0b7b758 |
| port budgets (ingest 445, output 355, host 400, pass-through 550/500, APB 4000 ps) | met | all met at placement, smallest margin +37.3 ps on ingest inputs | `place-2`, 0b7b758 |
| SUBSTRING latency | at most 13 cycles | 12 (11 when the start's bytes fit one window) | bench `workload`, 0b7b758 |
| POSITION latency | at most 7 cycles | 5 | bench `workload`, 0b7b758 |
| ingest beats per 1,000 cycles | at least 950 | 1000 | bench `workload`, 0b7b758 |
| output beats per 1,000 cycles | at least 950 | 953 | bench `workload`, 0b7b758 |
| queries per 1,000 cycles | at least 950 | 1000 | bench `workload`, 0b7b758 |
| placed cells | about 50,000 | 78,929 | `place-2`, 0b7b758 |
| SLVT share | at most 35% | 3.2% at placement | `place-2`, 0b7b758 |
| starting utilization | 48% | 46.2% (outline fixed at `QUEUE_DEPTH` 16); 49.3% after placement | runs/first_synthesis.rst, `place-2` |
| mutants | 26 of 30, 14 of 20 | 48 of 50 caught | `make function`, 0b7b758 |
| band densities (finding R6) | checked separately | 27% (ECO region) to 57% (south band) | `place-2`, runs/first_placement.rst |
| IR drop, DRC, LVS, hold, routing | per the limits | not run yet | |

## Tools

The flow needs the machine's EDA tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, GNU make, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (read in place). `make image` also needs
Debian's `xvfb` and `xauth`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, the four-state run and its planted fault, the flow through global placement with its checks, and early sign-off |
| `make function` | `signoff run signoff/ssu.toml --only lock,design,bench,mutants` |
| `make fourstate` | four-state reset run in Icarus (tests/fourstate) |
| `make synth`, `make floorplan`, `make place_global`, `make place` | the flow stages, each with a checkpoint in build/ssu |
| `make check-flow`, `make check-targets` | constraint, macro and supply checks, and the floorplan and scan targets, on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make image` | the layout picture |

`build/` may be a link to a folder of your own outside the checkout.

## Documents

- doc/specification.rst: the design, pipeline, clocks, resets, floorplan and
  the derivation of sizes and margins.
- doc/interface.rst: ports, word formats, registers and every case where
  requests meet.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- runs/: the run table and records.

## Closed

- Specification, interface and review table (R1 to R11, and the four cases
  S1 to S4 of the second review).
- Reference model and self-checking top-level bench, twelve runs, all passing
  on the RTL, with the goals' figures printed.
- Full RTL at full size, one module per file, with its 18 macros.
- Constraints for `func` and `shift`, and the flow through detailed placement
  with scan swap, 16 chains, power grid and the ECO region at lower density.

## Open

- `QUEUE_DEPTH` is 8, nearest 50,000 cells, and the design is still about
  79,000 placed cells. At depth 8 one-beat SUBSTRINGs run at 571 per 1,000
  cycles, below the two thirds that the requirements expect, because a
  SUBSTRING keeps its credit until its packet ends (runs/first_synthesis.rst).
- The outline was fixed at the depth-16 synthesis, so the starting
  utilization is 46.2%, not 48%.
- Two mutants survive: a 32-bit saturating counter's top bit (not reachable in
  a short run) and a gather hold term that a traced comparison showed changes
  no output.
- The worst placed path is the gather's byte-shift select fanning out to 512
  data bits; duplicating the shift registers per lane is the next RTL change.
- `apb_penable` is not read: the APB slave decodes the setup phase and answers
  in the access phase.
- Not built yet: clock trees, routing, GDS, the full `signoff run` in both
  modes, scan shift simulation, coverage, RTL freeze and the ECO revision.
