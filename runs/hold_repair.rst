Hold repair on the cleaned route
================================

``pr-8`` missed hold by 130.5 ps at SS and 94.5 ps at FF, and hold repair
after routing had been left off since ``run-2``, where it added 16,341 cells
and left 39,157 nets to route again (runs/second_full_run.rst). Run ``pr-9``
is ``pr-8``'s cleaned route with one more round of the post-route stage that
repairs hold, the hold round of commit 8b0a668 (``make hold_route``). It made
timing far worse, so the round was taken back out of the flow and kept as
runs/trials/hold_round.patch, and ``pr-8`` stays the base revision's
database.

Where the misses were
---------------------

The sign-off timing tables of ``pr-8`` (mode ``func``) sort the hold misses
by their endpoint and startpoint:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class
     - SS misses
     - SS worst (ps)
     - SS median (ps)
     - FF misses
     - FF worst (ps)
     - FF median (ps)
   * - SRAM write data (``wd_in``)
     - 1,346
     - -104.5
     - -53.9
     - 1,530
     - -94.5
     - -61.7
   * - From an input port
     - 1,015
     - -94.6
     - -60.2
     - 1,021
     - -70.7
     - -44.9
   * - Register to register
     - 548
     - -119.6
     - -13.3
     - 1,129
     - -85.6
     - -9.2
   * - Scan input
     - 252
     - -130.5
     - -6.5
     - 1,237
     - -69.3
     - -4.1
   * - SRAM address and enables
     - 1
     - -11.7
     - -11.7
     - 60
     - -51.2
     - -10.0

The tree's spread is not the main cause. Three quarters of the misses at SS sit at
the data banks' write-data pins and at the input-port registers:

* The macros' view asks 50 ps of hold at every input (55 ps derated), and
  their clock pins arrive up to 75 ps after the mean ``clk`` arrival, while
  the write-data registers beside them launch on ordinary leaves.
* Every input port has a minimum delay of 0 from the mean ``clk``
  arrival, and the port register's own clock pays the 5% late derate on its
  whole insertion (about 28 ps at SS), so a port path needs 60 to 95 ps of
  delay at SS.

On the worst write-data path of ``pr-8`` at SS,
``u_ingest.buf_wr_data[244]_reg`` launches at 452 ps (early derate) from an
ingest leaf, and the clock of ``u_buffer.g_half[1].g_lane[1].u_bank.u_macro``
arrives at 625 ps (late derate) through a leaf of the ungated tree and a slew
buffer that drives 25 fF to the macro's pin. The macro's clock cannot simply
come earlier: the data banks' address pins, fed from
``u_queue.job_read[0]_reg``, have only +7 to +20 ps of setup slack at SS.
The write-data paths need the delay themselves.

The worst misses, at scan inputs and in the ingest pipeline, came from nine
clock leaves 65 to 190 ps ahead of the median leaf: six leaf buffers that
the post-route slew repair had hung on branch nets, a long-wire buffer on a
clock net, and two groups of registers on branch nets. The 548
register-to-register misses at SS otherwise lie mostly within 20 ps.

The hold round
--------------

The round ran once after the marker passes, so that no later pass would
route its buffers again:

1. Each clock leaf more than 60 ps ahead of its clock's median leaf got
   BUFx2 delay buffers ahead of its driver, 20.5 ps apiece at SS. Registers
   that sat on a branch net got a BUFx8 driver of their own first.
2. Slew, capacitance and setup repair as in the other rounds, then hold
   repair at SS and FF together with a 10 ps margin. Hold repair could use the
   kit's hold buffers (HB1xp67 to HB4xp67), which the flow otherwise keeps
   out for their weak drive: HB4xp67 adds about 55 ps at SS for the area of
   1.4 BUFx2.
3. The new and resized cells were legalised with every other cell locked,
   and the touched nets were routed with the other wires held
   (flow/route_changes.tcl).

The first start stopped in global routing::

  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named 41 gcells, each over by one track, all in the
channels between the mirrored data banks around the write-data registers
(x 187 to 199 um). The second start let the detailed router take that
overflow (``-allow_congestion``) and wrote its repaired database before
global routing.

The second start's repair, from the stage's log and report::

  post-route repair: 9 early clock leaves delayed by 56 buffers
  final |  0 | 1457 |  67 |  5 | 120 | +0.0% |  26.592 | ... | 11 | u_gather.leads_9\[21\]\[6\]_reg/D
  [INFO RSZ-0046] Found 8547 endpoints with hold violations.
  final |  285 |  70 |  0 | +3.4% |  10.002 |  0.000 | u_ingest.p1_data[76]_reg/D
  cells added    9309   (8,875 HB4xp67, 373 BUFx2)
  cells resized  122
  cells swapped  1219 (threshold only)
  nets rerouted  18611

Setup on estimates went from -32.8 to +26.6 ps and hold to +10.0 ps; after
the new cells were legalised (up to 20.6 um from where repair put them)
setup read -13.9 ps and hold +10.0 ps. Route_changes then freed 21,351 held
nets whose M1 and M2 wires crossed the new cells.

The detailed router routed the freed nets in 60.0 min on 12 threads (peak
37 GB), from 34,748 violations after its first pass to 8,735, 7,119, 533,
237, 208, 180, 56, 9 and 8, and stayed at 2 from the twelfth pass to its
thirtieth. Both are M2 spacings between the hold-buffer net ``net25604`` and
the edge of ``u_buffer.g_half[1].g_lane[2].u_bank.u_macro``. All 57,000 held
nets came back with their wires unchanged, and every signal net is routed::

  route_changes: detailed routing took 60.0 min, 57000 held nets unchanged
  check_wires: every signal net is routed

Result
------

The final stage on the routed round (fill, extraction, the flow's own
timing, which agrees with sign-off's within a few ps on the same database,
runs/correlation.rst) read::

  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS         -1315.8         -252.7
  fast  FF          -421.4         -255.9
  clk       15538     506.9      573.8     907.6        400.7
  memories: 18 clock pins from -28.8 to +333.8 ps of the clk mean
  ingest      clk       in    585        +44.4           -8.4       +303.8  178

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pr-8``
     - ``pr-9``
   * - Setup WNS at SS
     - -32.8 ps
     - -1,315.8 ps
   * - Hold WNS at SS and FF
     - -130.5 and -94.5 ps
     - -252.7 and -255.9 ps
   * - ``clk`` arrival at SS, min to max
     - 359.3 to 624.8 ps
     - 506.9 to 907.6 ps
   * - Ingest port registers outside 44.4 ps
     - 0
     - 178
   * - Cells
     - 92,005
     - 101,314 (4.8% SLVT)

Sign-off was not run on ``pr-9``. Two causes show in its expanded paths:

* The early-leaf step put its delay buffers ahead of each leaf driver, so
  the branch net above the leaf changed its pins and was routed again with
  the changed nets. ``clkbuf_3_6_0_clk_regs`` drives ten branches of the
  ungated tree, among them the leaves of the ingest port registers. Its net
  had 40.4 fF in ``pr-8`` and 101.5 fF in ``pr-9``, and the first buffer
  below it took 304 ps instead of about 20 ps, so every register below it
  moved about 300 ps late. The nine clock drivers that the slew step upsized
  had their input branch nets routed again in the same way.
* In the crowded channels beside the data banks the router detoured the
  hold buffers' nets, and HB4xp67 cannot drive a long wire. On the worst
  setup path, ``u_ingest.buf_wr_data[337]_reg`` to ``wd_in[81]`` of the
  lane 2 banks, one HB4xp67 drove 51.6 fF at 672 ps and a slew of 1,013 ps.

Both causes come from repairing hold after routing. The round cannot leave
the branch nets of the tree alone and still delay a leaf, and the buffers
that hold needs at the write-data pins do not fit the channels once every
other wire is fixed. Hold repair therefore moves ahead of detailed routing,
where the placer makes room and the router lays every net anew: a trial of
it on global routes follows.

This is the third recorded attempt at hold after ``run-2``'s repair on
global routes (stopped after 2 hours, runs/second_full_run.rst) and its
repair after routing (16,341 cells, 39,157 nets to route again, stopped in
incremental global routing).

Hold repair on global routes, a trial
-------------------------------------

Trial ``grt-h`` took the same route forward to the stage before detailed
routing: ``run-2``'s clock tree database, the global-route stage of commit
5a55aac with hold repair added after the levelling and the fresh route
(runs/trials/grt_hold.patch), in a build folder of its own. The levelling
ran its five rounds as usual (610 leaves delayed by 1,228 buffers in the
first). Hold repair on global-route parasitics then found 7,784 endpoints
and stopped at its first buffer::

  [INFO RSZ-0046] Found 7784 endpoints with hold violations.
  [ERROR DRT-0297] inst hold22672 not found in db
  [WARNING EST-0165] Exception during parasitic update: DRT-0297.

The parasitics of a new buffer's nets come from the detailed router's pin
access, which has no entry for a cell made after it ran; ``run-2`` avoided
this only by an incremental global route around every buffer, which took
over two hours. The patch then repaired on placement estimates instead,
and so did a second script on the levelled database with every guide
cleared (runs/trials/grt_hold_trial.tcl). Setup read -59.5 ps and hold
-144.7 ps on those estimates, 8,797 endpoints missed hold, and both runs
stopped after ten iterations at the same net::

  10 | 3 | 0 | 0 | +0.0% | -121.809 | -157679.844 | u_index.g_half[0].g_bank[1].g_part[1].u_macro.u_macro/wd_in[7]
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _016508_

``_016508_`` is an ordinary net, from ``u_ingest.idx_wr_data[73]_reg/QN``
to the next flop's scan input and one inverter. The script then left that
net out and started the repair again, and the tool ended without a message
during that second repair. Hold repair ran through on this netlist after
routing in ``pr-9``, and on an earlier netlist in the clock-tree stage of
``cts-2`` (4,427 hold buffers), so the failure seems to belong to the resizer
on a database that has been globally routed; it was not traced further. No global route with hold repaired was
reached, so the trial gives no congestion or timing figure. A next attempt
repairs hold in the clock-tree stage, before any global route, and levels
the leaves afterwards.

Hold repair in the clock-tree stage, a trial
--------------------------------------------

Trial ``cts-h`` ran the clock-tree stage of commit 5a55aac on ``run-2``'s
placement with hold repair added at its end, after the levelling on
placement parasitics and setup repair, with the kit's hold buffers allowed
(runs/trials/cts_hold.patch). Repair ran through on placement estimates::

  [INFO RSZ-0046] Found 8521 endpoints with hold violations.
  worst slack max 3.1
  worst slack min 10.0

It added 8,105 HB4xp67 and 39 BUFx2. The stage's reports after
legalisation, against ``run-2``'s clock-tree stage (commit 943f160, whose
tree scripts have changed since, so the trees differ too):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``run-2`` tree
     - ``cts-h``
   * - Setup WNS on ``clk`` at SS
     - +4.6 ps
     - -23.2 ps (2 endpoints)
   * - Hold WNS on ``clk``
     - -82.9 ps (4,434 endpoints)
     - -1.9 ps (3 endpoints)
   * - ``clk`` spread at SS
     - 184 ps
     - 110.8 ps
   * - Cells, utilization of the free core
     - 88,517, 55.6%
     - 98,926, 60.0%
   * - North band, macro row, south band
     - 64.0%, 64.5%, 63.5%
     - 71.9%, 69.1%, 66.9%

So hold can be repaired before any route, with about 8,100 hold buffers
that the router then lays with every other net, at the cost of four to
eight points of density in the bands around the data banks. The levelling
on global routes, routing and post-route repair still move the clock
arrivals after it, which only a full rebuild from this stage will show. It
was not taken into the flow in this session, since a rebuild from the clock
tree takes longer than one session (detailed routing alone 5 hours).
