=====================
SSU integration notes
=====================

The SSU is delivered as a flat hard block in ASAP7, one per string slice. Its
outline is a 2:1 rectangle with the long side east-west. The block uses every
layer up to M7 for its own routing, and M8 and M9 for its power mesh, with its
supply pins on M9. The ports and their behaviour are specified in
"SSU interface".


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.8889 ns
     - Core, every stream, query, result and descriptor port
   * - ``fab_clk``
     - 1.0 ns
     - Pass-through only
   * - ``pclk``
     - 10 ns
     - APB only

The three clocks are asynchronous to each other, and the block holds its own
crossings. Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock.
In scan shift every clock runs at 10 ns. Every port register runs from the
ungated tree and is meant to be clocked within 5% of the period of its clock's
mean arrival. In the layout of run ``run-4w`` every port register lies
within that window at SS, TT and FF, the worst 37.4 ps before the mean at SS.

The Liberty views time every port against the block's propagated clock
trees, so their arcs already hold the insertion delays below. Balance the
clock that you bring to each port against these means. The figures are from
the final stage of run ``run-4w`` on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``clk``
     - SS
     - 359.1
     - 522.4
     - 627.6
     - 268.5
   * - ``fab_clk``
     - SS
     - 290.4
     - 310.3
     - 329.8
     - 39.4
   * - ``pclk``
     - SS
     - 114.6
     - 116.5
     - 119.6
     - 4.9
   * - ``clk``
     - FF
     - 224.8
     - 325.6
     - 416.9
     - 192.1
   * - ``fab_clk``
     - FF
     - 183.5
     - 204.3
     - 225.4
     - 41.9
   * - ``pclk``
     - FF
     - 67.3
     - 68.6
     - 70.5
     - 3.2


Resets
======

Every reset is active low and asynchronous to every clock. The block
synchronises each one internally, so they need no synchroniser outside. The
clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Reset
     - Domain
     - Minimum length
     - Note
   * - ``rst_n``
     - ``clk``
     - 40 ns (4 ``pclk`` cycles)
     - Also resets the core end of the APB crossing
   * - ``presetn``
     - ``pclk``
     - 40 ns (4 ``pclk`` cycles)
     - Also resets the core end of the APB crossing
   * - ``fab_rst_n``
     - ``fab_clk``
     - 4 ns (4 ``fab_clk`` cycles)
     - Pass-through only


Port budgets and pin edges
==========================

The budgets below are the delays outside the block, as the block's SDC sets
them. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 12 12 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - Ingest
     - ``s_axis_*``
     - North
     - ``clk``
     - 445 ps
     - 445 ps
   * - Substring output
     - ``m_axis_*``
     - South
     - ``clk``
     - 355 ps
     - 355 ps
   * - Queries, results, descriptors
     - ``qry_*``, ``res_*``, ``dsc_*``
     - West
     - ``clk``
     - 400 ps
     - 400 ps
   * - APB
     - ``apb_*``
     - West
     - ``pclk``
     - 4 ns
     - 4 ns
   * - Pass-through in
     - ``pt_in``
     - West
     - ``fab_clk``
     - 550 ps
     -
   * - Pass-through out
     - ``pt_out``
     - East
     - ``fab_clk``
     -
     - 500 ps
   * - Scan
     - ``scan_*``
     - West
     - chain clock
     - 40%
     - 40%
   * - Clocks and resets
     - ``clk``, ``fab_clk``, ``pclk``, ``rst_n``, ``fab_rst_n``,
       ``presetn``
     - West
     -
     -
     -

The minimum delay of every port is 0 ps. In scan shift every port other than
scan is held to 4 ns in and out.

Ingest bytes 0 to 63 are placed west to east along the north edge, and output
bytes 0 to 63 the same way along the south edge. ``pt_out[i]`` lies at the same
height as ``pt_in[i]``, and ``pt_out`` is ``pt_in`` two ``fab_clk`` edges
later.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Chains
     - Clock
     - Ports
   * - 0 to 13
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
   * - 14
     - ``fab_clk``
     - ``scan_in[14]`` to ``scan_out[14]``
   * - 15
     - ``pclk``
     - ``scan_in[15]`` to ``scan_out[15]``

``scan_en`` is the test enable of every clock gate and the shift enable of every
chain. Hold it at 0 in functional use. Shift runs at 100 MHz on every clock.
Each chain stays on one clock, so you need no lockup latch inside the block.


Power
=====

The block's static IR drop is held to 3% of 0.63 V (18.9 mV) per rail at its
M9 supply pins at the slow corner, with 35.2 mW of SRAM power included. Run
``run-4w`` measured 16.8 mV on VDD (2.67% of 0.63 V) and 16.2 mV on VSS at
111.9 mW, which leaves 2.1 mV of the 18.9 mV for your grid. Your grid's drop to those pins adds to the block's, so
share the chip's limit out between the two levels.


Hand-off views
==============

``make views`` builds these views of the base revision from a clean checkout
into build/ssu/views (``ssu.gds``, ``ssu.lef``, ``ssu_slow.lib``,
``ssu_typical.lib``, ``ssu_fast.lib``, ``ssu.v``, ``ssu_slow.spef``,
``ssu_typical.spef``, ``ssu_fast.spef`` and the two SDC files). Each Liberty model is written in an OpenROAD session of its own
with only its corner loaded, and without the ports' driving cell, so that the
fast model keeps the fast delays. ``make eco-views`` builds the same views of
the ECO revision, ``ssu_eco``, into build/ssu_eco/views from its layout on the
base revision's final database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout for chip assembly
   * - LEF
     - Abstract with pins, blockages and supply pins for your floorplan
   * - Liberty
     - Timing model of the block for chip timing
   * - Netlist
     - Gate-level Verilog with scan stitched, for gate-level simulation and
       equivalence
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner. The kit
       has one set of extraction rules, so the three files hold the same
       extraction.
   * - SDC
     - The block's clocks, port budgets and exceptions, by mode (``func`` and
       ``shift``)

The SRAMs are described by abstract fakeram views with a single typical timing
view, so every timing figure in the Liberty view that passes through a macro is
an estimate.
