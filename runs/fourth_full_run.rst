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
(-46.4 ps). The round's estimate of -29.9 ps lost 81 ps once routed, about
the loss that ``run-3``'s rounds showed. The marker step, the final stage and
sign-off were not run on it, so neither the repaired RTL's layout nor the
IR-drop check against 0.63 V has a sign-off figure yet. A later round needs ``POST_ROUTE_ROUNDS`` unset (3) and so
starts the stage again from the routed database.
