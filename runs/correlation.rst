Timing correlation with sign-off
================================

On the routed database of ``run-1``, flow/final.tcl reported +9.7 ps of setup
slack, while the sign-off run read -471.3 ps of setup at SS and -241.0 ps of
hold at FF. Both sides were compared on that one database, with the same
functional SDC and the same extraction rules, until the flow's figures matched.

What each side runs
-------------------

The flow's final stage, as ``run-1`` ran it::

  read_db $build_dir/detail_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  source $platform_dir/setRC.tcl
  ...
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  set parasitics extracted
  source $flow_dir/reports.tcl

The slow and fast corners are loaded together (``FLOW_CORNERS``), and the
report skips ``estimate_parasitics`` once the stage has extracted.

The sign-off run sets the resistance of every cut layer in the database
(V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm), runs
``extract_parasitics`` with the same rules file, and writes one SPEF for SS,
TT and FF. Each mode and corner is then timed in a session of its own, with
one corner's Liberty, in this order: ``read_spef``, the SDC with
``::clock_tree_built`` set, ``set_propagated_clock`` on every clock,
on-chip variation, and ``read_spef`` once more.

Causes
------

The SPEF that the flow wrote is the sign-off SPEF byte for byte, apart from
its date line. The database already carries the kit's via resistances,
because the stages from global placement on source the kit's setRC.tcl,
which stores them in the cut layers, and extraction reads them from there. With the cut resistances set to
zero, the same layout read -390.8 ps of setup at SS, so these figures matter.
M8 and M9 carry no signal wires (signals are routed on M2 to M7). The
derates, the macro derate and the propagated clocks come from the same SDC on
both sides.

Three differences remained, all in how the flow read its results back:

1. ``extract_parasitics`` fills the database only. The timer had no wire
   parasitics at all (92,494 drivers unannotated), so the flow timed cell
   delays with pin loads alone. This is the +9.7 ps.
2. A SPEF read once, with two corners loaded, left the fast corner wrong:
   FF setup read -4.9 ps against -29.1 ps, and FF hold -238.4 ps against
   -241.0 ps. With ``read_spef -corner`` for each corner they agree.
3. The SDC was read before the parasitics. Its port delays count from the
   register nearest the mean clock arrival, which the SDC measures as it is
   read, so without wires it picked another register. FF setup then read
   -94.9 ps at ``m_axis_tdata[24]_reg`` (from ``m_axis_tready``).

The sign-off run's Liberty for the sequential cells drops the condition on
the clock gate's arc, so that gates whose enable is held at 1 still pass the
clock. No gate in this design has its enable held, and both sides time the
same 35,114 setup and 35,107 hold endpoints at each corner.

Fix
---

flow/final.tcl now extracts, writes the SPEF, reads it back with
``read_spef -corner`` for each loaded corner, and only then reads the SDC and
writes final.sdc. flow/parasitics.tcl holds the layer and via settings for
every stage: the kit's setRC.tcl, the extraction rules' resistance for M8 and
M9 (8.4e-3 and 8.9e-3 kohm/um), the cut resistances above, and the rules
file. flow/reports.tcl adds a table of setup and hold WNS at each corner
(``<stage>_corners.txt``), and at the final stage the number of drivers
without extracted parasitics.

Results
-------

Worst slack on ``run-1``'s database, in ps, flow against sign-off:

=====================================  =========  =========  =========  =========
Flow variant                           SS setup   SS hold    FF setup   FF hold
=====================================  =========  =========  =========  =========
as in ``run-1`` (no parasitics)        +9.7       -83.9      +277.7     -64.7
SPEF once, SDC before it               -471.3     -223.9     -63.6      -238.4
SPEF once, SDC after it                -471.3     -223.9     -4.9       -238.4
SPEF per corner, SDC before it         -471.3     -223.9     -94.9      -241.0
SPEF per corner, SDC after it (fixed)  -471.3     -223.9     -29.1      -241.0
sign-off, func mode                    -471.3     -223.9     -29.1      -241.0
=====================================  =========  =========  =========  =========

The fixed final.tcl, run on a copy of ``run-1``'s detail_route.odb with the
Makefile's environment (slow and fast corners, ``FLOW_SCAN_FREE``), printed::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup    -471.3  -123663.1  1626
  clk       hold     -241.0  -201066.6  3009
  corner     setup WNS (ps)  hold WNS (ps)
  slow  SS          -471.3         -223.9
  fast  FF           -29.1         -241.0
  extracted parasitics, 459 drivers without them

Endpoint by endpoint, with ``scan_en`` held at 0 as in sign-off's functional
mode, every setup and hold slack at SS and FF lies within 0.7 ps of sign-off's.
With ``scan_en`` free, as the flow times it, four setup endpoints at SS differ
by up to 2.1 ps. The port budgets agree as well (SS): ``ingest in`` -77.0
against -76.8, ``output in`` -188.8 against -188.6 and ``host in`` -159.6
against -159.4.

Not checked
-----------

With two corners loaded, the SDC picks one reference register for both, where
sign-off picks one for each corner. On this database that moved the
``m_axis_tready`` path at FF from -20.9 to -21.6 ps, which the WNS does not
show. flow/views.tcl still reads the SDC before the SPEF, so its port arcs
count from a register chosen without wires. The shift-mode SDC, the typical
corner and the estimates at the clock tree and global route stages were not
compared. ``make final`` was not rerun in the build folder.
