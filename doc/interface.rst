=============
SSU interface
=============

Strings enter the SSU on the ingest stream and are stored in the fill half of
the string buffer. Each string returns one descriptor that gives its place. You
then send queries that name a string by the fields of its descriptor. POSITION
returns a code-point position in its result word. SUBSTRING returns a result
word and, when it succeeds, one packet on the output stream. A SWAP query makes
the filled half readable. The APB port reaches the control and status
registers, and the pass-through bus crosses the block unchanged.

Everything below is seen at the ports of the top module ``ssu``. It holds for
both revisions except where the SUBSTRING start is below 1.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 11 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.8889 ns
   * - ``fab_clk``
     - in
     - 1
     -
     - Pass-through clock, 1.0 ns
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Pass-through reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Ingest data, byte i at [8i+7:8i]
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - Ingest byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a string
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - Substring output data, byte i at [8i+7:8i]
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - Output byte enables
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``qry_data``
     - in
     - 64
     - ``clk``
     - Query word
   * - ``qry_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``qry_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``dsc_data``
     - out
     - 64
     - ``clk``
     - Descriptor word
   * - ``dsc_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``dsc_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB completion and error
   * - ``pt_in``
     - in
     - 288
     - ``fab_clk``
     - Pass-through input
   * - ``pt_out``
     - out
     - 288
     - ``fab_clk``
     - ``pt_in`` delayed by exactly two ``fab_clk`` edges
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of every clock gate, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, unused in RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in RTL

The three clocks are asynchronous to each other, and the three resets are
asynchronous to every clock. The chains are stitched in the layout, so
``scan_in`` and ``scan_out`` carry a chain only in the netlist.

The module has one parameter, ``QUEUE_DEPTH`` (default 16, legal 8 to 32). It
sets the number of queries in flight, and the testbench keeps the default.


Handshakes
==========

Every valid/ready port follows the AXI rule. A transfer happens on a rising
edge where valid and ready are both 1. Once a valid output is high, it and its
data hold until the transfer. While a valid output is low, its data are
don't-care. Drive the input ports by the same rule. Every output comes from a
register, so no output depends combinationally on an input.


Ingest
======

A string is a sequence of beats ending with TLAST. ``s_axis_tkeep`` must be all
ones on every beat but the last, and the last beat holds 1 to 64 bytes from
byte 0. A single beat with TLAST and ``s_axis_tkeep`` zero is the empty string.
It takes one beat and is stored with 0 code points and 0 bytes. Such a beat
after full beats of the same string makes that string MALFORMED.

Every string returns exactly one descriptor on ``dsc_data``, in string order,
whether it is stored or dropped.

.. list-table:: Descriptor word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - Status: 0 STORED, 1 MALFORMED (dropped), 2 NOFIT (dropped)
   * - [61]
     - Fill half when the string arrived, also for a dropped string
   * - [60:53]
     - Fill batch when the string arrived, also for a dropped string, modulo
       256 (batch 0 is the first fill after reset)
   * - [52:45]
     - Start beat (0 if dropped)
   * - [44:35]
     - Base divided by 16 (0 if dropped)
   * - [34:20]
     - Code points (0 if dropped)
   * - [19:5]
     - Bytes (0 if dropped)
   * - [4:0]
     - Zero

Within a batch the first string has base 0. Each later string's base is the
base of the string stored before it plus that string's code-point count,
rounded up to a multiple of 16. A dropped string takes no beats and no code
points.

A string is MALFORMED when any of these holds:

* it starts with a continuation byte (top bits ``10``),
* a lead is not followed by exactly the continuation bytes it announces (one
  after ``110``, two after ``1110``, three after ``11110``),
* it holds a byte from 0xF8 to 0xFF,
* a sequence is cut by TLAST,
* ``s_axis_tkeep`` breaks the rule above.

A string is NOFIT when it would need beat 256 of the fill half. A string that
is both malformed and too long is MALFORMED. A MALFORMED or NOFIT string is
still accepted to TLAST, and nothing of it remains in the half.

``s_axis_tready`` is low in these cases:

* while the core is in reset,
* while the descriptor FIFO, which holds 8 descriptors, is full, also in the
  middle of a string,
* before the first beat of a new string, while all 256 beats of the fill half
  are used or a SWAP is waiting. The beats of a string whose TLAST was
  accepted in the last three cycles count as used here, even when that string
  is dropped.

A string that has started is held only by the descriptor FIFO. With
``dsc_ready`` high, ingest takes one beat per cycle without a break.


Queries
=======

All query words share these fields.

.. list-table:: Common query fields
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:62]
     - Opcode: 0 POSITION, 1 SUBSTRING, 2 SWAP, 3 reserved
   * - [61]
     - Half addressed (ignored by SWAP)
   * - [3:0]
     - Tag, returned in the result

Take the start beat, base and string length from the string's own descriptor.
Other values still return one result word with the query's tag and opcode,
bits [55:16] zero and bits [15:0] zero on an error status, and a SUBSTRING
with status OK still sends exactly one packet. The position, N and the packet's
bytes are then not specified. A string length above 16,384 is used as given.

SUBSTRING
---------

.. list-table:: SUBSTRING query word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [60:51]
     - String base divided by 16
   * - [50:36]
     - String length in code points (0 to 16,384)
   * - [35:20]
     - Start S, 16-bit two's complement, 1-based as in SQL
   * - [19:4]
     - Length L, 16-bit unsigned
   * - [3:0]
     - Tag

The host saturates an SQL start S and length L (L at least 0, both 32-bit)
before it sends them, in this order:

1. If S < -32768, then L = max(0, L - (-32768 - S)) and S = -32768.
2. If S > 32767, then S = 32767.
3. L = min(L, 65535).

Step 1 shortens L by as much as it raises S, so S + L - 1, the last code point
wanted, is kept. Step 3 cuts L only where S + L - 1 is still at least 32,766,
past the end of any string. The ECO revision therefore returns the SQL range for
every S and L. The start field holds S in two's complement, so -32768 is sent as
0x8000 and -1 as 0xFFFF.

.. list-table:: Saturation examples on a string of 20 code points
   :header-rows: 1
   :widths: 22 26 18 34

   * - SQL S and L
     - Sent S and L
     - Base revision
     - ECO revision
   * - -100000 and 100010
     - -32768 (0x8000) and 32778 (0x800A)
     - START
     - OK, code points 1 to 9, N = 9
   * - -100000 and 100001
     - -32768 and 32769
     - START
     - OK, empty, N = 0
   * - -100000 and 50000
     - -32768 and 0
     - START
     - OK, empty, N = 0
   * - -1 and 5
     - -1 (0xFFFF) and 5
     - START
     - OK, code points 1 to 3, N = 3
   * - -2 and 4,294,967,295
     - -2 and 65535
     - START
     - OK, code points 1 to 20, N = 20
   * - 40000 and 3
     - 32767 (0x7FFF) and 3
     - OK, empty, N = 0
     - OK, empty, N = 0

With strlen the string length and S and L as sent, the outcome is:

.. list-table:: SUBSTRING outcome
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Base revision
     - ECO revision
   * - S < 1 and L + S - 1 < 1
     - START, no packet
     - OK, empty packet
   * - S < 1 and L + S - 1 >= 1
     - START, no packet
     - As S = 1 with length L + S - 1
   * - S >= 1 and L = 0
     - OK, empty packet
     - OK, empty packet
   * - S > strlen (S >= 1)
     - OK, empty packet
     - OK, empty packet
   * - 1 <= S <= strlen and L >= 1
     - OK, code points S to min(S + L - 1, strlen)
     - Same as base

A successful SUBSTRING sends N = min(L, strlen - S + 1) code points, with S
and L as applied, and N is returned in the result. N is 0 for an empty packet
and for every error. The ECO revision never returns START.

In the ECO revision a start below 1 is applied as S = 1 with length L + S - 1,
the length shortened by the shortfall 1 - S. When L + S - 1 is 0 or less,
nothing remains. The result word then holds status OK (0), the tag, opcode 1
and N = 0, with every other bit 0, and the packet is exactly one beat with
``m_axis_tkeep`` zero and TLAST 1. The query is not an error, so it does not
count in ERRORS.

POSITION
--------

.. list-table:: POSITION query word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [60:53]
     - Start beat of the string
   * - [52:43]
     - String base divided by 16
   * - [42:29]
     - Byte offset within the string (14 bits)
   * - [28:4]
     - Zero
   * - [3:0]
     - Tag

The beat is the start beat plus offset[13:6]. When that sum exceeds 255 the
status is BAD. Otherwise the position is the beat's base minus the string base,
plus the number of lead bytes in bytes 0 to offset[5:0] of that beat
(inclusive). A lead byte thus gets its own 1-based code-point position, and a
continuation byte the position of the code point that holds it. An offset past
the end of the string still returns one result with status OK, and its
position is not specified.

SWAP and reserved opcode
------------------------

SWAP (opcode 2) uses only the opcode and the tag, and its other bits are
ignored. It waits until no string is in progress on ingest and every read by
earlier queries has left the pipeline. A string is no longer in progress once
its descriptor has entered the descriptor FIFO, even if it has not yet been
sent on ``dsc_data``. Then the fill half becomes the read half, the new fill
half is empty and the batch number is incremented. Queries accepted after a
SWAP wait behind it and are served from the new read half. While a SWAP waits,
one more query is accepted, and ``qry_ready`` then stays low until the SWAP
commits. Opcode 3 returns status BAD.

The queries ahead of a SWAP leave the issue stage at one a cycle, whatever
holds their reads or packets, and an end lookup takes one cycle more. STATUS[19]
reads 1 from the edge after the SWAP reaches the issue stage, and
``s_axis_tready`` holds a new string at its first beat from the edge after
that.

A SUBSTRING or POSITION that names a half other than the read half, or that
comes before the first SWAP, returns status HALF and sends no packet.

When more than one status applies, opcode 3 returns BAD. Otherwise HALF comes
first, ahead of START for a SUBSTRING and ahead of BAD for a POSITION past beat
255.


Results
=======

Every query returns exactly one result word, in query order. A SUBSTRING's
result leaves only after the last beat of its packet has entered the
output-beat queue. With ``m_axis_tready`` held low from idle, a packet of up to
9 beats (8 in the queue and one in the ``m_axis`` register) returns its result
and the results behind it. A packet of 10 or more beats holds its result, and
every result behind it, until ``m_axis`` moves. ``m_axis_tready`` must
therefore not wait for ``res_valid``. Back-pressure on ``res_data`` holds
packets only through the query-queue credits and the output-queue slots. While
``res_ready`` is low, ``m_axis`` keeps sending until the credits run out.

.. list-table:: Result word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:60]
     - Tag
   * - [59:58]
     - Opcode
   * - [57:56]
     - Status: 0 OK, 1 START, 2 HALF, 3 BAD
   * - [55:24]
     - Zero
   * - [23:16]
     - SWAP: number of the batch it closed. Otherwise 0.
   * - [15:0]
     - POSITION: the position. SUBSTRING: N, the code points sent. SWAP: the
       strings stored in the closed batch (0 to 256). 0 on every error.


Output packets
==============

Each SUBSTRING with status OK sends exactly one packet on ``m_axis``, in query
order. No other query sends a packet.

* The packet holds the bytes of the wanted code points, packed from byte 0 of
  its first beat.
* ``m_axis_tkeep`` is all ones on every beat but the last.
* The last beat has TLAST and ``m_axis_tkeep`` set from byte 0 up without a gap.
* The last code point ends where its lead byte says (1 byte for ``0xxxxxxx``,
  2 for ``110xxxxx``, 3 for ``1110xxxx``, 4 for ``11110xxx``), even when its
  continuation bytes were stored in the next beat. This can add a beat.
* An empty result is one beat with ``m_axis_tkeep`` zero and TLAST 1.
* Bytes not covered by ``m_axis_tkeep`` are don't-care, on the empty beat too.


APB registers
=============

Registers are 32 bits wide at byte addresses, and ``apb_paddr[1:0]`` is
ignored. A ``pclk`` register completes with ``apb_pready`` in the access
phase, without wait states. A core register is reached through the APB-to-core
handshake, and ``apb_pready`` stays low while the access is in flight.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 9 60

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x000
     - ID
     - ``pclk``
     - RO
     - 0x5355_0001
   * - 0x004
     - SCRATCH
     - ``pclk``
     - RW
     - Any value
   * - 0x010
     - STATUS
     - core
     - RO
     - Read half and fill state, below
   * - 0x014
     - STORED
     - core
     - RO
     - Strings stored since reset, 32 bits, wraps
   * - 0x018
     - DROPPED
     - core
     - RW
     - [15:0] MALFORMED and [31:16] NOFIT strings since reset, each
       saturating. Any write clears both.
   * - 0x01C
     - ERRORS
     - core
     - RW
     - Results with a status other than OK since reset, 32 bits, saturating.
       Any write clears it.
   * - 0x020
     - EVENTS
     - core
     - RW1C
     - Sticky events, below. Writing 1 to a bit clears it.

An access to any other address completes with ``apb_pslverr`` 1 and
``apb_prdata`` 0, and a write there is ignored. A write to ID, STATUS or STORED
is ignored and completes without ``apb_pslverr``.

STORED, DROPPED and ERRORS count an event, and EVENTS records it, no later
than the edge at which the descriptor or result word that reports the event is
transferred. When an event and an APB write that clears its counter or bit
fall in the same cycle, the clear is applied first and the event then counts.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - Read half valid
   * - [1]
     - Read half. Half 0 is filled first after reset, so this bit reads 1
       while bit 0 is still 0.
   * - [9:2]
     - Fill batch
   * - [17:10]
     - Fill beat pointer (0 to 255, and 255 when the half is full)
   * - [18]
     - Fill half full (256 beats used)
   * - [19]
     - SWAP waiting

.. list-table:: EVENTS
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Set by
   * - [0]
     - A MALFORMED string
   * - [1]
     - A NOFIT string
   * - [2]
     - A result with a status other than OK
   * - [3]
     - A SWAP done

Bits that the tables do not list read 0.

Transfers
---------

The slave follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. It takes a transfer at the ``pclk`` edge that ends the setup
phase, which is the first edge at which ``apb_psel`` is sampled 1 while no
response is pending. The address, direction and write data are captured at
that edge, and ``apb_penable`` is not read.

This relies on three rules that the AMBA APB protocol sets for every master,
and your master must keep them:

* Every setup phase is followed in the next cycle by an access phase, with
  ``apb_psel`` still 1 and ``apb_penable`` 1. A transfer is never withdrawn
  after its setup phase.
* ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` hold from the setup phase
  until the edge at which ``apb_pready`` is sampled 1.
* ``apb_penable`` falls after that edge, so the next transfer begins with its
  own setup phase.

Under these rules a setup phase always leads to an access phase of the same
transfer, so the slave can decode it one cycle before ``apb_penable`` rises
and answer a ``pclk`` register in the first access cycle. While its response
is pending the slave ignores ``apb_psel``, so the access phase is not taken as
a new transfer. A core register holds ``apb_pready`` low in the access phase
until the handshake returns. Only ``presetn`` may cut a transfer short, as
described under Resets. The testbench checks the three rules on its own master
in every ``pclk`` cycle outside reset.

A master that drops ``apb_psel`` after a setup phase breaks the protocol, and
the slave still performs the transfer. A SCRATCH write takes effect, and
``apb_pready`` pulses for one cycle while ``apb_psel`` is low. A core-register
access is sent through the handshake, and a core write takes effect. Its
``apb_pready`` returns some cycles later. If you have started another transfer
by then, the slave does not perform it and completes it with the abandoned
access's response instead. Do not connect a master that can abandon a
transfer.


Resets
======

While a domain's synchronised reset is asserted, its ready and valid outputs
are low, so no port accepts a transfer while the logic behind it is in reset.
The release passes the same two-flop synchroniser. After the reset input rises,
these outputs therefore stay low for at least two edges of the domain's clock,
and each ready output rises within 8 cycles of that clock unless something
else holds it low.

.. list-table::
   :header-rows: 1
   :widths: 13 17 40 30

   * - Reset
     - Minimum length
     - Effect when asserted alone
     - Unaffected
   * - ``rst_n``
     - 40 ns (4 ``pclk`` cycles)
     - ``s_axis_tready``, ``m_axis_tvalid``, ``qry_ready``, ``res_valid`` and
       ``dsc_valid`` low. Both halves empty and unreadable, queues empty,
       batch 0, core registers cleared, both ends of the handshake reset.
     - Pass-through, ID and SCRATCH
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - ``apb_pready`` low. SCRATCH cleared, both ends of the handshake reset.
     - Stored strings, core registers, pass-through
   * - ``fab_rst_n``
     - 4 ns (4 ``fab_clk`` cycles)
     - Both pass-through stages cleared, ``pt_out`` 0
     - Everything else

The clocks must run during reset. A reset cuts whatever is in flight in its
domain. A packet on ``m_axis`` stops without TLAST, queued results and
descriptors are lost, and the first ingest beat after release starts a new
string.

The ``pclk`` side sees ``rst_n`` through a two-flop synchroniser. A
core-register access whose setup phase ends at the third ``pclk`` edge after
``rst_n`` falls, or at a later edge up to the second after it rises, completes
at once with ``apb_pslverr`` 1 and ``apb_prdata`` 0, and a write is dropped.
One whose setup phase ends at the first or second edge after the fall goes
through the handshake and completes with ``apb_pslverr`` 1 some cycles later.
One whose setup phase ends at the third edge after the rise or later is served
normally.

A core-register access in flight when ``rst_n`` is asserted completes with
``apb_pslverr`` 1, unless the core has already served it, which takes about
10 ns from the edge that ends the setup phase. Such an access can complete at
its usual time without an error, a read with the value from before the reset.
One in flight when ``presetn`` is asserted is abandoned, because the ``pclk``
side is itself in reset. A write cut either way may or may not have taken
effect in the core, but it never takes effect twice, and the core never
performs an access that the master did not start.


Latency and throughput
======================

For a query accepted at rising edge k (``qry_valid`` and ``qry_ready`` sampled
1), the latency is N = e - k - 1, where e is the first edge at which the
response's valid is sampled 1. The testbench prints
``FIGURE position_latency_cycles N`` and ``FIGURE substring_latency_cycles N``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Response
     - Design
     - Limit
   * - ``position_latency_cycles``
     - ``res_valid``
     - 5
     - 7
   * - ``substring_latency_cycles``
     - First ``m_axis_tvalid``
     - At most 12, and 11 when the start byte is on a lane boundary or the
       end lies in the index pair and inside the first window
     - 13

Both hold without contention. In the workload run, ingest sends one beat per
cycle into the fill half while SUBSTRINGs stream from the read half, and then
POSITION queries come at one per cycle. Each figure below counts per 1000
cycles and must be at least 950.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Counts
   * - ``ingest_beats_per_kcycle``
     - Beats accepted on ``s_axis``
   * - ``output_beats_per_kcycle``
     - Beats sent on ``m_axis``
   * - ``queries_per_kcycle``
     - Queries accepted on ``qry_data``

A short SUBSTRING that fits one output beat, and whose end lies in the index
pair of its start, needs no more than one window read.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - SWAP while a string is in progress on ``s_axis``
     - The SWAP waits until that string is no longer in progress. The string
       belongs to the batch that the SWAP closes.
   * - First beat of a new string while a SWAP waits
     - ``s_axis_tready`` stays low until the SWAP commits. The string goes to
       the new fill half in the next batch.
   * - First beat of a string accepted close to a SWAP's acceptance
     - The order is free. A string whose first beat is accepted before the SWAP
       starts to wait belongs to the closing batch. The descriptor's half and
       batch fields tell you which.
   * - SWAP and reads of the read half by earlier queries
     - The SWAP waits until every such read has left the pipeline. Earlier
       queries see the old read half.
   * - Queries after a SWAP
     - They wait behind the SWAP and are served from the new read half. A query
       that names the old read half returns HALF.
   * - SWAP with no string stored in the fill half
     - It commits and closes an empty batch (count 0).
   * - Ingest and queries at the same time
     - They never meet. Ingest writes only the fill half and queries read only
       the read half.
   * - Query naming the fill half, or any query before the first SWAP
     - HALF, no packet.
   * - Fill half full
     - ``s_axis_tready`` is low before the next string's first beat until a
       SWAP commits.
   * - String that does not fit
     - NOFIT descriptor, string accepted to TLAST and dropped.
   * - Malformed UTF-8 or bad TKEEP
     - MALFORMED descriptor, string accepted to TLAST and dropped.
   * - Empty string (one beat, TLAST, TKEEP zero)
     - STORED with 0 code points and 0 bytes. It takes one beat, and the next
       string gets the same base. A SUBSTRING on it is empty, or START when
       S < 1 in the base revision.
   * - ``dsc_ready`` low
     - Descriptors wait in the FIFO. When it is full, ``s_axis_tready`` falls,
       also in the middle of a string. No descriptor is lost.
   * - ``m_axis_tready`` low
     - The beat holds. The gather stops when the output-beat queue is full, and
       ``qry_ready`` falls once all ``QUEUE_DEPTH`` credits are held. No beat
       is lost or reordered. A long packet also holds its result and the
       results behind it, as described under Results.
   * - ``res_ready`` low
     - The result holds and no credit returns. Packets already under way
       continue on ``m_axis``. ``qry_ready`` falls once all ``QUEUE_DEPTH``
       credits are held.
   * - POSITION past the end of the string
     - One result, status OK, position not specified.
   * - POSITION beyond beat 255
     - Status BAD, position 0.
   * - Reserved opcode
     - Status BAD, no packet.
