=================
SSU design review
=================

Before design work the plan was reviewed by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
each fault with the case that fails. The plan was fixed for every finding, and
the specification holds the fixed plan. The last column names the testbench run
or the flow run that covers the finding.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 37 8 31 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Short strings, one per beat, with "kl" in beat 5 at base 10.
       SUBSTRING("kl", 1, 2) reads directory entry 0, gets beats 0 and 1 and
       returns "cd". A beat of stray continuation bytes breaks the same bound.
     - high
     - Bases are rounded up to 16 and malformed strings are dropped, so every
       full beat holds at least 16 code points.
     - ``short_strings``
   * - R2
     - A half filled to 256 beats, queried in beat 255. The pair read wraps to
       beat 0 and takes it as beat 256. A partly filled half reads a stale next
       entry.
     - high
     - Beat d+1 is taken only when the target is at or past the end of beat d's
       own count.
     - ``full_half``. Gate-level runs from random memory contents are not run yet.
   * - R3
     - Beat slots were taken per read and returned per beat, so sixteen short
       SUBSTRINGs held every slot and the gather hung. The second read also
       held every lane bank, which gave 0.5 queries per cycle.
     - high
     - One slot per output beat. The second read is skipped when the end
       lies in the index pair and inside the first window.
     - ``short_substrings``
   * - R4
     - After three writes every handshake toggle is 1. ``presetn`` alone
       cleared the request and the core ran a phantom access, ``rst_n`` alone
       replayed the last write, and an access during core reset waited
       forever.
     - high
     - Either reset clears both ends of the handshake. A core-register access
       during core reset completes with ``apb_pslverr``.
     - ``resets``
   * - R5
     - A flop ahead of every macro input made each read take two edges. The
       first beat came at edge 16 (limit 13) and POSITION at edge 9 (limit 7).
     - high
     - The macro's own input register is the stage register, which gives at
       most 12 cycles (11 when the start byte is on a lane boundary or the
       end lies in the index pair and inside the first window) and 5.
     - ``workload`` (latency figures)
   * - R6
     - At 255 x 128 um the bands north and south of the macros total
       41 um. A 16-deep beat
       queue and the gather put about 5,400 um2 in a 33 x 255 um band, 64%
       before taps and the tree and over 100% at depth 32.
     - high
     - The beat queue takes its depth from its own loop (about 8).
       ``QUEUE_DEPTH`` sizes the query queue only. The outline counts flops at
       scan size, and each band's density is checked.
     - First placement, density by band (``place-2``: 27% to 57%)
   * - R7
     - 62 'a' and then "€" (E2 82 AC at bytes 62 to 64), SUBSTRING(s, 1, 63).
       The count reaches zero in beat 0 and AC is lost.
     - medium
     - The last code point ends where its lead byte says, even in an extra
       beat, which the slot reservation counts.
     - ``straddle``
   * - R8
     - A SWAP accepted 3 beats into a 10-beat string. The string lands in the
       half that becomes readable, and the host queries the wrong half.
     - medium
     - Descriptors carry the half and batch, queries name their half (HALF on
       a mismatch), and the SWAP result gives the strings it closed.
     - ``swap``
   * - R9
     - The query needed 70 bits. SUBSTRING(s, 16000, 500) on a string of 16,384
       code points could not be sent, and without the length "abc" ran into
       the next string.
     - medium
     - The base is sent divided by 16, so the SUBSTRING word needs 60 bits and
       the output ends at the last wanted code point.
     - ``bounds``
   * - R10
     - With an unaligned start the byte-shift cycle also counted 64 leads and
       formed byte ranks, about 160 ps of select, 130 ps of wire and 570 ps of
       count.
     - medium
     - Per-lane lead counts and in-lane prefixes are formed before the rotate,
       and the shift cycle adds three terms.
     - Placed slow-corner timing (``place-2``: the gather stages meet
       within 7 ps)
   * - R11
     - The ``s_axis`` capture registers were gated while the query and result
       registers ran free. The branches differ by up to 300 ps against a 44 ps
       window for port registers.
     - medium
     - Every register that faces a port runs from the ungated tree with a mux
       enable.
     - Sign-off clocks check after the tree, not run yet

A second review of the plan, again by readers who had only the requirements and
the plan, found four more faults.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 37 8 31 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The gather learned where a SUBSTRING ends five cycles late, so short
       substrings read past their end. This halved or quartered their query
       rate.
     - high
     - The end is located in the index pair, or else looked up through the
       directory and index in a free issue cycle.
     - ``short_substrings`` with substrings of 64 and 20 code points: 1,000
       per 1,000 cycles at ``QUEUE_DEPTH`` 16, 581 at depth 8, where the
       credit loop limits them (open)
   * - S2
     - Under continuous ingest a string was lost at every buffer swap.
     - high
     - ``s_axis_tready`` is held low before a new string's first beat while the
       fill half is full or a SWAP waits.
     - ``swap``
   * - S3
     - Start and length were saturated separately. S = -40000 and L = 40010
       became -32768 and 40010, and the ECO revision returned 7,241 code
       points instead of 9.
     - high
     - The host clamps the start and shortens the length by the same amount,
       in a 16-bit length field, so the end of the range is kept.
     - ``bounds``
   * - S4
     - Whether an empty SUBSTRING sent a packet was not defined.
     - medium
     - Every successful SUBSTRING sends exactly one packet. An empty one is a
       single beat with TKEEP 0 and TLAST 1.
     - ``bounds``

The clock distribution was planned again after ``run-1``, whose trees spread
from 171 ps to 290 to 470 ps once routed. The new plan (the specification's
Clock trees) was reviewed by one reader who had no part in it and had the
requirements, the plan and the trial figures of the new plan on ``run-1``'s
placement. The reader reported eight faults.

.. list-table:: Clock distribution review
   :header-rows: 1
   :widths: 6 37 8 31 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The root is at the west port and the east corner is about 350 um of
       wire away, so six trunk stages, a clock gate, its own tree and a leaf
       come to about 410 ps before levelling. Levelling to the 95th percentile
       pads every leaf up to the slow gated branches (trial: 517 to 663 ps,
       mean 549), so on-chip variation costs about 55 ps, not 40.
     - high
     - The target is the 90th percentile. A common spine to the die centre and
       split gates at their clusters were not built (open).
     - ``run-2`` clock report; insertion over budget (open)
   * - C2
     - Levelling at SS alone left gather flops 121 ps apart at FF and -41 ps
       hold misses, and hold buffers added after the first levelling stay in
       after the second.
     - high
     - Leaves are levelled at SS and FF together, with the buffer count that
       leaves the smaller worst error. Hold is repaired at the end of the
       clock-tree stage, and again after routing (``pr-10``, on ``run-3``'s
       route).
     - ``run-2`` clock report (FF rows); ``run-3`` hold after the tree and
       after routing
   * - C3
     - Trunks are estimated as M3 but routed on M4 to M7, and leaves mostly on
       M2, so the placement estimate is off in both directions, and a target
       fixed on placement parasitics pads every leaf in the second round.
     - medium
     - The second levelling runs on global-route parasitics with its own
       target. Separate trunk and leaf estimates were not set (open).
     - ``run-2`` global-route clock report
   * - C4
     - BUFx4 on a 30 um cluster of 20 to 30 flops slews 55 to 70 ps at TT, and
       an ICGx1 over about 8 fF exceeds 60 ps.
     - medium
     - Leaves are built with BUFx8 and BUFx12 only. Gates that drive flops
       directly were not split (open).
     - Sign-off clocks check
   * - C5
     - A memory joins the nearest ungated leaf, not the leaf of the registers
       that drive its pins, so FF skew adds to its 50 ps hold at about 1,770
       pins in the channels.
     - medium
     - Leaves are levelled at FF as well, which bounds that skew. Memory leaves
       shared with the driving registers were not built (open).
     - Sign-off slack (hold at FF)
   * - C6
     - The port delays count from the mean clock arrival only if the
       constraints are read again after the trees change.
     - medium
     - The constraints are read again after each levelling, at the clock tree
       and at global route.
     - Sign-off clocks and slack checks
   * - C7
     - The levelling rule did not say how the buffer count is rounded or what
       happens to a late leaf that has no stronger driver.
     - low
     - The count is the one with the smallest worst error over both corners.
       Late leaves are left as they are, since stronger leaf drivers slowed
       their whole branch by about 240 ps in a trial.
     - flow/clock_level.tcl
   * - C8
     - Nothing is measured after detailed routing, where hold buffers and
       legalisation move arrivals again.
     - low
     - The final stage reports the trees on extracted parasitics. A third
       levelling after routing was not built (open).
     - ``final`` clock report
