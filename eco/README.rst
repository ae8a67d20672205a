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
before the sum. In the layout, that select can take the place of the buffer
that drives each address pin, so that the path gains little delay.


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
     - 73,856
     - 16,191
     - 9,838.5
   * - Patched copy
     - 74,123
     - 16,191
     - 9,875.1

Every register of the ECO netlist has its name in the unpatched one. The cone
comparison shows, however, that a full synthesis is not a local change. ABC
maps the flattened design as one network, and the small change in the issue
unit moves its choices across the whole block, so that 5,009 of 19,165
endpoints change structure. Use the synthesised netlist as the reference for
equivalence, and build the layout change from the added logic alone. Mapped on
its own, that logic takes about 220 cells for area and about 370 with the
flow's delay mapping and Kogge-Stone adders. Only the area mapping fits the
limit of 300 cells added or moved.


Sign-off configuration
======================

``signoff/ssu_eco.toml`` has the same limits, modes, macros, exclusions and
crossings as ``signoff/ssu.toml``, and reads the patched copy's design JSON and
the files under ``build/ssu_eco``. Its ``[frozen]`` table compares the final
layout with the base's ``build/ssu/final.odb``.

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
