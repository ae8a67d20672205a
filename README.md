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

The picture is the routed and filled database of `pr-12s`: `run-3`'s route
(RTL of commit e2f65a5) after three rounds of the post-route stage, five
marker passes and the final swaps of commit 163bec7, drawn by `make
image-final` and scaled to 1,500 pixels. The data banks stand in one row
across the middle, with the index columns and directory macros at the west.

## Targets and results

Figures come from the runs named, on the commit given (runs/ holds the table
and records). The macro figures rest on the kit's typical-only views and are
estimates. The design is not signed off. Every layout figure below is of the
RTL before commit 92da4fa, which mends two faults (a SUBSTRING packet
without TLAST, and directory writes of a dropped string past beat 255), so
none of those layouts holds the current RTL. The layout of the current RTL,
`run-4` (runs/fourth_full_run.rst), has one post-route round; the bench,
coverage and mutants figures are of the current RTL. The second full run, `run-2`, took
the design to GDS with the new clock plan, but its trees spread once their
trunks were routed (runs/second_full_run.rst). The post-route stage, which
routes its changes with every other wire held, then ran three rounds on that
route, and a marker step routed the nets of the router checker's markers
again (`pr-8`, runs/incremental_route.rst). Setup came from -146.4 to
-32.8 ps, data slew from 13 pins over the limit to 1, and LVS and port skew
pass, but hold still misses by 131 ps, and routing a change against held
wires still leaves markers that the router does not see. A round of hold
repair on that route (`pr-9`, runs/hold_repair.rst) made timing far worse
and was taken back out. The third full run, `run-3`, repairs hold at the end
of the clock-tree stage instead, and reads hold -73.0 ps and setup
-130.0 ps once routed. Its global-route stage left the database's instance
table broken, which had stopped the first post-route rounds inside the tool;
the post-route stage now starts from the route written as DEF and read into
a new database. One round on it with hold repair (`pr-10`, commit 352d1fe
with `POST_ROUTE_HOLD=1`, now the default) took sign-off hold to -43.5 ps on
57 endpoints and setup to -63.0 ps, but its router left 5 shorts and 2,662
markers, since its marker pass was stopped so that
sign-off could start
(runs/third_full_run.rst). A second round on that route after two marker
passes (`pr-11`, commit d5521d8) repairs the clock pins first, buffers the
far loads of long nets and times scan-enable hold, and took sign-off setup
to -42.9 ps, hold to -9.7 ps on 27 endpoints, every port register back
inside its window and the routing markers to 1,093, with 3 shorts left.
A third round, two marker passes that keep the clock wires, and threshold
swaps on the final route (`pr-12m`, commit 7f6f17a) took sign-off setup to
-17.7 ps on 4 endpoints, hold to -19.4 ps on one, the routing markers to
906 with 1 short, and closed the clock-pin slew. One more marker pass and
final swaps that also move clock edges with leaf buffers (`pr-12s`, commit
163bec7) met setup at sign-off (+0.3 ps) and took hold to -11.7 ps on one
endpoint, with 818 routing markers and 3 shorts left. A last marker pass on
the nets of those shorts (`pr-12t`) passed LVS and left 812 markers.
Every miss of the latest sign-off run (`pr-12t`) stands in signoff/pending;
release 1.0 keeps `pr-8`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock `clk` | 0.8889 ns | 0.8889 ns in the SDC | constraints/ssu_func.sdc |
| setup, SS, 5% OCV, 25 ps uncertainty | not negative | +0.8 ps at placement (ideal clocks); +4.6 ps after the clock tree; -146.4 ps on the unrepaired route; -32.8 ps at sign-off after three post-route rounds and the marker step (54 endpoints); `run-3`: -130.0 ps routed, -63.0 ps at sign-off after one round of threshold swaps (96 endpoints), -42.9 ps after a second round that also buffers the far loads of long nets (62 endpoints); -17.7 ps after a third round, two marker passes and threshold swaps on the final route (4 endpoints); +0.3 ps, met, once the final swaps also move clock edges | `run-2`, 943f160 and 5137098; `pr-8`, 71162d3; `pr-10`, 352d1fe; `pr-11`, d5521d8; `pr-12m`, 7f6f17a; `pr-12s`, 163bec7 |
| hold, SS and FF, 8 ps uncertainty | not negative | -82.9 ps after the clock tree; -130.5 ps at SS and -94.5 ps at FF at sign-off (`pr-9`'s hold round: -255.9 ps); `run-3` with hold repaired at the tree: -1.9 ps after the tree, -79.3 ps on global routes, -73.0 ps routed; -43.5 ps at FF and -25.9 ps at SS at sign-off after hold repair on the route (57 endpoints at FF, against 3,162 at SS on `pr-8`); -9.7 ps at FF, +16.7 ps at SS and the same in `shift` after the second round (27 endpoints); -19.4 ps at FF on one endpoint after the third (`u_ingest.p0_data[209]_reg` to `p1_data[209]_reg`); -11.7 ps on the same endpoint after leaf swaps | `run-2`, 943f160; `pr-8`, 71162d3; `pr-9`, 8b0a668; `run-3`, e090f13; `pr-10`, 352d1fe; `pr-11`, d5521d8; `pr-12m`, 7f6f17a; `pr-12s`, 163bec7 |
| port registers within 5% of the mean clock arrival | 44 ps on `clk` | all inside at `pr-8`'s sign-off (`pr-7`: `u_core_reset.stage2_reg` at 53.8 ps); 50 ingest registers up to 50.0 ps on `pr-10`; all inside on `pr-11` (latest +37.8 ps), `pr-12m` and `pr-12s` | `pr-8`, `pr-10`, `pr-11`, `pr-12m`, `pr-12s` sign-off |
| clock-pin slew at TT | 60 ps | no pin over on `pr-8` (`pr-7`: 55.6 ps; `run-2`: 205 ps, 344 pins over); 14 pins up to 79.9 ps on `pr-10`; 27 pins up to 123.7 ps on `pr-11`, 20 of them on one leaf net routed again by the marker pass; no pin over on `pr-12m`, whose marker passes keep the clock wires | `pr-8`, `pr-10`, `pr-11`, `pr-12m` sign-off |
| port budgets (ingest 445, output 355, host 400, pass-through 550/500, APB 4000 ps) | met | all met at placement, smallest margin +0.7 ps on ingest inputs after the tree | `run-1`, 62f3c54 |
| SUBSTRING latency | at most 13 cycles | 12 (11 when the start's bytes fit one window) | bench `workload`, bab50ea and 5bad549 |
| POSITION latency | at most 7 cycles | 5 | bench `workload`, bab50ea and 5bad549 |
| ingest beats per 1,000 cycles | at least 950 | 1000 | bench `workload`, bab50ea and 5bad549 |
| output beats per 1,000 cycles | at least 950 | 953 | bench `workload`, bab50ea and 5bad549 |
| queries per 1,000 cycles | at least 950 | 1000; one-beat SUBSTRINGs 930 | bench `workload`, `short_substrings`, bab50ea and 5bad549 |
| placed cells | about 50,000 in the requirements, corrected to 70,000 synthesised and 80,000 placed | 72,909 synthesised, 83,408 at placement, 92,005 routed (`pr-8`), 100,656 with the hold buffers of `pr-10`, 101,206 on `pr-11`, 101,402 on `pr-12m`; 73,056 synthesised and 83,678 at placement on the current RTL | `run-2`; `pr-8`; `pr-10`; `pr-11`; `pr-12m`; `run-4` |
| die area | at most 39,000 um2 | 38,820.1 um2 (278.64 x 139.32 um) | floorplan, 1a933cd |
| SLVT share | at most 35% | 3.6% routed on `pr-8`; 6.3% on `pr-10`; 6.7% on `pr-11`; 7.0% on `pr-12m` | `pr-8`, 71162d3; `pr-10`, 352d1fe; `pr-11`, d5521d8; `pr-12m`, 7f6f17a |
| starting utilization | 48% | 50.9% after placement (outline fixed at the depth-16 synthesis) | `place-3` |
| coverage | 90% of lines and branches | 100% and 100% (1,059 lines, 409 branches; one unreachable case arm excluded) | `make function`, ce1ac59 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `make function`, ce1ac59 |
| global route overflow | none | 0 | `run-2`; `run-4` |
| static IR drop | at most 3% of 0.63 V (18.9 mV) per rail | 15.2 mV on VDD, 2.41% of 0.63 V | `pr-8` sign-off |
| DRC, LVS | no marker beyond a stock block's | LVS passes; DRC 337 markers in the deck's windows (M2.S.6 63, M3.S.6 250, M4.S.2 24); `run-2` passed both; `pr-10`: 5 LVS shorts in one spot, DRC 570 markers; `pr-11`: 3 LVS shorts, DRC 375 markers (M2.S.6 76, M3.S.6 299); `pr-12m`: 1 LVS short, DRC 332 (M2.S.6 49, M3.S.6 283); `pr-12s`: 3 LVS shorts, DRC 302 (M2.S.6 38, M3.S.6 264); `pr-12t`: LVS passes, DRC 300 (M2.S.6 36, M3.S.6 264) | `pr-8`, `pr-10`, `pr-11`, `pr-12m`, `pr-12s`, `pr-12t` sign-off |
| routing | no marker | 1,597 markers at sign-off (`pr-7`: 1,780; `run-2`: 0); `pr-10` without a marker pass: 2,662; `pr-11` after one: 1,093 (3 shorts); `pr-12m` after two more: 906 (1 short); `pr-12s` after a third: 818 (3 shorts); `pr-12t` after a pass on the shorts: 812 (no short) | `pr-8`, `pr-10`, `pr-11`, `pr-12m`, `pr-12s`, `pr-12t` sign-off |

The `signoff run` on `pr-12t` (`signoff run signoff/ssu.toml -D
build_dir=build/run8 --out build/signoff-run8`, without `--record`) gave SIGNOFF FAIL with 25 checks
passed, the clocks check and LVS among them; it failed only on the stale
LVS pending row, now removed. Its slack,
electrical and DRC figures are `pr-12s`'s or within 2 markers of them, and
routing has 812 markers with no short.

The whole `signoff run` on `pr-12s` (`signoff run signoff/ssu.toml -D
build_dir=build/run7 --record`) gave SIGNOFF OPEN with 24 checks passed,
the clocks check among them, and every miss listed in signoff/pending.
Open: slack (hold -11.7 ps at FF on one endpoint in `func` and `shift`;
setup is met at +0.3 ps), routing (818 markers, 3 shorts), LVS (the same 3
shorts), electrical (8 pins over the slew limit at SS, up to 339.7 ps) and
DRC (302 markers). The scan flush of all 16 chains passes on its netlist
(the cut chain fails it), and every floorplan, SLVT and scan target is met.

The whole `signoff run` on `pr-12m` (`signoff run signoff/ssu.toml -D
build_dir=build/run6 --record`) gave SIGNOFF FAIL with 23 checks passed.
The clocks check failed only on its stale clock-slew row, now removed: no
clock pin is over 60 ps at TT and every port register is inside its window.
Open: slack (setup -17.7 ps on 4 endpoints, hold -19.4 ps at FF on one, in
`func` and `shift`), routing (906 markers, 1 short), LVS (the same short),
electrical (8 pins over the slew limit at SS, up to 338.8 ps) and DRC (332
markers). The scan flush of all 16 chains passes on its netlist (the cut
chain fails it), and every floorplan, SLVT and scan target is met.

The whole `signoff run` on `pr-11` (`signoff run signoff/ssu.toml -D
build_dir=build/run4 --record`) gave SIGNOFF FAIL with 23 checks passed.
Failed: clocks (27 register clock pins over 60 ps at TT, up to 123.7 ps;
the port-skew item passes and failed only on its stale pending row, now
removed). Open: slack (setup -42.9 ps, hold -9.7 ps at FF in `func` and
`shift`), routing (1,093 markers, 3 shorts), LVS (the same 3 shorts),
electrical (8 pins over the slew limit at SS) and DRC (375 markers). On its
database the scan flush of all 16 chains passes (the cut chain fails it)
and every floorplan, SLVT and scan target is met; the four-state run on the
RTL passes (its planted fault fails it).

The whole `signoff run` on `pr-10` (`signoff run signoff/ssu.toml -D
build_dir=build/run3h --record`) gave SIGNOFF FAIL with 23 checks passed.
Failed: routing (2,662 markers, 8 of them shorts), LVS (the same shorts) and
clocks (50 ingest port registers up to 50.0 ps from the mean, 14 clock pins
up to 79.9 ps at TT). Open: slack, electrical (47 pins over the slew limit
at SS) and DRC (570 markers in the deck's windows). On its database the
scan flush of all 16 chains passes (the cut chain fails it), the four-state
run passes (its planted fault fails it), and every floorplan, SLVT and scan
target is met.

The whole `signoff run` on `pr-8` gave SIGNOFF FAIL. Passed: lock, size,
placement, structure, design, grid, bench, equiv, crossings, coverage, LVS,
parasitics, corners, macros, power, gatesim, IR drop, mutants, rtl,
exceptions, constrained, sdc, goals and faults, and in the clocks check both
the port skew and the clock-pin slew. Open, each in signoff/pending with its
figure and cause: slack (setup -32.8 ps, hold -130.5 ps at SS), electrical
(one pin at 362 ps at SS), routing (1,597 markers) and DRC (337 markers in
the deck's windows). The clocks check failed only on the port-skew row that
pending still held, which is now removed. The project's own checks on the
same database pass: the scan flush of all 16 chains (and the cut chain fails
it), the four-state run (and its planted fault fails it), and the
floorplan, SLVT and scan targets.

The ECO revision `ssu_eco` is applied by flow/eco.tcl to `pr-8`'s final
database, followed by one marker pass that keeps the clock wires and a
threshold swap of 10 of its cells (`eco-8`, eco/README.rst), and signed off
with signoff/ssu_eco.toml:

| target | limit | measured | run, commit |
|---|---|---|---|
| cells added or moved | at most 300 | 263 added, 0 moved, 0 removed | `eco-8`, 270dfce |
| frozen: ports, clock tree, pins, pin order, outline, placement, V7 to M9 | unchanged | all 10 items pass | `eco-8` sign-off |
| equivalence with the patched RTL | proved | `equiv` and `rtl` pass | `eco-8` sign-off |
| setup at the change's 68 pins, SS | not negative | all met, the worst +14.6 ps (setup) and +4.5 ps (hold) at address pins of the half-0 directory macro, after 10 SL swaps (`eco-6` before the swaps: `u_issue.empty_1_reg/D` at -14.2 ps; `pr-7`: 13 pins, down to -36.7 ps) | `eco-8` swap step |
| router violations of the change | none | 0 after 4 passes (7.8 min) | `eco-5`, whose routed change `eco-8` keeps |
| setup and hold, SS and FF | not negative | setup -41.7 ps (88 endpoints), hold -132.6 ps at SS and -92.5 ps at FF, the base revision's paths | `eco-8` sign-off |
| port registers, clock-pin slew, LVS | as the base | pass | `eco-8` sign-off |
| routing, DRC | no marker | 1,330 markers; 332 in the deck's windows | `eco-8` sign-off |
| static IR drop | at most 3% of 0.63 V (18.9 mV) per rail | 15.2 mV, 2.41% of 0.63 V | `eco-8` sign-off |

Its sign-off run gave SIGNOFF OPEN, with only the base revision's listed
classes open: slack, data slew (the same pin), routing and DRC. A first run of the marker
pass (`eco-5`) also routed 151 clock nets again, which left one short at a
clock net and put 11 port registers 1 ps outside the window, so the ECO's
marker step now keeps clock nets as routed. A session of its own after the
final database (flow/eco_swap.tcl) then swaps the change's cells on failing
paths to SL, which keeps every wire; done before the database was written,
the swap lost the router's patch rectangles to extraction (`eco-7`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is not signed off: both
revisions carry the misses in signoff/pending, and `signoff run --release`
was not run, since it needs every check closed. The release hands over the
best routed databases that this repository rebuilds, `pr-8` for `ssu` and
`eco-8` for `ssu_eco`, with the figures in the tables above. Every miss left
open is listed under "Open" with its cause and the attempts made on it.
Setup, hold and the routing markers have each had three recorded attempts.
After the release, `pr-12t` on `run-3`'s route met setup and passed LVS and
the clocks check, with hold -11.7 ps on one endpoint, but its ECO and views
were not run and its last marker passes ran outside make, so the release
stays on `pr-8`. `make views` and `make eco-views`
build the hand-off views of both (doc/integration.rst), and the pin order is
flow/pins/. `pr-8` also needed one step by hand after its marker pass, named
under "Open", so make does not rebuild its database exactly.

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
| `make synth`, `floorplan`, `place_global`, `place`, `cts`, `global_route`, `detail_route`, `post_route`, `clean_route`, `final`, `gds` | the flow stages, each with a checkpoint in build/ssu |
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
(5), its sixth. The post-route stage starts from the routed database written
as DEF and read again (flow/rebuild_db.tcl), and repairs clock-pin slew at
TT and late port-register leaves first, then buffers the far loads of long
nets on failing paths (`POST_ROUTE_SPLIT_DELAY`, 50 ps of wire), repairs
setup with the moves of `POST_ROUTE_SETUP_SEQUENCE` (`vt_swap`), hold
(`POST_ROUTE_HOLD`, 1, scan enable included), and slew and capacitance on
the nets over a limit, in up to `POST_ROUTE_ROUNDS` (3) rounds,
with a setup margin of `POST_ROUTE_SETUP_MARGIN` (20 ps) and a slew and
capacitance margin of `POST_ROUTE_SLEW_MARGIN` (20%), and with the changed
nets' estimated wire resistance and capacitance raised by
`POST_ROUTE_WIRE_SCALE` (1.2). The `clean_route` step then checks the whole die with
the router's checker and routes the nets of its markers again, up to
`POST_ROUTE_MARKER_PASSES` (4) times, with clock nets kept as routed
unless a short names no signal net, and ends with one pass on the nets of
any short that is left. The ECO does the same before its fill.
The final stage ends with a session of its own (flow/final_swap.tcl) that
swaps the L cells of failing setup paths on the final route to SL, keeping
`FINAL_SWAP_HOLD_GUARD` (15 ps) of hold slack, and SL cells on hold misses
to L where `FINAL_SWAP_SETUP_GUARD` (30 ps) of setup slack allows. It then
swaps to SL the leaf buffers of a setup miss's launching register or a hold
miss's capturing register where that lowers the misses, which clocks them
a few ps earlier, and leaves the leaves of port registers alone. No wire
moves, so the database keeps the router's patch rectangles.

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

Commit 92da4fa mends two faults that the bench's `outside_ranges` and
`long_drops` tests show. The gather ends every SUBSTRING packet with TLAST at
its job's last read, since the running count alone can end later than the
reads for a range that is not inside one stored string. Ingest's beats past
beat 255, which belong to a dropped string, no longer fill the open
directory row or move its entry, since the string's code-point count wraps
there.

The ECO revision's RTL change is not in rtl/. It is the patch
eco/ssu_eco_rtl.patch, which `make eco-src` applies to a copy (eco/README.rst).

## Closed

- Specification, interface and review tables (R1 to R11, S1 to S4, and C1 to
  C8 of the clock distribution review, with the items still open marked).
- Reference model and self-checking top-level bench, twelve runs, all passing
  on the RTL (`outside_ranges` and `long_drops` fail on the RTL before commit
  92da4fa), with the goals' figures printed; coverage 100% of lines and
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
- Port registers sit within 44 ps of the mean `clk` arrival at `pr-8`'s
  sign-off: the clock-pin slew repair after routing no longer gives a port
  register a leaf buffer of its own unless its slew nears the TT limit.
- LVS passes on `pr-8`, and clock-pin slew stays under 60 ps at TT.
- LVS passes again on `pr-12t`: the marker step frees the clock nets of a
  short between clock nets and ends with a pass on the nets of any short
  left (`pr-12s` had 3 shorts from its last pass's router).
- Port registers are back inside the window on `pr-11` (latest +37.8 ps),
  where `pr-10` had 50 outside: the round upsizes a leaf that holds a port
  register more than 35 ps late.
- Hold at the scan-enable pins in `shift` (-35.8 ps on `pr-10`): the flow
  now times scan-enable hold from the clock tree on, and hold repair
  covers it.
- The flow's final timing equals the sign-off command's on the same database
  (runs/correlation.rst), to 0.1 ps on `pr-12m`.
- Clock-pin slew at TT passes again on `pr-12m`: the base revision's marker
  step now keeps clock wires as routed, as the ECO's does.
- Setup at sign-off: the final swaps (flow/final_swap.tcl) move clock
  edges with leaf buffers and swap the cells of the paths that the rounds
  left, with no wire moved: -23.3 to +0.3 ps on `pr-12s` (`pr-12m`, data
  swaps only: -30.1 to -17.7 ps).
- Scan flush simulation of all 16 chains on the final netlist, with a cut
  chain that fails it.
- ECO revision: specification, model switch, bench test (`eco_starts`), RTL
  and test patches with `make eco-src eco-function`, and signoff/ssu_eco.toml.
- Changes are routed on a stored route (flow/route_changes.tcl): every other
  routed net is held as special wiring with its pins disconnected and its
  wire detached, held nets whose wires cross a changed cell are routed
  again, and each held wire must come back with the same encoding. The ECO
  on `pr-7` routed with 0 router violations in 8.6 minutes, and its
  `frozen`, `equiv`, `rtl` and `lvs` checks pass (eco/README.rst).
- The ECO on `pr-8` (`eco-8`): 263 cells added and none moved, every frozen
  item kept, `equiv`, `rtl`, LVS and the clocks check pass, and every pin of
  the change meets setup and hold once 10 of its cells are swapped to SL in
  a session after the final database.
- The post-route stage: port buffers (`scan_en` now passes
  `port_buffers`), clock-pin slew repair judged at TT, slew repair on the
  nets over a limit, setup repair by threshold swaps and hold repair with
  the kit's hold buffers, in rounds, each on its own extraction, made in a
  run of its own so that the router's patch rectangles survive. It starts
  from the route written as DEF and read into a new database, with its
  guides and supply connections, which let hold repair after routing run
  (it had stopped at RSZ-3006 on the broken database). A threshold swap
  keeps its cell's wires. The `clean_route` step then routes again the nets
  of the router checker's markers.

## Open

- No layout of the current RTL is finished. Every layout figure in this
  README, both revisions' signoff/pending rows and release 1.0 are of the
  RTL before commit 92da4fa. `run-4` rebuilds the base revision from that
  commit (runs/fourth_full_run.rst): detailed routing left 4 violations,
  and one post-route round (setup -29.9 ps and hold +10.0 ps on estimates,
  -110.7 ps and -46.4 ps once routed and extracted, 66 router violations)
  is in build/ssu. Its further
  rounds, marker step, final swaps and sign-off, then the ECO revision on
  its final database and that sign-off, are still to run. The
  IR-drop check now judges both rails against 0.63 V, and no sign-off run
  has used it yet.
- Hold is not closed. The latest sign-off, `pr-12s` (`run-3`'s route after
  three post-route rounds, five marker passes and the final swaps,
  runs/third_full_run.rst), meets setup (+0.3 ps at SS) and misses hold by
  11.7 ps at FF on one endpoint, the same in `shift`:
  `u_ingest.p0_data[209]_reg` to `p1_data[209]_reg`, through a NOR2x1 and an
  HB4xp67. The launching register is an ingest port register, so its leaf
  may not move, and the capturing leaf is SL already, so only one more
  delay cell, routed against the held wires, would mend it. `pr-12m` read
  setup -17.7 ps and hold -19.4 ps, `pr-11` setup -42.9 ps on 62 endpoints
  and hold -9.7 ps on 27.
  `pr-8`, the release's database, reads setup
  -32.8 ps and hold -130.5 ps at SS on 3,162 endpoints. Hold was repaired
  at the end of the clock-tree stage (8,105 HB4xp67, commit e090f13) and in
  each post-route round (2,267 more). Earlier attempts are recorded in
  runs/hold_repair.rst. The worst setup paths now run from
  `u_gather.start_8_reg` through a 14-load BUFx12f net to
  `u_gather.leads_9`, a net that met its timing when the second round
  looked; the address paths from `u_queue.job_read` that led `pr-10` were
  mended by buffering their far loads. The remaining hold misses are scan
  shifts between ingest registers on different leaves. The `clk` tree
  spreads from 110.8 ps after the tree to 229.1 ps routed, because the
  fresh global route after the levelling lays whole gated trees again, and
  a second levelling after that route hung in the tool (trial `grt-l2`,
  likely the broken instance table named below).
- `run-3`'s global-route stage leaves the database's instance table broken:
  of 200 instances created in it, 195 appear in the block and 199 are
  found by name. The post-route stage works around it by rebuilding the
  database from DEF; the cause in the stage (its levelling removes and
  inserts buffers on global routes) is not traced, and the routed stages
  between still carry the broken table.
- The post-route rounds do not converge on setup. With a 40 ps margin each
  round reached about +40 ps on estimates and lost about 90 ps once routed.
  Long nets of many loads come back from the router with up to a fifth more
  capacitance than the placement estimate gives (runs/incremental_route.rst).
  Commit 29cd681 raises the estimate for the nets that repair changes by 20%.
  It has run only inside `pr-9`'s hold round, whose setup repair reached
  +26.6 ps on estimates and -13.9 ps after its cells were legalised, before
  that round's routing broke timing, so its effect on a routed setup round is
  not known. The setup miss stays listed after the rounds of `pr-6`, `pr-7`
  and `pr-8`.
- `pr-12s` leaves 8 data pins over the slew limit at SS (up to 339.7 ps),
  on nets that the marker passes routed again after the round's repair.
- Routing a change with every other wire held leaves markers that the router
  does not see: 818 in the `routing` check on `pr-12s` (807 corner
  spacing, 3 shorts, which LVS also finds) and 302 in the DRC deck's
  windows (M2.S.6, M3.S.6), where `run-2` had none; `pr-12m` had 906 and
  332, `pr-11` 1,093 and 375, `pr-8` 1,597 and 337. Holding the vias as
  plain rectangles did not help (runs/incremental_route.rst). The held copies now carry the router's patch rectangles, which
  removed the markers between new wires and held patches (568 to 14 in a
  pass), but the router still places its own new patches closer to held
  vias than corner spacing allows. Three ways of routing a change on
  the stored route have been tried and leave them (runs/incremental_route.rst):
  holding the other wires as special wiring (`pr-7`), routing the nets of
  the checker's markers again (`pr-8`, a third of the markers a pass), and
  holding the other nets as ordinary routed nets, either with a copied wire
  and no guide (`rc-7`) or with the router driven one pass at a time in its
  incremental and marker modes (`rc-8`, 25,124 violations after its first
  pass over the die). This stays a listed miss. `pr-8` also needed a step by
  hand: the router left three shorts between two clock nets after the marker
  pass, and 340 nets around them were routed again.
- Detailed routing of the whole design took 5 hours on 12 threads, most of
  it on M2 near the pins. It now stops after iteration 5 (3 h 53 min on
  `run-3` with a trial beside it, 115 violations left for the marker step;
  2 h 14 min on `run-4`, 4 left), but a rebuild from the RTL to sign-off of
  both revisions still does not fit one session.
- Data slew reaches 362 ps at SS on one pin of `pr-8`,
  `u_buffer.g_capture[1].captured[86]_reg/D` (`pr-7`: 13 pins, up to
  468 ps), 392 ps on 47 pins of `pr-10`, 362 ps on 8 pins of `pr-11` and
  339.7 ps on 8 pins of `pr-12s`. Repair keeps a 20% margin on
  its estimates, and the nets that the marker step or the last round routed
  again were not repaired.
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
  netlist.
- Mutants 92 and 100 of the control logic survive. Mutant 92 holds bit 31 of
  the error counter's increment input at 0, which shows only after 2^31
  error results, about 12 hours of this bench. Mutant 100, as the mutants
  check builds it, holds the gather's `active_lookup` at 1 only in the cycles
  after a job's first, when the flag no longer reaches any output. An
  induction proof on a copy of the gather's job logic, run outside the
  repository, found no difference there, and found one in two cycles when the
  flag was instead loaded with 1. The bench now checks that a SUBSTRING read
  in one window gives its first beat after exactly 11 cycles, which fails on
  that second fault (four probes at 12 cycles).
- The design is about 73,000 synthesised and 80,000 placed cells at queue
  depth 16, over the requirements' estimate of 50,000 at any queue depth
  (runs/first_synthesis.rst). The plan is corrected to those figures, and the
  design is neither padded nor cut.
- The ECO revision is not signed off. Its layout on `pr-8` (`eco-8`) keeps
  every frozen item, proves equal to the patched RTL, passes LVS and the
  clocks check, and every pin of the change meets setup and hold, but it
  carries the base revision's misses. Its marker pass routes about 2,100 nets of the
  whole die again, so its setup figure differs from the base's by about
  10 ps either way.
- `make signoff` has not been run from a clean checkout in one go. Detailed
  routing alone takes 5 hours, and `pr-8`, the base revision's record, also
  needed the step by hand named above, so its database is not exactly what
  make rebuilds.
- The scan flush proves the chains' structure and shift at zero delay only;
  shift timing rests on the `shift` mode of the sign-off run.
