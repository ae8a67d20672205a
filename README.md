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

The picture is `run-4w`'s routed and filled database, drawn by `make
image-final` and scaled to 1,500 pixels. The data banks
stand in one row across the middle, with the index columns and directory
macros at the west.

## Targets and results

The layout figures are of `run-4w` (runs/fourth_full_run.rst), the layout of
the current RTL (commit 92da4fa): the committed flow from synthesis to the
routed database, five post-route rounds, the marker step without a marker
pass, three passes on the nets of shorts (two of them outside make), the
final repair of the port-register leaves and of the slow loads of nets over
the slew limit with its own passes on the nets of shorts, and the final stage
of commit d8e0bc0. The rows of `run-4`, `run-4t` and `run-4w` in
runs/README.rst name the commit of each step. The bench, coverage and
mutant figures are of the current RTL. Macro figures rest on the kit's
typical-only views and are estimates.

The design is not signed off. The whole `signoff run` on `run-4w` gave
SIGNOFF OPEN with 26 checks passed. Setup, hold, port skew and LVS pass,
and data slew at SS and TT. Open, each in signoff/pending and under "Open":
data slew at FF (17 scan-enable pins), routing and DRC markers. Earlier
layouts, all of the RTL before commit 92da4fa, are in the run table
(runs/README.rst).

| target | limit | measured on `run-4w` | source |
|---|---|---|---|
| clock `clk` | 0.8889 ns | 0.8889 ns in the SDC | constraints/ssu_func.sdc |
| setup, SS, 5% OCV, 25 ps uncertainty | not negative | +1.57 ps (`u_gather.shift_8[1]_reg` to `u_gather.leads_9[63][6]_reg`); -27.1 ps before the final swaps | sign-off; final stage |
| hold, SS and FF, 8 ps uncertainty | not negative | met in `func` and `shift`, worst +6.0 ps at FF and +13.8 ps at SS | sign-off |
| port registers within 5% of the mean clock arrival | 44.4 ps on `clk` | all 1,433 within, worst 37.4 ps early at SS (`u_ingest.p0_data[329]_reg`); `run-4t`: 33 ingest input registers outside, to 108.6 ps | sign-off `clocks` |
| clock-pin slew at TT | 60 ps | met | sign-off `clocks` |
| data slew | 320 ps | met at SS and TT; 17 scan-enable pins over at FF, up to 338 ps (`run-4v`: 30 at SS) | sign-off `electrical` |
| port budgets (ingest 445, output 355, host 400, pass-through 550/500, APB 4000 ps) | met | met, smallest margin +8.5 ps on host inputs | final stage |
| SUBSTRING latency | at most 13 cycles | at most 12 (11 when the start byte is on a lane boundary or the end lies in the index pair and inside the first window) | bench `workload` |
| POSITION latency | at most 7 cycles | 5 | bench `workload` |
| ingest beats per 1,000 cycles | at least 950 | 1000 | bench `workload` |
| output beats per 1,000 cycles | at least 950 | 953 | bench `workload` |
| queries per 1,000 cycles | at least 950 | 1000; one-beat SUBSTRINGs 930 | bench `workload`, `short_substrings` |
| placed cells | about 50,000 in the requirements, corrected to 70,000 synthesised and 80,000 placed | 73,056 synthesised, 83,678 at placement (`run-4`), 101,833 routed | `run-4w` |
| die area | at most 39,000 um2 | 38,820.1 um2 (278.64 x 139.32 um) | floorplan |
| SLVT share | at most 35% | 7.0% (7,163 cells) | final stage |
| starting utilization | 48% | 52.2% after placement (`run-4`), 61.3% routed (outline fixed at the first synthesis) | `run-4w` |
| coverage | 90% of lines and branches | 100% and 100% (1,059 lines, 409 branches; one unreachable case arm excluded) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| global route overflow | none | 0 | `run-4` |
| static IR drop, SS | at most 3% of 0.63 V (18.9 mV) per rail | 16.8 mV on VDD (2.67% of 0.63 V) and 16.2 mV on VSS (2.57%), at 111.9 mW; 2.1 mV left for the chip grid | sign-off `ir` at the slow corner |
| LVS | no short or open | passes | sign-off `lvs` |
| DRC | no marker beyond a stock block's | 996 markers in the deck's windows (M2.S.6 213, M3.S.6 783) | sign-off `drc` |
| routing | no marker | 2,772 markers, no short | sign-off `routing` |

The project's own checks pass: the scan flush of all 16 chains on `run-4w`'s
final netlist (the cut chain fails it), the four-state run (its planted
fault fails it), and every floorplan, SLVT and scan target on `run-4`'s
placed database, which `run-4w` shares (flow/check_targets.tcl).

The ECO revision `ssu_eco` is applied by flow/eco.tcl to `run-4w`'s final
database (`eco-12`, eco/README.rst), followed by the marker step's passes on
the nets of shorts and threshold swaps on the change's failing paths, and
signed off with signoff/ssu_eco.toml. Its sign-off run gave SIGNOFF OPEN
with 26 checks passed. The open items are the base revision's: data slew at
FF, routing and DRC markers.

| target | limit | measured on `eco-12` | source |
|---|---|---|---|
| cells added or moved | at most 300 | 268 added, 0 moved, 0 removed (42 base cells on the change's paths swapped to SL in place) | sign-off `frozen`, `goals` |
| frozen: ports, clock tree, pins, pin order, outline, placement, V7 to M9 | unchanged | all 10 items pass | sign-off `frozen` |
| equivalence with the patched RTL | proved | `equiv` and `rtl` pass | sign-off |
| setup and hold at the change's 68 pins, SS and FF | not negative | all met, worst +24.3 ps setup (`u_issue.target_1[10]_reg/D`) and +14.0 ps hold | swap step |
| setup and hold, SS and FF | not negative | setup +1.57 ps at SS (the base's endpoint), hold +6.0 ps at FF | sign-off |
| port registers within 44.4 ps | as the base | all within, worst 37.5 ps | sign-off `clocks` |
| LVS | no short or open | passes | sign-off `lvs` |
| data slew | 320 ps | met at SS and TT; the base's 17 scan-enable pins at FF | sign-off `electrical` |
| routing, DRC | no marker | 2,798 markers, no short; 1,018 in the deck's windows | sign-off |
| static IR drop, SS | at most 3% of 0.63 V (18.9 mV) per rail | 16.8 mV on VDD, 16.2 mV on VSS | sign-off `ir` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is not signed off, and
`signoff run --release` was not run, since it needs every check closed. It
hands over `pr-8` for `ssu` and `eco-8` for `ssu_eco`, both laid out from
the RTL before commit 92da4fa, so both carry the two faults that the commit
mends (a SUBSTRING packet without TLAST, and directory writes of a dropped
string past beat 255). `run-4w` and its ECO `eco-12` are the layouts of the
mended RTL; no release has been tagged on them. `make views` and `make eco-views` build
the hand-off views of both revisions (doc/integration.rst), and the pin
order is flow/pins/.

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
| `make synth`, `floorplan`, `place_global`, `place`, `cts`, `global_route`, `detail_route`, `post_route`, `clean_route`, `final_repair`, `final`, `gds` | the flow stages, each with a checkpoint in build/ssu |
| `make views` | the hand-off views in build/ssu/views (doc/integration.rst) |
| `make scan`, `make check-scan-fault` | the scan flush through all 16 chains of the final netlist, and the cut chain that must fail it |
| `make check-flow`, `make check-targets` | constraint, macro and supply checks, and the floorplan, SLVT and scan targets, on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from the RTL to GDS and views, the project's own checks (four-state run, scan flush, targets on the final database), then the whole `signoff run` |
| `make eco`, `make eco-views`, `make eco-signoff` | the ECO revision as a script on the base's final database, its views, and its whole sign-off with the patched copy, its synthesis and scan flush (eco/README.rst) |
| `make image`, `make image-final` | the placed and routed layout pictures |

Runs are repeatable at a fixed thread count: `THREADS` (8) for every stage and `ROUTE_THREADS` (12) for detailed routing.
The clock-tree stage repairs setup and then hold, with the kit's hold buffers
allowed for the hold repair. Detailed routing stops after iteration `ROUTE_END_ITER`
(5), its sixth. Each round of the post-route stage starts from its input
written as DEF and read again (flow/rebuild_db.tcl). It buffers the far
loads of long nets on failing paths (`POST_ROUTE_SPLIT_DELAY`, 50 ps of
wire; a net that an earlier round split is left alone), takes out the hold
cells and chained split buffers of failing setup paths whose outputs keep
more hold slack than their own delay, repairs clock-pin slew at TT and late
port-register leaves, then repairs setup with the moves of
`POST_ROUTE_SETUP_SEQUENCE` (`vt_swap`), hold (`POST_ROUTE_HOLD`, 1, scan
enable included), and slew and capacitance on the nets over a limit, in up
to `POST_ROUTE_ROUNDS` (3) rounds, with a setup margin of
`POST_ROUTE_SETUP_MARGIN` (20 ps) and a slew and capacitance margin of
`POST_ROUTE_SLEW_MARGIN` (20%), and with the changed nets' estimated wire
resistance and capacitance raised by
`POST_ROUTE_WIRE_SCALE` (1.2). The `clean_route` step then checks the whole die with
the router's checker and routes the nets of its markers again, up to
`POST_ROUTE_MARKER_PASSES` (4) times, with clock nets kept as routed
unless a short names no signal net, and ends with passes on the nets of
the shorts that are left, up to `POST_ROUTE_SHORT_PASSES` (4) while any
remain. The ECO does the same before its fill. The `final_repair` step
(flow/final_repair.tcl) then moves the early port registers of each clock
leaf behind a buffer of their own, with buffers added ahead of it until the
earliest lies within `FINAL_REPAIR_SKEW_TARGET` (0.7) of the 44.4 ps
window, moves the loads of nets over the slew limit whose slew on the
extracted wires exceeds `FINAL_REPAIR_SLEW_SHARE` (0.8) of it behind a
buffer for each 16 um square, routes the touched nets with every other wire
held, and passes the nets of any short again.
The final stage ends with a session of its own (flow/final_swap.tcl) that
swaps the L cells of failing setup paths on the final route to SL, keeping
`FINAL_SWAP_HOLD_GUARD` (15 ps) of hold slack, and SL cells on hold misses
to L where `FINAL_SWAP_SETUP_GUARD` (30 ps) of setup slack allows. It then
swaps to SL the leaf buffers of a setup miss's launching register or a hold
miss's capturing register where that lowers the misses, which clocks them
a few ps earlier, and leaves the leaves of port registers alone. No wire
moves, so the database keeps the router's patch rectangles.

`build/` may be a link to a folder of your own outside the checkout.

## Trials kept

Scripts and patches of trials that the flow no longer uses stay in
runs/trials, outside the build and CI. Each runs on the flow of the commit
named, and its record says how.

| file | trial | commit |
|---|---|---|
| clock_trial_b.patch | clock-tree trial B (runs/clock_route_trials.rst) | 21ad1c3 |
| cts_hold.patch | hold repair at the end of the clock-tree stage, `cts-h` (since taken into the flow) | 5a55aac |
| grt_hold.patch, grt_hold_trial.tcl | hold repair on levelled global routes, `grt-h` | 5a55aac |
| hold_round.patch | the hold round on `pr-8`'s route, `pr-9` | 8b0a668 |
| eco_swap_after_extraction.patch | the ECO's swaps ahead of the database write, `eco-7` | 289e71e |
| router_steps.tcl | the router driven a pass at a time, `rc-8` | ccaaf83 |
| marker_classes.py | router checker markers sorted by freed and held nets | 621c0ee |
| held_check.tcl, held_via_rects.patch, window_crop.py | held vias written as rectangles, checker trials on one window | 1c18cf3 |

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
report, a review or a failing test, named in its commit message. The changes
since the freeze:

| commit | change | reason |
|---|---|---|
| e2f65a5 | four kept copies of the gather's byte-shift select | the select's fanout set the worst setup path after the clock tree in `run-1` |
| 92da4fa | the gather ends each SUBSTRING packet at its job's last read, and a dropped string's beats past beat 255 no longer write the directory | the bench's `outside_ranges` and `long_drops` tests failed |

The ECO revision's RTL change is not in rtl/. It is the patch
eco/ssu_eco_rtl.patch, which `make eco-src` applies to a copy (eco/README.rst).

## Closed

- Specification, interface and review tables (R1 to R11, S1 to S4, and C1 to
  C8 of the clock distribution review, with the items still open marked).
- Reference model and self-checking top-level bench, all tests passing on
  the RTL (`outside_ranges` and `long_drops` fail on the RTL before commit
  92da4fa), with the goals' figures printed; coverage 100% of lines and
  branches, in CI. Every drawn mutant is caught (30 of 30) and 18 of 20 in
  the control logic.
- Full RTL at full size, one module per file, with its 18 macros, at
  `QUEUE_DEPTH` 16.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with
  scan swap, 16 chains grouped by clock gate and ended beside their ports,
  power grid, the ECO region at lower density, a gap between stacked macros,
  one tie cell per load, clock trees levelled at SS and FF after the tree and
  again on global routes, fill and views.
- Synthesis keeps the RTL's register names, and the `rtl` check pairs every
  register on `run-4w`'s layout.
- Setup and hold at sign-off on `run-4w`: setup +1.57 ps at SS, hold
  +6.0 ps at FF and +13.8 ps at SS, in `func` and `shift`. LVS passes on
  `run-4w`. The post-route rounds take out the clock-tree stage's hold
  cells that failing setup paths no longer need, and hold repair after
  routing covers the rest, scan enable included.
- Clock-pin slew at TT on `run-4w`: the marker step keeps clock wires as
  routed, and the rounds judge clock pins at TT.
- Port skew on `run-4w`: every one of the 1,433 port registers lies within
  44.4 ps of the `clk` mean at SS, TT and FF (worst 37.4 ps at SS). The
  final-repair stage moved the 33 early ingest registers of three leaves
  behind 9 delay buffers.
- The marker step repeats its pass on the nets of shorts while shorts remain
  (35 to 2 to none on `run-4u`, 9 to none on `run-4v`, 31 to 1 to none on
  `run-4w`).
- Data slew at SS and TT on `run-4w`: the final-repair stage reads each
  load's slew on the extracted wires and moves the slow loads of the 4 nets
  over the limit behind 9 buffers (30 pins over at SS on `run-4v`).
- Static IR drop against 0.63 V: both configurations judge it at the slow
  corner, and `run-4w` passes (16.8 mV on VDD, 16.2 mV on VSS).
- The flow's final timing equals the sign-off command's on the same database
  (runs/correlation.rst): +4.7 ps against +4.67 ps on `run-4s`.
- Scan flush simulation of all 16 chains on the final netlist, with a cut
  chain that fails it.
- ECO revision: specification, model switch, bench test (`eco_starts`), RTL
  and test patches with `make eco-src eco-function`, and signoff/ssu_eco.toml.
  Its change is derived from the base's final netlist by simulation and SAT
  (eco/derive_change.py), which keeps only the matches that SAT proves.
- Changes are routed on a stored route (flow/route_changes.tcl): every other
  routed net is held as special wiring with its pins disconnected and its
  wire detached, held nets whose wires cross a changed cell are routed
  again, and each held wire must come back with the same encoding.
- The post-route stage repairs in rounds, each on its own extraction of a
  database rebuilt from DEF, made in a run of its own so that the router's
  patch rectangles survive, and a threshold swap keeps its cell's wires. The
  final swaps then move clock edges with leaf buffers and swap the cells of
  the paths that the rounds left, registers included, with no wire moved
  (-26.8 to +4.7 ps on `run-4s` and `run-4t`).

## Open

- The design is not signed off. `run-4w`'s sign-off run gave SIGNOFF OPEN
  with 26 checks passed, and data slew at FF, routing and DRC open, each listed
  below and in signoff/pending. Two of its three passes on the nets of
  shorts ran outside make, `run-4`'s post-route rounds 2 to 5 ran the
  stage's loop by hand under later flow commits than round 1, and the marker
  step ran with `POST_ROUTE_MARKER_PASSES=0` for time, so `make` from a
  clean checkout does not rebuild this database exactly (runs/README.rst
  names each command).
- The post-route rounds lose setup between their estimate and the routed
  wires: 38 ps on average over the 191 endpoints that failed after round 3,
  all in data arrival, and round 4 routed to -95.1 ps from an estimate of
  -7.1 ps. Part of it came from splitting the same nets in every round, which
  round 5 no longer does; the rest is not traced.
- 17 scan-enable pins over the 320 ps slew limit at FF on `run-4w` (up to
  338 ps at `u_ingest.p0_data[268]_reg/SE`), none at SS or TT. The
  scan-enable net is a chain of BUFx24 stages, each driving 60 to 75 pins
  and passing its slew on, and the flow's own check at FF, on its own
  extraction, finds none of these, so the final repair does not see them.
  A scan-enable tree in place of the chain has not been tried.
- Routing a change with every other wire held leaves markers that the router
  does not see: 2,772 in the `routing` check on `run-4w` (2,750 corner
  spacing on M2 to M6) and 996 in the DRC deck's windows (M2.S.6, M3.S.6),
  where `run-2`, routed once from scratch, had none. `run-4` ran no marker
  pass; on `run-3`'s route five passes took the count from 1,957 to 812
  (runs/third_full_run.rst). Three ways of routing a change on the stored
  route have been tried and leave these markers (runs/incremental_route.rst).
- `run-3`'s global-route stage left the database's instance table broken
  (of 200 instances created in it, 195 appeared in the block). The
  post-route stage rebuilds each round's database from DEF; whether
  `run-4`'s global-route stage left its table broken too was not checked.
- `make signoff` has not been run to its end from a clean checkout.
  `run-5`, the target of commit 7ff3461 in a clean clone, rebuilt `run-4`'s
  global route exactly, routed in 3 h 06 min on 12 threads (2 h 14 min for
  `run-4`) and ran the three post-route rounds (the second and third from
  what a stop in the second had left). Its marker step ran three of its four
  passes (router checker 3,705 to 1,604 markers) and was stopped in the
  fourth. That step and every stage after it have not yet run to their end,
  because the whole target takes longer than one session on this machine
  (runs/fifth_full_run.rst).
- The clock trees insert 522 ps on average at SS on `run-4` (359 to
  628 ps), over the plan's budget of 400 ps (clock distribution review, C1).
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
  netlist.
- Mutants 92 and 100 of the control logic survive. Mutant 92 holds bit 31 of
  the error counter's increment input at 0, which shows only after 2^31
  error results, about 12 hours of this bench. Mutant 100, as the mutants
  check builds it, holds the gather's `active_lookup` at 1 only in the cycles
  after a job's first, when the flag no longer reaches any output. An
  induction proof on a copy of the gather's job logic, run outside the
  repository, found no difference there, and found one in two cycles when the
  flag was instead loaded with 1. The bench checks that a SUBSTRING read
  in one window gives its first beat after exactly 11 cycles, which fails on
  that second fault (four probes at 12 cycles).
- The design is about 73,000 synthesised and 80,000 placed cells at queue
  depth 16, over the requirements' estimate of 50,000 at any queue depth
  (runs/first_synthesis.rst). The plan is corrected to those figures, and the
  design is neither padded nor cut.
- The scan flush proves the chains' structure and shift at zero delay only;
  shift timing rests on the `shift` mode of the sign-off run.
- The ECO revision is not signed off. `eco-12` keeps every frozen item,
  proves equal to the patched RTL, meets setup, hold and port skew, and
  passes LVS, but it carries the base revision's slew misses at FF and its
  routing and DRC markers. Its router ended with 5 violations after 64
  iterations, and no marker pass ran.
