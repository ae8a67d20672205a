First synthesis and the queue depth
===================================

The first synthesis of the full RTL (LVT only, no SLVT, flops mapped to
DFFHQNx1 ahead of the scan swap) gave these counts for three query-queue
depths. The depth was set through a Yosys parameter override of the same RTL,
so nothing else differs between the columns.

================  ========  ========  ===========================
``QUEUE_DEPTH``   cells     flops     cell area, flops at scan size
================  ========  ========  ===========================
8                 67,129    15,274    10,163 um2
16                69,668    16,186    10,627 um2
32                75,468    18,002    11,617 um2
================  ========  ========  ===========================

No depth comes near the planned 50,000 cells. About 10,600 of the cells are
inverters on the flops' QN outputs (ASAP7 scan flops have QN only) and about
4,800 are buffers that synthesis inserts at multi-fanout nets. The size is set
by the 512-bit datapaths (ingest pipeline, gather window, rotate and shift
stages, and the 8-entry output-beat queue of 577 bits an entry), not by the
query queue.

``QUEUE_DEPTH`` is therefore 8, the depth nearest 50,000 cells. It costs rate
on short SUBSTRINGs, because a SUBSTRING holds its query-queue credit until its
result leaves, and its result waits for the end of its packet. The bench
measured, on the same RTL (runs ``workload`` and ``short_substrings``):

=========================================  ===========  ============
figure (per 1,000 cycles)                  depth 8      depth 16
=========================================  ===========  ============
POSITION queries (goal 950)                1000         1000
output beats, long SUBSTRINGs (goal 950)   953          953
one-beat SUBSTRINGs, starts in every lane  571          930
64-code-point SUBSTRINGs from byte 0       581          1000
20-code-point SUBSTRINGs from byte 0       581          1000
=========================================  ===========  ============

At depth 16 every short SUBSTRING takes one window read, which shows that the
end is found in the index pair. At depth 8 the credit loop of about 14 cycles
limits the rate to 8/14. The requirements expect two thirds of the rate at
depth 8, so this is listed as an open item in the README.

The outline was fixed from the depth-16 synthesis (standard-cell area with
flops at scan size 10,626.5 um2 / 0.48 + 14,827.3 um2 of macros = 36,965.9
um2 of core), before the depth was chosen. It is kept, so the starting
utilization at depth 8 is 10,236.8 / (36,965.9 - 14,827.3) = 46.2%, slightly
under the 48% target. See the floorplan derivation in this folder.
