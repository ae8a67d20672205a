Floorplan derivation
====================

The outline comes from the first synthesis of the full RTL (``QUEUE_DEPTH`` 16, LVT only).
Flops are counted at the size of their scan twin (DFFHQNx1 at 0.2916 um2 becomes SDFHx1 at
0.3645 um2), because every flop is swapped to a scan flop after the floorplan.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Standard cells                         69,668
Flops                                  16,186
Clock gates                            77
Standard-cell area                     9,446.6 um2
Flop area                              4,719.8 um2
Flop area at scan size                 5,899.8 um2
Cell area with scan flops              10,626.5 um2
Divided by 0.48                        22,138.5 um2
Macro area (8 x 16.72 x 84.0,          14,827.3 um2
8 x 16.72 x 21.6, 2 x 8.36 x 42.0)
Core area                              36,965.9 um2
=====================================  ===============

The die is a 2:1 rectangle with a margin of 2.16 um (eight rows) around the core. Solving
(2H - 2m)(H - 2m) = A for the die height H and rounding up to an even number of rows gives a die
of 278.64 x 139.32 um and a core of 274.32 x 135.00 um (37,033 um2). ``CORE_AREA`` in the
Makefile holds the core area, so the outline stays fixed while the RTL changes.

Across the core, from the west: the west strip, the two directory macros, a 2 um gap, the west
index column, a 10 um index channel, the east index column, a gap, the four data-bank pairs
(each pair two 16.72 um banks around a 10 um lane channel, pairs 2 um apart) and the east strip.
The fixed part is 233.56 um wide. The remaining 40.76 um is split 45% to the west strip
(18.36 um), 15% to the gap before the data row (6.12 um) and the rest to the east strip.

The macro row is 86.4 um high (four index macros). Of the remaining 48.6 um, 60% goes to the
south band (gather and output queue) and 40% to the north band (ingest), so the row sits north
of centre.
