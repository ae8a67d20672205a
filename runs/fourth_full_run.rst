Fourth full run
===============

``run-4`` builds the base revision from the RTL of commit 92da4fa, which ends
every SUBSTRING packet at its job's last read and stops the directory writes
of a dropped string past beat 255. Every earlier layout (``run-1`` to
``run-3`` and the post-route runs on them) is of the RTL before that commit.
The run uses the committed flow from synthesis on, in build/ssu, with
``THREADS`` 8 and ``ROUTE_THREADS`` 12.

Synthesis to the clock tree
---------------------------

Synthesis took 1.5 minutes and placement 5, the clock tree 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``run-3`` (RTL e2f65a5, ``run-2``'s placement)
     - ``run-4`` (RTL 92da4fa)
   * - Synthesised cells
     - 72,909
     - 73,056 (16,202 flops)
   * - Placed cells, utilization
     - 83,408, 52.0%
     - 83,678, 52.2%
   * - Setup WNS at placement (ideal clocks)
     - +0.8 ps
     - 0.0 ps
   * - Clock-tree stage: cells, utilization
     - 98,926, 60.0%
     - 98,672, 59.6%
   * - Setup WNS after the tree, SS
     - -23.2 ps (2 endpoints)
     - -4.5 ps (5 endpoints)
   * - Hold WNS after the tree
     - -1.9 ps (3 endpoints)
     - -15.1 ps at FF (32 endpoints)
   * - ``clk`` spread after the tree, SS
     - 110.8 ps
     - 121.2 ps

Port registers are all inside their windows after the tree (ingest inputs
from -27.6 to +31.8 ps of the mean, against 44.4 ps).

Global route
------------

The first start of the stage stopped with GRT-0116 in the first incremental
route after levelling. That round had taken 731 delay buffers off 439
early leaves (``run-3``: 340 off 238), and the incremental route ran the
default 50 congestion iterations with no overflow allowed, while the first
route of the stage had needed 12 extra iterations. Those incremental routes
serve only the estimates of the next levelling round, and the stage ends
with a fresh route of every net that must finish without overflow, so
commit 3c952eb gives them 100 iterations and allows congestion there. The
stage then took 12 minutes, with five levelling rounds (731, 53, 27, 25
and 5 buffers taken off, 29, 1, 5, 17 and 25 added) and a fresh route with
no overflow. Its own report::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup    -135.6  -12616.5  463
  clk       hold      -86.9  -11271.4  736
  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS          -135.6          -86.9
  fast  FF           154.5          -53.5
  clock     sinks  min (ps)  mean (ps)  max (ps)  spread (ps)
  clk       15549     368.4      530.4     623.3        255.0

As on ``run-3`` (-106.9 ps on 769 endpoints, hold -79.3 ps, spread
249.4 ps), the fresh route lays whole gated trees again and the ``clk``
spread more than doubles. The worst setup path is a skew path: from
``u_gather.shift_8[2]_reg``, clocked at 529.2 ps, to
``u_gather.leads_9[44][6]_reg``, clocked at 460.1 ps. 33 ingest input
registers fall outside their window (earliest -105.9 ps). The post-route
stage's leaf repairs are the flow's answer to both, as on ``run-3``.

Detailed route
--------------

Detailed routing ran its iterations 0 to 5 (``ROUTE_END_ITER`` 5; the router
runs every iteration up to the one given) in 2 h 14 min on 12 threads with
nothing beside it (peak 36.3 GB), and left 4 metal-spacing violations (1 on
M2, 3 on M3) for the marker step. The router's count after each iteration:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``run-3``
     - ``run-4``
   * - 0
     - 26,757
     - 28,031
   * - 1
     - 3,709
     - 3,285
   * - 2
     - 2,454
     - 2,026
   * - 3
     - 363
     - 141
   * - 4
     - 115
     - 4
   * - 5 (guide tiles)
     - not recorded
     - 4

The signal wires total 847,966 um (M6 205,642, M3 178,319, M5 156,207, M4
155,528, M2 81,191, M7 71,077) with 940,272 vias.

Post-route
----------

One round of the post-route stage (``POST_ROUTE_ROUNDS=1``) started from the
routed database. Extracted and before any repair, the database read setup
-144.9 ps and hold -96.9 ps (``run-3``: -130.0 and -73.0 ps). The round
upsized 27 clock drivers and added 40 leaf buffers for clock-pin slew at TT,
upsized 25 of the 26 leaves whose port register was over 35 ps late, split
the far loads of 6 long nets with 24 buffers, swapped 2,688 cells to SL for
setup (-171.7 to -29.9 ps on estimates, 106 endpoints left), repaired hold
on 2,925 endpoints (-117.2 to +10.0 ps on estimates) and buffered 92 nets
over a slew or capacitance limit. In all it added 3,531 cells, resized 113,
swapped 2,642 thresholds and moved none, and 7,187 nets were to be routed
again::

  route_changes: 77399 nets held with 1191686 shapes, 12505 nets over 3644
  changed cells routed again (0.3 min)

The router went from 22,497 violations after its first pass to 66 after
its fifth and stayed there through both guide-tile iterations. The first
stubborn-tile iteration then grew to 44.4 GB on 12 threads, and the memory
limit killed the session, with nothing else running. Commit bb12670 gave the
round's router an end iteration of 7 in place of 30, since what is left goes
to the marker passes after the rounds, but the router runs every iteration
up to the one given, and the second start was killed the same way in
iteration 7. The end iteration is now 6 (the last guide-tile iteration), and
the round ran a third time, to the same 66 violations::

  route_changes: detailed routing took 22.8 min, 77399 held nets unchanged
  check_wires: every signal net is routed

The round's database is build/ssu/post_route.odb, written by ``make
post_route POST_ROUTE_ROUNDS=1`` with the earlier stages taken as built
(``make -o``). Extracted by flow/extract.tcl and timed in a session of its
own at SS and FF (a script outside the repository that reads the database,
the SPEF for each corner and the ``func`` SDC), it reads::

  worst slack max -110.7
  worst slack min -46.4
  tns max -11834.2

with the worst setup endpoints at ``u_issue.entry[1][20]_reg`` (-110.7 ps),
``u_gather.leads_9[59][6]_reg`` (-92.9 ps) and ``u_ingest.tready_q_reg``
(-87.8 ps), and the worst hold endpoints at ingest's ``p1_data`` registers
(-46.4 ps). The round's -29.9 ps was read after setup repair and before
hold repair, and the round printed no setup figure after hold repair, so
the 81 ps between it and the routed figure is not all estimate error.

Further rounds
--------------

Rounds 2 to 5 ran the loop body of the stage by hand, each on the last
round's database written as DEF and read again, extracted, repaired and
routed (the Makefile's loop has done the same since commit 96ebc28). The
first starts of round 2 stopped inside the tool:

- Straight from round 1's database, and again from its rebuilt copy, the
  clock-pin repair stopped with ``EST-0104`` (inconsistent parasitics
  state). Its pass 1 upsized the BUFx16f leaf of ``clknet_leaf_1_u_ingest.p1_clk``
  (upsized once already by round 1), and pass 2 inserted a leaf buffer on
  the same net. A buffer inserted on a net whose driver was resized in the
  same session is what stops the estimator; BUFx16f leaves are no longer
  upsized, and a net whose driver was upsized is not buffered.
- The worst routed path of round 1, ``qry_valid`` to
  ``u_issue.entry[1][20]_reg`` (-110.7 ps), ran through three HB4xp67 of the
  clock-tree stage (64.8, 81.4 and 78.3 ps at SS) whose outputs kept 88.7 to
  111.1 ps of hold slack. The leaf of ``u_issue.entry`` is now 94 ps ahead
  of the mean arrival (seven levelling buffers), so those cells no longer
  serve hold there. The round now takes out each hold cell on a failing
  setup path whose output keeps more hold slack than its own delay at SS
  plus the hold margin.
- With that step, legalisation stopped at ``DPL-0033``: hold repair gave
  new cells the names of removed ones, and the lock before legalising took
  them for unchanged cells. The lock and the change list now compare each
  cell's place too.

Round 5 stopped twice more with ``EST-0104``, in the split step's
``insert_buffer`` and, with splitting off, in ``remove_buffers``, each time
after the clock repair had resized a leaf driver with ``replace_cell``.
Splits and removals now come before the clock repair (commit 50d26f0), and
the third start ran through. Round 5 also leaves alone the nets that an
earlier round split: the first
four rounds split ``net14065`` each time and ``net12637`` and ``net14076``
three times, and round 3's worst routed path, ``u_gather.shift_8[2]_reg``
to ``u_gather.leads_9[10][6]_reg`` (-69.5 ps), ran through three split
buffers in a row (``split_buffer110``, ``split_buffer72`` and
``split_buffer41``, the last two with one load each) ahead of a 50-load
BUFx5. A split buffer that drives one pin of another buffer is taken out
by the same rule as the hold cells.

.. list-table::
   :header-rows: 1

   * - Round
     - Routed before (setup, hold)
     - Taken out
     - After threshold swaps (estimate)
     - After hold repair (estimate)
     - Added, threshold swaps
     - Nets routed, time, router violations
   * - 1
     - -144.9, -96.9
     - (step not in the flow)
     - -29.9
     - not printed, hold +10.0
     - 3,531, 2,642
     - 12,505, 22.8 min, 66
   * - 2
     - -110.7, -46.4
     - 168 of 855 hold cells (-87.8)
     - -19.2
     - -19.2, +10.0
     - 437, 1,298
     - 3,218, 19.8 min, 47
   * - 3
     - -72.5, -29.1
     - 2 of 6 (-54.0 with splits)
     - -27.2
     - -27.2, +10.0
     - 72, 1,311
     - 674, 10.3 min, 45
   * - 4
     - -69.5, +2.9
     - 0 (-50.5 with splits)
     - -7.1
     - -7.1, +10.0
     - 31, 710
     - 375, 7.3 min, 32
   * - 5
     - -95.1, +4.8
     - 7 of 14 (-48.4 with the clock repair)
     - -4.9
     - -4.9, +10.0
     - 13, 168
     - 61, 6.6 min, 1

Each routed figure is the next round's own reading before repair. On the
third round's result, timed once with the round's estimates and once
extracted, the 191 endpoints that failed setup when routed lost 38 ps of
slack on average, all of it in data arrival (capture clocks moved by
0.3 ps). The worst 30 are ``u_gather.leads_9`` registers, and the worst of
them runs through the split chain named above.

Marker step, final stage and sign-off
-------------------------------------

The marker step ran with ``POST_ROUTE_MARKER_PASSES=0``, so that sign-off
of both revisions fits the session: one check, one pass on the nets of
shorts, one check. Its first start stopped, since a short named VSS, which
has no guide; commit 50d26f0 leaves supply nets to their signal net's new
route. The router checker::

  check_markers: 3756 markers on 4252 signal nets     (41 shorts)
  route_markers: 64 nets to route again, supply nets VSS left as they are
  check_markers: 3709 markers on 4247 signal nets     (3 shorts)

The final stage, extracted, read setup -26.8 ps on 84 endpoints and hold
+7.9 ps, every worst path a ``u_gather.leads_9`` register. The final swaps
moved 6 gather leaves and 4 cells to SL::

  final_swap: after, 4 cells swapped, setup -0.2 ps, hold 6.0 ps on 0 endpoints

The whole ``signoff run signoff/ssu.toml -D build_dir=build/ssu --record``
gave::

  SIGNOFF FAIL ssu (not signed off): 22 passed; failed: ir, lvs, clocks;
  open: routing, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``run-4``
     - ``pr-12t`` (RTL before 92da4fa)
   * - Setup, SS
     - -0.18 ps, 1 endpoint
     - +0.3 ps
   * - Hold, FF
     - +6.0 ps
     - -11.7 ps, 1 endpoint
   * - Port registers outside 44.4 ps
     - 33 ingest inputs, to 108.6 ps early
     - none
   * - Data slew over 320 ps, SS
     - 31 pins, to 367.9 ps
     - 8 pins, to 339.7 ps
   * - LVS
     - 3 shorts
     - pass
   * - Routing markers
     - 2,749 (3 shorts)
     - 812
   * - DRC markers in the deck's windows
     - 988 (M2.S.6 210, M3.S.6 778)
     - 300

The ``ir`` check stopped on the configuration (``power.volts: VSS must be a
power net of the core, at no more than the libraries' 0.7 V``). Commit
94ee1fd takes the SS corner as the power corner, whose supply is 0.63 V on
both rails, and ``signoff run --only power,ir --record`` on the same
database then read 111.9 mW (92.2 mW of it the macros) and a drop of
16.8 mV on VDD (2.67% of 0.63 V) and 16.2 mV on VSS (2.57%), both at the
west index column, within 18.9 mV. At the typical corner the main run had
read 114.5 mW.

The project's own checks on the database pass: the scan flush of all 16
chains (the cut chain fails it), the four-state run (its planted fault
fails it) and flow/check_targets.tcl. The 33 early ingest registers are the
33 that the global route left outside (earliest -105.9 ps there); the
rounds only upsize late leaves. The 3 shorts are what the one pass on the
nets of shorts left. Neither was repaired in this run.

While the sign-off ran, a ``make scan`` without ``-o`` found every source
newer than the build (the checkout is laid anew each session) and began to
rebuild the flow. It rewrote build/ssu/synth.v and floorplan.odb before it
was stopped in global placement. Sign-off reads synth.v for its equivalence
check, which ran in the same minutes. The new synth.v gives the same cone
comparison with the ECO netlist as the old one did two minutes earlier. No
later stage reads floorplan.odb, and the later databases were not touched.

Final swaps on registers (``run-4s``)
-------------------------------------

The final swaps named each path's cells by their timing names, whose
brackets are not escaped, so ``findInst`` missed every register, and the
launching and capturing flops of a setup miss were never tried. Commit
7d2838a names them by the database. The final stage of that commit ran on
``run-4``'s clean route in a folder of its own (``make final gds`` with the
clean route taken as built), as ``run-4s``::

  final_swap: 6 leaf buffers swapped to SL
  final_swap: pass 1, 8 failing endpoints, 12 cells swapped to SL, setup now 4.7 ps
  final_swap: after, 12 cells swapped, setup 4.7 ps, hold 6.0 ps on 0 endpoints

where ``run-4``'s final stage had swapped 4 cells and stopped at -0.2 ps.
Sign-off's slack check on it (``--only slack,electrical,lvs``) read setup
+4.67 ps at SS (``u_gather.shift_8[0]_reg`` to
``u_gather.leads_9[31][6]_reg``) and hold +6.0 ps at FF, in both modes.
The whole ``signoff run`` on ``run-4s`` (``--record``) then gave::

  SIGNOFF OPEN ssu (not signed off): 24 passed; open: routing, drc, lvs,
  clocks, electrical

with LVS, port skew, slew, routing and DRC as on ``run-4``, every one of them
listed in signoff/pending. The ECO revision (``eco-9``) is laid out on
``run-4``, since it ran before the fix.

Passes on the nets of shorts (``run-4t``)
-----------------------------------------

The marker step routes the nets of the shorts left once, and ``run-4``'s
pass left 3 of 41. Two more passes of flow/route_markers.tcl ran outside make
on a copy of ``run-4``'s clean route: the 6 nets of those shorts (3.2 min,
1 router violation left, a short between ``_040732_`` and ``net15129``), then
those 2 nets (1.0 min, none left). The final stage and GDS of commit 7d2838a
then ran on it by make, with the same swaps as ``run-4s`` (setup +4.7 ps,
hold +6.0 ps). Sign-off's ``lvs``, ``routing`` and ``slack`` checks
(``--only``) found no short, 2,749 routing markers and timing met.
The whole ``signoff run`` on it (``--record``) then gave::

  SIGNOFF OPEN ssu (not signed off): 25 passed; open: routing, drc, clocks,
  electrical

with setup +4.69 ps at SS, hold +6.0 ps at FF, LVS passing, 2,749 routing
markers without a short, 989 DRC markers (M2.S.6 212, M3.S.6 777), the same
33 early ingest port registers and the same 31 slew pins. ``run-4t`` is the
base revision's record; ``eco-9`` is laid out on ``run-4``.

Final repair of early port-register leaves (``run-4u``, ``run-4v``)
-------------------------------------------------------------------

The 33 early ingest registers sit on three leaves: 30 on the BUFx16f leaf
``clknet_leaf_44_clk_regs`` (95 to 108 ps before the mean at SS), 2 on
``clknet_leaf_43_clk_regs`` and 1 on ``clknet_leaf_20_clk_regs``. The
post-route rounds only upsize late leaves. Commit b861393 adds the stage
flow/final_repair.tcl between the clean route and the final stage. It moves
the early port registers of each leaf behind a BUFx12f of their own and adds
BUFx4f ahead of it until the earliest lies within FINAL_REPAIR_SKEW_TARGET
of the 44.4 ps window, timed on placement estimates for the new nets. The
new cells are legalised with every other cell locked, and the touched nets
are routed with every other wire held. The marker step that follows routes
only the nets of shorts, and now repeats that pass while shorts remain.
Both runs start from ``run-4t``'s clean route, each in a folder of its own.

``run-4u`` ran at a target of 0.5 and also repaired the 4 nets over the
slew limit with ``repair_design``. The 30-register leaf took five buffers::

  final repair: leaf clknet_leaf_44_clk_regs, 30 early port registers, 4 buffers, earliest 477.8 ps, -25.5 ps from the mean
  final repair: leaf clknet_leaf_44_clk_regs, 30 early port registers, 5 buffers, earliest 495.2 ps, -8.5 ps from the mean

Routed and extracted, that leaf came out 8 ps past the mean at SS, 10 ps
later than estimated, and two of its inputs from ``s_axis_tdata`` missed
hold at FF (-3.2 ps at ``u_ingest.p0_data[197]_reg``, -1.9 ps at
``[196]``), since their input delay counts from the unmoved reference
register. The slew repair did not hold after routing either. Judged on
placement estimates for the nets that it changes, ``repair_design`` saw the
long net ``net12493`` (a BUFx6f driving 19 loads over 86 um, 43.2 fF of
wire) as repaired and left it as it was, while it added 3 buffers to the
scan-enable chain, whose BUFx24 stages each drive 60 to 75 pins and pass a
growing slew on (59 ps at the first stage to 347 ps at the last). The flow's
own check then counted 44 pins over 320 ps at SS, against 31 before. The
slew repair was therefore taken out of the stage, and the default target
set to 0.7.

``run-4v`` is the stage as committed: 9 delay buffers (three on leaf 43, two
on leaf 20, four on leaf 44), 75 nets routed again in 6.0 min, 9 shorts
after that route, none after one pass on their 8 nets. The final stage of
the same commit then gave:

.. list-table::
   :header-rows: 1

   * - Figure, final stage
     - ``run-4t``
     - ``run-4u`` (0.5, slew repair)
     - ``run-4v`` (0.7)
   * - Setup, SS, after the final swaps
     - +4.7 ps
     - +2.8 ps
     - +4.4 ps
   * - Hold, FF
     - +6.0 ps
     - -3.2 ps, 2 endpoints
     - +6.0 ps
   * - Ingest input registers, earliest and latest
     - -117.4 to +31.1 ps (33 outside)
     - -40.7 to +31.1 ps
     - -41.2 to +30.9 ps
   * - Data slew over 320 ps, SS
     - 31 pins (sign-off)
     - 44 pins (the flow's check)
     - 30 pins (the flow's check)

The whole ``signoff run`` on ``run-4v`` (``--record``) first gave SIGNOFF
FAIL with 25 checks passed, since the clocks check failed on its pending
row alone::

  fail pending/port_skew/*: nothing fails under the pending row ssu:clocks:port_skew/*: remove the row

Every port register lay within the window::

  port_skew/func/SS/clk 0.037382 ns (at most 0.044445), u_ingest.p0_data[329]_reg/CLK at 0.4509, mean 0.4883; 0 of 1433 port registers over

With the row removed, the same run gave::

  SIGNOFF OPEN ssu (not signed off): 26 passed; open: routing, drc, electrical

with setup +4.41 ps at SS, hold +6.0 ps at FF, LVS passing, 30 slew pins
at SS (46 at FF), 2,759 routing markers without a short and 990 DRC markers
(M2.S.6 213, M3.S.6 777). The scan flush of all 16 chains passes on its
netlist and the cut chain fails it. The ECO on it is ``eco-11``
(eco/README.rst). ``run-4w`` below replaced ``run-4v`` as the record.

Not done here: the slew misses, whose causes are given in signoff/pending,
and the routing and DRC markers of held-wire routing. A probe on
``run-4v``'s extracted wires, in a session of its own that wrote nothing
back, put a BUFx16f in place of ``net12493``'s BUFx6f driver: the worst pin
went only from 367.8 to 333.2 ps, since the net's 43.2 fF of wire dominates,
so its far loads need a buffer of their own.

Slew split in the final repair (``run-4w``)
-------------------------------------------

That probe and ``run-4u`` point at the wire, not the driver, and at a
repair that judges what it changes on estimates. Commit d8e0bc0 makes the
final repair read the slew of every load of the nets over the limit on the
extracted wires before any buffer goes in, and move the loads slower than
0.8 of the limit behind a buffer for each 16 um square. ``run-4w`` is that
stage on ``run-4t``'s clean route, in a folder of its own::

  final repair: net12493 over the slew limit, slow loads in 4 squares
  final repair: net22444 over the slew limit, slow loads in 2 squares
  final repair: net15149 over the slew limit, slow loads in 1 squares
  final repair: _005195_ over the slew limit, slow loads in 2 squares
  final repair: 4 nets over the slew limit, 9 slew buffers

with the same 9 delay buffers as ``run-4v``. It routed 147 nets again in
7.0 min, left 31 shorts, then 1, then none. On the routed database before
fill, extracted in a session of its own, the flow's check found no pin over
the slew or capacitance limit at SS, TT or FF. The final stage swapped 6
leaf buffers and 7 cells and ended at setup +1.6 ps and hold +6.0 ps. The
whole ``signoff run`` (``--record``) gave::

  SIGNOFF OPEN ssu (not signed off): 26 passed; open: routing, drc, electrical

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``run-4v``
     - ``run-4w``
   * - Setup, SS
     - +4.41 ps
     - +1.57 ps (``u_gather.shift_8[1]_reg`` to ``u_gather.leads_9[63][6]_reg``)
   * - Hold, FF
     - +6.0 ps
     - +6.0 ps
   * - Port skew, SS
     - 37.4 ps, none outside
     - 37.4 ps, none outside
   * - Data slew over 320 ps
     - 30 pins at SS, 38 at TT, 46 at FF
     - none at SS or TT, 17 scan-enable pins at FF (to 338 ps)
   * - Routing markers
     - 2,759, no short
     - 2,772, no short
   * - DRC markers in the deck's windows
     - 990
     - 996 (M2.S.6 213, M3.S.6 783)

The 17 pins at FF are scan-enable pins of ingest registers
(``u_ingest.p0_data[268]_reg/SE`` and ``[270]`` at 338 ps) on the chain of
BUFx24 stages. The flow's own check at FF, on its own extraction, finds
none, so the stage did not see them. ``run-4w`` is the base revision's
record, and the ECO revision is laid out on it (``eco-12``, eco/README.rst).
