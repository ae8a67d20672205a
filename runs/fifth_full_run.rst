Fifth full run
==============

``run-5`` is ``make signoff`` of commit 7ff3461 in a clean clone of the
repository, started with an empty build folder and the Makefile's settings
(``THREADS`` 8, ``ROUTE_THREADS`` 12). Its RTL is that of ``run-4``
(commit 92da4fa). It was run to find out whether the target runs through
the stage at which commit 87608c0 stopped. The first session stopped it in
the second post-route round, because the whole target takes longer than one
session. The next session ran rounds 2 and 3 from what that stop had left,
and then ``make signoff`` again in the same clone, which took every built
stage as it was and started at the marker step.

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
   * - Round 2: cells added, resized, threshold swaps
     - 437, not recorded, 1,298
     - 355, 217, 1,449
   * - Round 2: nets routed again, time, router violations
     - 3,218, 19.8 min, 47
     - 2,829 (1,252 touched by the repair), 30.6 min, 66
   * - Round 2 routed and extracted: setup and hold
     - -72.5 ps, -29.1 ps
     - -43.6 ps, -46.5 ps
   * - Round 3: split buffers, hold cells and split buffers taken out
     - not comparable
     - 6 on 2 nets, 2 of 7 candidates
   * - Round 3: setup after setup repair, hold after hold repair (estimates)
     - -27.2 ps, +10.0 ps
     - -10.5 ps, +10.0 ps
   * - Round 3: cells added, resized, threshold swaps
     - 72, not recorded, 1,311
     - 141, 79, 1,212
   * - Round 3: nets routed again, time, router violations
     - 674, 10.3 min, 45
     - 1,370 (435 touched by the repair), 24.1 min, 54

``run-4``'s column holds its rounds by hand under later flow commits
(runs/fourth_full_run.rst), so only its first round is the same flow.
``run-5``'s third round is the last that the Makefile runs
(``POST_ROUTE_ROUNDS`` 3), and its routed timing is read next by the final
repair's own extraction.

Rounds 2 and 3
--------------

The stop in round 2 came after round 1's result had been written as DEF,
read into a new database and extracted, which is where the Makefile's loop
starts each round. Those files were kept, and the loop body ran from them
for rounds 2 and 3 (flow/post_route.tcl with ``POST_ROUTE_ROUND`` 2, then
the rebuild, the extraction and round 3), in a one-target makefile read
beside the project's, so that the Makefile's exported settings applied.
Round 2 routed in 30.6 min and round 3 in 24.1 min, each with every held
net unchanged and every signal net routed.

The slack reading after the removals
------------------------------------

Right after the removals, round 1 printed a worst setup slack of -4,467.5 ps,
and -30.3 ps after the clock-pin repair and setup repair that follow. The
round was run again up to that point with runs/trials/removal_slack.patch,
which prints the timer's worst slack after each removal and, with
``REMOVAL_FULL_UPDATE`` set to 1, times the whole design again once the
reading falls under -1 ns::

  removal_slack: split_buffer1 taken out, added this round 1, worst slack -4488.3 ps
  removal_slack: worst path found ends at u_gather.leads_9[9][6]_reg/D, -126.4 ps
  removal_slack: worst slack vertex u_apb.scratch[27]_reg/D
  removal_slack: after a full timing update, worst slack -126.4 ps

The reading comes from the timer's record of its worst endpoint, which
keeps a stale entry (at a ``pclk`` register) once ``split_buffer1``, a split
buffer that the same round had added, is taken out. The paths themselves
are timed afresh: the worst one found ends at -126.4 ps, and a full update
gives the same figure. The rule judges each candidate by the slack and
arrival at its own pins, and both runs took out the same 11 cells in the
same order, so the stale entry changed only the printed line. The flow was
left as it is.

Marker step
-----------

``make signoff`` started the marker step at 18:31 with the Makefile's
``POST_ROUTE_MARKER_PASSES`` of 4. The router checker read 3,705 markers on
4,112 signal nets, 22 of them shorts (``run-4``: 3,756 with 41 shorts), and
kept the wires of 341 clock nets. The first pass routed the 4,112 nets again
in 63.1 min, to 30 router violations, and the checker then read 2,167
markers on 2,316 nets, 7 of them shorts. The second pass routed those 2,316
nets in 111.3 min (a clean-clone CI check shared the machine for about 20 of
them), to 42 router violations, and the checker read 1,856 markers on 1,787
nets, 26 of them shorts. The third pass routed the 1,787 nets in 78.1 min,
to 49 router violations, and the checker read 1,604 markers on 1,491 nets,
19 of them shorts.

.. list-table::
   :header-rows: 1

   * - Check after
     - Markers
     - Corner spacing
     - End-of-line keep-out
     - Shorts
     - Nets to route again
   * - the post-route rounds
     - 3,705
     - 2,696
     - 705
     - 22
     - 4,112
   * - pass 1
     - 2,167
     - 1,581
     - 424
     - 7
     - 2,316
   * - pass 2
     - 1,856
     - 1,259
     - 418
     - 26
     - 1,787
   * - pass 3
     - 1,604
     - 1,046
     - 395
     - 19
     - 1,491

What was not run
----------------

The fourth marker pass was stopped while it routed, to land within the
session, so the marker step has not ended. The database after the third
pass and its reports are kept outside the checkout. The fourth pass, the
passes on the nets of shorts, the final repair, the final stage, the GDS,
the views, the project's own checks on the final database, both sign-off
runs and the ECO of ``make signoff`` have not run from a clean checkout. At
this machine's speed each marker pass takes one to two hours, and the ECO's
marker step has four more. The layout figures of the README remain those of
``run-4w`` and ``eco-12``.
