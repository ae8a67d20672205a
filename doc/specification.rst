=================
SSU specification
=================

The SSU is one string slice of a database analytics accelerator. It takes
strings in on a 512-bit AXI4-Stream, keeps them in a ping-pong string buffer
with a beat index and a select directory, and answers two kinds of query.
POSITION turns a byte offset within a string into a code-point position.
SUBSTRING streams the bytes of a code-point range out on a second 512-bit
stream. A 288-bit pass-through bus from the decompression slice crosses the
block on its own clock, and control and status registers sit on APB.

The block is hardened flat in ASAP7 and signed off at 1.125 GHz at SS, 0.63 V,
100 C. It holds 18 SRAM macros and about 70,000 synthesised and 80,000 placed
cells at a query-queue depth of 16, where the requirements estimate 50,000
(see Size). The targets are
those of "Requirements: haubourdin-ssu partition hand-off". The ports, word
formats, register map and the outcome of each case seen at the ports are given
in "SSU interface".


Function
========

Strings and halves
------------------

A beat is 64 bytes. Every string starts on a new beat, and each half of the
string buffer holds 256 beats (16 KB). Ingest always writes the fill half while
queries read the other half, the read half. A SWAP query exchanges the two. No
half is readable before the first SWAP.

A lead byte is a byte of the string whose top two bits are not ``10``. Padding
bytes after TLAST are written as zero and are never leads. Ingest checks the
UTF-8 structure of each string and whether it fits in what is left of the fill
half. A string that fails either check is consumed to TLAST and dropped, and
the fill pointer returns to its first beat. A stored string is therefore
well formed, and the length of a code point follows from its lead byte alone.

Code points are numbered within a half. The first string of a batch has base 0,
and each following string has the base ``round_up_16(B + L)``, where ``B`` and
``L`` are the base and code-point count of the string stored before it. Dropped
strings take no code points.

Beat index
----------

Ingest writes one 128-bit index entry per beat.

.. list-table:: Index entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Contents
   * - [63:0]
     - Lead mask, bit i set when byte i is a lead.
   * - [79:64]
     - Beat base, the absolute code point of the first lead in the beat (string
       base plus the leads in earlier beats of the same string).
   * - [127:80]
     - Eight 6-bit word prefixes. Prefix w, at [80+6w +: 6], counts the leads
       in bytes 0 to 8w-1. The beat's count is prefix 7 plus the popcount of
       mask[63:56].

Even beats and odd beats of a half sit in separate banks at row ``b >> 1``, so
a beat and its successor are read in the same cycle. Each bank is two
128x64 macros, the low one holding entry[63:0] and the high one entry[127:64].

Select directory
----------------

Each half has one 256x32 directory. Entry k (0 to 1023) holds the beat that
contains absolute code point 16k. Row r holds entries 4r to 4r+3, with entry
4r+j at bits [8j+7:8j]. Only entries that fall inside a stored string are
defined, and a legal query never reads the others.

String buffer
-------------

Each half is four 256x128 banks. Lane bank k holds bytes 16k to 16k+15 of every
beat, at the row given by the beat number. Because each lane bank takes its own
row address, a 64-byte window can start at any lane of beat b and end in the
lane before it in beat b+1.

Queries
-------

SUBSTRING forms the absolute code point of its start, reads the directory entry
of the 16-code-point group that holds it, and reads the index pair of that beat
d and beat d+1. Beat d+1 is chosen only when the target is at or past the end
of beat d's own count, so an unwritten or wrapped entry is never trusted. The
word follows from the prefixes and the byte from a select within the word. The
gather then reads windows lane by lane, rotates the bytes to byte 0, and cuts
the last beat with a running code-point count.

POSITION reads the index entry of the beat that holds the byte offset and adds
the leads below the offset to the beat base.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``ssu``
     - Top level. Connects the units, the macros and the reset synchronisers.
   * - ``ssu_ingest``
     - Registers the stream, checks UTF-8, marks leads, popcounts each 8-byte
       word, builds the index entry and directory words, writes the fill half
       and returns a descriptor per string through a small FIFO. Owns the fill
       half select.
   * - ``ssu_buffer``
     - The eight 256x128 data banks and the half select.
   * - ``ssu_index``
     - The eight 128x64 index macros as four 128x128 banks (even and odd beats
       of each half).
   * - ``ssu_directory``
     - The two 256x32 directory macros, one per half.
   * - ``ssu_issue``
     - Decodes queries, checks the start, forms the absolute code
       point and the directory address, holds the query-queue credits and
       commits a SWAP. The ECO changes this unit only.
   * - ``ssu_rank``
     - Chooses the beat from the index pair, the word from the prefixes and the
       byte by a select within the word (SUBSTRING), or ranks a byte offset
       (POSITION).
   * - ``ssu_gather``
     - Issues the lane-wise window reads, rotates the bytes, keeps the running
       count and forms TKEEP and TLAST.
   * - ``ssu_queue``
     - The query queue (``QUEUE_DEPTH`` entries) and the output-beat queue.
   * - ``ssu_apb``
     - The APB registers on ``pclk`` and the crossing to the core.
   * - ``ssu_passthru``
     - Two register stages of the 288-bit bus on ``fab_clk``.
   * - Wrappers
     - ``ssu_sram_256x128``, ``ssu_sram_128x64``, ``ssu_sram_256x32``,
       ``ssu_clock_gate``, ``ssu_sync``, ``ssu_reset_sync``, ``ssu_handshake``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 8 16 26

   * - Use
     - Macro
     - Count
     - Size (um)
     - Placement
   * - String buffer, one lane of one half
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - Central row, mirrored pairs
   * - Beat index, even or odd, low or high, per half
     - ``fakeram7_128x64``
     - 8
     - 16.72 x 21.6
     - West column pair
   * - Select directory, per half
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - Beside the index column

The macros have their pins on the west edge on M4 (in R0), with read data in the
lower half, write data above it, and address and controls at the top. The
macros block M1 to M4 only.

The macros have no write mask, so a write replaces the whole row. Read data is
valid only in the cycle after the enable was high, and it must not be captured
in any other cycle. The macro's own input register is the stage register, so
addresses and enables come from logic in the cycle before the read. Read data
is registered in the channel next to the macro, with at most a short select
ahead of the register.

The macro views give 218 ps clock to output and 50 ps setup and hold in a
single typical view. Sign-off derates them by 10% (240 ps, 55 ps and 55 ps),
and the figures that depend on them are estimates. ``fakeram7_128x64`` ships
no simulation model, so the project supplies its own.


Pipeline and latency
====================

Cycles count from the edge that accepts the query. Cycle j is the logic between
edges k+j-1 and k+j, where k is the accepting edge. A macro read takes one cycle
from the edge that samples its address to the register that captures its data.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Cycle
     - SUBSTRING
     - POSITION
   * - 0
     - Query register
     - Query register
   * - 1
     - Start check, absolute code point, directory address to the macro
     - Beat number
   * - 2
     - Directory read, beat d from the entry, index pair address (beats d and
       d+1) to the macros
     - Index address to the macro
   * - 3
     - Index pair read, registered
     - Index read, registered
   * - 4
     - Beat d or d+1 from beat d's count, word by prefix, end search
     - Word prefix and popcount below the offset
   * - 5
     - Select within the word, start byte, end byte, lane addresses to the
       banks, result queue write
     - Position, result queue write
   * - 6
     - First window read, registered
     -
   * - 7
     - Second window read if needed, lead counts per lane
     -
   * - 8
     - Lane rotate, in-lane prefix counts
     -
   * - 9
     - Byte shift, beat lead count by three additions
     -
   * - 10
     - Running count (subtract and compare), TKEEP, TLAST
     -
   * - 11
     - Output queue write, bypassed when empty
     -

A register written at the end of cycle j is valid just after edge k+j. The
first SUBSTRING beat is valid after edge k+12 at the latest, and after edge
k+11 when the start byte is on a lane boundary or the end lies in the index
pair and inside the first window. A POSITION result is valid after edge k+5.
These are latencies of at most 12 cycles and 5 cycles, against limits of 13
and 7. The way the testbench measures these is given in "SSU
interface", section "Latency and throughput".

End of the range
----------------

In cycles 4 and 5 the rank stage also locates the last wanted code point e in
the index pair. When e lies in the pair, its lead is known exactly and the
bytes to read end at that lead plus its length. The mask alone bounds that
length to within 3 bytes, so the next lead in the pair, or the lead plus 4,
serves as the end. When e lies beyond the pair, every byte from the start to
the end of beat d+1 is wanted, and reads up to there go ahead. The exact end is
then looked up through the directory and the index in a free issue cycle, which
the issue stage takes from the query stream, and further reads wait for it.

The running count still decides TKEEP and TLAST, and the beat of the job's
last read carries TLAST in any case. For a range inside one stored string the
two agree. For any other range the reads can end before the count does, and
the packet then still ends at the last read. A read that yields no output beat
returns its beat slot.

Windows and reads
-----------------

A window is 64 bytes from lane ``s/16`` of beat b through lane ``s/16 - 1`` of
beat b+1. The second read of cycle 7 is skipped when the end lies in the index
pair and inside the first window. A job that has a second read and a start
that is not on a lane boundary takes no beat from its first read. In steady state one read serves one output beat. The
last code point ends where its lead byte says, which can add one beat that
holds only its continuation bytes.

Credits
-------

Every query writes its result word into the result queue in cycle 5, a
SUBSTRING too. A SUBSTRING's result word leaves only after the last beat of its
packet has entered the output-beat queue. A query takes a query-queue credit
when it is accepted and returns it when its result word leaves ``res_data``.
The gather reserves one output-queue slot for each output beat it will
produce, not for each read.


Throughput
==========

On long strings ingest and output each move one 64-byte beat per cycle at the
same time, which is 72 GB/s each way at 1.125 GHz. The query queue takes one
query per cycle at the planned depth of 16. Two cases cost one cycle each:

* A SUBSTRING takes a second read cycle when its bytes spill past its first
  window or its end lies beyond its index pair.
* A SUBSTRING whose end lies beyond its index pair takes one issue cycle for
  the end lookup.

A short SUBSTRING that fits one output beat, and whose end lies in the index
pair already read, needs exactly one window read. The testbench figures and
their limits are given in "SSU interface".


SWAP and halves
===============

A SWAP waits in the issue stage, and later queries wait behind it, until two
conditions hold. No string is in progress in ingest (its last beat, index and
directory entries are written and its descriptor is queued), and every read of
the read half by earlier queries has left the pipeline. Then, in one cycle, the
fill half becomes the read half, the new fill half is emptied (pointer 0, base
0) and the batch number is incremented. The SWAP's result gives the number of
the batch it closed and its count of stored strings.

While a SWAP waits, ingest holds a new string at its first beat. A string that
has started is never held for a SWAP, so a SWAP waits for at most one string.

Every SUBSTRING and POSITION names the half it addresses. A query that names
the fill half, or any query before the first SWAP, returns status HALF. Because
ingest writes only the fill half and queries read only the read half, a query
and ingest never touch the same memory row.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Period
     - Frequency
     - Domain
   * - ``clk``
     - 0.8889 ns
     - 1.125 GHz
     - Core, all units but the pass-through and the APB registers
   * - ``fab_clk``
     - 1.0 ns
     - 1.0 GHz
     - Pass-through only
   * - ``pclk``
     - 10 ns
     - 100 MHz
     - APB registers and the APB end of the handshake

The three clocks are asynchronous to each other. In scan shift all three run
at 10 ns.

Only the APB and the core exchange data. The crossing is ``ssu_handshake``. A
request toggle passes from ``pclk`` to ``clk`` through a two-flop ``ssu_sync``,
and an acknowledge toggle returns the same way. The address, write data and
direction stay in their ``pclk`` registers until the acknowledge returns, and
the read data stays in its ``clk`` register until the ``pclk`` side has taken
it, so only the toggles pass through synchronisers. The pass-through domain
exchanges nothing with the others.

Clock gates (``ssu_clock_gate`` on ``ICGx1_ASAP7_75t_L``) cover the queue
entries and the inner ingest and gather pipeline registers. Their test enable is
``scan_en``. Registers that face a port run from the ungated tree with a mux
enable. These are the stream input registers, the output-queue head and
``m_axis`` registers, the query, result and descriptor port registers and both
pass-through stages. Gated and free branches can differ by up to 300 ps, and
sign-off requires port registers to arrive within 5% of the period of their
clock's mean arrival (44 ps on ``clk``).

Clock trees
-----------

Each clock enters on the west edge and is driven from a BUFx16f root buffer
placed at its port, so the port's own driver sees one pin and the tree starts
with a sharp edge. OpenROAD's tree builder then forms the trunk and the leaf
clusters with LVT buffers, BUFx8 and BUFx12 only, because a BUFx4 on a full
cluster slews over 60 ps at TT. Clusters are at most 30 um across, with a
buffer at least every 60 um of trunk. Each clock gate is a sink of the ``clk``
trunk and drives a tree of its own. The memories' clock pins are taken off the
net before the trees are built, and each is joined afterwards to the nearest
leaf of the ungated ``clk`` tree. Left to itself, the builder puts the macros
on a tree of their own that arrives well before the registers, and their 50 ps
hold at the address and data pins then takes many delay buffers.

The router keeps clock trunks on M4 to M7 and routes every leaf net like a
signal, mostly on M2 and M3. While the trees are built, clock wires are
therefore estimated with M3's resistance and capacitance. An M5 estimate put
the leaves of ``run-1`` 100 to 250 ps early once they were routed.

The builder balances the branches of a tree against each other only coarsely,
so every leaf is levelled afterwards, once on placement parasitics after the
trees are built and again on global-route parasitics. A leaf is a clock net
that reaches register or memory clock pins. Each clock's target is the 90th
percentile of its leaves' mean arrivals, at SS and at FF, fixed in the first
round of each levelling. The late tenth of the leaves holds the largest gated
branches, and padding every leaf up to them would add insertion delay. A BUFx2
ahead of a leaf driver adds about 18 ps at SS but only 10 ps at FF, where wires
keep all of their delay, so an early leaf gets the number of BUFx2 that leaves
the smaller worst error over the two corners. Late leaves are left as they
are. A stronger leaf driver loads the branch above it and delays every other
leaf of that branch, and in a trial stronger drivers on the late leaves made
their whole branches about 240 ps late. The port
registers sit on ordinary leaves, so they land inside the window around the
mean arrival that sign-off allows (5% of the period, 44 ps on ``clk``). The
constraints are read again after each levelling, so that the port delays
count from the levelled trees. Setup is repaired on the routed and extracted
database (the post-route stage), because repair on global routes reroutes the
grid for every buffer it adds. Setup repair there mostly swaps thresholds
(LVT to SLVT), which keeps every pin and wire, so the swapped cells need no
new route. A net of more than eight loads whose wire delays a failing path
by over 50 ps (``POST_ROUTE_SPLIT_DELAY``) first gets a buffer for each
16 um square of its far loads, since no threshold swap mends a slow edge at
the end of a long wire. Slew and capacitance are repaired only on the nets
that are over a limit on their extracted wires. The clock-pin repair below
runs first, and setup and hold are repaired after it, because its leaf
buffers and stronger drivers move clock arrivals. Repair times the nets that it changes on
placement estimates, and the router then lays them around every other wire,
which stays as it is, so the stage runs in rounds. Each round extracts the
wires that the last one left and stops once setup is met (and hold, where
it is repaired), up to three rounds. The stage starts from the routed
database written as DEF and read into a new database, because the
global-route stage can leave the database's instance table broken
(runs/third_full_run.rst). The marker step that follows routes again the
nets of the router checker's markers and keeps clock nets as routed, so
that the levelled trees keep their arrivals. Once the final database is
written, its setup misses get one more threshold swap on the extracted
wires, which moves no wire. A cell keeps its threshold where a swap would
leave less than 15 ps of hold slack at its output, so most launching flops,
whose outputs also feed a scan input, keep LVT. The same step swaps the leaf
buffers above a failing register, where that lowers the sum of setup and
hold misses, so that the launching register of a setup miss or the
capturing register of a hold miss is clocked a few ps earlier. Leaves that
clock a port register keep their buffers.

Most hold misses are not skew. The macros need 55 ps of hold at their inputs
(50 ps derated by 10%) and their clock pins arrive up to 75 ps after the mean,
and every input port has a minimum delay of 0 from the mean arrival while its
register's clock pays the late derate on its whole insertion. Hold is
therefore repaired at the end of the clock-tree stage, on placement estimates
and before any wire is laid, with the kit's hold buffers (HB1xp67 to HB4xp67)
allowed for that repair only. HB4xp67 adds about 55 ps at SS for the area of
1.4 BUFx2. Repaired only after routing, with every other wire held, the hold
buffers crowd the channels beside the data banks, where the router detours
their nets (runs/hold_repair.rst). The post-route rounds repair hold
again with the same cells (``POST_ROUTE_HOLD``, on by default). On the
route of ``run-3`` that repair added 1,793 HB4xp67 to the 8,105 of the
clock-tree stage (runs/third_full_run.rst).

Insertion delay is budgeted from on-chip variation. The 5% derate slows the
launch branch and speeds the capture branch below their common point, so a
path pays about 10% of the uncommon insertion delay at SS, plus the skew that
levelling leaves. The gather and queue paths cross the die and split near the
root. Setup slack at placement is within a few ps of zero, so the trees may
cost at most about 40 ps of it, and the insertion delay below the root buffer
should stay under 400 ps at SS. The present trees do not meet this budget (see
"SSU design review", item C1). The clock slew at every register and memory
clock pin must stay within 60 ps at TT. Routed leaves are longer than their
estimates, so the post-route stage measures every clock pin on the extracted
wires at TT and holds it to 55 ps, and a port register's pin to 60 ps. A leaf
driver with a slow pin is upsized once (BUFx8 to BUFx16f), and slow pins that
are still over, or that hang on a branch net, get a BUFx8 leaf buffer for
each 16 um square that they occupy. A leaf that holds a port register more
than 35 ps after the mean arrival at SS is upsized once as well, which
takes a few ps off its registers and keeps them inside the 44 ps window.

``fab_clk`` has one tree that spans both pass-through stages, west and east.


Resets
======

Each reset enters its domain through ``ssu_reset_sync``, two flops on the
domain's clock that assert and release synchronously. All logic uses
synchronous reset, because ASAP7 scan flops have no asynchronous reset. While a
domain's synchronised reset is asserted, its ready and valid outputs are low.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Alone, it clears
   * - ``rst_n``
     - 40 ns (4 ``pclk`` cycles)
     - The core (both halves empty and unreadable, queues empty, batch 0, core
       registers) and both ends of the handshake
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - The ``pclk`` registers and both ends of the handshake
   * - ``fab_rst_n``
     - 4 ns (4 ``fab_clk`` cycles)
     - Both pass-through stages

Both ends of the handshake are reset when either ``rst_n`` or ``presetn`` is
asserted, each reset being synchronised into the other clock as well. This
avoids a phantom access when only the request side is cleared and a replayed
one when only the core side is cleared.

The minimum length follows from the synchroniser. The first edge of a clock can
miss an assertion, and the next two edges carry it through the two flops. A
pulse of four cycles of a clock therefore keeps the synchronised reset asserted
for at least three edges of that clock. ``rst_n`` and ``presetn`` both reach
``clk`` and ``pclk``, so their length is set by the slower ``pclk``. The clocks
run during reset.


Scan
====

Every flop is swapped to a scan flop and stitched into one of 16 chains by the
project's own script, because ``scan_replace`` crashes on ASAP7. After global
placement the core flops are split into 14 vertical stripes, one chain each.
Within a chain the flops are grouped by the clock gate (or port) that clocks
them and ordered by location inside each group, so that neighbours on a chain
share a clock branch and the shift paths need little hold repair.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 13
     - ``clk``
     - Core flops, by location
   * - 14
     - ``fab_clk``
     - Pass-through stages and their reset synchroniser
   * - 15
     - ``pclk``
     - The other ``pclk`` flops (APB registers, the ``pclk`` end of the
       handshake)

Each chain stays on one clock, so no lockup latch is needed. ``scan_en`` opens
every clock gate. No chain ends on a synchroniser's first stage, because that
flop can go metastable in functional use and would then drive ``scan_out``
directly. In shift mode the clocks run at 10 ns, the scan ports are timed to
40% of the period and the other ports to 4 ns. ``scan_en`` has the same hold
budget in both modes (a minimum delay of 0 from the mean clock arrival), so
the flow times its hold, but not its setup, in the functional constraints
from the clock tree on, and hold repair covers its pins.


Floorplan
=========

The outline is a 2:1 rectangle with the long side east-west. The data path
runs north to south, from the ingest pins through the string buffer to the
output pins. The query path runs west to east, from the query pins through the
index and directory to the lane address flops.

::

                       north: s_axis, bytes 0 to 63 west to east
   +-----+-----------------------------------------------------------------+
   | APB |        ingest band (input registers, index build)               |
   +-----+---------+----+-------------------------------------------+------+
   | pt1 | IX   IX | DR | 0a|0b      1a|1b      2a|2b      3a|3b    | pt2  |
   | qry | IX e IX | DR |                                           |      |
   | res | IX   IX | DR |    pass-through on M6 over the row        |      |
   |     | IX   IX | DR |                                           |      |
   +-----+---------+----+-------------------------------------------+------+
   | dsc |   gather (window registers, crossbar, count, output queue)      |
   +-----+-----------------------------------------------------------------+
                       south: m_axis, bytes 0 to 63 west to east

   IX index macro   DR directory macro   ka|kb lane k, half 0 and half 1
   e  ECO region    pt1, pt2 pass-through stages

Bands
-----

The north band holds the ingest input registers and the index build. The
south band holds the gather and the output-beat queue, the densest logic, so
the macro row sits north of the centre. The west strip holds the query, result
and descriptor port registers, the APB registers and the first pass-through
stage. The east strip holds the second pass-through stage.

Macro row
---------

The eight data banks form one row across the middle, ordered by lane, so lane k
sits under ingest bytes 16k to 16k+15 and over output bytes 16k to 16k+15. The
two halves of a lane face each other across a channel of about 10 um (half 0
mirrored, half 1 as drawn). The channel holds that lane's write and read
registers and address flops. The backs of neighbouring pairs are placed 2 um
apart.

Index column
------------

The eight index macros stand in two columns of four that face a channel, with
the two directory macros beside them, between the west strip and the data row.
The issue and rank logic sit in that channel and the west strip, so the
index-pair read and the word select lie between the index pins and the lane
address flops.

Pass-through
------------

The 288-bit bus runs on M6 over the macro row. Its first stage sits in the west
strip and its second in the east strip, so each port path is short and the
full width is crossed in one 1 ns cycle. The channels keep room for its
repeaters, and ``pt_out[i]`` lies at the same height as ``pt_in[i]``.

ECO region
----------

The ECO lands in the issue stage beside the directory and index macros. That
region is placed at lower density from the first run, so the ECO's new cells fit
without moving others.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Edge
     - Ports
     - Pins
   * - North
     - ``s_axis_*``, bytes 0 to 63 west to east over their lanes
     - 579
   * - South
     - ``m_axis_*``, bytes 0 to 63 west to east under their lanes
     - 579
   * - West
     - ``qry_*``, ``res_*``, ``dsc_*``, ``apb_*``, ``pt_in``, scan, clocks and
       resets
     - 606
   * - East
     - ``pt_out``
     - 288


Power grid
==========

The standard-cell rails run on M1 and M2. Sparse straps on M5 and M6 land the
via stacks, and M8 (horizontal) and M9 (vertical) carry the mesh, with the
block's supply pins on M9. Each macro connects through its M4 pins to M5 straps
laid over it. Signals route on M2 to M7, and M6 straps over the macro row leave
the tracks that the pass-through needs.

Static IR drop must stay within 3% of 0.63 V (18.9 mV) on each rail. The
analysis adds these SRAM powers to the cells' own power from the workload
activity:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x128``
     - 8
     - 3.0 mW
     - 24.0 mW
   * - ``fakeram7_128x64``
     - 8
     - 1.2 mW
     - 9.6 mW
   * - ``fakeram7_256x32``
     - 2
     - 0.8 mW
     - 1.6 mW

The 35.2 mW of the macros draw about 56 mA at 0.63 V, most of it in the data
row.


Sizes and margins
=================

Outline
-------

The core area is the standard-cell area of the first synthesis, with each flop
counted at its scan size (``SDFHx1``, 0.3645 um2), divided by the starting
utilization of 0.48, plus the macro area. The macro area is 14,827 um2
(8 x 1,404.5 + 8 x 361.2 + 2 x 351.1). A 2:1 outline of area A is
``sqrt(2A)`` wide and half that high.

The estimate column below was used for the plan. The first-synthesis column
comes from the area report of that synthesis at ``QUEUE_DEPTH`` 16 and the
first placement (runs/floorplan.rst, runs/first_placement.rst). The planned
size is corrected to about 70,000 synthesised and 80,000 placed cells, against
the requirements' estimate of 50,000. The 512-bit datapaths and the inverters
on the scan flops' QN outputs set the count, and the design is neither padded
nor cut to meet the estimate. The outline is fixed at this synthesis and
stands in the sign-off limits as a goal of at most 39,000 um2 of die area.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Estimate
     - First synthesis
   * - Cells
     - 50,000
     - 69,668 (about 80,000 placed)
   * - Standard-cell area, flops at scan size
     - 8,500 um2
     - 10,626.5 um2
   * - Divided by 0.48
     - 17,708 um2
     - 22,138.5 um2
   * - Plus macros
     - 32,535 um2
     - 36,965.9 um2
   * - Core (2:1)
     - 255 x 128 um
     - 274.32 x 135.00 um
   * - Die with core margin
     -
     - 278.64 x 139.32 um (38,820.1 um2)
   * - North band density
     -
     - 56.2% after placement
   * - South band density
     -
     - 57.1% after placement

Check each band's density separately, because the average hides them. At the
estimate outline the macros and the data-row gaps take 221.6 um of the width
(179.8 um for the data row, 33.4 um for the index columns, 8.4 um for the
directory), which leaves about 33 um for the index channel and both strips.
The 86.4 um index column leaves 41 um of height for the north and south bands
together.

Directory entries
-----------------

A string of n beats holds at most 64n code points. Its base is a multiple of 16,
so it owns at most ``ceil(64n/16) = 4n`` directory entries, and the next base
lies at most 64n code points further on. A full half of 256 beats therefore
needs at most 1,024 entries, which is one 256x32 macro of four 8-bit entries
per row. The same bound keeps each absolute code point below 16,384, so the
base divided by 16 fits in 10 bits. A dropped string can run on past beat 255,
where its count of code points wraps. Its beats from there on write no data,
index or directory entry and leave the open directory row as it is.

Code points in a full beat
--------------------------

Every beat but a string's last is full (64 bytes of the string). A stored string
is well formed, so a code point has at most 4 bytes, and at most 3 bytes at the
start of a beat belong to a code point that began in the beat before. The other
61 bytes hold at least ``ceil(61/4) = 16`` leads. Directory entry k points to
the beat d that holds code point 16k, perhaps as its last lead, and the target
lies at most 15 code points further on. Beat d+1 holds at least 16 code points
unless the string ends in it, so the target lies in beat d or d+1 and one index
pair read is enough. Rounding each base up to 16 keeps entry k inside the
string that owns code point 16k.

Query-queue depth
-----------------

A query holds its credit from acceptance until its result word leaves, and the
credit must then reach the issue stage and ``qry_ready`` again. A POSITION
result is written in cycle 5 and leaves at the next edge when ``res_ready`` is
high, so this loop is about 7 cycles. A SUBSTRING result waits for the last
beat of its packet, which enters the output-beat queue in cycle 11 at the
earliest, so its loop is about 14 cycles. A depth of D therefore sustains about
``min(1, D/7)`` POSITIONs or ``min(1, D/14)`` SUBSTRINGs per cycle. At a depth
of 8, back-to-back one-beat SUBSTRINGs that each need one window read run at
574 per 1,000 cycles (300 in 522 cycles), and POSITIONs at one a cycle. At 16
and 32 entries both take one a cycle. The spare entries absorb short stalls of
``res_ready`` and of the output-beat queue. ``QUEUE_DEPTH`` accepts 8 to 32
after trial synthesis.

Output-beat queue depth
-----------------------

The gather reserves a slot in cycle 5, the beat is written in cycle 11 and
leaves on the next edge, and the freed slot is seen by the gather one cycle
later. This loop is about 8 cycles, so 8 entries keep one beat per cycle.
A deeper queue would only absorb ``m_axis`` back-pressure, during which the
query queue holds the waiting queries. Each entry is 577 flops (512 data, 64
TKEEP and TLAST), so 16 entries would be 9,232 flops (about 3,365 um2 at scan
size) in the south band, and 8 entries are half that.

Running count
-------------

The running count is the only loop in the gather. Each beat it subtracts the
beat's lead count from the remaining count and compares, and the borrow marks
the last beat. The beat's lead count (at most 64) is formed one stage earlier by
three additions of per-lane counts, so cycle 10 holds only a 16-bit subtract and
compare. A parallel-prefix subtract of 16 bits takes about six gate levels,
well inside the budget of 12 to 14 LVT levels per ``clk`` stage.

Latency margin
--------------

SUBSTRING passes three macro reads (directory, index pair, window), and each
costs one cycle because the macro's own input register is the stage register.
With a flop ahead of every macro input each read would cost two edges, and
the first beat would miss the limit of 13. The design takes at most 12 cycles
for SUBSTRING, and 11 when the start byte is on a lane boundary or the end lies
in the index pair and inside the first window. POSITION takes 5. This leaves at least one cycle of the SUBSTRING limit of 13 and two
of the POSITION limit of 7. In cycle 5 the lane addresses to lane 3 travel
about 190 um, which takes about 170 ps of that cycle.

Timing margins
--------------

Setup uncertainty is 25 ps and hold uncertainty 8 ps, and hold is checked at SS
and FF. Sign-off applies 5% OCV with extracted parasitics, which takes about
40 ps from a full-cycle ``clk`` path. After a macro output (240 ps derated) a
stage has about 600 ps, so it holds fewer gate levels than a flop-to-flop
stage. Hold at the macro input pins (55 ps derated, plus 8 ps) needs a few delay
buffers on each.

LVT cells are used first. SLVT cells are used only on paths that fail with LVT,
and they must stay at most 35% of the cells.

Port budgets
------------

Each port is registered inside the block. The time left inside is the period
less the external delay and the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Interface
     - Clock
     - External delay
     - Left inside
   * - Ingest (``s_axis_*``), in and out
     - ``clk``
     - 445 ps
     - 419 ps
   * - Queries, results, descriptors
     - ``clk``
     - 400 ps
     - 464 ps
   * - Substring output (``m_axis_*``)
     - ``clk``
     - 355 ps
     - 509 ps
   * - ``pt_in``
     - ``fab_clk``
     - 550 ps
     - 425 ps
   * - ``pt_out``
     - ``fab_clk``
     - 500 ps
     - 475 ps
   * - APB
     - ``pclk``
     - 4 ns
     - 5.98 ns

Each port register is placed next to its pins, so a path holds one flop and a
short wire. Ingest is the tightest because the memory fabric is far. The
minimum input delay is 0 ps, so an input path must be longer than the clock's
insertion delay at its register plus the flop's hold time and 8 ps, and hold
buffers are expected there.
The pass-through crosses about 255 um between its stages in one 1.0 ns cycle,
and its 288 wires take 18.4 um of M6 tracks (0.064 um pitch) over the 84 um
macro row.


Revisions
=========

Two revisions ship, because the database customer has not yet approved the
SQL-standard start semantics.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Revision
     - Sign-off level
     - SUBSTRING start below 1
   * - Base
     - ``ssu``
     - Status START (1), count 0, no packet
   * - ECO
     - ``ssu_eco``
     - Start 1 and length L + S - 1, or an empty result when that length is 0
       or less

In the ECO revision a SUBSTRING with start S below 1 and length L is served as
a query with start 1 and its length shortened by the shortfall 1 - S. This
gives the SQL range, code points max(S, 1) to S + L - 1 clipped to the string.
When L + S - 1 is 0 or less, nothing remains. The query then returns status OK
(0) with a count of 0 in its result word, and sends one output beat with TKEEP
zero and TLAST 1, as every other empty SUBSTRING does. A start of 1 or more is
served as in the base revision, so the ECO revision never returns START.

The issue stage makes the change in cycle 1. For a start below 1 it takes the
string base as the absolute code point and the directory address, the string
length as the code points available, and L + S - 1 as the length. The query
is marked empty when that length is 0 or less or the string is empty. The host
saturates S and L into their 16-bit fields so that S + L - 1 is kept, and the
outcome of each case at the ports is given in "SSU interface", section
"SUBSTRING".

The reference model and the testbench take the revision from the define
``SSU_ECO``, which the ECO copy's bench sets. Without it they expect the base
revision. The ``eco_starts`` test sends starts of 1, 0, -1, -2, -1000, -32768,
-40000 and -100000 with lengths that leave something, exactly nothing and less
than nothing, and judges each result and packet against the SQL range.

The ECO revision has its own sign-off configuration, with the same limits as
the base and a table of the frozen items. It changes the
issue stage only, on the path from the start to the directory address beside
the directory and index macros, in about 100 to 150 gates and three flops. It
is applied as a script on the frozen base database, with the RTL change kept as
a patch that the build applies to a copy. The base RTL and scripts stay as they
are.

The macro placement, power grid, clock tree and pins are frozen. At most 300
cells may be added or moved, and new flops join existing clock leaves and scan
chains. At about 0.09 um2 per gate and 0.36 um2 per scan flop, the ECO needs
about 15 um2 of free sites, which the lower-density region keeps.
