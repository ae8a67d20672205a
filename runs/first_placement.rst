First placements
================

Two placements were run on the full design, ``place-1`` at ``QUEUE_DEPTH``
16 and ``place-2`` at depth 8, both on the outline of the first synthesis
(core 274.32 x 135.00 um, die 278.64 x 139.32 um). Both ran global placement
with timing repair, scan stitching of 16 chains by location, and detailed
placement.

Timing
------

In ``place-1``, global placement with LVT cells alone left clk at -59.8 ps WNS
and -10,625 ps TNS. Letting repair swap to SLVT cleared it, and detailed
placement ended at -1.2 ps on one endpoint, with 395 SLVT cells (0.5%).
``place-2`` ended detailed placement at -6.8 ps WNS, -71.0 ps TNS on 29
endpoints, with 2,562 SLVT cells (3.2%). Both are inside the -45 ps target.

The worst path is the same in both, the gather's byte shift::

  Startpoint: u_gather.shift_8[2]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_gather.data_9[401]_reg (rising edge-triggered flip-flop clocked by clk)
    69.1   69.1 v u_gather.shift_8[2]_reg/QN (SDFHx1_ASAP7_75t_L)
    ...    seven buffers, fanout 41, 43, 23, 26 and 28
   612.2  612.2 v place14692/Y (BUFx3_ASAP7_75t_SL)
   ...    five gates of the shift mux
   833.1  833.1   data arrival time
   831.9          data required time
    -1.2          slack (VIOLATED)

About 540 ps of the 833 ps is the buffer tree that carries four shift-select
bits to 512 data bits. Duplicating the shift register per lane cuts that tree
to a quarter and is the next RTL change, ahead of the clock tree.

Every port interface meets its budget at placement. In ``place-2`` the
smallest margins are ingest inputs (+37.3 ps against 445 ps), output-stream
inputs (+82.1 ps) and host inputs (+100.3 ps); the pass-through has more than
330 ps in and out.

Band densities (finding R6)
---------------------------

Density of cell area over free area, per band, after detailed placement in
``place-2`` (``place-1`` within two points of these):

=============  =======================  =========
band           box (um)                 density
=============  =======================  =========
ECO region     5.9 52.9 19.5 96.1       27.3%
west strip     2.2 2.2 20.5 137.2       44.1%
east strip     260.0 2.2 276.5 137.2    56.8%
north band     20.5 117.7 260.0 137.2   56.2%
macro row      20.5 31.3 260.0 117.7    57.3%
south band     20.5 2.2 260.0 31.3      57.1%
=============  =======================  =========

The south band, which holds the gather and the output-beat queue, is no
denser than the average, so the 8-entry beat queue fits the band that the
review feared for. The ECO region stays at about half the average density, as
planned for the later change.

Power grid
----------

In ``place-1`` the mesh on M8 and M9 was joined to the M5 straps by one
connection from M5 to M8 with spaced cuts. pdngen made no V6 or V7 cuts from
it, so the mesh floated and check_power_grid failed (PSM-0038). ``place-2``
adds sparse M7 straps (0.544 um, 21.6 um pitch) under the M8 straps, with
M6-to-M7 cuts at a 0.078 um pitch and M7-to-M8 cuts; VDD and VSS then pass
check_power_grid as one piece each. The via counts on VDD were 6,962 on V2 and
V3, 1,275 on V5, 325 on V6 and 78 each on V7 and V8.

Not checked here: hold, clock skew, routing congestion and IR drop, which need
the clock tree and global routing.
