Runs
====

Each row is one run of the flow. Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the worse of the slow and fast (FF) corners, with 5%
derates, 10% on the macros, 25 ps setup and 8 ps hold uncertainty, and scan
flops and clock gates in. Up to detailed placement the clocks are ideal; from
the clock tree on they are propagated, with parasitics estimated from
placement (``cts``), from global routes (``grt``) or extracted (``final``).

=========  ===========  ===============  ===========  ==========  ======  =========  ======  ==========================================
run        commit       stage reached    WNS clk ps   TNS clk ps  hold    overflow   DRC     area
=========  ===========  ===============  ===========  ==========  ======  =========  ======  ==========================================
synth-1    b99f99f      synthesis        n/a          n/a         n/a     n/a        n/a     69,668 cells, 9,446.6 um2 (depth 16)
place-1    b99f99f+     detailed place   -1.2         -1.2        n/a     n/a        n/a     82,146 cells, 11,472.3 um2, 51.7%
place-2    0b7b758      detailed place   -6.8         -71.0       n/a     n/a        n/a     78,929 cells, 10,945.9 um2, 49.3%
cts-1      2e5646c      clock tree       -133.2       -13,672.7   n/a     n/a        n/a     stopped in repair; worst at a queue clock-gate enable
cts-2      2e5646c+     clock tree       -24.3        -2,593.1    -78.5   n/a        n/a     108,448 cells, 13,976.6 um2, 62.9%; 4,427 hold buffers
place-3    62f3c54      detailed place   2.1          0.0         29.8    n/a        n/a     80,560 cells, 50.9%
run-1      62f3c54      clock tree       -33.6        -3,563.4    -21.6   n/a        n/a     96,331 cells, 12,869.0 um2, 58.0%; clk spread 171 ps
run-1      62f3c54      global route     -222.8       -15,852.3   -184.1  0          n/a     stopped in repair; clk spread 287 ps (clocks on M4 to M7)
run-1      1a933cd      global route     -393.1       -195,399.7  -197.6  0          n/a     no repair (GRT_REPAIR 0); clk spread 317 ps
run-1      1a933cd      sign-off         -471.3       -123,300    -240.9  0          7       routed and filled, DRC and LVS pass
run-1      18bea18      final            -471.3       n/a         -241.0  0          7       the final stage's figures on run-1's database after correlation
clk-1      18bea18+     clock tree       2.1          0.0         -41.4   n/a        n/a     new tree on run-1's placement, SS levelling; clk spread 146 ps
run-2      943f160      detailed place   0.8          0.0         7.8     n/a        n/a     72,909 synthesised, 83,408 placed cells, 11,556.6 um2, 52.0%
run-2      18bea18      clock tree       3.9          0.0         -206.8  n/a        n/a     first tree; clk spread 272 ps, no hold repair at this stage
run-2      943f160      clock tree       4.6          0.0         -82.9   n/a        n/a     third tree; clk spread 184 ps at SS, 117 at FF; ports within 44 ps
run-2      b2d40d7      global route     -18.6        -12,451.8   -175.4  0          n/a     setup repaired; hold repair stopped after 2 h (10,212 endpoints)
grt0       b2d40d7      global route     -97.4        -13,209.3   -175.4  0          n/a     no repair; 91,437 cells, 12,551.8 um2, 56.5%; clk spread 276 ps
grt0       cd47e32      detailed route   n/a          n/a         n/a     0          0       5 h 05 min on 12 threads (28,981 after the first pass)
run-2      5137098      post route       -0.0         n/a         -149.6  n/a        n/a     repair on extracted wires; 16,341 cells added, 39,157 nets to reroute; stopped in incremental global route
run-2      5137098      post route       n/a          n/a         n/a     n/a        n/a     setup repair only, 3,234 nets; detailed router found 1,060,550 violations in its first pass; stopped
run-2      5137098      final            -146.4       -26,685.1   -171.7  0          0       on the unrepaired route; 91,437 cells, 12,551.8 um2, 56.5%; clk spread 254 ps SS, 170 FF
run-2      5137098      sign-off         -146.4       -26,650     -171.7  0          0       SIGNOFF FAIL; routing, rtl and port skew pass; 113.999 mW
eco-1      5137098      ECO route        -67.3        -368.3      -186.1  n/a        0       263 cells added, 0 moved; not valid: 86,933 untouched nets lost their wires (eco/README.rst)
eco-2      d4c9b92      ECO route        n/a          n/a         n/a     n/a        n/a     every guide kept: first pass at 16,138 violations after 37 min, every guided net routed again; stopped
tE         eeea009+     global route     -390.1       -10,228.6   -602.7  0          n/a     trial B's tree with the new reserve; clk spread 104.8 ps after the tree, 704.5 after levelling on routes, 170.6 routed again from scratch
rc-1..5    ff7a3c9      ECO route        n/a          n/a         n/a     n/a        0       217 nets unrouted and routed again with the other nets held (runs/incremental_route.rst)
eco-3      ff7a3c9      ECO route        n/a          n/a         n/a     n/a        16      263 cells added, 0 moved, other nets held; 16 M2 shorts at new cells' pins after 64 passes; stopped on the wire check
pr-4       ff7a3c9      post route       -0.0         n/a         -171.7  n/a        23      setup repair only, 2,675 nets; 23 violations after 7 passes, then killed by the memory limit
rc-6       5cb15ee      ECO route        n/a          n/a         n/a     n/a        0       18 nets unrouted; every held net came back without its wire; fixed by detaching held wires (runs/incremental_route.rst)
pr-5       5cb15ee-     post route       0.2          n/a         -130.0  n/a        0       clock-pin slew repair (77 drivers upsized, 61 leaf buffers), 1,069 nets plus 2,938 over changed cells; 0 violations after 8 passes; held wires lost
pr-6       5cb15ee      final            -63.9        -1,397.6    -145.3  n/a        0       held wires kept; 91,614 cells; clk spread 265.5 ps SS, 167.9 FF; wire patches lost to extraction
pr-6       5cb15ee      sign-off         -63.9        -1,398      -145.3  n/a        n/a     SIGNOFF FAIL: 127,000 patch rectangles lost (DRC 21,882 V1 enclosure markers, 22,719 M2 min-area), clock-pin slew 5 pins at 62.1 ps TT, port skew 53.8 ps on one register
pr-7       e858769      final            -52.3        -970.4      -144.8  n/a        2       three post-route rounds (-63.9, -71.0 before rounds 2 and 3); 91,644 cells; clk spread 271.7 ps SS, 169.6 FF
pr-7       e858769      sign-off         -52.3        -970        -144.8  n/a        1,780   SIGNOFF FAIL: routing 1,780 and DRC 401 markers from held-wire routing, data slew 13 pins, one port register at 53.5 ps; LVS and clock-pin slew pass
eco-4      e858769      ECO route        n/a          n/a         n/a     n/a        0       ECO on pr-7: 263 cells added, 0 moved, 415 + 544 nets routed in 8.6 min, held wires unchanged
eco-4      e858769      sign-off         -52.3        -1,244      -145.1  n/a        1,816   SIGNOFF FAIL as pr-7; frozen, equiv, rtl, LVS and clock-pin slew pass; 263 cells added or moved
pr-8       71162d3      post route       n/a          n/a         n/a     n/a        0       three rounds with 40 ps and 20% margins (-146.4, -62.7, -51.7 before each; +30.4, +40.2, +40.1 estimated after); round 3 routed again from its repaired database
pr-8       71162d3      clean route      n/a          n/a         n/a     n/a        1,962   router checker: 3,077 markers after the rounds, 1,962 after one pass on 3,145 nets; second pass stopped; 6 router violations left, 340 nets routed again by hand, 1 left
pr-8       71162d3      final            -32.8        -467.6      -130.5  n/a        n/a     after the hand step; 92,005 cells, 12,652.9 um2, 57.0%; SLVT 3.6%; clk spread 265.5 ps SS, ingest port registers up to +44.3 ps
pr-8       71162d3      sign-off         -32.8        -468        -130.5  n/a        1,597   SIGNOFF FAIL: routing 1,597 and DRC 337 markers from held-wire routing, data slew 1 pin at 362 ps; LVS, port skew and clock-pin slew pass; 114.3 mW
rc-7       ccaaf83+     ECO route        n/a          n/a         n/a     n/a        4,859   pr-8's route, 220 nets freed, the others held as ordinary nets with a copied wire and no guide; 30% of the first pass after 11 min; stopped
rc-8       ccaaf83+     ECO route        n/a          n/a         n/a     n/a        25,124  pr-8's route, 2,119 nets freed, router driven a pass at a time (runs/trials/router_steps.tcl); 31.7 min incremental pass; marker pass stopped
eco-5      ccaaf83      ECO route        n/a          n/a         n/a     n/a        0       ECO on pr-8: 263 cells added, 0 moved; 415 + 553 nets routed in 7.8 min; one marker pass: checker 2,133 to 1,855
eco-5      ccaaf83      sign-off         -23.5        -421        -132.5  n/a        1,381   SIGNOFF FAIL: LVS (1 short at a clock net from the marker pass), 11 port registers up to 45.4 ps, routing 1,381, DRC 326, slew 1 pin; frozen, equiv, rtl pass; change's pins: 1 of 68 misses setup (-12.7 ps)
eco-6      b8ac450      clean route      n/a          n/a         n/a     n/a        1,807   eco-5's routed change, marker pass again with 204 clock nets kept as routed: 2,126 nets routed again, 0 router violations; checker 2,133 to 1,807
eco-6      b8ac450      final            -41.7        -1,141.8    -132.6  n/a        n/a     92,268 cells, 57.1%; 0 port registers outside 44.4 ps; change's pins: 1 of 68 misses setup (-14.2 ps)
eco-6      b8ac450      sign-off         -41.7        -1,142      -132.6  n/a        1,330   SIGNOFF FAIL on the base's classes: routing 1,330, DRC 332, slew 1 pin, slack; LVS, port skew, frozen, equiv, rtl pass (clocks failed only on the stale port-skew row, now removed)
eco-7      289e71e+     final            -41.7        n/a         -132.6  n/a        24,287  eco-6 with 10 change cells swapped to SL: change's pins all meet setup; database written after extraction lost the patch rectangles (V1.M2.EN.2 markers); sign-off stopped, script put back
eco-8      270dfce      final            -41.7        -1,127.6    -132.6  n/a        n/a     eco-6's route, eco_final then eco_swap in a session of its own: 10 change cells to SL, all 68 change pins meet setup (worst +14.6 ps) and hold
eco-8      270dfce      sign-off         -41.7        -1,128      -132.6  n/a        1,330   SIGNOFF OPEN, 25 checks pass; open only routing 1,330, DRC 332, slack and slew 1 pin as the base revision; LVS, clocks, frozen, equiv, rtl pass
pr-9       8b0a668      hold round       -13.9        n/a         10.0    41 gcells  2       pr-8's cleaned route, 9 early leaves delayed, setup and hold repair with HB cells: 9,309 cells added (8,875 HB4xp67), 18,611 nets routed in 60 min
pr-9       8b0a668      final            -1,315.8     -396,811.6  -255.9  n/a        n/a     101,314 cells, 61.3%; clk 506.9 to 907.6 ps at SS, 178 ingest port registers outside 44.4 ps; sign-off not run, round taken back out (runs/hold_repair.rst)
grt-h      5a55aac+     global route     -59.5        n/a         -144.7  n/a        n/a     run-2's tree, levelled; hold repair on global routes stopped (DRT-0297), on placement estimates stopped at RSZ-3006 after 10 iterations
cts-h      5a55aac+     clock tree       -23.2        -26.3       -1.9    n/a        n/a     run-2's placement, hold repair at the end of the stage: 8,105 HB4xp67 added, 98,926 cells, 60.0%; clk spread 110.8 ps
run-3      e090f13      clock tree       -23.2        -26.3       -1.9    n/a        n/a     cts-h's database (same script and placement); 98,926 cells, 13,328.3 um2, 60.0%; clk spread 110.8 ps
run-3      e090f13      global route     -106.9       -18,813.4   -79.3   0          n/a     16 min; 98,683 cells, 59.9%; clk spread 249.4 ps, whole gated trees 135 ps early to 110 ps late after the fresh route
grt-l2     e090f13+     global route     n/a          n/a         n/a     n/a        n/a     second levelling after the fresh route; OpenROAD hung naming its 64th buffer (makeNewName), stopped twice
run-3      e090f13      detailed route   n/a          n/a         n/a     0          115     5 passes, 3 h 53 min on 12 threads (26,757 after the first pass)
run-3      1ef57a3      post route       -130.0       n/a         -73.0   n/a        n/a     routed and extracted, before repair; the round stopped at RSZ-3006 in hold repair, after repair_design had taken setup to -1,761.5
run-3      1ef57a3+     post route       -1,067.1     n/a         n/a     n/a        n/a     second start, hold repair off, wire scale 1.0: repair_design took setup to -1,393.4, setup repair swapped 1,849 thresholds only; global route of 795 nets crashed (signal 11 in the timer)
run-3      1ef57a3+     post route       n/a          n/a         n/a     n/a        n/a     broken instance table: 173 buffers inserted, 5 kept; repaired database unreadable; global route of the changes on 55 congested gcells; stopped
run-3      352d1fe      post route       -59.2        -1,002.9    -74.8   0          0       rebuilt from DEF; round 1: 5,310 SL swaps, 27 clock drivers up, 48 leaf and 124 slew buffers; 1,431 nets routed again, 0 violations after 7 passes
pr-10      352d1fe+     post route       -51.4        n/a         10.0    0          0       run-3's rebuilt route with hold repair: 1,793 HB4xp67, 5,281 SL swaps; 3,998 + 8,486 nets routed again, 0 violations after 19 passes (43 min); checker 3,728 markers
pr-10      352d1fe+     final            -63.0        -1,647.1    -43.5   n/a        n/a     marker pass stopped; 100,656 cells, 13,526.7 um2, 60.9%; SLVT 6.3%; clk spread 237.7 ps SS, 158.8 FF
pr-10      352d1fe+     sign-off         -63.0        -1,647      -43.5   n/a        2,662   SIGNOFF FAIL, 23 pass: routing and LVS (8 and 5 shorts in one spot), clocks (50 port registers to 50.0 ps, 14 pins to 79.9 ps TT); open slack, slew 47 pins, DRC 570
pr-10m     e5804fe      clean route      n/a          n/a         n/a     n/a        2,289   pr-10's round, one marker pass on 3,749 nets (18 passes, 13 router violations left); checker 3,728 to 2,289, shorts 9 to 3
pr-10m     e5804fe      final            -64.0        -1,910.7    -46.5   n/a        n/a     after the marker pass; sign-off not run
pr-10p     5d95e85      clean route      n/a          n/a         n/a     n/a        1,525   pr-10m's database, one marker pass with held patches on 2,399 nets (20 passes, 48 router violations left, 55.2 min); checker 2,289 to 1,525
pr-11      d5521d8      post route       +2.9         n/a         10.0    n/a        27      pr-10p's route: 44 split buffers on 13 nets, 474 HB4xp67, 561 resized (466 thresholds); 1,410 + 3,756 nets routed again in 45.5 min; checker 2,310
pr-11      d5521d8      clean route      n/a          n/a         n/a     n/a        1,587   one marker pass on 2,884 nets (53.2 min, 45 router violations left); checker 2,310 to 1,587
pr-11      d5521d8      final            -42.9        -698.6      -9.7    n/a        n/a     101,206 cells, 13,591.1 um2, 61.2%; SLVT 6.7%; clk spread 229.1 ps SS; port registers all inside
pr-11      d5521d8      sign-off         -42.9        -699        -9.7    n/a        1,093   SIGNOFF FAIL, 23 pass: clocks (27 clock pins to 123.7 ps TT; port skew passes); open slack, routing (3 shorts), LVS 3 shorts, slew 8 pins, DRC 375
pr-12      621c0ee      post route       +6.4         n/a         1.9     n/a        3       pr-11's final route: 8 split buffers on 2 nets, 9 leaf buffers, 325 resized (299 thresholds); 561 + 1,428 nets routed again in 28.7 min, 3 router violations left
pr-12      621c0ee      final            -31.8        -187.8      -18.2   n/a        n/a     no marker pass; 101,402 cells, 61.3%; clk spread 232.0 ps SS; port registers all inside; sign-off not run
pr-12m     7f6f17a      clean route      n/a          n/a         n/a     n/a        1,333   pr-12's round, two marker passes with clock wires kept (197 and 191 clock nets held): checker 1,957 to 1,533 to 1,333; 25 and 31 router violations left
pr-12m     7f6f17a      final            -17.7        -45.4       -19.4   n/a        n/a     threshold swaps on the final route: 45 cells to SL, setup -30.1 to -17.7 ps, hold unchanged; 101,402 cells, 61.3%; SLVT 7.0%
pr-12m     7f6f17a      sign-off         -17.7        -45         -19.4   n/a        906     SIGNOFF FAIL, 23 pass: clocks only on its stale clock-slew row (removed); open slack (4 and 1 endpoints), routing 906 (1 short), LVS 1 short, slew 8 pins, DRC 332
pr-12s     163bec7      clean route      n/a          n/a         n/a     n/a        1,219   pr-12m's route, a third marker pass on 1,278 nets (the two clock nets of its short freed): checker 1,333 to 1,219, 3 shorts; 27 router violations left after 33.5 min
pr-12s     163bec7      final            +0.3         0.0         -11.7   n/a        n/a     final swaps: 9 leaf buffers and 18 cells to SL, setup -23.3 to +0.3 ps, hold -19.1 to -11.7 ps; 101,402 cells, 61.3%; SLVT 7.0%
pr-12s     163bec7      sign-off         +0.3         0           -11.7   n/a        818     SIGNOFF OPEN, 24 pass: setup met; open hold (1 endpoint), routing 818 (3 shorts), LVS 3 shorts, slew 8 pins, DRC 302
pr-12t     163bec7+     clean route      n/a          n/a         n/a     n/a        1,213   pr-12s's cleaned route, one pass on the 6 nets of its shorts: 4.0 min, 1 router violation; checker 1,219 to 1,213, shorts 3 to 0
pr-12t     163bec7+     final            +0.3         0.0         -11.7   n/a        n/a     final swaps as pr-12s (9 leaf buffers, 18 cells); 101,402 cells
pr-12t     163bec7+     sign-off         +0.3         0           -11.7   n/a        812     SIGNOFF FAIL, 25 pass, only on the stale LVS row (removed); clocks pass; open hold (1 endpoint), routing 812 (no short), slew 8 pins, DRC 300
synth-4    92da4fa      synthesis        n/a          n/a         n/a     n/a        n/a     73,056 cells, 16,202 flops (depth 16); RTL with the packet-end and dropped-string repairs
run-4      92da4fa      detailed place   0.0          0.0         7.7     n/a        n/a     83,678 cells, 11,599.6 um2, 52.2%
run-4      92da4fa      clock tree       -4.5         -9.3        -15.1   n/a        n/a     98,672 cells, 13,228.6 um2, 59.6%; clk spread 121.2 ps; ports inside their windows
run-4      92da4fa      global route     n/a          n/a         n/a     n/a        n/a     stopped with GRT-0116 in the levelling's first incremental route (731 buffers taken off 439 leaves)
run-4      3c952eb      global route     -135.6       -12,616.5   -86.9   0          n/a     12 min; 97,908 cells, 59.3%; clk spread 255.0 ps; 33 ingest port registers outside
run-4      3c952eb      detailed route   n/a          n/a         n/a     0          4       iterations 0 to 5, 2 h 14 min on 12 threads (28,031 after the first); 36.3 GB peak
run-4      3c952eb      post route       -29.9        n/a         10.0    n/a        66      round 1 on estimates: 3,531 cells added, 2,642 SL swaps; 12,505 nets routed again; killed at 44.4 GB in the first stubborn-tile iteration
run-4      bb12670      post route       n/a          n/a         n/a     n/a        66      second start, router end iteration 7: killed the same way in iteration 7, since the router runs iterations 0 to 7
run-4      9484b8b      post route       -29.9        n/a         10.0    n/a        66      round 1, router to iteration 6: 12,505 nets in 22.8 min, 66 router violations, held nets unchanged; setup after setup repair and before hold repair, on estimates
run-4      9484b8b      post route       -110.7       -11,834.2   -46.4   n/a        66      round 1 routed and extracted (own session, SS and FF)
run-4      96ebc28      post route       -19.2        n/a         10.0    n/a        47      round 2 on estimates: 168 hold cells of the tree stage taken out of failing setup paths, 1,298 SL swaps, 54 hold buffers; 3,218 nets routed in 19.8 min
run-4      96ebc28      post route       -27.2        n/a         10.0    n/a        45      round 3 (round 2 routed: -72.5, -29.1); 674 nets in 10.3 min
run-4      96ebc28      post route       -7.1         n/a         10.0    n/a        32      round 4 (round 3 routed: -69.5, +2.9); 375 nets in 7.3 min
run-4      50d26f0      post route       -4.9         n/a         10.0    n/a        1       round 5 (round 4 routed: -95.1, +4.8): 7 hold cells and chained split buffers taken out; 61 nets in 6.6 min
run-4      50d26f0      clean route      n/a          n/a         n/a     n/a        3,709   no marker pass (POST_ROUTE_MARKER_PASSES=0); router checker 3,756 markers with 41 shorts, 3 shorts after the pass on the nets of shorts
run-4      50d26f0      final            -0.2         -0.2        6.0     n/a        n/a     -26.8 ps before the final swaps (6 leaf buffers and 4 cells to SL); 101,815 cells, 13,600.5 um2, 61.2%; SLVT 7.0%; clk spread 268.5 ps SS
run-4      50d26f0      sign-off         -0.2         -0           6.0     n/a        2,749   SIGNOFF FAIL, 22 pass: LVS (3 shorts), clocks (33 ingest port registers to 108.6 ps early), ir (VSS named in power.volts); open slack (1 endpoint), slew 31 pins, routing 2,749, DRC 988
run-4      94ee1fd      sign-off         n/a          n/a         n/a     n/a        n/a     power and ir only, at the SS corner: 111.9 mW; drop 16.8 mV on VDD (2.67% of 0.63 V) and 16.2 mV on VSS; pass
eco-9      79b7361      ECO route        n/a          n/a         n/a     n/a        5       ECO on run-4: 268 cells added, 0 moved; 785 nets routed with 96,525 held, 5 router violations after 64 iterations; checker 3,739 markers, 1 short after the pass on the nets of shorts
eco-9      4189c2f      final            -0.2         -0.2        6.0     n/a        n/a     13 change cells and 43 base cells on its paths to SL: all 68 change pins meet setup (+27.0 ps) and hold (+14.0 ps); 102,083 cells; SLVT 7.1%
eco-9      4189c2f      sign-off         -0.2         -0           6.0     n/a        2,778   SIGNOFF FAIL, 23 pass: routing and LVS (1 short), clocks (the base's 33 port registers); open slack (base endpoint), slew 31 pins, DRC 1,016; frozen, equiv, rtl, ir pass
run-4s     7d2838a      final            4.7          0.0         6.0     n/a        n/a     run-4's clean route, final stage of 7d2838a: 6 leaf buffers and 12 cells to SL (registers found by database name); SLVT 7.0%
run-4s     7d2838a      sign-off         4.7          0           6.0     n/a        2,749   SIGNOFF OPEN, 24 pass: setup and hold met; open LVS (3 shorts), clocks (33 ingest port registers), slew 31 pins, routing 2,749, DRC 988
run-4t     7d2838a      clean route      n/a          n/a         n/a     n/a        n/a     run-4's clean route, two more passes on the nets of shorts outside make (6 nets, then 2): no router violation left
run-4t     7d2838a      final            4.7          0.0         6.0     n/a        n/a     final stage and GDS of 7d2838a, the same 12 swaps as run-4s
run-4t     7d2838a      sign-off         4.7          0           6.0     n/a        2,749   SIGNOFF OPEN, 25 pass: setup +4.69 ps, hold +6.0 ps, LVS pass; open clocks (33 ingest port registers), slew 31 pins, routing 2,749 (no short), DRC 989
eco-10     5abc21b+     ECO route        n/a          n/a         n/a     n/a        5       ECO on run-4t: 268 cells added, 0 moved; 785 nets routed with 96,525 held in 17.7 min, 5 router violations; checker 3,752 markers, no short
eco-10     5abc21b+     final            4.7          0.0         6.0     n/a        n/a     13 change cells and 52 base cells on its paths to SL: all 68 change pins meet setup (+25.7 ps) and hold (+14.0 ps); the base's 33 port registers outside; sign-off stopped after 12 min for memory
run-4u     b861393      final repair     -26.8        n/a         -8.2    n/a        n/a     run-4t's clean route, target 0.5 and slew repair (estimates): 11 delay buffers on 3 leaves, 3 slew buffers; 118 nets routed again in 11.5 min; 35 shorts, 2, none
run-4u     b861393      final            2.8          0.0         -3.2    n/a        n/a     ingest port registers -40.7 to +31.1 ps; the five-buffer leaf 8 ps past the mean, 2 of its inputs miss hold at FF; 44 slew pins at SS (flow's check)
run-4v     e616fcf      final repair     -26.8        n/a         7.9     n/a        n/a     run-4t's clean route, target 0.7: 9 delay buffers on 3 leaves; 75 nets routed again in 6.0 min; 9 shorts, none after one pass on their 8 nets; checker 3,719 markers
run-4v     e616fcf      final            4.4          0.0         6.0     n/a        n/a     -27.0 ps before the final swaps (12 cells to SL); 101,824 cells, 13,602.0 um2, 61.3%; SLVT 7.0%; every port register within the window (ingest -41.2 to +30.9 ps)
run-4v     e616fcf      sign-off         4.4          0           6.0     n/a        2,759   SIGNOFF FAIL, 25 pass: clocks failed only on its pending port-skew row, since every port register is within 44.4 ps (worst 37.4 ps)
run-4v     e616fcf      sign-off         4.4          0           6.0     n/a        2,759   SIGNOFF OPEN, 26 pass, with the row removed: setup +4.41 ps, hold +6.0 ps, port skew and LVS pass; open slew 30 pins, routing 2,759 (no short), DRC 990
eco-11     e616fcf      ECO route        n/a          n/a         n/a     n/a        5       ECO on run-4v: 268 cells added, 0 moved; 785 nets routed with the others held in 19.2 min, 5 router violations; checker 3,762 markers, no short
eco-11     e616fcf      final            4.4          0.0         6.0     n/a        n/a     13 change cells and 52 base cells on its paths to SL: all 68 change pins meet setup (+25.6 ps) and hold (+14.0 ps); 102,092 cells; SLVT 7.1%
eco-11     e616fcf      sign-off         4.4          0           6.0     n/a        2,787   SIGNOFF OPEN, 26 pass: frozen, equiv, rtl, slack, clocks, LVS, ir pass; open slew 30 pins (the base's), routing 2,787 (no short), DRC 1,015
run-4w     d8e0bc0      final repair     -27.1        n/a         7.1     n/a        n/a     run-4t's clean route: 9 delay buffers and 9 slew buffers (slow loads of 4 nets, slews read on the extracted wires); 147 nets routed again in 7.0 min; 31 shorts, 1, none; no pin over the slew limit at SS, TT or FF (flow's check)
run-4w     d8e0bc0      final            1.6          0.0         6.0     n/a        n/a     -27.1 ps before the final swaps (6 leaf buffers and 7 cells to SL); 101,833 cells, 13,603.1 um2, 61.3%; SLVT 7.0%; every port register within the window
run-4w     d8e0bc0      sign-off         1.6          0           6.0     n/a        2,772   SIGNOFF OPEN, 26 pass: setup +1.57 ps, hold +6.0 ps, port skew and LVS pass; open slew 17 scan-enable pins at FF only (to 338 ps), routing 2,772 (no short), DRC 996
eco-12     d8e0bc0      ECO route        n/a          n/a         n/a     n/a        5       ECO on run-4w: 268 cells added, 0 moved; 785 nets routed with the others held in 20.4 min, 5 router violations; checker 3,762 markers, no short
eco-12     d8e0bc0      final            1.6          0.0         6.0     n/a        n/a     14 change cells and 42 base cells on its paths to SL: all 68 change pins meet setup (+24.3 ps) and hold (+14.0 ps); 102,101 cells; SLVT 7.1%
eco-12     d8e0bc0      sign-off         1.6          0           6.0     n/a        2,798   SIGNOFF OPEN, 26 pass: frozen, equiv, rtl, slack, clocks, LVS, ir pass; open slew 17 scan-enable pins at FF (the base's), routing 2,798 (no short), DRC 1,018
run-5      7ff3461      global route     -135.6       -12,616.5   -86.9   0          n/a     make signoff in a clean clone: every figure as run-4's; 97,908 cells, 59.3%; clk spread 255.0 ps
run-5      7ff3461      detailed route   n/a          n/a         n/a     0          4       iterations 0 to 5, 3 h 06 min on 12 threads on this machine (28,031 after the first); 36.7 GB peak
run-5      7ff3461      post route       -30.3        n/a         10.0    n/a        62      round 1 on estimates, past the stop of 87608c0: 22 split buffers, 11 of 40 hold cells and split buffers taken out, 3,461 added; 12,157 nets routed again in 37.6 min, held nets unchanged
run-5      7ff3461      post route       -108.6       n/a         -41.4   n/a        n/a     round 1 routed and extracted (round 2's own extraction)
run-5      7ff3461      post route       -8.4         n/a         10.0    n/a        66      round 2 on estimates: 34 split buffers on 11 nets, 152 of 793 hold cells and split buffers taken out, 42 clock leaf buffers; 2,829 nets routed again in 30.6 min, held nets unchanged
run-5      7ff3461      post route       -43.6        n/a         -46.5   n/a        n/a     round 2 routed and extracted (round 3's own extraction)
run-5      7ff3461      post route       -10.5        n/a         10.0    n/a        54      round 3 on estimates: 6 split buffers on 2 nets, 2 of 7 taken out, 141 added; 1,370 nets routed again in 24.1 min, held nets unchanged
run-5      7ff3461      clean route      n/a          n/a         n/a     n/a        2,167   marker pass 1 of 4 on 4,112 nets in 63.1 min, 30 router violations left; checker 3,705 (22 shorts) to 2,167 (7 shorts)
run-5      7ff3461      clean route      n/a          n/a         n/a     n/a        1,856   marker pass 2 of 4 on 2,316 nets in 111.3 min, 42 router violations left; checker 2,167 (7 shorts) to 1,856 (26 shorts)
run-5      7ff3461      clean route      n/a          n/a         n/a     n/a        1,604   marker pass 3 of 4 on 1,787 nets in 78.1 min, 49 router violations left; checker 1,856 (26 shorts) to 1,604 (19 shorts); pass 4 stopped while routing, for the session's time
=========  ===========  ===============  ===========  ==========  ======  =========  ======  ==========================================

``run-5`` ran ``make signoff`` of commit 7ff3461 in a clean clone of the
repository with an empty build folder and the Makefile's settings, and was
stopped in the second post-route round. In the next session the stage's loop
body ran rounds 2 and 3 from round 1's rebuilt and extracted result, which
the stop had left, and ``make signoff`` then ran again in the same clone from
the marker step on (runs/fifth_full_run.rst).

``run-4s`` copied ``run-4``'s clean route and bands into a folder of its
own, ran ``make final gds`` of commit 7d2838a there with the clean route
taken as built, and ``signoff run signoff/ssu.toml -D build_dir=build/ssu_swap
--record --out build/signoff-run4s``; runs/signoff.csv holds its figures for
``ssu``.

``run-4t`` copied ``run-4``'s clean route into build/ssu_fix, ran
flow/route_markers.tcl outside make twice with ``MARKER_NETS`` naming the nets
of the shorts left (``MARKER_DB`` the copy), then ``make final gds`` of
commit 7d2838a there with the clean route taken as built, and ``signoff run
signoff/ssu.toml -D build_dir=build/ssu_fix --record --out
build/signoff-run4t``.

``eco-10`` ran ``make eco POST_ROUTE_MARKER_PASSES=0`` of commit 5abc21b,
with the marker step of commit b861393, on ``run-4t``'s final database
(``BUILD_DIR=build/ssu_fix ECO_DIR=build/ssu_eco2``), the synthesis and
proof copied from ``eco-9``'s folder, since the RTL and patch are the same.

``run-4u`` and ``run-4v`` copied ``run-4t``'s clean route and bands into
folders of their own and ran ``make gds`` there with the clean route taken
as built (``make -o``), ``run-4u`` with ``FINAL_REPAIR_SKEW_TARGET=0.5`` and
``ROUTE_THREADS=8``, and ``run-4v`` with the defaults of commit e616fcf,
whose flow/final_repair.tcl ran outside make with make's settings before
make took the rest. The final-repair WNS and hold are the estimates in the
stage. ``run-4v``'s sign-off ran ``signoff run signoff/ssu.toml -D
build_dir=build/ssu_rep --record --out build/signoff-run4v``, with run-4's
synth.v in that folder.

``run-4w`` copied ``run-4v``'s clean route, bands, extraction and synth.v
into build/ssu_rep2 and ran ``make gds`` of commit d8e0bc0 there with the
clean route taken as built, then ``signoff run signoff/ssu.toml -D
build_dir=build/ssu_rep2 --record --out build/signoff-run4w``. Its
final-repair figures are the stage's estimates, and its slews before fill
come from an extraction of final_repair_routed.odb in a session of its own.

``eco-12`` ran ``make eco eco-views eco-scan POST_ROUTE_MARKER_PASSES=0``
of commit d8e0bc0 on ``run-4w``'s final database (``BUILD_DIR=build/ssu_rep2
ECO_DIR=build/ssu_eco4``, the ECO route with ``ROUTE_THREADS=8``), with the
synthesis and proof copied from ``eco-9``'s folder, and ``signoff run
signoff/ssu_eco.toml -D eco_dir=build/ssu_eco4 -D base_dir=build/ssu_rep2
--record --out build/signoff-eco12``.

``eco-11`` ran ``make eco eco-views eco-scan POST_ROUTE_MARKER_PASSES=0``
of commit e616fcf on ``run-4v``'s final database (``BUILD_DIR=build/ssu_rep
ECO_DIR=build/ssu_eco3``, the ECO route with ``ROUTE_THREADS=8``), with the synthesis and proof copied from
``eco-9``'s folder, and ``signoff run signoff/ssu_eco.toml -D
eco_dir=build/ssu_eco3 -D base_dir=build/ssu_rep --record --out
build/signoff-eco11``.

``eco-9`` ran ``make eco eco-views eco-scan POST_ROUTE_MARKER_PASSES=0`` of commit 79b7361 on
``run-4``'s final database, the swap step of commit 4189c2f from the final
database on, and ``signoff run signoff/ssu_eco.toml -D eco_dir=build/ssu_eco
-D base_dir=build/ssu --record``.

``run-4``'s round 1 ran the post-route stage of commit 9484b8b by make
(``POST_ROUTE_ROUNDS=1``). Rounds 2 to 5 ran the stage's loop body by hand on
the last round's database (rebuild from DEF, flow/extract.tcl, then
flow/post_route.tcl with ``POST_ROUTE_ROUND`` set), rounds 2 to 4 with the
flow of commit 96ebc28 and round 5 with that of 50d26f0. The marker step,
the final stage, the GDS and the views then ran by make with
``POST_ROUTE_MARKER_PASSES=0`` and the routed stages taken as built (``make
-o``), and sign-off ran ``signoff run signoff/ssu.toml -D build_dir=build/ssu
--record``, then ``--only power,ir --record`` with commit 94ee1fd's
configuration.

``5a55aac+`` (``cts-h``) is that commit's flow with runs/trials/cts_hold.patch.
``run-3`` took ``cts-h``'s database as its clock-tree stage, since commit
e090f13 put that patch into the flow unchanged (runs/third_full_run.rst).
``e090f13+`` (``grt-l2``) is that commit's global-route script with a second
levelling after the fresh route; its DRC column for the detailed route is
the router's own count after its last pass. ``1ef57a3+`` is that commit's
flow with ``POST_ROUTE_HOLD=0 POST_ROUTE_WIRE_SCALE=1.0``; its WNS is the
estimate after setup repair.
``pr-10m`` ran the ``clean_route`` and final stages of commit e5804fe on
``pr-10``'s round in a folder of its own (``make -o``), so that ``pr-10``'s
signed-off database stays as it was.
``pr-10p`` ran the ``clean_route`` step of commit 5d95e85 on ``pr-10m``'s
database in a folder of its own and was stopped after its second check.
``pr-11`` took ``pr-10p``'s database as its detailed route and ran the
post-route stage (``POST_ROUTE_ROUNDS=1``), the ``clean_route`` step
(``POST_ROUTE_MARKER_PASSES=1``), the final stage and the GDS of commit
d5521d8 (``make -o``); its post-route WNS and hold are the estimates after
repair, and its DRC column there is the router's own count.
``163bec7+`` (``pr-12t``) is that commit's flow/route_markers.tcl run outside
make on the nets of ``pr-12s``'s shorts, which commit 29a7560 made the
marker step's last pass, then that commit's final stage and GDS (``make
-o``) and ``signoff run signoff/ssu.toml -D build_dir=build/run8 --out
build/signoff-run8``, without ``--record``.
``pr-12s`` took ``pr-12m``'s cleaned route and ran one more pass of the
marker step's scripts (flow/check_markers.tcl and flow/route_markers.tcl)
outside make, then the final stage and the GDS of commit 163bec7 (``make -o``), and
``signoff run signoff/ssu.toml -D build_dir=build/run7 --record``.
``pr-12m`` ran the ``clean_route`` step (``POST_ROUTE_MARKER_PASSES=2``),
the final stage and the GDS of commit 7f6f17a on ``pr-12``'s round in a
folder of its own (``make -o``); its final row gives the figures after the
threshold swaps, and its sign-off ran ``signoff run signoff/ssu.toml -D
build_dir=build/run6 --record``.
``pr-12`` ran one more post-route round of commit 621c0ee (the same flow as
d5521d8) on ``pr-11``'s final route in a folder of its own, and the final
stage on the round's own route without a marker pass (``make -o``).
``352d1fe+`` (``pr-10``) is that commit's post-route stage with
``POST_ROUTE_HOLD=1``, run from ``run-3``'s rebuilt route beside the
``run-3`` round; its new cells got their supply connections in a session
afterwards (the rebuild script does this since commit a7b8487), its marker
pass was stopped after 10 minutes, and the final stage and sign-off ran on
the round's own route (``make -o``). Its post-route WNS and hold are the
estimates after repair.
The ``run-3`` row at ``1ef57a3+`` is the post-route stage with the changes of
commit 352d1fe, run on the routed database before it was rebuilt. The
``run-3`` row at 352d1fe gives the figures of round 1 extracted again; the
make run was stopped before round 2.
``5a55aac+`` (``grt-h``) is that commit's flow with runs/trials/grt_hold.patch
and runs/trials/grt_hold_trial.tcl; its figures are the placement estimates
on the levelled global route before hold repair (runs/hold_repair.rst).

The ``pr-9`` rows ran the hold round of commit 8b0a668 on ``pr-8``'s
cleaned route, with the routed stages before it taken as up to date
(``make -o``), since the setup rounds run the same with the round's changes.
Its ``hold round`` row gives the estimates after the new cells were legalised
and the router's own count when it ended; the overflow column counts the
gcells over capacity that the router was let take. The round is kept as
runs/trials/hold_round.patch.

``b99f99f+`` is the RTL of that commit with the query-path changes made before
the next commit; its figures are kept because they decided the outline and
the power grid. ``2e5646c+`` is that commit's RTL at ``QUEUE_DEPTH`` 16.
``cts-1`` ran on ``place-2``. The ``cts`` rows of ``run-1`` are at the end of
the stage, after repair and legalisation; the ``global route`` row is the
estimate before repair. The ``sign-off`` row is the sign-off command's own
extraction and timing (TNS is its sum of setup misses at SS); DRC there
counts the router checker's markers, the KLayout deck found none to judge. Area is the standard-cell area, and the percentage is the
utilization of the core less the macros.

``grt0`` is ``run-2``'s global-route stage run again from the same tree with
``GRT_REPAIR`` 0, and is the database that ``run-2`` routes
(runs/second_full_run.rst).

The ``post route`` rows of ``run-2`` ran the stage in the steps that led to
commit 5137098, the first without guide clearing and with hold repair, the
second with guide clearing (runs/second_full_run.rst).

The ``pr-8`` rows ran the flow of commit 71162d3, except that round 3 and
the hand step after the marker pass were run from saved databases
(runs/incremental_route.rst); the DRC column of its ``clean route`` row
counts the router checker's markers.

``eco-7`` is commit 289e71e's flow with runs/trials/eco_swap_after_extraction.patch.
``eco-8`` is commit 270dfce's flow (flow/eco_swap.tcl) run by make on
``eco-6``'s routed change, with the routed stages taken as up to date
(``make -o``), since only the final stage's scripts had changed.
``eco-6`` ran the layout flow of commit b8ac450, and its sign-off's bench ran
on the patched copy made before commit 50d81c6 added the one-window latency
probes.

The ``rc-7`` and ``rc-8`` rows are router trials on ``pr-8``'s routed
database with the flow of commit ccaaf83. ``rc-8``'s script is
runs/trials/router_steps.tcl, and ``rc-7``'s was not kept. Their DRC column
is the router's own count when each was stopped or ended
(runs/incremental_route.rst).

``5cb15ee-`` is that commit's flow before held wires were detached for the
router. The ``pr-6`` sign-off row is the command's own extraction; its DRC
figure is the deck's markers in the windows that it ran.

``eeea009+`` (``tE``) is that commit's flow with trial B's patch and the new
layer reserve, which ff7a3c9 took over together with a fresh global route
after the levelling. ``18bea18+`` is that commit's clock scripts run on ``run-1``'s placement. The
placement of ``run-2`` is the same at 943f160 as at the commit it ran on.

Records: first_synthesis.rst (cell counts and the queue depth),
floorplan.rst (the outline), first_placement.rst (timing, band densities and
the power grid), clock_tree.rst (clock-gate enables, tree settings and branch
balance), first_full_run.rst (routing, the first full sign-off run and its
misses), correlation.rst (the final stage's timing against sign-off's),
clock_levelling.rst (the clock trees levelled on routes),
second_full_run.rst (the rebuild with the new clock plan, routing and repair
after routing), clock_route_trials.rst (global-route trials of the tree),
incremental_route.rst (routing the post-route repair and the ECO on a stored
route), hold_repair.rst (where the hold misses are, and the hold round after
routing), third_full_run.rst (the rebuild with hold repaired at the clock
tree), fourth_full_run.rst (the rebuild of the current RTL, its post-route
rounds, final repair and sign-off), fifth_full_run.rst (``make signoff`` from
a clean checkout).

runs/signoff.csv holds the main figures of the last whole sign-off run. It is
written by ``signoff run signoff/ssu.toml --record`` and not edited by hand;
the ``record`` check compares later runs with it.
