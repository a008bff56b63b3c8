Layout runs
===========

Setup slack is at the slow corner (1.08 V, 125 C) with the late derate of
1.12, the net derate of 5% and 0.19 ns of uncertainty. Placed runs use ideal
clocks and estimated wires; routed runs give the flow's own figure on its
extraction, and sign-off's where it was run. A probe figure extracts the
final layout at sign-off's slow-corner capacitance
(runs/route_04_clock_tree.rst). Utilization counts cells and SRAMs over
the core.

======================= ============ =========== ========== ========= ========= ==================================
run                     netlist      outline um  stage      WNS ns    TNS ns    utilization, notes
======================= ============ =========== ========== ========= ========= ==================================
place_01 grid           stand-in     3648x2280   floorplan  n/a       n/a       grid failed (PDN-0179), then clean
place_02 SRAM pins      engine only  3648x2280   placed     -1.784    -5524.8   SRAM read -0.999
place_02 strips         engine only  3648x2280   placed     -1.542    -5384.3   SRAM read -0.377
place_02 capture        engine only  3648x2280   placed     -1.55     -5795.8   SRAM read -0.011
place_03 first full     full, 200k   3648x2280   placed     -1.47     -2194.1   66%, scan_in and ports dominate
place_04 outline        full, 208k   3840x2400   placed     -1.59     -5053.7   60%
place_04 port flops     full, 208k   3840x2400   placed     -1.570    -6536.1   58%, kept
place_04 fabric box     full, 208k   3840x2400   placed     -3.89     -34919.5  rejected
place_05 derate         full, 181k   3840x2400   placed     -0.378    -2.6      54%, core_clk -0.182
route_01 first pass     full, 181k   3840x2400   routed     -0.37     -19.7     55%; sign-off -0.738, 0 DRC
route_02 first sign-off full, 189k   3840x2400   routed     n/a       n/a       sign-off -0.642, hold -0.147
route_03 frozen RTL     full, 189k   3772.8x2358 routed     -0.10     -0.82     62%; sign-off -0.445, hold met
route_04a tree cells    full, 189k   3772.8x2358 routed     +0.02     0.00      skew 0.604, typical slew 0.100
route_04b tree 0.1 ns   full, 189k   3772.8x2358 routed     -0.01     -0.02     probe -0.55, skew 0.605
route_04c SRAM taps     full, 189k   3772.8x2358 routed     -0.08     -0.62     probe -0.54, skew 0.531
route_04e select taps   full, 189k   3772.8x2358 routed     -0.05     -0.11     probe -0.43, sign-off -0.448, kept
route_04f latency asks  full, 189k   3772.8x2358 routed     -0.25     -11.57    probe -0.49, rejected
route_04g select bufs   full, 189k   3772.8x2358 routed     -0.03     -0.03     probe -0.74, rejected
route_04h ECO margin    full, 189k   3772.8x2358 routed     -0.06     -0.14     probe -0.59, rejected
route_05 via resistance full, 189k   3772.8x2358 routed     -0.09     -0.70     sign-off -0.107, skew 0.690
======================= ============ =========== ========== ========= ========= ==================================
