Runs
====

Each row is one run of the flow. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the macros, 25 ps setup uncertainty, scan flops
and clock gates in, and ideal clocks, since no tree is built yet. Hold,
overflow and DRC wait for the clock tree and routing.

=========  ===========  ===============  ===========  ==========  ======  =========  ===  ==========================================
run        commit       stage reached    WNS clk ps   TNS clk ps  hold    overflow   DRC  area
=========  ===========  ===============  ===========  ==========  ======  =========  ===  ==========================================
synth-1    b99f99f      synthesis        n/a          n/a         n/a     n/a        n/a  69,668 cells, 9,446.6 um2 (depth 16)
place-1    b99f99f+     detailed place   -1.2         -1.2        n/a     n/a        n/a  82,146 cells, 11,472.3 um2, 51.7%
place-2    0b7b758      detailed place   -6.8         -71.0       n/a     n/a        n/a  78,929 cells, 10,945.9 um2, 49.3%
=========  ===========  ===============  ===========  ==========  ======  =========  ===  ==========================================

``b99f99f+`` is the RTL of that commit with the query-path changes made before
the next commit; its figures are kept because they decided the outline and
the power grid. Area is the standard-cell area, and the percentage is the
utilization of the core less the macros.

Records: first_synthesis.rst (cell counts and the queue depth),
floorplan.rst (the outline), first_placement.rst (timing, band densities and
the power grid).
