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

Next
----

The trees need balancing on routed parasitics: either build them with the
routed layers' resistance, or level the branches after an early global route
and route the clock nets first with a non-default rule, so that the estimate
and the routes agree. Only then is repair at global route worth running.
