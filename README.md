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

The picture is the routed and filled database of `run-2` (RTL of commit
e2f65a5, flow of 5137098): the data banks in one row across the middle, the
index columns and directory macros at the west.

## Targets and results

Figures come from the runs named, on the commit given (runs/ holds the table
and records). The macro figures rest on the kit's typical-only views and are
estimates. The design is not signed off. The second full run, `run-2`, took the
design to GDS with the new clock plan, but its trees spread once their trunks
were routed and no repair could be routed after detailed routing, so its
timing misses the targets (runs/second_full_run.rst). Every miss of its
sign-off run stands in signoff/pending.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock `clk` | 0.8889 ns | 0.8889 ns in the SDC | constraints/ssu_func.sdc |
| setup, SS, 5% OCV, 25 ps uncertainty | not negative | +0.8 ps at placement (ideal clocks); +4.6 ps after the clock tree; -146.4 ps at sign-off (753 endpoints) | `run-2`, 943f160 and 5137098 |
| hold, SS and FF, 8 ps uncertainty | not negative | -82.9 ps after the clock tree; -171.7 ps at SS and -104.6 ps at FF at sign-off | `run-2`, 5137098 |
| port registers within 5% of the mean clock arrival | 44 ps on `clk` | every port register inside at sign-off | `run-2`, 5137098 |
| clock-pin slew at TT | 60 ps | 205 ps, 344 of 16,191 pins over | `run-2` sign-off |
| port budgets (ingest 445, output 355, host 400, pass-through 550/500, APB 4000 ps) | met | all met at placement, smallest margin +0.7 ps on ingest inputs after the tree | `run-1`, 62f3c54 |
| SUBSTRING latency | at most 13 cycles | 12 (11 when the start's bytes fit one window) | bench `workload`, bab50ea |
| POSITION latency | at most 7 cycles | 5 | bench `workload`, bab50ea |
| ingest beats per 1,000 cycles | at least 950 | 1000 | bench `workload`, bab50ea |
| output beats per 1,000 cycles | at least 950 | 953 | bench `workload`, bab50ea |
| queries per 1,000 cycles | at least 950 | 1000; one-beat SUBSTRINGs 930 | bench `workload`, `short_substrings`, bab50ea |
| placed cells | about 50,000 in the requirements, corrected to 70,000 synthesised and 80,000 placed | 72,909 synthesised, 83,408 at placement, 91,437 routed | `run-2` |
| die area | at most 39,000 um2 | 38,820.1 um2 (278.64 x 139.32 um) | floorplan, 1a933cd |
| SLVT share | at most 35% | 1.7% routed | `run-2`, 5137098 |
| starting utilization | 48% | 50.9% after placement (outline fixed at the depth-16 synthesis) | `place-3` |
| coverage | 90% of lines and branches | 100% and 100% (one unreachable case arm excluded) | `make function`, bab50ea |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function`, bab50ea |
| global route overflow | none | 0 | `run-2` |
| static IR drop | at most 3% per rail | 2.54% (17.8 mV) | `run-2` sign-off |
| DRC, LVS | no marker beyond a stock block's | both pass | `run-2` sign-off |
| routing | no marker | passes (0 violations after detailed routing) | `run-2` sign-off |

The whole `signoff run` on the routed `run-2` (flow 5137098, with the final
stage on the unrepaired route) gave SIGNOFF FAIL. Passed: lock, design,
bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, power, IR drop, DRC, LVS, corners, parasitics and
sdc. Failed or open, each now in signoff/pending with its figure and cause:
slack (setup -146.4 ps, hold -171.7 ps at SS), clock-pin slew at TT (205 ps),
electrical (slew 523 ps at SS on 116 pins, `scan_en` without a port buffer).
The `rtl`, `routing` and `clocks` checks also failed because their pending
rows (register names, the M4 markers, port skew) no longer had a miss; those
rows are gone. The project's own checks on the same database pass: the scan
flush of all 16 chains (and the cut chain fails it), the four-state run, and
the floorplan, SLVT and scan targets.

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
| `make synth`, `floorplan`, `place_global`, `place`, `cts`, `global_route`, `detail_route`, `post_route`, `final`, `gds` | the flow stages, each with a checkpoint in build/ssu |
| `make views` | the hand-off views in build/ssu/views (doc/integration.rst) |
| `make scan`, `make check-scan-fault` | the scan flush through all 16 chains of the final netlist, and the cut chain that must fail it |
| `make check-flow`, `make check-targets` | constraint, macro and supply checks, and the floorplan, SLVT and scan targets, on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from the RTL to GDS and views, the project's own checks (four-state run, scan flush, targets on the final database), then the whole `signoff run` |
| `make image`, `make image-final` | the placed and routed layout pictures |

Runs are repeatable at a fixed thread count: `THREADS` (8) for every stage and `ROUTE_THREADS` (12) for detailed routing.
`POST_ROUTE_HOLD=0` leaves hold repair out of the post-route stage.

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
  again on global routes, fill and views.
- Synthesis keeps the RTL's register names, and the `rtl` check pairs every
  register on `run-2`'s layout.
- The gap between stacked macros: `run-2` routes with no marker at sign-off.
- Port registers sit within 44 ps of the mean `clk` arrival at sign-off.
- The flow's final timing equals the sign-off command's on the same database
  (runs/correlation.rst).
- Scan flush simulation of all 16 chains on the final netlist, with a cut
  chain that fails it.
- ECO revision: specification, model switch, bench test (`eco_starts`), RTL
  and test patches with `make eco-src eco-function`, and signoff/ssu_eco.toml.

## Open

- Timing is not closed: setup -146.4 ps and hold -171.7 ps at SS at
  sign-off on `run-2` (runs/second_full_run.rst). Its `clk` tree spread from
  184 ps after the tree to 254 ps once routed, because the router lays the
  trunks on M4 to M7 around the macros, up to 1.7 times their half-perimeter
  length, and the levelling on global routes does not converge
  (runs/clock_route_trials.rst). The flow now removes the tree builder's
  delay buffers, levels with buffers given back, reserves more of M2 and M3
  and routes afresh after levelling: on `run-2`'s placement that gave a
  spread of 104.8 ps after the tree and 170.6 ps on global routes (trial
  `tE`), against 276 ps for `run-2`. It has not been through detailed
  routing, and the tree is still balanced on estimated trunks; routing the
  clock nets first and holding them with flow/route_changes.tcl is the next
  step. Repair at global route stops with `DRT-0297` after `pin_access`, so
  `GRT_REPAIR` stays 0.
- Routing a change on a stored route. The detailed router, started on a
  routed database read from disk, routes every guided net again and drops
  the wires of the rest, which is why neither the post-route repair nor the
  ECO could be routed on `run-2`. flow/route_changes.tcl now holds every
  routed net as special wiring, with its pins disconnected, and routes only
  the changed nets; on 217 unrouted nets of `run-2`'s route it routed clean
  in 13 minutes and wrote the database back (runs/incremental_route.rst).
  On the ECO and on the post-route repair (2,675 nets, setup -146.4 to
  -0.0 ps on extracted wires) the same method leaves 16 shorts on M2, where
  held wires cross the pins of new cells, and its check after the run
  flagged every held wire, which is not yet explained. The post-route run
  was stopped by the machine's memory limit beside the ECO. `run-2`'s final stage still rests on the
  unrepaired route, and no new sign-off run was made.
- Detailed routing of the whole design takes 5 hours on 12 threads, most of
  it on M2 near the pins, so a rebuild does not fit one session.
- Clock-pin slew reaches 205 ps at TT (limit 60 ps) and data slew 523 ps at
  SS (limit 320 ps) on `run-2`. `scan_en` reaches seven scan flops with no
  port buffer there; the placement stage now buffers it by hand (one pin on
  the port net in CI's placement of ff7a3c9), and the post-route stage gives
  any input port with more than one pin a buffer.
- The clock trees insert about 580 ps at SS, over the plan's budget of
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
- The ECO revision has no valid layout yet, and no sign-off run. Its change
  (263 cells, no base cell moved) is placed on `run-2`'s final database and
  routed with the method above, which leaves the shorts named there. The
  views of the ECO revision (`make eco-views`) and release 1.0 wait for it.
- The scan flush proves the chains' structure and shift at zero delay only;
  shift timing rests on the `shift` mode of the sign-off run.
