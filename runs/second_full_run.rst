Second full run
===============

``run-2`` rebuilds the design from the RTL with the clock plan of the
specification (trees estimated on M3, a BUFx16f root buffer at each clock
port, leaves levelled after the tree and again on global routes), the macro
gap, one tie cell per load and the scan chains ended beside their ports. It
was started from an empty build folder at commit b2d40d7 with 8 threads.

Repeatability
-------------

The placement and the tree came out exactly as in the earlier start of
``run-2`` on another machine (placement +0.8 ps setup, +7.8 ps hold, 83,408
cells; tree +4.6 ps setup, -82.9 ps hold at SS, ``clk`` spread 184 ps), so the
rows of both starts are one run.

Stage times on 8 threads: synthesis 2 minutes, floorplan 1, placement 9, clock
tree and first levelling 15, global routing with the second levelling 24.

Hold repair at global route
---------------------------

With ``GRT_REPAIR`` 1 the global-route stage finished setup repair and then
spent over two hours in hold repair. Each hold buffer starts an incremental
global route of the nets it touches, and every such route scans the whole
routing grid for overflow (the process was sampled with a debugger)::

  #1 grt::FastRouteCore::getOverflow3D()
  #4 grt::GlobalRouter::updateDirtyRoutes(bool)
  #5 est::EstimateParasitics::updateParasitics()
  #6 rsz::RepairHold::makeHoldDelay(...)

Setup repair had taken ``clk`` from -97.4 ps to -18.6 ps (200 endpoints left,
2,691 cells resized, 100 buffers), and hold repair had found 10,212 endpoints
under the hold margin, the worst at -175.4 ps, and reported no pass in two
hours. The stage was stopped.

A second copy of the stage ran beside it with ``GRT_REPAIR`` 0 (``grt0``) and
went on to detailed routing, so that the post-route stage repairs on extracted
wires.

Clock trees on routes
---------------------

The second levelling made the ``clk`` tree worse, not better.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stage
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread SS (ps)
     - spread FF (ps)
     - ingest port registers outside 44 ps
   * - After the tree (placement parasitics)
     - 418
     - 531
     - 602
     - 184
     - 117
     - 0
   * - Global route, levelled again (``grt0``)
     - 404
     - 605
     - 681
     - 276
     - 181
     - 132

At global route, before any repair, setup was -97.4 ps and hold -175.4 ps at
SS (4,926 endpoints) on ``clk``. The levelling added 2,920 delay buffers on
top of the 2,219 of the first levelling.

Detailed routing
----------------

``grt0`` was routed with 12 threads (``ROUTE_THREADS``). The first pass left
fewer violations than ``run-1``'s, whose layer adjustments were flat::

  [INFO DRT-0199]   Number of violations = 28981.     (run-1: 37,036)

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Pass
     - Violations after it
     - Time (min)
   * - 0 (first routing)
     - 28,981
     - 32
   * - 1
     - 3,893
     - about 50
   * - 2
     - 2,804
     - about 38
   * - 3
     - 265
     - 31
   * - 4
     - 86
     - about 15
   * - 5 (guide tiles)
     - 74 at 70%
     - over 52, not ended

The router used up to 36.6 GB. Pass 5 was still running when the run was
stopped at 12:45 with the session, so ``run-2`` has no routed database yet,
and the post-route stage, the final stage and the sign-off run have not run
on it. Global-route usage was 51% of M2, 59% of M3 and 11% of M7, so the next
route should reserve more of M2 and M3 and let more wires up to M7.
