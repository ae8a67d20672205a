# haubourdin-ssu

The SSU is the code-point SUBSTRING and POSITION unit of one string slice of a
database analytics accelerator. Strings arrive on a 512-bit AXI4-Stream and
are stored in a ping-pong string buffer with a beat index and a select
directory. POSITION turns a byte offset into a code-point position, and
SUBSTRING streams the bytes of a code-point range out on a second 512-bit
stream. A 288-bit pass-through bus crosses the block on its own clock, and
control registers sit on APB. The block is hardened flat in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

![Routed layout](runs/routed.png)

The picture is the routed and filled database of `run-1` (RTL of commit
bab50ea, flow of 1a933cd): the eight data banks in one row north of centre,
the index columns and directory macros at the west.

## Targets and results

Figures come from the runs named, on the commit given (runs/ holds the table
and records). The macro figures rest on the kit's typical-only views and are
estimates. The design is not signed off. The first full run, `run-1`, took
the design to GDS to run every check once, and its clock trees, balanced on a
placement estimate, spread once routed, so its timing is far from the targets
(runs/first_full_run.rst). Every miss of its sign-off run stands in
signoff/pending.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock `clk` | 0.8889 ns | 0.8889 ns in the SDC | constraints/ssu_func.sdc |
| setup, SS, 5% OCV, 25 ps uncertainty | not negative | +2.1 ps at placement (ideal clocks); -33.6 ps after the clock tree; -471.3 ps at sign-off | `place-3`, `run-1`, 1a933cd |
| hold, SS and FF, 8 ps uncertainty | not negative | -21.6 ps after the clock tree; -241.0 ps at sign-off (FF) | `run-1`, 1a933cd |
| port registers within 5% of the mean clock arrival | 44 ps on `clk` | all but 3 inside after the tree; 153 ps at sign-off | `run-1`, runs/first_full_run.rst |
| port budgets (ingest 445, output 355, host 400, pass-through 550/500, APB 4000 ps) | met | all met at placement, smallest margin +0.7 ps on ingest inputs after the tree | `run-1`, 62f3c54 |
| SUBSTRING latency | at most 13 cycles | 12 (11 when the start's bytes fit one window) | bench `workload`, bab50ea |
| POSITION latency | at most 7 cycles | 5 | bench `workload`, bab50ea |
| ingest beats per 1,000 cycles | at least 950 | 1000 | bench `workload`, bab50ea |
| output beats per 1,000 cycles | at least 950 | 953 | bench `workload`, bab50ea |
| queries per 1,000 cycles | at least 950 | 1000; one-beat SUBSTRINGs 930 | bench `workload`, `short_substrings`, bab50ea |
| placed cells | about 50,000 in the requirements, corrected to 70,000 synthesised and 80,000 placed | 69,668 synthesised, 80,560 at placement, 96,331 after the clock tree | `synth-1`, `place-3`, `run-1` |
| die area | at most 39,000 um2 | 38,820.1 um2 (278.64 x 139.32 um) | floorplan, 1a933cd |
| SLVT share | at most 35% | 1.7% after the clock tree | `run-1`, 62f3c54 |
| starting utilization | 48% | 50.9% after placement (outline fixed at the depth-16 synthesis) | `place-3` |
| coverage | 90% of lines and branches | 100% and 100% (one unreachable case arm excluded) | `make function`, bab50ea |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function`, bab50ea |
| global route overflow | none | 0 | `run-1` |
| static IR drop | at most 3% per rail | 2.26% (15.8 mV) | `run-1` sign-off |
| DRC, LVS | no marker beyond a stock block's | both pass | `run-1` sign-off |
| routing | no marker | 7 M4 spacing markers at stacked macros | `run-1` sign-off |

The first whole `signoff run` on the routed `run-1` (RTL bab50ea, flow
1a933cd) gave these verdicts. Passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid, power,
IR drop, DRC, LVS, corners and parasitics. Failed, each listed in
signoff/pending with its figure and cause: slack (setup -471 ps at SS, hold
-241 ps at FF), electrical (slew up to 1.0 ns on a shared tie net, one
capacitance pin), rtl (registers of two gather arrays paired by the wrong
name) and routing (seven M4 spacing markers at stacked macros). The verdict was SIGNOFF FAIL, since the clocks check (port skew 153 ps
against 44 ps, clock slew 223 ps against 60 ps) was not yet on the pending
list when the run started; all five failed checks are listed now. IR drop was
2.26% (limit 3%), power 114.7 mW at SS (92.2 mW of it the memories' stated
figures), 89,890 placed cells.
The project's own checks on the same run: the scan flush passed on all 16
chains, the four-state run passes, and SLVT is 1.8% of the cells.

## Tools

The flow needs the machine's EDA tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, GNU make, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (read in place). `make image` also needs
Debian's `xvfb` and `xauth`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state run and its planted fault, the flow through detailed placement with its checks, and early sign-off |
| `make function` | `signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants` |
| `make fourstate` | four-state reset run in Icarus (tests/fourstate) |
| `make synth`, `floorplan`, `place_global`, `place`, `cts`, `global_route`, `detail_route`, `final`, `gds` | the flow stages, each with a checkpoint in build/ssu |
| `make views` | the hand-off views in build/ssu/views (doc/integration.rst) |
| `make scan`, `make check-scan-fault` | the scan flush through all 16 chains of the final netlist, and the cut chain that must fail it |
| `make check-flow`, `make check-targets` | constraint, macro and supply checks, and the floorplan, SLVT and scan targets, on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from the RTL to GDS and views, the project's own checks (four-state run, scan flush, targets on the final database), then the whole `signoff run` |
| `make image`, `make image-final` | the placed and routed layout pictures |

Runs are repeatable at a fixed thread count: `THREADS` (8) for every stage and `ROUTE_THREADS` (12) for detailed routing.

`build/` may be a link to a folder of your own outside the checkout.

## Documents

- doc/specification.rst: the design, pipeline, clocks, resets, floorplan and
  the derivation of sizes and margins.
- doc/interface.rst: ports, word formats, registers and every case where
  requests meet.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for chip integration.
- runs/: the run table and records.

## RTL freeze

The RTL is frozen at commit bab50ea. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. One change
has been made since: commit e2f65a5 gives the gather's byte shift four kept
copies of its shift select, because that select (about 2,000 loads a bit) set
the worst setup path after the clock tree in `run-1`.

The ECO revision's RTL change is not in rtl/. It is the patch
eco/ssu_eco_rtl.patch, which `make eco-src` applies to a copy (eco/README.rst).

## Closed

- Specification, interface and review tables (R1 to R11, S1 to S4, and C1 to
  C8 of the clock distribution review, with the items still open marked).
- Reference model and self-checking top-level bench, twelve runs, all passing
  on the RTL, with the goals' figures printed; coverage 100% of lines and
  branches, in CI. Every drawn mutant is caught (30 of 30) and 18 of 20 in the
  control logic.
- Full RTL at full size, one module per file, with its 18 macros, at
  `QUEUE_DEPTH` 16.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with
  scan swap, 16 chains grouped by clock gate and ended beside their ports,
  power grid, the ECO region at lower density, a gap between stacked macros,
  one tie cell per load, clock trees levelled at SS and FF after the tree and
  again on global routes, repair after detailed routing (post-route stage),
  fill and views.
- Synthesis keeps the RTL's register names, so the `rtl` check pairs every
  register (checked on the synthesised netlist, not yet on a layout).
- The flow's final timing equals the sign-off command's on the same database
  (runs/correlation.rst).
- Scan flush simulation of all 16 chains on the final netlist, with a cut
  chain that fails it.
- ECO revision: specification, model switch, bench test (`eco_starts`), RTL
  and test patches with `make eco-src eco-function`, and signoff/ssu_eco.toml.

## Open

- Timing is not closed. `run-2`, with the new clock plan, was rebuilt to
  detailed routing and has no routed database yet (runs/second_full_run.rst).
  Its second levelling, on global routes, widened the `clk` spread from 184 to
  276 ps at SS, and left setup at -97.4 ps and hold at -175.4 ps before
  repair. The post-route repair stage has not run yet.
- The clock trees insert about 530 ps at SS, over the plan's budget of
  400 ps (clock distribution review, C1).
- One-beat SUBSTRINGs run at 930 per 1,000 cycles and long SUBSTRINGs' output
  beats at 953, where the requirements ask for one a cycle. Both come from the
  gather. It reads a 64-byte window from the lane that holds the start byte,
  and when the wanted bytes run past that window the first read yields no
  beat, and the gather does not overlap jobs. Each such job costs one output
  cycle (15 of 200 one-beat SUBSTRINGs in `short_substrings`, 9 of 10 long
  ones in `workload`). `workload` also loses five cycles once, where its
  first job waits for an end lookup. The RTL is frozen, so this stays.
- Mutant 11 (an inverted clock on the gate of result entry 13) is caught
  only by the bench's `scan_en` pulses around falling clock edges, which
  functional use never makes. With `scan_en` at 0 the mutant changes no
  output. The gate then writes the entry at the falling edge before the
  rising edge that should write it, with the same data, and the entry is
  read on the edge where it is written only when 16 results are stored and
  one more is pushed, which the issue stage's 16 credits rule out. A bench
  assertion on the entry itself is not possible, because the bench may not
  reach inside the design and the mutant is simulated on a flattened
  netlist. Mutants 92 and 100 of the control logic survive.
- The design is about 73,000 synthesised and 80,000 placed cells at queue
  depth 16, over the requirements' estimate of 50,000 at any queue depth
  (runs/first_synthesis.rst). The plan is corrected to those figures, and the
  design is neither padded nor cut.
- The ECO revision's layout is not built yet. Its change (263 cells, no base
  cell moved) was placed and globally routed on `run-2`'s global route as a
  trial, where 12 of its 68 moved pins missed setup by up to 47 ps on
  placement parasitics.
- The scan flush proves the chains' structure and shift at zero delay only;
  shift timing rests on the `shift` mode of the sign-off run.
