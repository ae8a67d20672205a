Third full run
==============

``run-3`` rebuilds the base revision from ``run-2``'s placement with hold
repaired at the end of the clock-tree stage (commit e090f13). That repair is
trial ``cts-h`` of runs/hold_repair.rst taken into the flow, and its database
is the run's clock-tree stage, since the stage's script and inputs are the
same. Detailed routing stops after five passes (``ROUTE_END_ITER``), and
the post-route rounds repair hold as well as setup (commit 1ef57a3).

Clock tree
----------

The stage adds 8,105 HB4xp67 in its hold repair and ends with 98,926 cells
at 60.0% of the free core (north band 71.9%, macro row 69.1%):

.. list-table::
   :header-rows: 1

   * - Figure, placement estimates
     - ``run-2``, third tree
     - ``run-3``
   * - Setup WNS, SS
     - +4.6 ps
     - -23.2 ps (2 endpoints)
   * - Hold WNS
     - -82.9 ps
     - -1.9 ps (3 endpoints)
   * - ``clk`` spread, SS
     - 184 ps
     - 110.8 ps

Global route
------------

The global-route stage took 16 minutes. Levelling on global routes moved
few leaves (75 delayed by 126 BUFx2 and 238 advanced by 340 in its first
round, none after the fifth), and no register group hung on a branch net.
The stage's own report after the fresh route that ends it::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup    -106.9  -18813.4  769
  clk       hold      -79.3   -9536.5  777
  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS          -106.9          -79.3
  fast  FF           159.9          -68.9
  clock     sinks  min (ps)  mean (ps)  max (ps)  spread (ps)
  clk       15538     393.9      543.7     643.3        249.4

Hold is better than ``grt0``'s -175.4 ps, but the ``clk`` tree spreads from
110.8 ps to 249.4 ps once routed. The leaf arrivals on the same global
routes (a separate session on the stage's database) show where: of 860
``clk`` leaves, 743 arrive between 500 and 560 ps, and the outliers are
whole gated trees. The query queue's lookup gates (``u_queue.g_lookup[*]``)
arrive at 391 to 395 ps, the capture gate of lane 3
(``u_buffer.g_capture[3]``) at 468 to 493 ps, and the gather's stage-7 gate
(``u_gather.gated_clk_7``) at 616 to 653 ps. The worst hold path runs
between two of them::

  Startpoint: u_buffer.g_capture[3].captured[120]_reg
  Endpoint: u_gather.window_7[248]_reg
                        434.8  434.8   clock network delay (propagated)
                        643.2  643.2   clock network delay (propagated)
                             -79.3   slack (VIOLATED)

The levelling runs before the fresh global route that ends the stage, and
that route lays the gated trees again.

A second levelling after the fresh route was tried on the same clock-tree
database (trial ``grt-l2``, the stage's script with flow/clock_level.tcl
sourced once more after the fresh route). It did not finish. Twice, with
two name prefixes for the new buffers, OpenROAD stopped inside its buffer
insertion on the 64th buffer of the second levelling's first round and ran
on one thread for over 30 minutes until it was stopped. A debugger's
backtrace of the main thread, taken three times, stood each time in the
name search of the new instance::

  odb::dbHashTable<odb::_dbInst, 128u>::find(char const*)
  odb::_dbBlock::makeNewName(...)
  odb::dbBlock::makeNewInstName(...)
  odb::dbInsertBuffer::checkAndCreateBuffer()
  rsz::Resizer::insertBufferBeforeLoad(...)

The cause inside the tool was not traced, so the trees of ``run-3`` are
the stage's own, with the gated trees out of line, and the post-route
rounds repair what that costs.

Detailed route
--------------

Detailed routing ran its five passes in 3 h 53 min on 12 threads (the
first slowed by the ``grt-l2`` trial beside it). The router's count after
each pass, against ``grt0`` on ``run-2``'s tree:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``grt0``
     - ``run-3``
   * - 0
     - 28,981
     - 26,757
   * - 1
     - 3,893
     - 3,709
   * - 2
     - 2,804
     - 2,454
   * - 3
     - 265
     - 363
   * - 4
     - 86
     - 115

The 115 left are 63 metal spacing, 24 end-of-line keep-out, 18 shorts,
7 end-of-line and 3 cut spacing, on M2 to M6. They are left to the marker
passes after the post-route rounds. The eighth of the first pass's
violations that sat on M2 (5,460 end-of-line keep-out, 4,861 to recheck,
1,095 shorts) is where ``grt0`` also had most of its own.

Post-route repair
-----------------

On the routed and extracted database, before any repair, the stage read
setup -130.0 ps and hold -73.0 ps (``run-2``'s route before its rounds:
-146.4 ps and -171.7 ps). The first start of the first round, with hold
repair on and the wire estimate of changed nets raised by 1.2, stopped::

  post-route repair: pass 1, 1007 clock pins on 69 nets over 60.0 ps
  post-route repair: 56 clock drivers upsized, 64 leaf buffers added, 19 clock pins still over 60.0 ps
  [INFO RSZ-0038] Inserted 362 buffers in 262 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1761.469 | ...
    final |       0 |    1379 |        0 |      0 |     0 |    +0.0% | -1495.436 | ...
  [INFO RSZ-0046] Found 3558 endpoints with hold violations.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _014117_

Two sessions on the same database, each stopped part way through the
stage's script, show the two faults apart. The clock-pin slew repair took
setup from -130.0 to -252.4 ps, and the slew and capacitance repair then
to -1,761.5 ps: it put ``wire31436``, a BUFx2_ASAP7_75t_SL, ahead of 64
loads and 113.3 fF on the address logic of the data banks (593.6 ps in the
buffer, 1,273.1 ps into the next gate, on the raised estimate). Hold repair
on the unrepaired database, without the kit's hold buffers, took hold from
-73.0 to -41.1 ps and then stopped the same way::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net _013589_

Net ``_014117_`` is a scan flop's QN that drives the next flop's SI and one
NOR2, so the resizer fails to put a hold buffer ahead of part of a net's
loads. It met the same error in trial ``grt-h`` on placement estimates.
Hold repair after routing is therefore off again.

A second start of the round, with hold repair off and the wire estimate at
the kit's values (``POST_ROUTE_WIRE_SCALE`` 1.0), showed that the raised
estimate is not the cause. The slew and capacitance repair still took setup
to -1,393.4 ps at the same address pin, and setup repair then only swapped
thresholds (1,849 cells, no buffer inserted) and ended at -1,067.1 ps. The
fresh global route of the 795 touched nets then crashed inside the timer::

  Signal 11 received
   2# sta::Search::arrivalsChanged(sta::Vertex*, sta::TagGroupBldr*)
   9# sta::Sta::slack(sta::Net const*, sta::MinMax const*)
  10# grt::FastRouteCore::CalculatePartialSlack()

The first round of ``pr-8``, on ``run-2``'s route, had inserted 243
buffers in 206 nets in the same repair with no such loss, and its setup
repair reached +8.8 ps on estimates (its stage log). On the routed wires the net that ``wire31436`` split is ``net14116``,
driven by ``place14117`` (BUFx10) from ``u_queue.job_read[0]_reg``: 66
loads in a box of 41.4 x 13.5 um, 52.2 fF extracted, and 215.3 ps from the
driver into one OA211x2, so that path already misses setup by 85.4 ps
routed. The repair's own estimate of the split net was 113.3 fF, over
twice the extracted figure. Why the slew and capacitance repair buffers
that net with a BUFx2 on ``run-3``'s route, and why setup repair then
inserts nothing, was not traced further. The routed database
(build/run3/detail_route.odb, 115 router violations) is kept for the next
round.

Broken database and second round
--------------------------------

Both stops above, and the timer crash in the first start of the next round,
came from the database. A short session that creates 200 instances in a
database and counts them gives:

.. list-table::
   :header-rows: 1

   * - Database
     - In the block's list
     - Found by name
   * - ``run-3`` clock tree (cts.odb)
     - 200
     - 200
   * - ``run-3`` global route, detailed route
     - 195
     - 199
   * - ``pr-8`` detailed route
     - 200
     - 200
   * - ``run-3``'s route written as DEF and read again
     - 200
     - 200

So the instance table of ``run-3`` breaks in the global-route stage (its
levelling removes and inserts buffers on global routes) and stays broken in
the routed database. In a post-route start on it, the 173 buffers that the
round inserted left only 5 new instances, the repaired database could not be
read back (abort in the reader of ``_dbBlock``), and the global route of the
changes failed on 55 congested gcells in a 4 x 8 um box where the lost
buffers' nets ended. The trial ``grt-l2`` hang in the name search of a new
instance has the same likely cause. The post-route stage now starts from the
routed database written as DEF and read into a new database
(flow/rebuild_db.tcl). The DEF reader refuses ``+ SOFT + PARTIAL`` on the ECO
region's blockage, which OpenROAD's own writer gives, so the script drops
``SOFT`` in the file and sets it again after reading. The rebuilt database
times the same as the original (setup -130.0 ps, hold -73.0 ps on its own
extraction). The fault in the global-route stage was not traced.

The round was also changed (commit 352d1fe):

- Clock-pin slew is judged at TT, where the limit applies, against 55 ps,
  and port registers against 60 ps. On the routed database 345 register
  and macro clock pins were over 60 ps at TT (worst 180 ps at the ICG of
  ``u_buffer.g_capture[3]``, the leaf buffers' own inputs up to 251 ps), and
  1,007 were over 60 ps at SS.
- Slew and capacitance repair runs only on nets that are over a limit on
  their extracted wires (82 nets, 237 pins); every other net is held with
  ``set_dont_touch``.
- Setup repair swaps thresholds only (``-sequence vt_swap``), which keeps
  every pin and wire, so the swapped cells need no new route. The margin is
  20 ps.
- Setup repair runs before the clock and slew repairs, and nothing after
  them asks for arrival times. The global route of the changes is not
  timing driven.
- The rebuilt database also carries the routing guides (``write_guides``
  and ``read_guides``), since the held nets that cross a changed cell route
  again on their own guides, and the supply connections, which DEF does not
  carry. The first round of ``run-3`` ran before the supply connections
  were added to the script, so its 173 new cells got theirs in a short
  session on its database afterwards (346 pins, the same
  ``global_connect``).

The first round on the rebuilt database (``make post_route``, stopped after
round 1) swapped 5,310 cells to SL and upsized 35, took 27 clock drivers up
a size and added 48 leaf buffers, 124 slew buffers on 82 nets and one port
buffer (``scan_en``), and routed 1,431 nets again, to 0 router violations
after 7 passes::

  [INFO RSZ-0051] Resized 5345 instances: 35 up, 0 up match, 0 down, 5310 VT
       final |  0 |  5345 |  0 | 0 | 4 | +0.0% |  -51.408 | ... | 825 | u_gather.leads_9[14][6]_reg/D
  post-route repair: pass 1, 403 clock pins on 32 nets over 55.0 ps at TT
  post-route repair: 27 clock drivers upsized, 48 leaf buffers added, 0 clock pins still over 55.0 ps at TT
  post-route repair: 237 pins over a slew or capacitance limit, on 82 nets

Extracted again, its database reads setup -59.2 ps (75 endpoints, TNS
-1,002.9 ps) and hold -74.8 ps. The worst setup paths are now the 16 from
``u_queue.job_read`` to the data-bank address pins (the 66-load net named
above), then the gather's shift-select paths at -36.8 ps. The clock-pin
repair moved the hold misses: ``u_buffer.g_capture`` to
``u_gather.window_7`` improved from -73.0 to -37.8 ps, and the ingest
``p1_data`` registers now miss by up to -74.8 ps among themselves.

Hold repair after routing (``pr-10``)
-------------------------------------

On the rebuilt database the resizer's hold repair runs: a session on it,
with the kit's hold buffers allowed, took hold from -73.0 to +8.0 ps on
its estimates with 1,811 cells added and setup unchanged at -130.0 ps, where
on the broken database it had stopped at RSZ-3006. ``pr-10`` is the stage
of commit 352d1fe with ``POST_ROUTE_HOLD=1`` (the stage's script run with
the make variables, beside ``run-3``'s round 1, from the same rebuilt
database). Its threshold swaps were the same as ``run-3``'s round 1 (setup
-51.4 ps on estimates), and hold repair then found 2,518 endpoints under
the 10 ps margin::

  [INFO RSZ-0046] Found 2518 endpoints with hold violations.
          0 |       0 |       0 |     0 |    +0.0% | -72.954 | -9192.797 | u_gather.window_7[248]_reg/D
      final |       2 |      13 |     0 |    +0.7% |  10.019 |     0.000 | u_queue.g_beat[0].stored[180]_reg/SI
  [INFO RSZ-0032] Inserted 13 hold buffers.

The tool's count of 13 is wrong: the database holds 1,793 more HB4xp67 than
before (9,898 against 8,105). With the clock and slew repairs the round
added 1,973 cells, resized 69, swapped 5,281 thresholds and routed 3,998
nets again, plus 8,486 held nets that crossed the 2,042 changed cells. The
router needed 19 passes and 43 minutes on 8 threads to reach 0 violations
(18,403, 4,373, 2,837, 169, 13, then 9 to 0). The cells that the round
added got their supply connections in a short session afterwards (3,946
pins), as in ``run-3``'s round. The router checker then found 3,728 markers
on 3,749 nets (2,091 corner spacing, 1,203 end-of-line keep-out, 215
end-of-line spacing, 183 metal spacing, 26 minimum width, 9 shorts, 1 cut
spacing). The marker pass that followed had reached 14,299 violations in
its first iteration after 10 minutes on 3,749 nets and was stopped, to
let sign-off start, so ``pr-10``'s final stage ran on the
round's own route.

Final stage and sign-off of ``pr-10``
------------------------------------

The final stage's report on ``pr-10``::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup     -63.0   -1647.1  96
  clk       hold      -43.5    -339.9  57
  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS           -63.0          -25.9
  fast  FF           162.7          -43.5
  clk       15538     380.6      509.1     618.4        237.7

The sign-off run gave the same setup and hold and ``SIGNOFF FAIL`` with 23
checks passed::

  FAIL  lvs          6 of 7 items passed
  FAIL  routing      4 of 24 items passed
  FAIL  clocks       19 of 22 items passed
          fail port_skew/func/SS/clk: 0.049979 ns (at most 0.044445), u_ingest.p0_data[128]_reg/CLK ...; 50 of 1428 port registers over
          fail slew/func/TT: 79.894 ps (at most 60), u_ingest.p3_bytes[2]_reg/CLK; 14 of 16191 pins over
  OPEN  slack, electrical (47 pins over the slew limit at SS), drc (570 markers)

The 8 routing shorts and 5 LVS shorts lie in one spot of about 2 x 3 um
near (56, 4) um, among clock-levelling nets, a leaf of
``u_queue.g_result[14]``'s gated clock and three signal nets. The worst
setup path runs from ``u_queue.job_read[0]_reg`` through ``place14117``
(BUFx10, 66 loads, 52.8 fF) into an OA211x2 in 194.5 ps, to
``addr_in[7]`` of a data bank. The remaining hold misses are mostly SRAM
write-data pins fed from ``u_ingest.buf_wr_data`` (-43.5 ps at FF) and, in
``shift``, ``scan_en`` to the SE pins of ``u_issue.entry`` (-35.8 ps). The
project's own checks pass on the database: the scan flush of all 16 chains
(the cut chain fails it), the four-state run (its fault fails it) and every
floorplan, SLVT and scan target, once the target script followed chains
through hold buffers (commit of this record).

One marker pass was then run on ``pr-10``'s round in a folder of its own
(``pr-10m``, ``make clean_route`` with ``POST_ROUTE_MARKER_PASSES=1``). It
routed the 3,749 nets of the checker's markers again in 18 passes
(14,299 violations after the first, 13 left), and the checker's count
came down from 3,728 to 2,289 (1,353 corner spacing, 705 end-of-line
keep-out, 118 end-of-line spacing, 98 metal spacing, 11 minimum width,
3 shorts, 1 cut spacing). Its final stage reads setup -64.0 ps (108
endpoints) and hold -46.5 ps at FF (59 endpoints), within 3 ps of
``pr-10``'s.

Not run: sign-off of ``pr-10m``, a second post-route round, more marker
passes, the views and the ECO on this route.

Second round on the cleaned route (``pr-11``)
---------------------------------------------

``pr-10m``'s database got one more marker pass with the held patches
(``pr-10p``, runs/incremental_route.rst, checker 2,289 to 1,525), and
``pr-11`` then ran the post-route stage of commit d5521d8 on it, as a new
detailed route in a folder of its own (``make post_route`` with ``POST_ROUTE_ROUNDS=1``, ``make -o`` for the
route), followed by one marker pass, the final stage and the GDS. Three
faults of ``pr-10`` set the changes:

- The clock-pin repair ran after hold repair, and its leaf buffers and
  stronger drivers moved the clocks of the data-bank write-data paths that
  hold repair had just met (+10.0 ps on estimates, -43.5 ps at sign-off).
  The clock-pin repair now runs first, then setup, then hold.
- The wire-bound address paths cannot be mended by threshold swaps. A net
  of more than eight loads whose wire delays a failing path by over 50 ps
  now gets a buffer for each 16 um square of the loads that see over half
  of its worst wire delay (BUFx4f, BUFx6f or BUFx10 by the loads).
- ``scan_en`` was a false path in the flow, so its hold at the SE pins,
  which sign-off checks in shift mode, was never repaired. The flow now
  times its hold and not its setup. Leaves that hold a port register more
  than 35 ps after the mean arrival are also upsized once.

On ``pr-10p`` extracted, the round read setup -72.8 ps and hold -242.3 ps,
the latter at ``u_issue.entry[1][24]_reg/SE`` from ``scan_en``::

  post-route repair: pass 1, 48 clock pins on 8 nets over 55.0 ps at TT
  post-route repair: 6 clock drivers upsized, 7 leaf buffers added, 0 clock pins still over 55.0 ps at TT
  post-route repair: 3 leaves with a port register over 35 ps late, 3 upsized
  post-route repair: net13926, 98.8 ps of wire, far loads split into 5 squares
  post-route repair: net14116, 95.2 ps of wire, far loads split into 5 squares
  post-route repair: 44 buffers on 13 long nets
  [INFO RSZ-0051] Resized 561 instances: 95 up, 0 up match, 0 down, 466 VT
      final |   0 |  561 |  0 |  0 |  79 | +0.0% |  2.915 | ... | u_gather.data_9\[42\]_reg/D
  [INFO RSZ-0046] Found 1515 endpoints with hold violations.
      final |   1 |   77 |   0 | +0.2% | 10.007 | 0.000 | u_ingest.flush_pending_reg/D

``net13926`` and ``net14116`` are the two BUFx10 nets from
``u_queue.job_read`` to the data-bank address logic. Hold repair added 474
HB4xp67 (10,372 against 9,898). The round added 550 cells, resized 104,
swapped 435 thresholds and routed 1,410 nets again, plus 3,756 held nets
that crossed its 654 changed cells, in 45.5 min to 27 router violations
after 30 iterations (12,487, 2,864, 1,849, 216, 71, then 65 to 23). The
checker then found 2,310 markers on 2,884 nets, and the marker pass took
them to 1,587 in 53.2 min (45 router violations left). The final stage
reads::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup     -42.9    -698.6  62
  clk       hold       -9.7     -78.2  27
  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS           -42.9           16.7
  fast  FF           128.3           -9.7
  clk       15538     396.3      523.5     625.4        229.1
  ingest      clk       in    585        +44.4          -34.1        +37.8  0

The address paths from ``u_queue.job_read`` no longer lead. The worst setup
path is again the gather's start select, from ``u_gather.start_8_reg``
through ``place13429`` (BUFx12f, 14 loads, 112.4 ps) to
``u_gather.leads_9[25][6]_reg``; that net did not fail when the round
looked. The worst hold paths are scan shifts between ingest registers on
different leaves at FF (-9.7 ps, ``u_ingest.p0_data[300]_reg`` to
``p0_data[303]_reg``). Every port register is inside the window, the latest
at +37.8 ps, and 6,781 cells (6.7%) are SLVT. The scan flush of all 16
chains passes on the final netlist and the cut chain fails it.

The sign-off run on ``pr-11`` (``signoff run signoff/ssu.toml -D
build_dir=build/run4 --record``) gave ``SIGNOFF FAIL`` with 23 checks
passed::

  FAIL  clocks       20 of 23 items passed
          fail slew/func/TT: 123.7 ps (at most 60), u_ingest.p0_data[311]_reg/CLK; 27 of 16191 pins over
  OPEN  slack: setup -0.04287 ns, hold -0.009689 ns at FF in func and shift
  OPEN  routing (1,093 markers, 3 shorts), lvs (the same 3 shorts), electrical (8 pins), drc (375)

The port-skew item passes (the clocks check failed it only on its stale
pending row, now removed), and the ``shift`` hold at the scan-enable pins
is closed: shift's worst hold is now the same scan path as in ``func``.
Twenty of the 27 slow clock pins hang on ``clknet_leaf_53_clk_regs``,
whose driver the round upsized from BUFx16f to BUFx24 for a late port
register. The driver's own output slew is 14.7 ps at TT, so the wire is the
cause: the marker pass freed the leaf net, and the clean-route step routes
a freed clock net like a signal net. The ECO's marker step already keeps
clock nets as routed, and the base revision's should too. The routing
check's 1,093 markers are 1,086 corner spacings on M2 to M4, 3 end-of-line
keep-outs, 1 metal spacing and 3 shorts (two on M2 between signal nets,
one on M3 between clock-levelling nets), which LVS finds as well.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``pr-10``
     - ``pr-11``
   * - setup at SS
     - -63.0 ps, 96 endpoints
     - -42.9 ps, 62 endpoints
   * - hold at FF, and in ``shift``
     - -43.5 ps (57 endpoints), -35.8 ps at ``scan_en``
     - -9.7 ps (27 endpoints), the same path
   * - port registers outside 44.4 ps
     - 50
     - none
   * - clock pins over 60 ps at TT
     - 14, up to 79.9 ps
     - 27, up to 123.7 ps
   * - data slew over 320 ps at SS
     - 47 pins
     - 8 pins
   * - routing markers, shorts
     - 2,662, 8
     - 1,093, 3
   * - DRC markers in the deck's windows
     - 570
     - 375
   * - SLVT share (target script)
     - 6.3%
     - 6.7%

The project's own checks on ``pr-11`` pass: the scan flush of all 16 chains
(the cut chain fails it), every floorplan, SLVT and scan target, and the
four-state run on the RTL (its planted fault fails it).

One more round on ``pr-11``'s final route (``pr-12``, no marker pass, not
signed off) repaired 42 clock pins on 5 nets (2 drivers upsized, 9 leaf
buffers), upsized one late port leaf, buffered the far loads of 2 nets (8
buffers), swapped 299 thresholds, and routed 561 nets plus 1,428 crossing
ones in 28.7 min to 3 router violations. Its final stage reads setup
-31.8 ps on 16 endpoints (the same ``u_gather.start_8_reg`` to
``u_gather.leads_9`` paths) and hold -18.2 ps at FF on one endpoint
(``u_ingest.p0_data[209]_reg`` to ``p1_data[209]_reg``), with every port
register inside the window (latest +40.4 ps). So a round on a cleaned route
now gains about 11 ps of setup and loses little, where ``pr-7``'s and
``pr-8``'s rounds lost 50 to 90 ps once routed; the markers that its
routing adds were not counted.

Marker passes with the clock wires kept, and swaps on the final route
---------------------------------------------------------------------

``pr-11``'s clock-slew miss came from its marker pass, which routed the leaf
net ``clknet_leaf_53_clk_regs`` again as a signal net. The base revision's
marker step now keeps clock nets as routed, as the ECO's did already, and
leaves each marker between a clock net and a signal net to the signal net.
Two passes on ``pr-12``'s round (``pr-12m``) held 197 and 191 clock nets and
took the checker from 1,957 markers to 1,533 and then 1,333, in 40.2 and
32.9 min with 25 and 31 router violations left. The second pass gained
less than the first (13% against 22%), since the markers at held clock nets
stay::

  check_markers:   910 Corner Spacing
  check_markers:    75 Metal Spacing
  check_markers:   312 Lef58EolKeepOut
  check_markers: 1333 markers on 1276 signal nets

The setup misses left after the rounds sit on paths whose cells the rounds
had not swapped, because the round's estimate of a changed net differs from
the route that it gets. The final stage therefore ends with a session of
its own (flow/final_swap.tcl) that reads the final database and its
extracted parasitics, swaps the L cells of every failing setup path to SL
unless a clock net or less than 15 ps of hold slack is at the cell's output,
swaps back any cell on a path whose hold got worse, and swaps SL cells on
hold-missing paths to L where 30 ps of setup slack allows. No wire moves,
so the timing that it reads is the timing that it writes. On ``pr-12``'s
final route it took setup from -31.8 to -15.6 ps with 10 swaps. On
``pr-12m``::

  final_swap: before, setup -30.1 ps, hold -19.4 ps on 1 endpoints
  final_swap: pass 1, 18 failing endpoints, 44 cells swapped to SL, setup now -17.7 ps
  final_swap: pass 2, 4 failing endpoints, 1 cells swapped to SL, setup now -17.7 ps
  final_swap: after, 45 cells swapped, setup -17.7 ps, hold -19.4 ps on 1 endpoints

The four endpoints left start at ``u_gather.shift_8[0]_reg`` and
``u_gather.start_8_reg`` and end at ``u_gather.leads_9``, where every cell
but the launching flop is SL already. The flop keeps L because its output
also drives a scan input with little hold slack. The launching leaf is
45 ps later than the capturing one at SS (504.8 against 460.0 ps, and
553.7 ps for ``start_8_reg``), so what is left is clock skew between two
gated branches of the gather. The one hold miss
(``u_ingest.p0_data[209]_reg`` to ``p1_data[209]_reg``, -19.4 ps at FF)
already goes through an HB4xp67, the slowest hold buffer, and its capturing
leaf is 95 ps later than the launching one (389.4 against 294.3 ps), so no
swap can mend it.

Sign-off of ``pr-12m`` (``signoff run signoff/ssu.toml -D
build_dir=build/run6 --record``) gave SIGNOFF FAIL with 23 checks passed.
The flow's final stage and sign-off agree to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``pr-11``
     - ``pr-12m``
   * - Setup at SS
     - -42.9 ps, 62 endpoints
     - -17.7 ps, 4 endpoints
   * - Hold at FF, ``func`` and ``shift``
     - -9.7 ps, 27 endpoints
     - -19.4 ps, 1 endpoint
   * - Clock-pin slew at TT
     - 27 pins, up to 123.7 ps
     - none over (fails only on its stale pending row, now removed)
   * - Port registers outside 44 ps
     - 0
     - 0 (the final stage's report: latest +40.8 ps)
   * - Data slew at SS
     - 8 pins, up to 362 ps
     - 8 pins, up to 338.8 ps
   * - Routing markers
     - 1,093, 3 shorts
     - 906, 1 short
   * - LVS shorts
     - 3
     - 1
   * - DRC in the deck's windows
     - 375
     - 332

The short that is left, between the levelling nets
``clock_level_net_placement_146118279`` and
``clock_level_net_placement_423921057`` on M3 at (44.43, 124.28) um, dates
from ``pr-11``'s marker pass. Both are clock nets, so both were held and
nothing could mend it. The marker step now frees the clock nets of any
short that names no signal net; this was written after ``pr-12m`` and has
not run yet. The scan flush of all 16 chains passes on ``pr-12m``'s netlist
(the cut chain fails it), and every floorplan, SLVT and scan target is met.

Clock edges moved by leaf swaps (pr-12s)
----------------------------------------

The setup paths left on ``pr-12m`` start on leaves that are later than the
leaves that capture them, so the final swaps now begin by swapping leaf
buffers. For each setup miss the step takes the leaf buffer of the
launching register and the chain of single-load buffers above it, for each
hold miss those of the capturing register, leaves out any leaf that clocks
a port register, and tries each buffer at SL alone. A swap is kept only if
it lowers the sum of setup and hold misses and makes neither worst slack
worse. Then the data cells of the failing paths are swapped as before, and
the cells that the hold guard kept are tried one at a time in the same way.
On ``pr-12m``'s final database the leaf swaps alone took setup from -17.7 to
-4.9 ps and hold from -19.4 to -12.0 ps.

``pr-12s`` ran a third marker pass on ``pr-12m``'s cleaned route, which also
freed the two clock-levelling nets of its short (1,278 nets, 33.5 min, 27
router violations left; checker 1,333 to 1,219), and then the final stage
of commit 163bec7::

  final_swap: before, setup -23.3 ps, hold -19.1 ps on 1 endpoints
  final_swap: clkbuf_leaf_2_u_gather.gated_clk_8 to BUFx8_ASAP7_75t_SL, setup -16.6 ps (-91.0 in all), hold -19.1 ps (-19.1 in all)
  final_swap: clock_level_placement_286019680 to BUFx2_ASAP7_75t_SL, setup -12.6 ps (-67.1 in all), hold -11.7 ps (-11.7 in all)
  final_swap: 9 leaf buffers swapped to SL
  final_swap: pass 1, 15 failing endpoints, 17 cells swapped to SL, setup now -0.1 ps
  final_swap: pass 2, 1 failing endpoints, 1 cells swapped to SL, setup now 0.3 ps
  final_swap: after, 18 cells swapped, setup 0.3 ps, hold -11.7 ps on 1 endpoints

Every port register stays inside its window (latest +41.2 ps), and the SLVT
share is 7.0%. Sign-off (``signoff run signoff/ssu.toml -D
build_dir=build/run7 --record``) agrees, and gave SIGNOFF OPEN with 24
checks passed and every miss listed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``pr-12m``
     - ``pr-12s``
   * - Setup at SS
     - -17.7 ps, 4 endpoints
     - +0.3 ps, met
   * - Hold at FF, ``func`` and ``shift``
     - -19.4 ps, 1 endpoint
     - -11.7 ps, the same endpoint
   * - Data slew at SS
     - 8 pins, up to 338.8 ps
     - 8 pins, up to 339.7 ps
   * - Routing markers
     - 906, 1 short
     - 818, 3 shorts
   * - LVS shorts
     - 1
     - 3
   * - DRC in the deck's windows
     - 332
     - 302

The one hold miss, ``u_ingest.p0_data[209]_reg`` to ``p1_data[209]_reg``,
runs through a NOR2x1 and an HB4xp67. The launching register is an ingest
port register behind seven levelling buffers, so its leaf may not move, and
the capturing leaf is SL already; only a further delay cell, which needs
routing, would mend it. The third pass mended the clock short but its
router left three new shorts on M2 among its 27 violations, so LVS still
fails. The scan flush of all 16 chains passes on ``pr-12s``'s netlist (the
cut chain fails it), and every floorplan, SLVT and scan target is met.

A pass on the shorts alone
--------------------------

Each marker pass ends with 19 to 31 router violations, and in
``pr-12s`` three of them were the shorts that LVS found. One more pass on
``pr-12s``'s cleaned route that freed only the six nets of those shorts
(``pr-12t``) routed them in 4.0 min to one router violation, a metal
spacing marker, and the checker went from 1,219 markers with 3 shorts to
1,213 with none::

  check_markers:   817 Corner Spacing
  check_markers:    71 Metal Spacing
  check_markers:   292 Lef58EolKeepOut
  check_markers: 1213 markers on 1145 signal nets

The marker step now ends with such a pass whenever its last check finds a
short (flow/short_nets.tcl). ``pr-12t``'s final stage gave the same timing
as ``pr-12s`` (setup +0.3 ps, hold -11.7 ps after the same swaps), and its
sign-off run gave SIGNOFF FAIL with 25 checks passed, the clocks check and
LVS among them, failing only on the stale LVS pending row, now removed. Routing has 812 markers and no short, and the DRC deck 300
(M2.S.6 36, M3.S.6 264).

Not run: the views and the ECO on this route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``run-2`` (``grt0``)
     - ``run-3``
   * - Hold after the clock tree, estimates
     - -82.9 ps
     - -1.9 ps
   * - Hold on global routes
     - -175.4 ps
     - -79.3 ps
   * - Setup on global routes
     - -97.4 ps
     - -106.9 ps
   * - Routed and extracted, before repair: setup, hold
     - -146.4 ps, -171.7 ps
     - -130.0 ps, -73.0 ps
   * - Router violations after five passes
     - 86
     - 115
   * - Cells after global route
     - 91,437
     - 98,683
   * - Sign-off setup, hold (``pr-8`` on ``run-2``'s route, ``pr-10`` on ``run-3``'s)
     - -32.8 ps, -130.5 ps (3,162 endpoints)
     - -63.0 ps, -43.5 ps (57 endpoints)
   * - Sign-off routing markers, LVS
     - 1,597 after one marker pass, LVS passes
     - 2,662 with no marker pass, 5 shorts

Hold repair at the tree more than halves the routed hold miss, and hold
repair after routing, once the database was rebuilt, takes most of the
rest. Setup after routing is now repaired by threshold swaps alone, which
left the wire-bound paths to the data-bank address pins 63 ps short. The
round's routing against held wires left more markers than ``pr-8``'s,
which had one marker pass.
