============
ECO revision
============

The ECO revision of the SSU takes a SUBSTRING start S below 1 from code point
1, with the length L shortened by the shortfall 1 - S, and returns an empty
packet when nothing remains. The base revision answers such a query with status
START. Both revisions are built from the same sources. The ECO's RTL change is
kept as a patch on ``rtl/ssu_issue.sv``, which the build applies to a copy, so
the base RTL, model and bench stay as they are.


The change
==========

A query is clipped in cycle 1 when it is a SUBSTRING whose start is negative or
zero (``start_low``). The base adders and checks are left as they are, and the
clipped values are selected after them, just ahead of the stage 1 registers and
the directory address.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Signal
     - Base
     - Clipped query in the ECO
   * - ``status``
     - START for a start below 1
     - OK (START is never returned)
   * - ``directory_read_row``, ``target_1``
     - Code point ``base * 16 + S - 1``
     - Code point ``base * 16``
   * - ``available_1``
     - ``strlen - S + 1``
     - ``strlen``
   * - ``length_1``
     - ``L``
     - ``L + S - 1``
   * - ``empty_1``
     - ``L = 0`` or ``S > strlen``
     - ``L + S - 1 < 1`` or ``strlen = 0``
   * - ``directory_read_enable``
     - Status OK and not empty
     - Status OK

A clipped query with nothing left is therefore an ordinary empty SUBSTRING from
cycle 2 on, and the gather sends its one beat with TKEEP zero and TLAST set as
it does in the base. No other unit changes and no register is added, so the
clock tree and the scan chains are not touched.

A clipped query reads the directory even when its range is empty. This keeps
the length adder off the enable, and ``empty_1`` still stops the index read,
so the entry read is never used.

Timing
------

The directory address is the tightest path of cycle 1. On the base layout the
worst address bit (``addr_in[7]`` of the half 0 directory) has 31.7 ps of setup
slack at the slow corner, and the enable has 82.3 ps (OpenSTA on the final
database and its parasitics, without the sign-off derates). The clipped row is chosen
by a select after the target adder, whose control (``clip``) settles long
before the sum. In the layout the select stands in front of the buffers that
drive each address pin, so the late path gains one AO22, and the enable gains
one gate.


Building the ECO copy
=====================

``ECO_DIR`` (default ``build/ssu_eco``) holds the copies and the results.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Action
   * - ``eco-src``
     - Copies ``design.json``, ``rtl``, ``model``, ``tb`` and ``tests`` to
       ``$(ECO_DIR)/src``, and ``rtl`` unpatched to ``$(ECO_DIR)/base``. Then
       applies every ``eco/*.patch`` in name order.
   * - ``eco-function``
     - Runs the bench on the patched copy through ``signoff/ssu_eco.toml``.
   * - ``eco-synth``
     - Synthesises both copies with ``flow/synth.tcl`` and lists the registers
       and cones that differ (``eco/cone_diff.py``).
   * - ``eco-prove``
     - Proves the base and ECO issue units equal for starts of 1 and above
       (``eco/prove_issue.py``).
   * - ``eco``
     - Applies the change to a copy of the base layout and writes
       ``final.odb``, ``final.v``, ``final.def``, ``final.spef``,
       ``final.sdc`` and ``final.gds`` in ``$(ECO_DIR)``.
   * - ``eco-frozen``
     - Runs the frozen check and the size goal of ``signoff/ssu_eco.toml``.
   * - ``eco-equiv``
     - Compares the ECO layout's netlist with ``$(ECO_DIR)/synth.v`` and
       with the patched RTL (needs ``eco-synth``).
   * - ``eco-scan``
     - Flushes the scan chains of the ECO netlist.
   * - ``eco-signoff``
     - Runs ``eco-src``, ``eco-synth``, ``eco`` and ``eco-scan``, then every
       check of ``signoff/ssu_eco.toml``. It needs the base's final database
       and stops if ``$(ECO_DIR)/start`` holds another one. ``make signoff``
       runs it after the base's sign-off.

The patches are ``ssu_eco_rtl.patch`` (the issue unit) and
``ssu_eco_tests.patch``, which defines ``SSU_ECO`` for the bench so that the
model and the tests expect the ECO behaviour. Because signoff reads the paths
in a design JSON from the project's root, ``eco/relocate.py`` points the
copy's ``design.json`` at the copy's own RTL, model and bench.

Run ``make eco-src eco-function`` to check the patched RTL against the bench.

Synthesis
---------

``eco-synth`` writes ``$(ECO_DIR)/synth.v`` and compares it with a synthesis of
the unpatched copy (``cone_diff.txt``) and with the base layout's netlist
(``cone_diff_layout.txt``). The second comparison also shows every change made
to the base RTL and synthesis script since that layout was built.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Flops
     - Area (um2)
   * - Unpatched copy
     - 72,909
     - 16,191
     - 9,759.1
   * - Patched copy
     - 72,670
     - 16,191
     - 9,742.9

Every register of the ECO netlist has its name in the unpatched one. The cone
comparison shows, however, that a full synthesis is not a local change. ABC
maps the flattened design as one network, and the small change in the issue
unit moves its choices across the whole block, so that 4,840 of 19,165
endpoints change structure. Use the synthesised netlist as the reference for
equivalence, and build the layout change from the added logic alone. Mapped on
its own, that logic takes about 220 cells for area and about 370 with the
flow's delay mapping and Kogge-Stone adders. Only the area mapping fits the
limit of 300 cells added or moved, and its 16-bit adders ripple, so the layout
change writes its carry tree as cells (see Deriving the change).


ECO layout
==========

The ECO layout is the base revision's routed database with the change added by
a script. Only the new cells are placed, and only the nets that gain or lose a
pin are routed again. The macros, the power grid, the clock tree, the pins and
every base cell stay where they are.

Run ``make eco``. It copies ``final.odb``, ``final.v``, ``final.spef`` and
``bands.tcl`` of the base from ``BUILD_DIR`` to ``$(ECO_DIR)/start`` once, so
the base is never rebuilt from the ECO targets. Remove that folder to start
again from a newer base. Nothing in the change names a cell or net of a
particular base run: registers are found by their RTL names, the directory
macros by their master and half, and every other net by its function.

Deriving the change
-------------------

``eco/derive_change.py`` reads the base netlist and writes the change to
``$(ECO_DIR)/change``. The change is a two-way select in front of each pin whose
function changes. The old driver stays and feeds the select's unclipped input,
so no base cell becomes dead and none is removed.

A register's old next state, under ``clip_go`` (the head is a valid clipped
query and no lookup is pending), is the base's value for the same query, so
each select keeps it as its unclipped input. The clipped values need the
length, start, string length, base, half and operation fields of the head
entry. The length is read from the head entry and not from the old next state
of ``length_1``, which passes the stage's load enable and settles too late for
an adder behind it. The half check of the enable is taken from the ingest's
``read_valid`` and ``fill_half`` registers (``read_half`` is the inverse of
``fill_half``) for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Pins
     - Value for a clipped query
     - Cells
   * - D of ``target_1[13:4]``
     - ``base``
     - AO22 a bit
   * - D of ``target_1[3:0]``, ``target_1[15:14]``
     - 0
     - AND2 a bit
   * - D of ``available_1[14:0]``, ``available_1[15]``
     - ``strlen``, 0
     - AO22, AND2
   * - D of ``length_1``
     - L + S - 1
     - AO22 a bit, carry tree
   * - D of ``empty_1``
     - L + S - 1 below 1, or ``strlen`` = 0
     - AO22
   * - D of ``status_1[0]``
     - 0 (OK instead of START)
     - AND2
   * - ``addr_in`` of each directory macro
     - ``base[9:2]``, unless that half is written
     - AO22 a bit
   * - ``ce_in`` of each directory macro
     - old enable, or ``clip_go`` with ``read_valid``, this half named and
       this half readable
     - mapped

The address select uses ``clip_row`` (a clipped query at the head and no
lookup pending) without the valid entry count, because the patched RTL drives
the address from the head entry in every cycle.

Each moved pin is taken at the start of the buffers that lead only to it. The
hold buffers on several directory address pins then stay behind the new select.

The flat netlist has no net named after the head entry, since ABC renames
internal nets. The script finds each needed bit of ``entry[read_pointer]`` among
the base nets by simulation, in either polarity, from random and biased values
on the register outputs. Synthesis keeps a second copy of the read pointer
without an RTL name, so the registers are first split into classes with one
next-state signature each, and each class gets one value. Each match is then
proved by SAT on its fan-in cone, with the register classes assumed. A bit
without a match is selected again from the QN outputs of its two entry
registers by an AOI22, with the pointer in both polarities from an INVx3 and a
BUFx4 of the change's own. Synthesis merges most length bits into the load
enable of ``length_1``, so about 14 bits are selected again. This is the
simulation and SAT sweeping of "Integrating AIG Package, Simulator, and SAT
Solver" (sections "Simulation (SIM)", "SIM and SAT" and "Case Study: SAT
sweeping").

L + S - 1 is formed in two steps. A full adder with an all-ones third input
gives the XNOR of two bits as sum and their OR as carry, so the minus one
becomes a second row without a borrow chain. The two rows are added with a
Sklansky carry tree of AO21 and AND2 cells, four levels deep. A ripple of
FAx1 cells is about 60 cells smaller, but it ends some 650 ps after the head
entry at the slow corner, which no stage 1 register can absorb.

The selects, their drivers, the reselected head bits and the carry tree are
written as cells. Yosys and ABC map the rest for area (``map -a``) with the
flow's list of barred cells. The mapped change is proved equal to its
behavioural description by SAT before it is written out. It has about 260
cells.

Applying the change
-------------------

``flow/eco.tcl`` works on the copy in one OpenROAD session, and
``flow/eco_final.tcl`` finishes it in another:

1. It reads the base parasitics and records the slack at every moved pin.
2. It removes the fillers and records the place of every cell.
3. It starts incremental global routing, adds the cells and moves the pins.
4. It puts each new cell at the mean of the pins it connects (the driver of
   each input net and the loads of each output net). A cell that drives a
   moved pin counts only its old net among its inputs, so it stays on the
   late path.
5. It sizes the new cells for setup on placement parasitics
   (``repair_timing`` without buffering or cloning), with every base cell
   dont_touch.
6. It legalises with every other cell LOCKED, and sets them back to PLACED.
7. It counts the cells added, moved and removed, and stops above 300.
8. It destroys the wires of every net that gained or lost a pin, ends the
   incremental global routing, and routes those nets with
   flow/route_changes.tcl, which holds every other routed net as fixed
   special wiring with its pins disconnected for the run, so the router
   neither routes it again nor drops its wire (runs/incremental_route.rst).
   The stage then stops if any held wire changed or any signal net has no
   wire (flow/check_wires.tcl), and writes the routed database.
9. The router's checker then runs on the whole die in a run of its own, and
   both nets of each of its markers are routed again with every other wire
   held, up to ``POST_ROUTE_MARKER_PASSES`` (4) times, as after the base's
   post-route rounds, and a last pass routes the nets of any short left
   (flow/check_markers.tcl, flow/route_markers.tcl).
10. ``flow/eco_final.tcl`` fills the rows, writes the database, DEF, netlist,
    parasitics and SDC, and reports the slack at the moved pins before and
    after.
11. ``flow/eco_swap.tcl`` reads the final database with its parasitics in a
    session of its own and swaps the change's cells on any path that still
    misses setup at a moved pin to the SL flavour, then the base cells of
    such paths that keep ``FINAL_SWAP_HOLD_GUARD`` (15 ps) of hold slack,
    clock cells excepted. The L and SL cells share footprint and pins, so no
    cell moves, no wire changes and the parasitics stay valid. It writes the
    database, DEF and netlist again and renews the reports.

Clock nets are kept as routed in step 9, since the clock tree is frozen
(see ECO on ``pr-8`` below).

``make eco`` then streams the GDS with ``flow/gds.sh``, and ``make eco-views``
writes the ECO revision's hand-off views, one corner a session, as for the
base.

Trial on ``run-2``
------------------

The ECO ran on ``run-2``'s final database (unrepaired route) with 12 routing
threads. It added 263 cells and moved none, and the detailed router stopped
once on ``u_queue.g_beat[5].stored[386]_reg/SE`` (DRT-1231). With that pin's
net routed again, the second attempt ended with 0 violations after 24 minutes
in all. That run had also cleared the guides of every untouched net, which
turned out to be wrong: the router wrote back only the nets that it routed,
and 86,933 signal nets and every clock net lost their wires. The clock
arrivals read on that database fell from a mean of 578 ps to 373 ps, which is
how the loss showed. flow/check_wires.tcl now stops the stage on such a
database (it reports 86,933 nets without a wire there, and passes on the
base's final database), and the guides are no longer cleared.

With every guide kept, the same router, on the post-route stage's repaired
database, routed every net again over its old wires and did not finish
(runs/second_full_run.rst). On the ECO's own database (``eco-2``) it stopped
once on the same pin and then, routing every guided net again, stood at
16,138 violations after 80% of its first pass and 37 minutes; it was stopped.
With the other nets held (``eco-3``), the change routed down to 16 shorts on
M2, all between a new net and a held wire that crosses a new cell's pins,
and ended there after 64 passes; the stage then stopped on its own wire
check (runs/incremental_route.rst).

ECO on ``pr-7``
---------------

Held wires were later found to come back empty from the router, and wires
rewritten by extraction to lose the router's patches; both are fixed, and
held nets whose wires cross a new cell are now routed again with the change
(runs/incremental_route.rst). On ``pr-7``'s final database (the base after
three post-route rounds) the ECO added 263 cells and moved none, held 86,596
nets, routed the 415 changed nets and the 544 held nets that crossed a new
cell, and ended with 0 violations (908, 186, 94, 10, 8, 8 and 0 in 7 passes,
8.6 min on 8 threads, 12.4 min for the stage). Every held wire came back with
its encoding unchanged, and every signal net has a wire.

Of the 68 pins of the change, 13 miss setup at SS on the extracted wires,
the worst ``addr_in[5]`` of the half-0 directory macro at -36.7 ps (+30.8 ps
before the change), with the select in front of the address now on the path.
No pin misses hold. Sizing the new cells ran on placement estimates with
every base cell held, and nothing repaired the change after it was routed.

``signoff run signoff/ssu_eco.toml --record`` on that layout gave SIGNOFF
FAIL with the base revision's misses (setup -52.3 ps and hold -145.1 ps at
SS, data slew, one port register at 53.5 ps, 1,816 routing markers, 36 more
than the base revision's, and the DRC deck's corner-spacing markers). The
``frozen`` table passes in all 10 items, with 263 cells added and none moved,
removed or resized, and ``equiv``, ``rtl``, LVS and the clock-pin slew pass.

ECO on ``pr-8``
---------------

The ECO was then run by ``make eco POST_ROUTE_MARKER_PASSES=1`` on ``pr-8``'s
final database (commit ccaaf83 for the layout, one marker pass to fit the
session). It again added 263 cells and moved none. The 415 nets that gained
or lost a pin and the 553 routed nets that crossed a new cell were routed
with the other 86,948 held, ending with 0 router violations (975, 190, 111
and 0) in 7.8 min. The
router checker then found 2,133 markers on the whole die, the base revision's
and the change's together, on 2,330 nets. One pass routed those nets again in
33.3 min and left 1,855.

Of the change's 68 pins, one misses setup at SS on the extracted wires,
``u_issue.empty_1_reg/D`` at -12.7 ps (+192.0 ps before the change), where 13
missed on ``pr-7``. The directory address pins keep 22 to 29 ps.

``signoff run signoff/ssu_eco.toml`` on that layout (``eco-5``) gave SIGNOFF
FAIL. The ``frozen`` table passes in all 10 items with 263 cells added, and
``equiv``, ``rtl``, IR drop (2.17%) and the clock-pin slew pass. Setup is
-23.5 ps at SS (53 endpoints) and hold -132.5 ps, as the base revision, with
the one data-slew pin of the base. Three misses were new:

* LVS found one short, and the routing check two, between
  ``clknet_0_u_ingest.p1_clk`` and two signal nets. The router ended the
  marker pass with 5 violations that it could not remove in its 20 passes,
  among them those shorts.
* 11 of 1,428 port registers on ``clk`` lay up to 45.4 ps from the mean at SS
  (limit 44.4 ps), such as ``m_axis_tdata[387]_reg``. The marker pass had
  routed again 151 clock nets, and the final stage read the ``clk`` mean
  2.1 ps later than on the base.
* Routing markers came to 1,381, fewer than the base revision's 1,597 after
  its own pass, and the DRC deck's to 326.

The marker step of the ECO now keeps clock nets as routed, so that the frozen
tree keeps its wires and a marker between a clock net and a signal net goes
to the signal net (``MARKER_HOLD_CLOCKS``, flow/check_markers.tcl).

With that change the marker step was run again on the same routed change
(``eco-6``). The check kept 204 clock nets of markers as routed, and the
pass routed 2,126 signal nets again, ending with 0 router violations; the
next check found 1,807 markers. Every port register on ``clk`` is back
inside the window (0 of 1,428 outside at the final stage), and LVS passes.
``u_issue.empty_1_reg/D`` misses setup by 14.2 ps, and the other 67 pins of
the change pass. ``signoff run signoff/ssu_eco.toml --record`` then gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - ``eco-5``
     - ``eco-6``
   * - setup at SS
     - -23.5 ps, 53 endpoints
     - -41.7 ps, 89 endpoints
   * - hold at SS and FF
     - -132.5 and -93.2 ps
     - -132.6 and -92.5 ps
   * - port registers outside 44.4 ps
     - 11 (45.4 ps)
     - none (42.0 ps)
   * - LVS
     - 1 short
     - passes
   * - routing markers
     - 1,381
     - 1,330
   * - DRC markers in the deck's windows
     - 326
     - 332
   * - data slew over 320 ps
     - 1 pin
     - 1 pin
   * - ``frozen``, ``equiv``, ``rtl``, clock-pin slew
     - pass
     - pass

So the ECO passes every check that the change itself decides, and carries
the base revision's misses. The marker pass routes about 2,100 nets of the
whole die again, and setup moved by about 10 ps from the base's -32.8 ps in
either direction between the two runs.

A trial on ``eco-6`` (``eco-7``) then swapped the change's cells on the
failing path to the SL flavour at the end of flow/eco_final.tcl, since the
L and SL cells share footprint and pins and no wire has to change. Ten cells
were swapped in one pass, and ``u_issue.empty_1_reg/D`` went from -14.2 to
+56.5 ps, with every pin of the change meeting setup and hold. The trial
moved the database write after the extraction, though, and the extraction
rewrites the wires without the router's patch rectangles, as in ``pr-6``.
Its sign-off run found 24,287 V1 enclosure markers and 10 wires of the
database missing from the GDS, and was stopped. The script was put back, and
the swap is left for a session of its own after the final database is
written. The trial's change to the script is
runs/trials/eco_swap_after_extraction.patch.

That session is now step 11, flow/eco_swap.tcl, which reads the final
database and its parasitics and never extracts. On ``eco-6``'s routed change
(``eco-8``) it swapped the same 10 cells in one pass, and every one of the 68
pins meets setup and hold at SS (``u_issue.empty_1_reg/D`` +56.5 ps, the
worst pin +14.6 ps), with 3,329 SL cells in all. Its sign-off run
(``--record``) gave SIGNOFF OPEN: 25 checks pass, LVS, ``clocks``,
``frozen``, ``equiv`` and ``rtl`` among them, and the open ones are the base
revision's listed misses (routing 1,330 and DRC 332 markers, setup -41.7 ps
and hold -132.6 ps on the base's paths, one data-slew pin). ``eco-8`` is the
ECO revision of release 1.0.


ECO on ``run-4``
----------------

``run-4`` is the base revision's layout of the RTL of commit 92da4fa, which
mends a SUBSTRING packet without TLAST and the directory writes of a dropped
string. The ECO ran on its final database with ``make eco eco-views
eco-scan POST_ROUTE_MARKER_PASSES=0``, so that both sign-off runs fit one
session.

The first start stopped in the derivation: one of the 39 head bits that
simulation matched on ``run-4``'s netlist (bit 48) failed its SAT proof.
eco/derive_change.py now reads a verdict for each bit and tries the bit's
next candidate, which SAT proved (commit 79b7361). The change has 268 cells
and moves 68 pins. The 425 nets that gained or lost a pin and the held nets
over new cells, 785 in all, were routed with the other 96,525 held, and the
router ended its 64 iterations with 5 violations after 30.1 min (10 of them
with the session stopped, while the base revision's sign-off used the
memory). The router checker then found 3,739 markers with 3 shorts, the
base's 3, and the pass on the nets of the shorts left 1 short.

After the change's own 13 threshold swaps, six of its pins (directory
address and enable) still missed setup by up to 26.6 ps, on paths from
``u_issue.read_pointer_reg`` through base cells to the clip select. The swap
step now swaps the base cells of such paths too (commit 4189c2f), which
keeps every place and wire: 43 base cells went to SL, and all 68 pins meet
setup (worst +27.0 ps, ``u_issue.empty_1_reg/D``) and hold (worst +14.0 ps,
the half-0 directory's ``ce_in``).

``signoff run signoff/ssu_eco.toml -D eco_dir=build/ssu_eco -D
base_dir=build/ssu --record`` (``eco-9``) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - ``eco-9`` (on ``run-4``)
     - ``run-4``, the base
   * - verdict
     - SIGNOFF FAIL, 23 pass
     - SIGNOFF FAIL, 22 pass
   * - ``frozen``
     - 10 of 10; 268 added, 0 moved, 0 removed, 43 resized
     - n/a
   * - ``equiv``, ``rtl``
     - pass
     - pass
   * - setup at SS
     - -0.22 ps, 1 endpoint (the base's)
     - -0.18 ps, the same endpoint
   * - hold
     - +6.0 ps at FF
     - +6.0 ps at FF
   * - port registers outside 44.4 ps
     - 33, to 108.7 ps early
     - 33, to 108.6 ps early
   * - LVS
     - 1 short (``_040732_`` to ``net15129``)
     - 3 shorts
   * - routing markers
     - 2,778, 1 short
     - 2,749, 3 shorts
   * - DRC markers in the deck's windows
     - 1,016 (M2.S.6 217, M3.S.6 799)
     - 988
   * - data slew over 320 ps at SS
     - 31 pins
     - 31 pins
   * - IR drop at SS, 0.63 V
     - 16.8 mV VDD, 16.2 mV VSS
     - 16.8 mV VDD, 16.2 mV VSS

So the ECO passes every check that the change itself decides, and carries
the base revision's misses. Its routing check failed rather than stayed
open, since the pending row named only rule markers, and its short is one of
the base's three, on the base net ``_040732_``, which the ECO's pass on the
nets of shorts routed again. ``eco-9`` was laid out before the fixes of
the ECO swap step (commit 7d2838a) and of the marker step.

ECO on ``run-4t`` and ``run-4v``
--------------------------------

``eco-10`` ran the same change on ``run-4t`` with the marker step that
repeats its pass on the nets of shorts. It routed 785 nets with the others
held in 17.7 min (5 router violations), the router checker found no short,
and 13 change cells and 52 base cells on the change's paths went to SL.
All 68 pins met setup (+25.6 ps) and hold (+14.0 ps), and the layout met
setup (+4.7 ps) and hold (+6.0 ps) in the swap step. Its sign-off run was stopped after 12 minutes, to free
the memory for the base's final repair, since ``run-4t``'s 33 early port
registers were then being mended.

``eco-11`` is the change on ``run-4v``, the base with the final repair of
its port-register leaves (runs/fourth_full_run.rst), with the same figures
for the change: 268 cells added and 0 moved, 785 nets routed in 19.2 min,
no short, 52 base cells swapped, worst change pin +25.6 ps setup and
+14.0 ps hold. ``signoff run signoff/ssu_eco.toml -D eco_dir=build/ssu_eco3
-D base_dir=build/ssu_rep --record`` gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - ``eco-11`` (on ``run-4v``)
     - ``run-4v``, the base
   * - verdict
     - SIGNOFF OPEN, 26 pass
     - SIGNOFF OPEN, 26 pass
   * - ``frozen``
     - 10 of 10; 268 added or moved
     - n/a
   * - ``equiv``, ``rtl``
     - pass
     - pass
   * - setup at SS
     - +4.41 ps (the base's endpoint)
     - +4.41 ps
   * - hold
     - +6.0 ps at FF
     - +6.0 ps at FF
   * - port registers outside 44.4 ps
     - none (worst 37.4 ps)
     - none (worst 37.4 ps)
   * - LVS
     - pass
     - pass
   * - routing markers
     - 2,787, no short
     - 2,759, no short
   * - DRC markers in the deck's windows
     - 1,015 (M2.S.6 219, M3.S.6 796)
     - 990 (M2.S.6 213, M3.S.6 777)
   * - data slew over 320 ps at SS
     - 30 pins
     - 30 pins
   * - IR drop at SS, 0.63 V
     - 16.8 mV VDD, 16.2 mV VSS
     - 16.8 mV VDD, 16.2 mV VSS

The ECO adds 28 routing markers and 25 DRC markers of the same classes as
the base's. Every other open item is the base revision's. The scan flush
passes on its netlist.

``eco-12`` is the same change on ``run-4w``, whose final repair also split
the slow loads of the nets over the slew limit. It routed 785 nets in
20.4 min (5 router violations) with no short, swapped 14 change cells and
42 base cells to SL, and all 68 pins meet setup (worst +24.3 ps,
``u_issue.target_1[10]_reg/D``) and hold (+14.0 ps). ``signoff run
signoff/ssu_eco.toml -D eco_dir=build/ssu_eco4 -D base_dir=build/ssu_rep2
--record`` gave SIGNOFF OPEN with 26 checks passed: frozen (10 of 10, 268
added or moved), equiv, rtl, setup +1.57 ps, hold +6.0 ps, port skew
(37.5 ps), LVS and IR pass; open are the base's 17 scan-enable slew pins at
FF, 2,798 routing markers without a short (run-4w: 2,772) and 1,018 DRC
markers (M2.S.6 221, M3.S.6 797). The scan flush passes on its netlist.
``eco-12`` is the ECO revision's record.

Sign-off configuration
======================

``signoff/ssu_eco.toml`` has the same limits, modes, macros, exclusions and
crossings as ``signoff/ssu.toml``, and reads the patched copy's design JSON and
the files under ``build/ssu_eco``. Its ``[frozen]`` table compares the final
layout with the base's ``build/ssu/final.odb``. Both folders are the entries
``eco_dir`` and ``base_dir`` of its ``[vars]`` table, which the ECO targets set
from ``ECO_DIR`` and ``BUILD_DIR``. To check a layout built elsewhere, give
them on the command line:

.. code-block:: sh

   signoff run signoff/ssu_eco.toml -D eco_dir=DIR -D base_dir=BASE --only frozen --out OUT

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry
     - Holds
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - Ports, pin shapes, edge and order, die and core
   * - ``clock_tree``
     - Clock tree cells, places and sinks
   * - ``placement``
     - No start cell moved or removed
   * - ``layers``
     - V7, M8, V8 and M9, which carry only the supply mesh
   * - Goal ``eco_cells_added_or_moved``
     - ``cells_added + cells_moved`` at most 300

Note these limits of the table:

* With ``placement`` kept, ``cells_moved`` must be 0, so the goal bounds the
  added cells alone.
* ``clock_tree`` compares the sinks, so a new flop on a leaf would fail it. The
  change adds none.
* ``layers`` names whole layers. The rails on M1 and M2 and the straps on M5 to
  M7 share their layers with signal routing, so that part of the grid cannot be
  frozen without freezing the signal wires there.
* ``logic`` and ``netlist`` cannot be kept, because the change alters the
  function.


Equivalence for starts of 1 and above
=====================================

The two revisions differ only for a SUBSTRING whose start is below 1, so they
must be equal whenever the head of the query port holds no such query. This is
a care set, and the proof has two parts.

1. Register by register, each next state and output of the two issue units is
   equal under the assumption that the head is not a clipped query. Register
   names match, so Yosys pairs them (``equiv_make``) and proves each pair
   (``equiv_simple`` and ``equiv_induct`` with ``-set-assumes``).
2. The assumption holds in every cycle when the host sends no start below 1.
   The slots in use only hold words taken from ``qry_data``, which is proved by
   induction (``sat -tempinduct``) with the host's rule as an assumption.

``eco-prove`` runs both parts and two runs that must fail. Without the care set
the first part leaves the changed points unproven (``status``, ``target_1``,
``available_1``, ``length_1``, ``empty_1`` and ``directory_read_row``), and
without the host's rule the second part finds a counterexample. After reset the
entries are not cleared, so a slot that was never written may hold anything.
Such a slot is never the head of a valid query, and it can reach only the
directory address while the enable is low.

The same care set carries over to the netlists. In a miter of the base and ECO
netlists, most internal nodes are equal and are merged by simulation and SAT
sweeping ("Integrating AIG Package, Simulator, and SAT Solver", sections "SIM
and SAT" and "Case Study: SAT sweeping"). The nodes that remain differ only
where the care set is violated, which makes them mergeable with
observability don't cares ("Fast Logic Restructuring Using Node Merging and
Node Addition and Removal", section "Node merging with don't cares"). Where
register correspondence is not available, a bounded check from reset with the
host's rule on the inputs covers the sequential case (same document, section
"Satisfiability-based bounded sequential equivalence checking").
