Clock trees levelled on routes
==============================

In ``run-1`` the trees were built and balanced on an M5 wire estimate. After
the tree the ``clk`` arrivals spread over 171 ps, after global routing over
317 ps, and at sign-off the port registers were up to 153 ps from the mean.

Diagnosis
---------

The clock nets of ``run-1``'s global route were read back from the database.
The router keeps the clock layers (M4 to M7) for the trunks only and routes
every leaf net like a signal::

  [INFO GRT-0019] Found 1233 clock nets.
  clock-net guides by layer (um): M2 32,773  M3 25,560  M4 15,045  M5 9,783  M6 3,270  M7 528

So the leaves ran mostly on M2 and M3, whose resistance is about twice M5's,
and 166 of 1,230 clock nets had a driver on the far side of a macro from some
of their pins, which the Steiner estimate crosses and the router goes around.
One leaf of the data-bank capture registers went from 4.9 ps of wire delay on
the estimate to 46.7 ps routed, with 157 ps of slew at its pins. Per net, the
routed wire delay grew little on average (2 to 3 ps), but the loads grew, and
the driver delays with them: one BUFx8 went from 72 ps to 236 ps.

The report's arrivals were also those of the falling edge, 444 ps after the
rising one, so the insertion delay read about 1 ns. It is now the rising
edge's, about 540 ps.

Fix
---

The trees are estimated on M3, each port drives a BUFx16f root buffer, and
every leaf is levelled twice, after the tree on placement parasitics and at
global route on routed ones (flow/clock_level.tcl, the specification's Clock
trees). Two trials set the method.

``clk-1`` levelled ``run-1``'s placement at SS alone, to the 95th percentile
of the leaf means. The spread at SS fell to 146 ps and every port register
came within 20 ps of the mean, but the leaves padded with delay buffers ran
early at FF, where a buffer keeps 55% of its SS delay and a wire all of it.
Two gather flops level at SS were 121 ps apart at FF, and hold missed by
41 ps on their scan path. Levelling now weighs SS and FF together.

The first tree of ``run-2`` levelled to the 80th percentile and gave late
leaves stronger drivers. The stronger drivers loaded their branches, so whole
branches became late: the leaves below the gather's clock gates 7 and 10 and
the ingest port registers had BUFx16f drivers whose inputs arrived 160 to
240 ps after the median leaf's. ``clk`` spread over 272 ps and the ingest
port registers came 161 ps late. Late leaves are now left as they are, and
the target is the 90th percentile.

The second tree of ``run-2`` still put the ingest port registers 163 ps late.
Its clock paths showed delay buffers ahead of branch buffers as well as
leaves: a net that drove both a memory clock pin and further buffers counted
as a leaf, so its padding reached every leaf below it, which were padded
again. A leaf is now a net that drives register or memory pins only, and the
memories hang only on such nets. The third tree is the one that ``run-2``
routes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Tree (after the clock-tree stage, placement parasitics)
     - ``clk`` mean at SS (ps)
     - spread at SS (ps)
     - spread at FF (ps)
     - port registers from the mean (ps)
     - setup (ps)
     - hold (ps)
   * - ``run-1`` (M5 estimate, gate balance)
     - 540
     - 171
     - not read
     - -35 to +57
     - -33.6
     - -21.6
   * - ``clk-1`` (SS only, 95th percentile)
     - 549
     - 146
     - not read
     - -20 to +11
     - +2.1
     - -41.4 (FF)
   * - ``run-2``, first tree (80th percentile, stronger drivers)
     - 537
     - 272
     - 185
     - -48 to +161
     - +3.9
     - -206.8 (SS), -152.7 (FF), no hold repair at this stage
   * - ``run-2``, third tree (90th percentile, leaves only)
     - 531
     - 184
     - 117
     - -41 to +27
     - +4.6
     - -82.9 (SS), -70.5 (FF), no hold repair at this stage
