Layout runs
===========

Every layout run that decided something has a row here, in the order the
runs were made. Its record in runs/ gives the paths, the diagnosis and the
fix that followed.

Setup slack is at the slow corner (1.08 V, 125 C) with the late derate of
1.12, the net derate of 5% and 0.19 ns of uncertainty. We keep three
sources of timing in columns of their own, because they read the same
layout differently.

flow
    The flow's own timing report. Placed runs use ideal clocks and
    estimated wires, routed runs the flow's extraction. Before route_05
    that extraction gave every via 2 ohms, and routed setup read well
    above sign-off's.

probe
    The final layout extracted with the kit's rules at 1.12 times the
    capacitance, as sign-off extracts its slow corner, and timed with the
    functional constraints (see the record "Clock tree and routed ECO
    after the first whole run").

sign-off
    The slack check of the sign-off command, either in a whole run or in
    a run of its timing checks alone. Hold slack is read only here and is
    the worst over every mode and corner.

Global-route overflow is the router's total in tracks against the adjusted
capacities. The DRC count is either the detailed router's own (router) or
that of sign-off's drc check on the main rules (sign-off). Utilization
counts cells and SRAMs over the core.

Two abbreviations stand in for a figure. n/a means the run did not reach
the step that gives it (routing, the probe or sign-off timing). n/r (not
recorded) means the step ran but its record gives no figure.

Timing
------

======================= =========== =========== ========= ======= ======== ======= ======== ======== ======== ========
run                     netlist     outline um  stage     setup   setup    setup   setup    setup    setup    hold
                                                          WNS ns  TNS ns   WNS ns  TNS ns   WNS ns   TNS ns   WNS ns
                                                          flow    flow     probe   probe    sign-off sign-off sign-off
======================= =========== =========== ========= ======= ======== ======= ======== ======== ======== ========
place_01 grid           stand-in    3648x2280   floorplan n/a     n/a      n/a     n/a      n/a      n/a      n/a
place_02 SRAM pins      engine only 3648x2280   placed    -1.784  -5524.8  n/a     n/a      n/a      n/a      n/a
place_02 strips         engine only 3648x2280   placed    -1.542  -5384.3  n/a     n/a      n/a      n/a      n/a
place_02 capture        engine only 3648x2280   placed    -1.55   -5795.8  n/a     n/a      n/a      n/a      n/a
place_03 first full     full, 200k  3648x2280   placed    -1.47   -2194.1  n/a     n/a      n/a      n/a      n/a
place_04 outline        full, 208k  3840x2400   placed    -1.59   -5053.7  n/a     n/a      n/a      n/a      n/a
place_04 port flops     full, 208k  3840x2400   placed    -1.570  -6536.1  n/a     n/a      n/a      n/a      n/a
place_04 fabric box     full, 208k  3840x2400   placed    -3.89   -34919.5 n/a     n/a      n/a      n/a      n/a
place_05 derate         full, 181k  3840x2400   placed    -0.378  -2.6     n/a     n/a      n/a      n/a      n/a
route_01 first pass     full, 181k  3840x2400   GDS       -0.37   -19.7    n/a     n/a      -0.738   -194.9   met
route_02 first sign-off full, 189k  3840x2400   GDS       n/r     n/r      n/a     n/a      -0.642   -285.6   -0.147
route_03 frozen RTL     full, 189k  3772.8x2358 GDS       -0.10   -0.82    n/a     n/a      -0.445   n/r      +0.082
route_04a tree cells    full, 189k  3772.8x2358 GDS       +0.02   0.00     n/a     n/a      n/a      n/a      n/a
route_04b tree 0.1 ns   full, 189k  3772.8x2358 GDS       -0.01   -0.02    -0.55   -141.2   n/a      n/a      n/a
route_04c SRAM taps     full, 189k  3772.8x2358 GDS       -0.08   -0.62    -0.54   -103.7   n/a      n/a      n/a
route_04e select taps   full, 189k  3772.8x2358 GDS       -0.05   -0.11    -0.43   -66.4    -0.448   -57.1    +0.060
route_04f latency asks  full, 189k  3772.8x2358 GDS       -0.25   -11.57   -0.49   -73.9    n/a      n/a      n/a
route_04g select bufs   full, 189k  3772.8x2358 GDS       -0.03   -0.03    -0.74   -138.7   n/a      n/a      n/a
route_04h ECO margin    full, 189k  3772.8x2358 GDS       -0.06   -0.14    -0.59   -143.4   n/a      n/a      n/a
route_05 via resistance full, 189k  3772.8x2358 routed    -0.086  n/r      -0.09   -0.70    -0.107   -1.062   +0.093
route_06 gate copies    full, 189k  3772.8x2358 GDS       +0.06   0.00     n/a     n/a      +0.041   0.00     +0.154
route_06 trunk trial    full, 189k  3772.8x2358 routed    +0.06   0.00     n/a     n/a      n/a      n/a      n/a
route_06 c9800a1 run    full, 189k  3772.8x2358 GDS       +0.06   0.00     n/a     n/a      +0.041   0.00     +0.154
route_07a capture rule  full, 189k  3772.8x2358 routed    +0.06   0.00     n/a     n/a      n/a      n/a      n/a
route_07b no timing     full, 189k  3772.8x2358 routed    +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_07c capture b16   full, 189k  3772.8x2358 routed    +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_07d capture b8    full, 189k  3772.8x2358 routed    +0.03   0.00     n/a     n/a      n/a      n/a      n/a
route_08a trim 06       full, 189k  3772.8x2358 routed    +0.05   0.00     n/a     n/a      n/a      n/a      n/a
route_08b trim 07d      full, 189k  3772.8x2358 routed    +0.03   0.00     n/a     n/a      n/a      n/a      n/a
route_08c wide trim     full, 189k  3772.8x2358 routed    +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_09 trunk ECO      full, 189k  3772.8x2358 GDS       +0.03   0.00     n/a     n/a      +0.024   0.00     +0.175
route_09 a39f189 run    full, 189k  3772.8x2358 GDS       +0.03   0.00     n/a     n/a      +0.024   0.00     +0.175
route_09 release run    full, 189k  3772.8x2358 GDS       n/r     n/r      n/a     n/a      +0.024   0.00     +0.175
route_10 two rounds     full, 189k  3772.8x2358 GDS       +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_10 leaf rule      full, 189k  3772.8x2358 GDS       +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_10 leaf bigger    full, 189k  3772.8x2358 routed    -0.00   0.00     n/a     n/a      n/a      n/a      n/a
route_10 feed buffer    full, 189k  3772.8x2358 routed    +0.02   0.00     n/a     n/a      n/a      n/a      n/a
route_10 leaf trim 05   full, 189k  3772.8x2358 GDS       +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_10 trial          full, 189k  3772.8x2358 GDS       +0.04   0.00     n/a     n/a      n/a      n/a      n/a
route_10 c08ea2a run    full, 189k  3772.8x2358 GDS       +0.04   0.00     n/a     n/a      +0.027   0.00     +0.175
route_10 release run    full, 189k  3772.8x2358 GDS       n/r     n/r      n/a     n/a      +0.027   0.00     +0.175
route_11 subtrees       full, 189k  3772.8x2358 GDS       +0.09   n/r      n/a     n/a      n/a      n/a      n/a
route_11 padding        full, 189k  3772.8x2358 GDS       +0.08   n/r      n/a     n/a      n/a      n/a      n/a
route_11 pin columns    full, 189k  3772.8x2358 GDS       -0.00   n/r      n/a     n/a      n/a      n/a      n/a
route_11 ladder         full, 189k  3772.8x2358 GDS       +0.08   n/r      n/a     n/a      n/a      n/a      n/a
route_11 trunk rip      full, 189k  3772.8x2358 GDS       +0.09   n/r      n/a     n/a      +0.067   n/r      +0.107
route_11 keep-outs      full, 189k  3772.8x2358 GDS       +0.08   n/r      n/a     n/a      n/a      n/a      n/a
route_11 first only     full, 189k  3772.8x2358 GDS       +0.09   n/r      n/a     n/a      n/a      n/a      n/a
route_11 40a818e run    full, 189k  3772.8x2358 GDS       +0.09   n/r      n/a     n/a      +0.067   0.00     +0.107
route_12 flow build     full, 178k  3772.8x2358 GDS       +0.12   0.00     n/a     n/a      +0.100   0.00     n/a
route_12 a9ab4f6 run    full, 178k  3772.8x2358 GDS       +0.12   0.00     n/a     n/a      +0.100   0.00     +0.168
======================= =========== =========== ========= ======= ======== ======= ======== ======== ======== ========

Routing and area
----------------

======================= ========= ============ =========== ===================================================
run                     overflow  DRC count    utilization notes
======================= ========= ============ =========== ===================================================
place_01 grid           n/a       n/a          n/r         grid failed (PDN-0179), then every shape connected
place_02 SRAM pins      n/a       n/a          n/r         SRAM read -0.999 ns
place_02 strips         n/a       n/a          n/r         SRAM read -0.377 ns
place_02 capture        n/a       n/a          n/r         SRAM read -0.011 ns
place_03 first full     n/a       n/a          66%         scan_in and ports dominate
place_04 outline        n/a       n/a          60%         outline and netlist changed together
place_04 port flops     n/a       n/a          58%         kept
place_04 fabric box     n/a       n/a          n/r         rejected
place_05 derate         n/a       n/a          54%         worst between registers -0.182 ns
route_01 first pass     357       0 router     55%         sign-off timing checks alone, 39 slew misses
route_02 first sign-off n/r       n/r          n/r         whole run, stopped by memory before drc
route_03 frozen RTL     n/r       0 sign-off   62.3%       whole run, skew 0.698 ns over all sinks
route_04a tree cells    n/r       n/r          n/r         skew 0.604 ns, typical slew 0.100 ns
route_04b tree 0.1 ns   n/r       n/r          n/r         skew 0.605 ns
route_04c SRAM taps     n/r       n/r          n/r         skew 0.531 ns
route_04e select taps   n/r       0 sign-off   63.2%       kept, sign-off, DRC and area from whole run d404b16
route_04f latency asks  n/r       n/r          n/r         rejected
route_04g select bufs   n/r       n/r          n/r         rejected
route_04h ECO margin    n/r       n/r          n/r         rejected
route_05 via resistance n/r       n/r          n/r         sign-off timing checks alone, skew 0.690 ns
route_06 gate copies    8,480     0 sign-off   62.8%       whole run of 7bebcbe, skew 0.600 ns, 8,930 trunk exceptions
route_06 trunk trial    n/r       0 router     n/r         trunks first, 4,378 trunk exceptions, skew 0.738, rejected
route_06 c9800a1 run    8,480     0 sign-off   62.8%       whole run of c9800a1, SIGNOFF PASS, release run SIGNOFF PASS, skew 0.600 ns, 8,249 trunk exceptions
route_07a capture rule  8,967     0 router     63%         3,160 trunk exceptions, skew 0.614 ns, rejected
route_07b no timing     8,967     0 router     63%         3,050 trunk exceptions, skew 0.613 ns, rejected
route_07c capture b16   8,967     0 router     63%         3,054 trunk exceptions, skew 0.615 ns, rejected
route_07d capture b8    8,967     0 router     63%         2,994 trunk exceptions, skew 0.610 ns, rejected
route_08a trim 06       8,480     n/r          n/r         route_06 with the latest leaves larger, skew 0.593 ns, not kept
route_08b trim 07d      8,967     n/r          n/r         route_07d with the latest leaves larger, 3,038 trunk exceptions, skew 0.597 ns, not kept
route_08c wide trim     8,967     n/r          n/r         99 leaves larger, skew 0.610 ns, rejected
route_09 trunk ECO      8,967     0 router     62.6%       route_08b with the clock trunk ECO, 1,550 trunk exceptions, skew 0.597 ns, kept (sign-off timing checks alone; the flow's defaults from 457ab14)
route_09 a39f189 run    8,967     0 sign-off   62.6%       whole run of a39f189, SIGNOFF PASS, own checks fail on the trunk report (1,550), skew 0.597 ns
route_09 release run    8,967     0 sign-off   62.6%       release run on the build of a39f189, SIGNOFF PASS, record 18 of 18: release 1.1
route_10 two rounds     8,967     0 router     62.6%       rerouting rounds, 881 trunk exceptions, skew 0.596 ns, not kept (trunks on TopMetal1)
route_10 leaf rule      8,967     0 router     62.6%       capture leaves with the trunk rule, 647 trunk exceptions, skew 0.601 ns, rejected
route_10 leaf bigger    8,967     n/r          n/r         leaf rule with larger leaf drivers, read data -0.013 ns in the ECO, rejected
route_10 feed buffer    8,967     n/r          n/r         capture delay fed by its own buffer, read data +0.016 ns in the ECO, rejected
route_10 leaf trim 05   8,967     0 router     62.6%       leaf rule with the leaf trim window at 0.05 ns, skew 0.605 ns, rejected
route_10 trial          8,967     0 router     62.6%       two rounds, plain capture leaves, 837 trunk exceptions, skew 0.595 ns, the flow of e192735
route_10 c08ea2a run    8,967     0 sign-off   62.6%       whole run of c08ea2a, SIGNOFF PASS, own checks fail on the trunk report (837), skew 0.595 ns
route_10 release run    8,967     0 sign-off   62.6%       release run on the build of c08ea2a (see runs/releases.rst)
route_11 subtrees       n/r       0 router     n/r         read subtrees, root three levels up, 688 trunk exceptions, skew 0.569 ns
route_11 padding        n/r       0 router     n/r         tree cells padded by 2 and 4 sites, 701 and 721 exceptions, rejected
route_11 pin columns    n/r       0 router     n/r         Metal4 held over trunk pins while routing, 3,552 exceptions, rejected
route_11 ladder         9,710     0 router     n/r         read subtrees on the ladder, 591 exceptions, skew 0.559 ns
route_11 trunk rip      9,710     0 router     n/r         rounds take up trunks, four rounds, 512 exceptions, skew 0.564 ns, kept (sign-off timing checks alone)
route_11 keep-outs      9,710     0 router     n/r         grid keep-outs 0.32 um, 603 exceptions (5 by the grid), skew 0.621 ns, rejected
route_11 first only     n/r       0 router     n/r         keep-outs in the first routing only, 521 exceptions, skew 0.610 ns, rejected
route_11 40a818e run    9,710     0 sign-off   63.9%       whole run of 40a818e, SIGNOFF PASS, own checks fail on the trunk report (512), skew 0.582 ns on sign-off's extraction
route_12 flow build     779       0 router     60.8%       new RTL (message range, resets, E), route_11's flow; sign-off's checks alone: gatesim and crossings failed, mended; 443 exceptions, skew 0.591 ns
route_12 a9ab4f6 run    779       0 sign-off   60.8%       whole run of a9ab4f6, SIGNOFF PASS, own checks fail on the trunk report (443), skew 0.591 ns on sign-off's extraction
======================= ========= ============ =========== ===================================================
