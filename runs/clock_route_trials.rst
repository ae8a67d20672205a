Clock trees against routed trunks
=================================

``run-2``'s second levelling, on global routes, widened the ``clk`` spread
from 184 ps to 276 ps. Four global-route trials on copies of the flow looked
for the cause. Each started from a tree built on ``run-2``'s placement and
ran the global-route stage with 4 threads and no repair. The flow itself was
not changed by them. Trial B's script changes are kept as
runs/trials/clock_trial_b.patch (a diff against the flow of commit 21ad1c3).

Trials
------

* ``tA``: the levelling gives delay buffers back from late leaves.
* ``tB``: as ``tA``, and the tree step also removes the tree builder's 38
  delay buffers ahead of the clock gates, which had put the small gated trees
  100 to 200 ps behind the rest. Every leaf keeps one levelling buffer, and
  the tree's drivers are held in place while levelling on routes. After the
  tree, ``clk`` spread 105 ps at SS (mean 543 ps) and 87 ps at FF.
* ``tC``: ``tB``'s tree routed without the second levelling.
* ``tD``: as ``tC``, with more of the lower layers reserved (adjustments of
  0.65 on M2, 0.55 on M3, 0.3 on M4 and M5 and 0.1 on M6 and M7, against
  0.45, 0.45, 0.25 and 0.15).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - At global route
     - ``grt0``
     - ``tA``
     - ``tB``
     - ``tC``
     - ``tD``
   * - ``clk`` SS min / mean / max (ps)
     - 404 / 605 / 681
     - 457 / 536 / 654
     - 537 / 586 / 670
     - 499 / 577 / 705
     - 479 / 536 / 684
   * - spread SS / FF (ps)
     - 276 / 181
     - 197 / 157
     - 133 / 78
     - 206 / 151
     - 205 / 163
   * - ingest input registers outside 44 ps
     - 132
     - 0
     - 0
     - 135
     - 17
   * - port registers outside, summed over the interface lists
     - 132
     - 0
     - 2 (one output register, -44.7 ps)
     - 675
     - 22
   * - ``clk`` setup WNS (ps), endpoints
     - -97.4, 630
     - -75.6, 540
     - -127.4, 817
     - -117.7, 980
     - -129.3, 205
   * - ``clk`` hold WNS (ps), endpoints
     - -175.4, 4,926
     - -108.3, 3,814
     - -87.8, 5,125
     - -158.7, 7,131
     - -144.9, 3,556
   * - usage M2 / M3 / M7 (%)
     - 51.5 / 58.6 / 11.1
     - n/a
     - 51.9 / 59.4 / 11.1
     - 51.9 / 59.4 / 11.1
     - 58.5 / 61.5 / 12.9

``tD`` cut the M2 demand by 32% and the M3 demand by 13% without overflow,
and its wire length fell from 1,009 mm to 995 mm.

Cause
-----

``tC`` shows how far the tree as built moves once its nets are routed: the
sinks arrive 34 ps later on average (10th percentile -20 ps, 90th +74 ps),
and almost all of it is above the leaf drivers. The leaf nets themselves are
routed at 1.0 to 1.5 times their placement estimate, mostly on M2 and M3.
The trunks are not. The router lays them on M4 to M7 around the macros and
the crowded gather::

  clknet_1_1__leaf_clk                   412 um routed, 242 um HPWL, wire 28 -> 86 ps
  clknet_2_1_0_u_gather.gated_clk_7      362 um routed, 206 um HPWL, wire 30 -> 61 ps
  clknet_1_0__leaf_clk                   111 um on M7, 61 ps estimated on M3, 28 ps routed

Levelling on global routes does not converge either. Between rounds the
router routes untouched tree nets again (in one round
``clknet_1_1__leaf_clk`` went from 412 um to 273 um with no cell moved, and
the mean arrival moved 40 ps), the levelling buffers' own nets are routed as
trunks (12.6 of their 16.6 mm of wire on M4 to M7, one 1.1 um net laid over
381 um and 213 ps), and a BUFx2 adds 9.3 ps more at SS than at FF, so a leaf
padded by many buffers cannot meet both corners' targets.

Next
----

The tree has to be balanced on the trunks as they will be routed: route the
clock nets before the signals and hold them, then level the leaves once on
those wires, instead of levelling again on a global route that moves them.
``tD``'s layer reserve goes with it, since it shortens the trunks (412 um to
329 um) and empties M2. None of this has been run through detailed routing.

Trial E: trial B's tree with trial D's reserve
----------------------------------------------

``tE`` is trial B's tree step and levelling on global routes with the lower
layer reserve of ``tD`` (now flow/routing.tcl), from ``run-2``'s placement,
on 4 threads. The tree step gave the best spread so far; the levelling on
global routes then made one leaf far late:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk``, SS (FF)
     - min / mean / max (ps)
     - spread (ps)
     - port registers outside 44 ps
   * - after the tree
     - 501.9 / 542.6 / 606.7
     - 104.8 (87.3)
     - 0
   * - after levelling on global routes (5 rounds)
     - 498.9 / 540.2 / 1203.4
     - 704.5 (329.8)
     - 0
   * - the same database routed again from scratch
     - 425.5 / 528.3 / 596.1
     - 170.6 (107.0)
     - n/a

The late leaf is ``u_queue.g_lookup[1]``'s gated branch. One of its levelling
buffers drives a net of 204 fF with a 1,280 ps slew, where a short chain
between two buffers belongs. The levelling buffers' nets count as trunks, so
the incremental router must take them to M4 to M7, and with the reserve it
took one of them a long way round. A fresh global route of the same database
lays the same net short, and gives 170.6 ps. Marking the levelling nets as
signals changed nothing (the router's wire length was 993,988 um either way),
so the router does not take clock nets from the net's signal type.

Repair at global route (``GRT_REPAIR`` 1) on this tree stopped in
``repair_design`` with::

  [ERROR DRT-0297] inst wire22939 not found in db
  [WARNING EST-0165] Exception during parasitic update: DRT-0297.

The repair buffer ``wire22939`` was made and removed again before the
parasitics were updated, and the router's pin access, started by
``pin_access`` ahead of the global route, still looked for it. A run without
``pin_access`` got past ``repair_design``. Its setup repair, on one thread,
took about 50 minutes from -164.9 ps (779 endpoints) to -85.3 ps (427), and
hold repair then started from -600.7 ps on the late leaf above; it was
stopped there. ``GRT_REPAIR`` stays 0 in the flow, and ``pin_access`` stays
in the global-route stage.
