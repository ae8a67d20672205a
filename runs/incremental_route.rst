Routing changes on a routed database
====================================

The post-route repair and the ECO both change a few thousand nets of a routed
database and must route them without touching the rest. On ``run-2`` neither
could be routed (runs/second_full_run.rst). The probes below ran on
``run-2``'s clean detailed route (``grt0``, 0 violations) and on its final
database, with the flow of commit eeea009 and the scripts that followed it.

How the router treats a stored route
------------------------------------

The detailed router, started on a routed database read from disk, reads every
net's wire and routes again each net that has a guide. A net without a guide
is not routed, and its wire is dropped when the router writes the database
back. Every net keeps its global-route guides in the database, so an
incremental run with all guides routes the whole design again over its own
wires:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Probe
     - Guides
     - Result
   * - ``eco-1`` (last session)
     - only the 415 changed nets and the one of a lost access point
     - routed clean in 24 min, but 86,933 untouched nets lost their wires
   * - ``eco-2``, ECO with every guide
     - all 933,375 guides
     - stopped with ``DRT-1231`` on ``u_queue.g_beat[5].stored[386]_reg/SE``
       8 min into the first pass, as on the unchanged database; routed again
       with that net: 0, 0, 6,271, 12,534 and 16,138 violations at 10% to 80%
       of the first pass after 37 min, so every guided net was being routed
       again; stopped
   * - ``post-route`` of the last session
     - all, then 3,234 nets
     - 2,810,436 and 1,060,550 violations in the first pass; those runs also
       left 96 cells that the placer had flipped without routing their nets
       again, since the stage compared only masters and locations

Holding the other wires
-----------------------

The stage now holds every routed net for the run: its wire is copied into
special wiring on the same net, the net is marked special, its guides are
removed and its instance pins are disconnected. The router reads special
wiring as fixed metal and never routes or writes a special net, and sees the
disconnected pins as blockages, so only the changed nets, which have no
wire, are routed. The copies are removed and the pins reconnected
afterwards, and the script stops if any held net's wire changed.
flow/route_changes.tcl does this for both stages. The check first compared
each wire's encoded size, and now compares every shape and via (see "Held
wires lost in the router" below).

The probes unrouted 217 nets of the clean route (every 400th net) and routed
them so:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variant
     - Result
   * - held nets special, their pins connected (12 threads)
     - 86,868 nets held with 1,664,848 shapes in 0.3 min; the 217 nets routed
       with 0 violations after 5 passes in 9.5 min; then the router crashed
       while writing access points back (signal 11 in
       ``dbITerm::setAccessPoint``), since it had found none for the special
       nets' pins
   * - as above, with the pins also marked special, as a special net read
       from DEF has them (4 threads)
     - routed clean in 21 min, then the same crash
   * - held wires taken off their nets and copied onto one special net
       without pins (12 threads)
     - held nets stay regular without guides, so every pin is in the
       router's work: half of the first pass took 27 min; stopped
   * - held nets special, ``pin_access`` for every pin first and the router
       taking access points from the database (4 threads)
     - no tenth of the first pass after 13 min; stopped
   * - held nets special with their ports and pins disconnected (12 threads)
     - the router crashed reading a port without a net
       (``processBTermsAboveTopLayer``)
   * - held nets special with their instance pins disconnected (12 threads)
     - routed clean: 270, 19, 18 and 0 violations in 4 passes, 13 min in
       all with pin access; written back without a crash

The stages with held nets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Result
   * - ``eco-3``, the ECO on ``run-2``'s final database (8 threads)
     - 263 cells added, 0 moved, 86,933 nets held (1,666,627 shapes). The
       router came down to 16 shorts on M2 within a few passes, wandered
       between 16 and 68 violations in the later ones and ended its 64
       passes with the 16 shorts, after 2 h on a machine shared with other
       runs. The stage then stopped on its own check: every held net's wire
       had a different encoded size after the pins were reconnected
   * - ``pr-4``, post-route repair on ``run-2``'s route (``POST_ROUTE_HOLD``
       0, 8 threads)
     - ``scan_en`` got its port buffer (10 pins behind it), setup went from
       -146.4 to -0.0 ps on the extracted wires, 2,675 nets lost their wires
       and a fresh global route gave them guides. With 84,563 nets held, the
       router went from 5,845 violations after the first pass to 23 (16 shorts
       on M2, one on M7 and 6 end-of-line keep-outs) in 7 passes, and was
       then killed by the machine's memory limit (36 GB, beside the ECO).
       A second start was stopped to leave the memory to the ECO.

The router's report places all 16 shorts of ``eco-3`` in the ECO region
(x 7 to 19 um, y 30 to 50 um), each a sliver of 0.04 to 0.14 um on M2
between an ECO net and a held net, for example::

  violation type: Short
        srcs: net:_053488_ net:eco_net_55
        bbox = (12.3250, 44.7300) - (12.3710, 44.7480) on Layer M2

So the new cells were placed under held M2 wires that cross their pins, and
a held wire cannot move out of the way. The post-route run's 16 M2 shorts
are likely the same at its new and resized cells (its report was not
written before it was killed). The fix that follows is to route again, with
the change, every net whose held wire crosses a new or moved cell, as is
done for a pin that loses its access point. The wire check after the run
flagged all 86,933 held nets, also those far from any change, so either
reconnecting the pins changes a wire's encoded size or the check is wrong;
that is not settled. No clean route came out of either stage, and no
sign-off run was made on either database.

Held wires lost in the router
-----------------------------

The check that flagged every held net was right. Its message now names the
first shape that differs, and a probe on ``run-2``'s route (18 nets of 8
cells unrouted near x 150 um, y 60 um, 12 threads) showed::

  route_changes: _000000_ has 0 shapes, held 79; shape 0 was {wire ... M2 81972 129402 82026 129420}, is {}

The router writes an empty wire back for every special net, so every held
net lost its wire in the router, as it had in ``eco-3`` and in the probes
above that "routed clean". The new shapes were still routed against the held
copies, which the router reads as fixed metal, so only the write-back was
wrong. Each held wire is now detached from its net for the run
(``dbWire::detach``) and attached again afterwards. The same probe then
ended with::

  route_changes: detailed routing took 4.2 min, 87030 held nets unchanged

The check was also run on a bad input: with the router replaced by a step
that destroys one held net's wire, it stopped with "1 held nets lost or
changed their wires, among them _000000_".

Held wires over changed cells
-----------------------------

A held wire on M1 or M2 that crosses a new, moved or resized cell (widened by
four M2 tracks) now loses its wire and is routed with the change, on its own
guide. With 214 cells of the ECO region marked as changed, 381 nets were
freed in this way.

``pr-5`` ran the post-route stage on ``run-2``'s route with both changes but
before the detach. It added the clock-pin slew repair of the next section,
whose faster leaves also took hold from -171.7 to -130.0 ps at SS, so setup
repair needed fewer cells (setup +0.2 ps, 1,069 nets to route). 2,938 held
nets crossed the 480 changed cells and were freed. The router went from
13,518 violations after the first pass to 0 after 8 passes in about 30 min
(13,518, 3,414, 2,315, 122, 5, 1, 1, 0), and the stage then stopped on the
lost wires. Its database was not kept; the stage now writes it beside the
report when the check fails.

Clock-pin slew after routing
----------------------------

``run-2``'s sign-off found 344 register clock pins over 60 ps at TT. Timing
its final database at SS and at TT on the same extracted wires showed why:
BUFx8 leaf drivers of 22 to 32 registers whose routed leaves span up to
50 x 20 um (``clknet_leaf_23_clk_regs``: 162 ps at SS, 128 ps at TT), and
lone registers on branch nets (``clknet_3_6_0_clk_regs``: 211 ps at SS,
205 ps at TT). The SS slew was the larger on every clock net, by 1% to 39%.

The post-route stage now holds every register clock pin to 60 ps at SS, in
up to three passes: a leaf driver with a slow pin is upsized once (BUFx8 to
BUFx16f), and the slow pins of a branch net, or of a leaf that is still slow,
get a BUFx8 for each 16 um square that they occupy. On ``run-2``'s final
database, timed at SS with the extracted wires and placement estimates for
the new nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - clock pins over 60 ps at SS
     - nets
   * - before
     - 1,235
     - 89
   * - after pass 1 (76 drivers upsized, 13 leaf buffers)
     - 184
     - 19
   * - after pass 2 (48 leaf buffers)
     - 19
     - 1
   * - after pass 3 (1 driver upsized)
     - 0
     - 0

Worst hold went from -171.7 to -130.0 ps at SS and worst setup from -146.4
to -144.6 ps, before any data-path repair. Two other orders were tried
first: with one leaf buffer for all slow pins of a net, 82 pins stayed over
(a BUFx8 at the middle of pins 50 um apart); and swapping masters in the
database before ``insert_buffer`` stopped the estimator with ``EST-0104``
(inconsistent parasitics state), so buffers now go in first and drivers are
resized with ``replace_cell``.

The post-route stage with held wires
------------------------------------

``pr-6`` is the post-route stage of commit 5cb15ee on ``run-2``'s route,
with ``POST_ROUTE_HOLD`` 0 and 12 router threads, followed by the final
stage. It repeated ``pr-5`` exactly up to the router (the same 13,518,
3,414, 2,315, 122, 5, 1, 1 and 0 violations), then kept every held wire::

  route_changes: 83255 nets held with 1461793 shapes, 2938 nets over 480 changed cells routed again (0.4 min)
  route_changes: detailed routing took 25.1 min, 83255 held nets unchanged
  check_wires: every signal net is routed

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Final stage, extracted
     - ``run-2`` (unrepaired route)
     - ``pr-6``
   * - setup WNS at SS
     - -146.4 ps (753 endpoints)
     - -63.9 ps (98 endpoints)
   * - hold WNS at SS and FF
     - -171.7 and -104.6 ps
     - -145.3 and -96.3 ps
   * - ``clk`` spread at SS and FF
     - 254 and 170 ps
     - 265.5 and 167.9 ps
   * - cells
     - 91,437
     - 91,614 (177 added, 303 resized)
   * - router violations
     - 0
     - 0

Setup repair had reached +0.2 ps with placement estimates for the nets it
changed, and -63.9 ps remained once they were routed. The worst path runs
from ``u_queue.job_read[0]_reg`` to a data-bank address pin through the
BUFx10 ``place13927``, whose net of 74 loads now adds about 170 ps of wire
delay at one load. A second round of repair on the routed result, with its
own wires extracted, is the next step for setup.

Patch rectangles lost to extraction
-----------------------------------

The sign-off run on ``pr-6``'s database failed DRC and LVS, which ``run-2``
had passed::

  fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
  fail rule/M2.S.6: 238 of 'Min. corner-to-corner spacing between two M2 : 20nm'
  fail rule/M3.S.6: 1295 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  fail rule/V1.M2.EN.2: 21882 of 'enclosure of V1 by M2 on one side : 5nm'
  fail rule/V1.S.3: 6 of 'Min. corner-to-corner spacing between two V1 instances ...'

The markers lie in every window that the deck ran, not only near the
change. At the first one, (157.04, 127.22) um, net ``_029774_`` has a V1 and
a V2 stacked on one point. ``run-2``'s DEF gives that net the router's patch
``NEW M2 ( 157041 127215 ) RECT ( 0 -9 23 9 )``, which extends the M2 pad
past the cut; ``pr-6``'s DEF gives the same wire as one ordered path without
it. Only 23,255 of the 150,736 patch rectangles of ``run-2`` were left, and
86,737 of 87,118 nets had other wiring text. A probe on ``run-2``'s route
showed the cause: ``extract_parasitics`` rewrites every net's wire in path
order and drops its patches (net ``_000002_``: 355 encoding entries before,
169 after), and the post-route stage extracted on the database that it
later wrote. Detaching and attaching a wire, and disconnecting and
reconnecting its pins, leave the encoding as it was.

The fix extracts in a run of its own (flow/extract.tcl) ahead of each
post-route round, and the stage reads the SPEF. The final stage already wrote
its database and DEF before it extracted. The check in
flow/route_changes.tcl now compares each held wire's whole encoding, patches
included, instead of its path shapes, which had passed the reordered wires.
It was seen to fail on a bad input (another wire appended to a held one:
"1 held nets lost or changed their wires, among them _000000_") and to pass
a run without the router (87,085 nets, 56 s). The held copies that the
router sees still leave the patches out, because the Tcl interface gives no
patch geometry, so a new wire may pass a held patch closer than the rules
allow; the sign-off DRC is the check for that.

Guides of held nets
-------------------

A second post-route round on ``pr-6``'s database stopped with "449 of the
nets to route again have no guide", and the ECO on its final database with
529. The first round had cleared the held nets' guides, and the global route
in the later stage gave guides only to nets without wires. Held nets now get
their guides back after the router (saved and recreated, 30 of 30 on a
probe net).

Post-route rounds
-----------------

``pr-7`` is the post-route stage of commit e858769 on ``run-2``'s route
(``POST_ROUTE_HOLD`` 0, three rounds at most, 8 threads for repair and 12 for
the router), followed by the final stage. Each round extracted the last
round's wires in a run of its own, repaired on them, and routed the change
with every other net held:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 20 16 18

   * - Round
     - setup before (extracted)
     - setup after repair (estimated)
     - cells added, resized
     - nets routed
     - router passes, violations left
   * - 1
     - -146.4 ps
     - +0.2 ps
     - 177, 303
     - 1,069 + 2,938
     - 8, 0 (21.8 min)
   * - 2
     - -63.9 ps
     - +1.2 ps
     - 25, 60
     - 209 + 628
     - 7, 0 (12.9 min)
   * - 3
     - -71.0 ps
     - +0.3 ps
     - 5, 41
     - 134 + 310
     - 64, 2 (14.9 min)

The second number of "nets routed" counts held nets whose wires crossed a
changed cell. Every round kept its 83,255 to 86,848 held wires unchanged,
encoding included. The final stage then read::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup     -52.3    -970.4  70
  clk       hold     -144.8  -174240.3  4613
  slow  SS           -52.3         -144.8
  fast  FF           167.1          -98.5

The rounds do not converge: each one reaches about 0 ps on estimates and
loses 52 to 71 ps once the change is routed. The worst path after round 3
runs from ``u_gather.shift_8[3]_reg`` through the shift-select buffer
``place12333`` (BUFx8, 57 loads, 163.7 ps) to ``u_gather.leads_9[28][6]``,
the group that ``run-1`` already named. Nets freed because they cross a
changed cell are routed again without any timing view, so a critical one
can come back longer. A setup margin in repair that covers the routing
loss, or rerouting only the freed nets that have slack to spare, are the
next steps; neither was run.

The sign-off run on ``pr-7`` found 1,780 routing markers (1,471 corner
spacing, 289 end-of-line, 14 metal spacing) and 401 DRC markers in the deck's
windows, where ``run-2`` had none and the router had reported 2. A probe
compared the wire encoding of each net of the first 20 routing markers
between ``run-2``'s route and ``pr-7``: 17 pair a net that the rounds routed
again with a held net whose wire is unchanged, and the other 3 pair a routed
net with one whose bracketed name the probe did not look up. So the router
placed new wires against held ones closer than the rules allow and did not
report it; it likely applies these rules only between its own routed shapes,
and the held copies also lack their patch rectangles.

The router left two spacing markers on M3 in round 3, between
``clknet_0_u_ingest.p4_clk`` and ``clock_level_net_placement_111417925`` at
(53.70, 113.78) um, after 2,281, 422, 206 and 7 in its first passes, and stayed at
2 to 9 markers for the remaining 60 passes. No
step removes them yet.

Markers against held wires
--------------------------

The router's own checker (``drt::check_drc``) on ``pr-7``'s post-route
database, with every wire back on its net, took 198 s and 35 GB and found
2,807 markers::

  1549 Corner Spacing
   923 Lef58EolKeepOut
   161 Metal Spacing
   145 Lef58SpacingEndOfLine
    29 Min Width

One of them, a corner spacing on M2 at (177.98, 133.28) um, lies between
``_000034_``, which the rounds routed again (390 encoding entries in
``run-2``, 548 in ``pr-7``), and ``_003750_``, whose wire is unchanged since
``run-2``. The checker reports the pair in every form: with both nets as
they are, with ``_003750_`` held as special wiring, and with both held. So
the held copy does carry the shape, and the router's passes did not report
or mend the pair; why they pass over it was not found. Instead, the stage now
checks the whole die after the rounds and routes again both nets of every
marker, with every other wire held, until the checker finds none or
``POST_ROUTE_MARKER_PASSES`` passes have run (flow/check_markers.tcl,
flow/route_markers.tcl; the ``clean_route`` step in the Makefile, and the
same after the ECO). Nets that the router checker names but the database
lacks, and report lines that it cannot read, stop the step; both were seen
to fail on bad inputs (a misspelt marker line and a misspelt source).

A probe of one pass on ``pr-7``'s database freed the 2,698 nets of those
markers. The router's count went 14,859, 4,286, 2,717, 176, 25, 23 and then
stayed at 12 for the following iterations of about a minute each; the probe
was stopped after 25 minutes, and a pass now ends after 20 iterations, since
the next check hands what is left back to the router with both nets free.

Margins, threshold swaps and port registers
-------------------------------------------

``pr-8`` is the post-route stage of commit 71162d3 on ``run-2``'s route, with
three changes over ``pr-7``:

- Setup repair keeps a margin of 40 ps (``POST_ROUTE_SETUP_MARGIN``), and
  slew and capacitance repair one of 20% (``POST_ROUTE_SLEW_MARGIN``).
- A cell whose master changes only between the L and SL flavours keeps its
  wires. The two libraries' LEFs differ only in the threshold implant layer
  of each cell's obstruction (212 of 212 cells compared), so such a swap
  needs no new route. The first start of ``pr-8`` had counted 1,553 swaps as
  resized cells and freed 11,334 nets; with the change, round 1 freed
  5,529.
- Register clock pins at the far end of a port path (2,084 pins, found with
  ``find_timing_paths`` from every input and to every output) stay on their
  leaf up to 80 ps at SS, instead of 60 ps, so that the clock-pin slew
  repair gives them no leaf buffer of its own unless their slew would be
  near the TT limit. In ``pr-7`` such a buffer had moved
  ``u_core_reset.stage2_reg`` 9 ps past the port-skew window.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 22 16 22

   * - Round
     - setup before (extracted)
     - setup after repair (estimated)
     - cells added, resized, swapped
     - nets routed
     - router iterations, violations left
   * - 1
     - -146.4 ps
     - +30.4 ps
     - 496, 240, 1,391
     - 1,525 + 4,004
     - 25, 3 (36.5 min)
   * - 2
     - -62.7 ps
     - +40.2 ps
     - 51, 56, 124
     - 317 + 792
     - 16, 0 (17.7 min)
   * - 3
     - -51.7 ps
     - +40.1 ps
     - 21, 51, 240
     - 316 + 552
     - 8, 0 (13.9 min)

The margin did not make the rounds converge: each lost about 90 ps once its
change was routed, where ``pr-7``'s rounds had lost 52 to 71 ps from 0 ps.
After round 1 the worst path ran from ``u_queue.job_read[0]_reg`` through
the BUFx24 ``wire23464``, which drives 67 loads over 46 x 18 um at the
data-bank address logic; the wire to the first gate added 217 ps. Sampling
every 40th routed net after round 1 (1,984 nets) compared the routed wires
with the placement estimate that repair uses:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - estimated wire
     - nets
     - routed length over estimate
     - extracted capacitance over estimate
   * - under 5 um
     - 1,385
     - 1.04
     - 0.97
   * - 5 to 20 um
     - 371
     - 1.06
     - 1.00
   * - 20 to 50 um
     - 137
     - 1.09
     - 1.14
   * - over 50 um
     - 91
     - 1.13
     - 1.20

So the estimate is close for short nets and low by up to a fifth for long
ones, and a flat margin does not follow that. Commit 29cd681 raises the
estimate's wire resistance and capacitance by 20% for the nets that repair
changes (``POST_ROUTE_WIRE_SCALE``); it has not been run yet.

Round 3's routed result was lost: the stage script was edited while the
round ran, OpenROAD read the script as it went and stopped on the changed
text after the router had finished, and make then deleted the stage's
database. Round 3 was routed again from the repaired database that the
stage writes before routing, with every cell whose signal nets all lacked a
wire taken as changed (89 cells, where the round had counted 72, so 658
crossing nets were freed instead of 552). Scripts of a running stage are no
longer edited.

Marker passes on ``pr-8``
-------------------------

After the three rounds, the checker found 3,077 markers on 3,145 signal
nets (1,806 corner spacing, 935 end-of-line keep-out, 157 end-of-line
spacing, 151 metal spacing, 28 minimum width). The first pass routed those
nets again with the other 84,508 held, in 28.3 min (15,846, 4,429, 3,175,
226, 23, 10 and then 3 to 7 violations), and the next check found 1,962
markers on 2,118 nets (1,217 corner spacing, 561 and 102 end-of-line, 75
metal spacing, 6 minimum width, 1 short). A pass thus removes only a third
of the markers: the nets that it frees meet other held wires, and the router
misses the same rules against those. At that rate the four passes would
have ended near 500 markers after two more hours, so the second pass was
stopped, and ``pr-8`` goes on from the database after the first. The
passes treat the symptom. The cause lies in how the router sees a held net:
the next trial keeps held nets as ordinary nets with a copy of their wire
and no guide, so that the router reads their shapes as routed metal of its
own and applies every rule to them.

The router itself ended the first pass with 6 violations that it could not
remove in its last iterations: three shorts on M2 at (218.0, 26.4) um
between the clock nets ``clknet_0_u_queue.g_beat[2].gated_clk`` and
``clknet_leaf_51_u_gather.gated_clk_8``, and three metal spacings between
clock nets. A sign-off run on that database failed LVS on the short, so
it was stopped. Those seven nets and the 333 other nets with a wire within
1 um of the six violations were routed again once more with
flow/route_markers.tcl, a step run by hand on the database after the first
pass.

The final stage then read setup -32.8 ps (54 endpoints) and hold -130.5 ps
at SS, -94.5 ps at FF, on 92,005 cells with 3.6% SLVT, and the sign-off run
on that database (``--record``) gave:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Sign-off
     - ``pr-7``
     - ``pr-8``
   * - setup at SS
     - -52.3 ps, 70 endpoints
     - -32.8 ps, 54 endpoints
   * - hold at SS and FF
     - -144.8 and -98.5 ps
     - -130.5 and -94.5 ps
   * - data slew over 320 ps
     - 13 pins, up to 468 ps
     - 1 pin, 362 ps
   * - port registers outside 44 ps
     - 1 (53.8 ps)
     - none
   * - routing markers
     - 1,780
     - 1,597
   * - DRC markers in the deck's windows
     - 401
     - 337
   * - LVS
     - passes
     - passes

The worst setup path is the one that ``run-1`` named, from
``u_gather.shift_8[0]_reg`` to ``u_gather.leads_9[28][6]_reg``.

A first probe of that trial on ``pr-8``'s routed database freed every 400th
net (220 nets) and held the other 87,433 as ordinary nets with a copy of
their wire and no guide. The router stopped at once on the pin without an
access point that ``eco-2`` had met (``DRT-1231`` on
``u_queue.g_beat[5].stored[386]_reg/SE``); with that net freed too, it
reached 20% of its first iteration with 0 violations after about 12 minutes
and was stopped at the end of the session, so neither its time nor its
markers are known yet.

Router repair steps on ``pr-8``
-------------------------------

Read with every net as routed, ``pr-8``'s clean-route database gives the
router 87,653 signal nets with a wire and a guide. A plain
``detailed_route`` routes every guided net again in its first pass, so two
trials drove the router one pass at a time instead (``detailed_route
-single_step_dr``, then ``drt::step_dr`` with its rip-up mode, then
``drt::step_end``), 12 threads each. runs/trials/router_steps.tcl is the
second trial's script.

With nothing freed, three passes in the rip-up mode that works only on
markers returned at once, and the router wrote back the 827,333 um of wire
that it had read. It starts without markers and does not look for them in
that mode.

The second trial freed the 2,118 nets of the last checker report and the
scan-enable net ``net19792``, whose pin at
``u_queue.g_beat[5].stored[386]_reg/SE`` stops any pass that reaches it
without an access point (``DRT-1231``, met first when that net was still
routed). A first pass in the incremental mode (rip-up mode 3, size 7,
3 maze iterations) took 31.7 min and 33 GB, and ended with::

  [INFO DRT-0199]   Number of violations = 25124.
  Metal Spacing     5515   2503      0   1296      0    601  ...
  Short                0   1887    130   2066     38   1483  ...
  eolKeepOut           0   1633      0   1284      0   1228  ...

So the passes that go over the whole die find thousands of spacings and
shorts among the wires read back from the database (5,515 of them on M1,
where no signal routes), where the router checker had found 1,962 markers
before the nets were freed. The next pass, in the marker mode, took 8 min
for each tenth of the die; at that rate it would have taken over an hour a
pass to route most of the die again, so it was stopped after 15 min. This
is the third way of routing a change on a stored route that leaves the
markers in place, after holding the other wires as special wiring
(``pr-7``) and routing the marked nets again (``pr-8``); the earlier probe,
holding them as ordinary nets with a copy of their wire and no guide, was
stopped in its first pass with 4,859 violations at 30% of the die.

Patch rectangles of held wires
------------------------------

The router's minimum-area and end-of-line patches are stored in a wire's
encoding as paths of their own (a path start with its layer, a point, and a
rectangle relative to it), which the path iterator that builds the held
copies skips. They can be decoded from the raw encoding, so
flow/route_changes.tcl now copies them into the held special wiring too, and
stops on a rectangle in any other form. On ``pr-10m``'s database
(``run3m``, 65,592 nets with 164,176 patches), 1,690 of the checker's 2,289
markers lay within 50 nm of a patch of one of their two nets.

One marker pass on ``pr-10m`` with the change (``run3p``, the
``clean_route`` step of commit 5d95e85, 2,399 nets freed and 93,905 held with
1,696,965 shapes) took 55.2 min on 12 threads and ended with 48 router
violations after 20 iterations (12,513, 2,987, 1,948, 277, 107, 70, then 62
to 48). The checker's count went from 2,289 to 1,525. Each marker was
sorted by whether its nets had been freed in the pass (F) or held (H), and
whether a patch of that net lies within 30 nm of it (p):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Markers
     - pass without held patches (``pr-10m``)
     - pass with them (``run3p``)
   * - new wire against a held patch (F, Hp)
     - 568
     - 14
   * - new patch against a held wire or via (Fp, H)
     - 966
     - 818
   * - new wire against a held wire, no patch (F, H)
     - 162
     - 133
   * - one freed net alone (end-of-line keep-out and spacing)
     - 517
     - 462
   * - other (two freed nets, or patches on both)
     - 76
     - 98

So the held patches are now seen. What is left is mostly the router's own
new patches placed 3 nm from a held via's enclosure, where corner spacing
asks for more. At (6.46, 7.39) um on M3, for example, the freed net
``clknet_3_0__leaf_u_ingest.g_fifo[7].entry_clk`` got the patch
(6.480, 7.373)-(6.498, 7.390) beside the held net ``_061106_``, whose VIA23
encloses M3 down to y 7.393 at x 6.462. The router does not count these,
so it seems not to check corner spacing between its patches and held
special wiring; the single-net markers are end-of-line rules on the freed
nets' own wires. Neither was traced inside the tool. The pass was stopped
after the next check, and the database after it went on to ``pr-11``.

Held vias as plain rectangles
-----------------------------

The patches that the router leaves too close to held vias are the
end-of-line enclosure patches of the vias that it adds: 2 to 14 nm of M2
or M3 at the end of a via's landing, on the track next to a held via whose
landing ends 0 to 3 nm away along the track (18 nm across it). Corner
spacing asks for 20 nm. On ``pr-11``'s final database, in a window of
20 x 19 um cut out of it (runs/trials/window_crop.py, 75 of the sign-off's
markers), the router
checker still reported all 76 of its corner-spacing markers when one net
of each was turned into held special wiring, whether its vias stayed vias
or became plain rectangles on their metal and cut layers
(runs/trials/held_check.tcl). So the checker
counts held shapes, and the router seems not to weigh them when it places
these patches.

A marker pass was then run with the held vias written as plain rectangles
(runs/trials/held_via_rects.patch) on ``pr-12m``'s database after its second
pass, 1,276 nets freed. The router needed more memory with three boxes for
each held via and was killed by the memory limit twice, both times in its
17th iteration at 42.1 GB. Its violations had stopped at 93 from the 14th
iteration on (9,540, 2,443, 1,745, 549, 368, then 279 to 93), where the
passes with held vias ended at 25 and 31. The change was not taken, and
``pr-12s`` had the ordinary third pass instead.

Cutting the window out for router trials was also tried: with the cells
and nets outside it removed, the checker took 21 s and 2.9 GB, but a
marker pass in the window found 29,338 violations in its first iteration,
from nets that the cut left with one pin, and was dropped.
