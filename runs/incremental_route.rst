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
afterwards, and the script stops if any held net's wire changed (its encoded
size is compared). flow/route_changes.tcl does this for both stages.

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
