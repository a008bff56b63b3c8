Closure of route_05's timing and clock classes (route_06)
==========================================================

route_06 is the layout of commit 7bebcbe. It keeps route_05's netlist,
outline and flow, and changes three things: the clock gates are copied by
region before the tree is built, the SRAM read clocks are checked again
on the routed tree by the slack of their read data, and the flow's
stamps no longer restart steps whose inputs did not change. Each was
tried on a trial layout first (build/flow_x, four threads, the same
inputs), and the trials are listed at the end.

Clock skew: the window's gated branches
---------------------------------------

In route_05 the latest sinks were the registers behind the window's 32
column gates, at 2.517 ns at the slow corner against 2.33 ns for the
plain registers. Each gate drives 336 registers spread over most of the
fabric's height (bounding boxes of about 1,400 x 1,600 um), and the tree
put four to six buffer levels behind it. The tree builder balances those
branches on its wire estimates, and routing made them the slowest part of
the tree:

::

   ICG u_engine.u_window.g_column[9].u_gate.u_cell  sg13g2_slgcp_1  sinks 336  depth 4
       bbox 540 249 1905 1890

The tree builder's own option to copy clock gates changed nothing (the
trial tree came out with the same latencies, 2.179 to 2.312 ns). The
flow now copies every gate with more than 96 registers before the tree
and splits its registers between the copies by halving each group across
its longer side (flow/cts_config.tcl). That gives 115 copies for the 141
gates: three for each column gate, seven for the failure capture gate and
one for each of the twelve message ring gates. The builder then reports
the gates reached 1.10 ns before the last register, against 1.32 ns
before.

SRAM read clocks on the routed tree
-----------------------------------

route_05's worst path was the read data of message SRAM 1 (-0.107 ns at
sign-off). The lead of 0.15 ns set before routing was measured as the
difference of the two clock arrivals. Routing moved the macro's clock
0.16 ns later than its capture registers, and the lead also leaves out
the derates and the common path, which the setup check counts:

::

   2.372  clock network delay  g_sram[1].u_sram.u_macro/B_CLK
   5.967  B_DOUT[1]
   2.213  clock network delay  g_sram[1].read_data_q[1]/CLK (capture)
   -0.319 library setup time
   -0.086 slack (flow's extraction); sign-off -0.107

The routed ECO now checks each read port by the setup slack of its read
data on the exact extraction (flow/read_clock_eco.tcl). A port under
0.05 ns gets its clock earlier by the smallest step at hand: a buffer of
its own fed from one level up where it shares its leaf, a larger driver,
or the net one level up if the pin stays within the skew window. Where
none of these is left, its capture registers take their clock one buffer
later. Each round is routed and extracted at once, for up to four rounds.
The first trial moved short macros a whole level up and closed setup, but
put SRAM 0's clock at 1.549 ns and the skew at 0.782 ns. The second used
larger drivers alone and left SRAMs 6 and 7 at -0.074 ns, since their
capture registers are among the earliest of the design (1.988 ns with the
early derate). The kept version ended at:

::

   read clock of g_bank[1]:  slack 0.016 ns, own buffer from one level up
   read clock of g_sram[6]:  slack -0.073 ns, capture registers one buffer later
   read clock of g_sram[7]:  slack -0.074 ns, capture registers one buffer later
   worst read data slack 0.055 ns
   ... after the repair
   worst slack max 0.06
   worst slack min 0.20
   tns max 0.00

Read select to the lanes
------------------------

The read select paths are the longest of the design. The worst ten on
route_06, in the flow's extraction at sign-off's capacitance, all start
at ``read_select_q`` and end at a lane's ``posterior_q``, with 0.11 to
0.15 ns of slack. On the worst (read_select_q[23] to lane 43) the 5.55 ns
from clock to data go:

===================================================== ========
part                                                  ns
===================================================== ========
clock to output of the select register                0.42
select fanout (buffer, decode, three inverters         1.43
driving 145 fF each)
32:1 read multiplexer (a22oi and nand4)               0.46
wire to the lane (or2 and inverter driving 94 and     1.20
165 fF, buffers between)
lane logic (six stages of a22oi, o21ai, nand2)        1.48
last inverter driving 278 fF of wire to the register  0.28
===================================================== ========

The setup time of the capture flop is 0.43 ns, because the data arrives
with 0.34 ns of slew. About half of the path is select fanout and wire,
which the early taps of the read select registers already pay for (they
lead the median lane register by about 0.1 ns). These paths meet in the
flow with margin, and no further change was made for them.

Figures
-------

All flow figures are at the slow corner, on the flow's exact extraction
at sign-off's capacitance with the LEF's via resistances.

============================================= ============ ============
figure                                        route_05     route_06
============================================= ============ ============
flow ECO, setup WNS                           -0.086 ns    +0.06 ns
flow ECO, setup TNS                           -0.70 ns     0.00 ns
flow ECO, hold WNS                            n/r          +0.20 ns
clock skew over all sinks (own report)        0.690 ns     0.600 ns
latest sink                                   2.517 ns     2.318 ns
earliest sink (SRAM read clock)               1.827 ns     1.718 ns
skew over the registers                       0.545 ns     0.433 ns
trunk exceptions (present report)             8,945        8,930
============================================= ============ ============

The skew now sits at the limit, with SRAM 0's read clock the earliest
sink. The whole run of route_06 (runs/route_06_signoff.rst) read setup
+0.041 ns at the slow corner against route_05's -0.107 ns, hold
+0.154 ns, no pin over the slew limit, and sign-off's own clock skew
figure 0.450 ns. The flow's last slack (+0.06 ns) lies 0.02 ns above
sign-off's.

Trials
------

=============================== ====================== =============================
trial                           result                 kept
=============================== ====================== =============================
tree builder copies gates       tree unchanged         no
gate copies by region           latest sink 2.311 ns   yes
read clocks a level up          setup +0.06, skew 0.78 no
larger drivers only             setup -0.07, skew 0.59 no
own buffers and capture delay   setup +0.06, skew 0.60 yes
=============================== ====================== =============================
