Fifth full run
==============

``run-5`` is ``make signoff`` of commit 7ff3461 in a clean clone of the
repository, started with an empty build folder and the Makefile's settings
(``THREADS`` 8, ``ROUTE_THREADS`` 12). Its RTL is that of ``run-4``
(commit 92da4fa). It was run to find out whether the target runs through
the stage at which commit 87608c0 stopped, and it was stopped in the second
post-route round, because the whole target takes longer than one session.

The stop at commit 87608c0
--------------------------

``make signoff`` of commit 87608c0 from a clean checkout stopped in the first
post-route round, and no sign-off of ``ssu`` or ``ssu_eco`` ran:

.. code-block:: text

   [INFO RSZ-0026] Removed 1 buffers.
   Error: post_route.tcl, 236 can't unset "before(split_buffer1)": no such element in array
   make: *** [Makefile:189: build/ssu/post_route.odb] Error 1

Each round notes every cell at its start, to find later what it added,
resized and moved. The split of the far loads of long nets then adds
buffers, and the rule that takes hold cells and chained split buffers off
failing setup paths can take out one of those new buffers, which has no
note. Clearing that note stopped the stage. ``run-4``'s rounds 2 to 5 ran by
hand, and only round 5 had the rule, on split buffers of earlier rounds, so
the case was not met there. Since commit 7ff3461 the note is cleared only
where it exists, and such a buffer still counts as taken out.

Figures
-------

The global route of ``run-5`` equals ``run-4``'s in every figure of its
reports, and so does the detailed route's violation count. The detailed
route took 52 minutes longer on this machine than ``run-4``'s did.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``run-4`` (flow of commit 3c952eb, round 1 of 9484b8b)
     - ``run-5`` (flow of commit 7ff3461)
   * - Global route: setup WNS, TNS at SS
     - -135.6 ps, -12,616.5 ps
     - -135.6 ps, -12,616.5 ps
   * - Global route: hold WNS
     - -86.9 ps
     - -86.9 ps
   * - Global route: cells, utilization, ``clk`` spread at SS
     - 97,908, 59.3%, 255.0 ps
     - 97,908, 59.3%, 255.0 ps
   * - Detailed route: violations, time on 12 threads, peak memory
     - 4, 2 h 14 min, 36.3 GB
     - 4, 3 h 06 min, 36.7 GB
   * - Round 1: slack on the extracted route, setup and hold
     - not recorded
     - -144.9 ps, -96.9 ps
   * - Round 1: split buffers, hold cells and split buffers taken out
     - not recorded (no removal rule)
     - 22 on 6 nets, 11 of 40 candidates
   * - Round 1: setup after setup repair, hold after hold repair (estimates)
     - -29.9 ps, +10.0 ps
     - -30.3 ps, +10.0 ps
   * - Round 1: cells added, resized, threshold swaps
     - 3,531, not recorded, 2,642
     - 3,461, 84, 2,416
   * - Round 1: nets routed again, time, router violations
     - 12,505, 22.8 min, 66
     - 12,157 (7,020 touched by the repair), 37.6 min, 62
   * - Round 1 routed and extracted: setup and hold
     - -110.7 ps, -46.4 ps
     - -108.6 ps, -41.4 ps
   * - Round 2: split buffers, hold cells and split buffers taken out
     - not comparable (rounds by hand, older flow)
     - 34 on 11 nets, 152 of 793 candidates
   * - Round 2: setup after setup repair, hold after hold repair (estimates)
     - -19.2 ps, +10.0 ps
     - -8.4 ps, +10.0 ps

Right after the removals the round read a worst setup slack of -4,467.5 ps,
and -30.3 ps after the clock-pin repair and setup repair that follow. The
cause of that reading was not traced.

What was not run
----------------

The run was stopped while the second post-route round routed its changes,
after its repairs, in which the removal rule took out 152 cells without a
stop. The rest of the post-route stage, the marker step, the final repair,
the final stage, the GDS, the views, the project's own checks on the final
database, both sign-off runs and the ECO of ``make signoff`` have not run
from a clean checkout. The layout figures of the README remain those of
``run-4w`` and ``eco-12``.
