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
     - 73
     - 64
   * - 6 to 8 (guide tiles)
     - 35, 10, 10
     - 33
   * - 9 (stubborn tiles)
     - 0
     - 35

The route ended clean after 5 h 05 min, with no antenna violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 36:37:22, elapsed time = 05:05:29, memory = 31430.75 (MB), peak = 36561.59 (MB)

The guide-tile passes 5 to 8 ran on about one thread each (cpu time equal to
elapsed), and with pass 9 the last 86 violations took 2 h 12 min. The first pass's
violations were mostly on M2 (6,831 end-of-line keep-out, 5,077 recheck,
1,959 short), where every cell pin is reached, while M7 carried 49 mm of
835 mm of wire. Global-route usage was 51% of M2, 59% of M3 and 11% of M7,
so the next route should reserve more of M2 and M3 and let more wires up to
M7.

Repair after routing
--------------------

The post-route stage times the routed wires as extracted and repairs on them.
Its first start read the extracted parasitics without any estimate, so the
resizer timed every net that it made with no wire (``EST-0027``) and could not
buffer (``RSZ-0075``, about 1,000 times in the first minutes). It was stopped.
The stage now makes placement estimates first and reads the extracted
parasitics over them, so only the nets that repair changes are estimated.
Both starts read the same figures on the routed database: ``clk`` setup
-146.4 ps (757 endpoints) and hold -171.7 ps at SS.

The worst setup path still starts at the gather's shift select
(``u_gather.shift_8[3]`` to ``u_gather.leads_9[56][6]``), launched at 595 ps
and captured at 505 ps, so 90 ps of it is the spread of the tree. The worst
hold paths are scan shifts inside the gather and the ingest pipeline.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Post-route attempt
     - Repair
     - Rerouted
     - Result
   * - Setup and hold repair
     - setup -146.4 to -0.03 ps (941 resized, 74 buffers, 13 clones); hold
       -171.7 to -149.6 ps with 16,189 cells added, 8,012 moved
     - 39,157 nets
     - incremental global route ran 85 min on one thread in maze routing
       without an end; stopped
   * - Setup repair only (``POST_ROUTE_HOLD`` 0)
     - setup as above; 152 cells added, 843 resized, 297 moved
     - 3,234 nets
     - the detailed router took every net's guide and routed all nets
       again over their old wires (927,801 guides, 2,810,436 violations
       after the first pass, 41 GB) and stopped with
       ``checkConnectivity break, net s_axis_tdata[424]``
   * - As above, guides kept only on the 3,234 nets
     - as above
     - 3,234 nets (65,700 guides)
     - the first pass again reached 1,060,550 violations at 30%, as in the
       attempt before; stopped after 30 min

The third attempt shows that the violations do not come from the rerouted
nets. Clearing the other nets' guides is no way out either: on the ECO's
database the router then wrote back only the nets that it routed, and every
other net lost its wires (eco/README.rst). The stage no longer clears guides,
and flow/check_wires.tcl stops it when a signal net is left without a wire.

A last probe ran the detailed router once more on the clean, unchanged
routed database, with nothing to repair. Its new pin-access pass ran first,
and the router stopped 8 minutes into its first pass on a pin that the ECO
had also met::

  [ERROR DRT-1231] Pin u_queue.g_beat\[5\].stored\[386\]_reg/SE does not have access point

A second probe with ``-no_pin_access``, which takes the access points
stored in the database, stopped on the same pin at the same point. So the
router started again on a stored route cannot reach that pin with either set
of access points, and the cause of the fault is still not known. The next
step is to read the wires and access points around that pin, and to route a
small window of the stored database. The router's own check (``check_drc``) on the clean routed database,
read back in a new session, already reports 953 markers (624 end-of-line
keep-out, 134 metal spacing, 85 corner spacing, 83 end-of-line spacing, 27
minimum width), so the routed wires as stored differ from the wires that the
router left with 0 violations. The cause was not found in this session.
The same incremental route serves the ECO (flow/eco.tcl).

The final stage therefore ran on the routed database without repair
(``post_route.odb`` is a copy of ``detail_route.odb``), so that the sign-off
run and the ECO could run on a final database.

Final stage and sign-off
------------------------

The final stage took 6 minutes and the GDS 3, and the flow's timing equals
the sign-off command's on the same database (setup -146.4 ps, hold -171.7 ps
at SS). The whole ``signoff run`` took 40 minutes, most of it the timing of
the ``shift`` mode at SS::

  SIGNOFF FAIL ssu (not signed off): 24 passed; failed: rtl, routing, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``run-1``
     - ``run-2``
   * - slack
     - setup -471.3 ps, hold -240.9 ps
     - setup -146.4 ps (753 endpoints), hold -171.7 ps at SS, -104.6 ps at
       FF
   * - clocks, port skew
     - 153 ps
     - passes (every port register within 44 ps)
   * - clocks, slew at TT
     - 223 ps
     - 205 ps, 344 of 16,191 pins over 60 ps
   * - electrical
     - slew 1.0 ns, one capacitance pin
     - slew 523 ps at SS (116 pins), capacitance passes, ``scan_en`` has
       no port buffer
   * - rtl
     - 39 registers paired by the wrong name
     - passes
   * - routing
     - 7 M4 spacing markers
     - passes
   * - IR drop, power
     - 2.26%, 114.7 mW
     - 2.54% (17.8 mV), 114.0 mW

``rtl``, ``routing`` and ``clocks`` failed only on pending rows that no
longer had a miss (capacitance, register names, the M4 markers and the port
skew); those rows were taken out after the run. The project's own checks on
the same database pass: the scan flush of all 16 chains (and the cut chain
fails it), and the floorplan, SLVT (1.7%) and scan targets.

What is open
------------

The route is clean, but it is the route of a tree that spread from 184 ps to
254 ps once its trunks were routed, and no repair could be routed after it.
The next run has to fix the tree on routed trunks first
(runs/clock_route_trials.rst), and the incremental detailed route has to work
on a database read back from disk, which the router's check of the clean
route (953 markers) shows it does not yet.
