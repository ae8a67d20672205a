Clock trees
===========

The first trees were built on two placed databases, ``cts-1`` (RTL of commit
2e5646c, ``QUEUE_DEPTH`` 8) and ``cts-2`` (the same RTL at depth 16), with the
builder's defaults apart from LVT buffers from BUFx4 to BUFx12 and clock wires
estimated on M5. The memories' clock pins were taken off the net first and
joined to the nearest ungated leaf afterwards.

Clock-gate enables
------------------

Setup repair after the tree started from these endpoints::

  cts-1  0* | ... | -133.200 | -13672.7 | -8683.0 | 511 | u_queue.g_beat\[0\].u_gate.u_icg/ENA
  cts-2  0* | ... | -189.723 | -12824.9 | -5293.7 | 318 | u_queue.g_beat\[3\].u_gate.u_icg/ENA

A clock gate sits early in the tree, about 100 ps ahead of the registers it
clocks, and its enable check is against that early edge. The result and
output-beat entry gates took their enables from the bypass decision, which
waits for ``res_ready`` and ``m_axis_tready`` (355 and 400 ps after the clock).
The entries are now written on every push, bypassed or not (commit bab50ea),
so the enables come from the queue's own registers. The written entry is free
in either case, and the bench gives the same results.

Skew and hold
-------------

``cts-2`` ended its repair with 17,705 hold endpoints, nearly all scan inputs,
and stopped after 4,427 hold buffers at -69.3 ps (RSZ-0064). The worst paths
showed neighbours on a chain clocked 150 ps apart. The arrivals of ``clk`` at
the slow corner, grouped by clock gate, were measured on the depth-16
placement with the tree alone (no repair), for the builder's defaults (A), for
clusters of at most 30 um with a buffer every 60 um of trunk (B), and for B
with the clock-gate balance step added (D):

=====================================  =======  ==========  ==========  ==========
                                       sinks    A mean ps   B mean ps   D mean ps
=====================================  =======  ==========  ==========  ==========
ungated registers (port registers)     2,397    1004.5      983.3       983.3
output-beat queue entries              4,616    973.2       919.6       982.1
gather stage 8                         1,675    923.1       934.8       979.6
gather stage 9                         979      923.8       956.4       977.6
query-queue job entries                1,040    999.0       964.9       980.6
index read registers                   250      944.4       891.5       979.6
memories                               18       1025.4      1010.2      1010.2
all registers, spread                  15,524   172.6       151.4       106.6
``fab_clk``, spread                    578      13.5        5.1         5.1
=====================================  =======  ==========  ==========  ==========

Port registers against 5% of the period (44.4 ps) around the mean arrival of
``clk``, registers outside the window:

=================  =====  =====  =====
interface          A      B      D
=================  =====  =====  =====
ingest inputs      20     45     0
output stream      62     2      0
host inputs        53     228    0
host outputs       43     83     0
=================  =====  =====  =====

The builder balances each gate's own branch well but not the branches
against each other, and it balances the ungated tree against the latest
branch, so the port registers sit above the mean. Step D adds a BUFx2 in front
of every gate whose registers arrive more than 12 ps early on average, in
rounds until none does (84 buffers in four rounds on this placement). B and D
are in flow/cts.tcl and flow/clock_balance.tcl.

The scan chains were also regrouped by clock gate (flow/scan_stitch.tcl), so
that neighbours on a chain share a branch.
