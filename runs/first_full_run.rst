First full run
==============

``run-1`` took the RTL of commit bab50ea (``QUEUE_DEPTH`` 16, queue entries
written on every push) from synthesis to GDS with the flow of commit 62f3c54,
and the routing stages as committed after it. Its purpose was to run every
sign-off check once on the real design. It is not closed: the trees that were
balanced at placement spread once the clock nets were routed, and the timing
that follows from that is far from the targets.

Clock tree
----------

The trees were built with 30 um clusters, a buffer every 60 um of trunk and
clock wires estimated on M5, the memories were hung on ungated leaves, and
84 delay buffers levelled the clock-gate branches (runs/clock_tree.rst). At
the end of the stage, after repair and legalisation, with placement
parasitics::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup     -33.6   -3563.4  281
  clk       hold      -21.6   -3596.1  483

  clock     sinks  min (ps)  mean (ps)  max (ps)  spread (ps)
  clk       15524     888.1      984.7    1058.9        170.7
  fab_clk     578     788.5      791.1     793.0          4.5

Every port register but three lay inside the 44 ps window. Setup repair at
this stage took the slack from -77.9 ps to +5.1 ps, and hold repair left
-2.6 ps after 201 buffers (RSZ-0064). The worst setup path is still the
gather's byte-shift select (``u_gather.shift_8[0]`` to ``data_9``).

Global route
------------

Global routing converged with no overflow after 15 extra iterations (39.6%
of the derated resources used, 1,116,517 um of wire). With the routed
parasitics the clock trees spread:

===========================  ===========  ==========  ==========
clock layers                 clk spread   setup WNS   hold WNS
===========================  ===========  ==========  ==========
M2 to M7                     470.0 ps     -376.0 ps   -322.8 ps
M4 to M7                     287.4 ps     -250.9 ps   -184.1 ps
===========================  ===========  ==========  ==========

The gated branches slowed by up to 250 ps against the ungated one, and the
port registers, which are ungated, fell 90 to 190 ps before the mean. The
trees were sized and levelled on an M5 estimate, and the routes are longer and
lower than that. Repair against such trees would add thousands of hold
buffers, so ``run-1`` stopped its repair at global route, was routed again
with clocks on M4 to M7 and no repair (``GRT_REPAIR`` 0), and went on to
detailed routing as it stood::

  clock     check  WNS (ps)  TNS (ps)  failing endpoints
  clk       setup    -393.1  -195399.7  2201
  clk       hold     -197.6  -212023.2  3038
  fab_clk   hold       -6.9     -11.7  3

A trial of levelling the branches again on the routed parasitics, with the
ungated branch delayed too, stopped in the detailed placer
(``dpl::Opendp::pointOffMacro``, signal 8) while a buffer was inserted at the
root of the ungated tree.

Detailed route and final views
------------------------------

Detailed routing took 2 h 12 min on 8 threads (31.6 GB peak). The violations
fell from 37,036 after the first iteration to 5,917, 4,160, 115 and 10, and
the last seven stayed through all 64 iterations::

  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0198] Complete detail routing.

All seven are M4 spacing between the lowest read-data pin of an index or
directory macro and the macro stacked directly below it. 925,401 um of signal
wire and 1,039,833 vias. Fill, the final database, DEF, netlist, parasitics,
GDS (the memories stay empty cells, as the kit has no layout for them), the
views and the scan flush followed; the flush passed on all 16 chains in
177 s.

The flow's own extraction in flow/final.tcl reported +9.7 ps of setup slack,
which the sign-off run below does not confirm: that figure is not used.

Sign-off run
------------

``signoff run signoff/ssu.toml --record`` judged the routed database and GDS
in both modes at SS, TT and FF. Its own lines for the checks that failed::

  FAIL  electrical   0 of 13 items passed
        fail slew/func/SS: 869 pins over; worst _115207_/A 1.006 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _061804_/Y 25.09 fF (at most 23.04)
  FAIL  slack        19 of 36 items passed
        fail setup/func/SS: -0.4713 ns (at least 0), u_gather.start_9_reg/QN to
             u_gather.spill_bytes[1]_reg/D; 1624 of 34103 endpoints miss
        fail output_setup/func/SS: -0.16173 ns, u_queue.beat_entry[501]_reg/QN to scan_out[13]
        fail hold/func/FF: -0.24095 ns, u_gather.read_count_6[12]_reg/QN to
             u_gather.count_7[12]_reg/D; 2282 of 34096 endpoints miss
        fail output_hold/func/FF: -0.068644 ns, m_axis_tdata[380]_reg/QN to m_axis_tdata[380]
  FAIL  rtl          5 of 6 items passed
        fail registers: 39 of 16957 registers' next states differ from the RTL:
             u_gather.current_prefix[1][0], u_gather.leads_9[1][0] ...
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 7

These passed: lock, design, bench, coverage, mutants, gatesim (24 of 24),
size, equiv, structure, crossings, placement, macros, grid, power, ir, drc,
lvs, corners and parasitics. antenna is not applicable (no rules in the kit),
nor are frozen and rebuilt. The run's verdict was SIGNOFF FAIL, because signoff/pending was written
while the run was going and did not yet list the clocks check; every failed
check now has a row there, so the same results give SIGNOFF OPEN. The clocks
check failed on port skew (153 ps at SS against 44 ps, 1,435 of 1,443 port
registers) and clock-pin slew (223 ps at TT against 60 ps). sdc,
constrained, exceptions, goals and faults passed. Figures: 89,890 placed
cells, 74.8% utilization with the macros, 114.7 mW at SS of which 92.2 mW is
the memories' stated power, IR drop 2.26% (15.8 mV, limit 3%), clock latency
602 ps and skew 323 ps at SS, 925,401 um of wire.

Causes, as read from the reports:

* Slack. The trees spread once routed, and no repair ran after the tree
  (``GRT_REPAIR`` 0), so neither the hold misses nor the routed setup paths
  were touched. The output hold misses are port registers that now arrive
  early against the mean.
* Slew. The worst pins sit on one tie net that synthesis shares between the
  reserved output bits and a few gates across the die; the net runs about
  250 um with no buffer. The other pins over the limit follow from the same
  missing repair.
* RTL comparison. equiv against the synthesised netlist passes; rtl pairs
  registers by name, and synthesis names the gather's two-dimensional arrays
  differently from the RTL, so some registers are compared with the wrong
  partner.
* Routing. The index and directory macros are stacked with no gap, and the
  lowest read-data pin of each lies too close to the macro below.

Each of these stands in signoff/pending.

Next
----

The trees need balancing on routed parasitics: either build them with the
routed layers' resistance, or level the branches after an early global route
and route the clock nets first with a non-default rule, so that the estimate
and the routes agree. Only then is repair at global route worth running. The
tie net needs one tie cell per load (repair_tie_fanout), synthesis needs to
keep the RTL's register names, and the stacked macros need a gap of a few
tracks.
