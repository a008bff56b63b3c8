Whole sign-off run of route_06
==============================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=6`` ran from a clean
checkout of commit 7bebcbe, with an empty build folder. It synthesized
the design, ran the layout flow to GDS, built the hand-off views and
started the sign-off run. That first sign-off run was killed by the
kernel for want of memory after about 17 minutes, while CI and two
equivalence runs shared the machine, and the project's own checks then
ran on the finished layout. The sign-off run was started again in the
same checkout and build, alone, with ``make signoff-run SIGNOFF_RECORD=1
SIGNOFF_JOBS=5``, and took 2 h 11 min. Its layout is the same as that of
build/flow in the working tree (same checksum of 6_final.def).

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  antenna      1 of 1 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  grid         7 of 7 items passed, 574 s
   PASS  rtl          6 of 6 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  crossings    5 of 5 items passed, 1028 s
   PASS  lvs          11 of 11 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 3016 s
   PASS  placement    3 of 3 items passed, 3259 s
   PASS  power        4 of 4 items passed, 3757 s
   PASS  parasitics   3 of 3 items passed, 4081 s
   PASS  electrical   19 of 19 items passed, 4081 s
   PASS  macros       11 of 11 items passed, 4088 s
   PASS  corners      12 of 12 items passed, 4091 s
   FAIL  slack        39 of 40 items passed, 4091 s
           fail pending/*: nothing fails under the pending row pujili_ldpc:slack: remove the row
   PASS  exceptions   3 of 3 items passed, 6664 s
   PASS  constrained  19 of 19 items passed, 6665 s
   PASS  clocks       16 of 16 items passed, 6665 s
   PASS  sdc          23 of 23 items passed, 6665 s
   PASS  ir           2 of 2 items passed, 7112 s
   PASS  routing      6 of 6 items passed, 7841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pujili_ldpc:record: remove the row
   SIGNOFF FAIL pujili_ldpc (not signed off): 29 passed; failed: slack, record; not applicable: frozen, levels, faults

Every check passed except two, and both failed only because their
pending rows were stale: sign-off fails a pending row under which nothing
fails. Setup at the slow corner is met (+0.041 ns), and the run wrote its
figures to runs/signoff.csv. The rows pujili_ldpc:slack and
pujili_ldpc:record are removed in the next commit, so the verdict of
this run stands as SIGNOFF FAIL, and SIGNOFF PASS needs one more whole
run with the present pending file.

Figures
-------

============================================ ================== ==================
figure                                       d404b16 (route_04) 7bebcbe (route_06)
============================================ ================== ==================
setup WNS, slow corner, functional mode      -0.448 ns          +0.041 ns
hold WNS, fast corner                        +0.060 ns          +0.154 ns
pins over the slew limit (electrical)        6                  0
clock skew (sign-off's figure)               0.476 ns           0.450 ns
core_clk arrival, slow / typical / fast      2.337/1.501/1.021  2.237/1.438/0.977
axi_clk arrival, slow / typical / fast       0.689/0.435/0.289  0.537/0.338/0.226
power (sign-off's workload)                  440.8 mW           441.4 mW
static IR drop                               0.14%              0.28% (3.30 mV)
placed cells, utilization                    264,049, 63.2%     261,580, 62.8%
wire length                                  19.29 m            19.32 m
DRC, LVS, router violations                  0, clean, 0        0, clean, 0
mutants, control mutants                     96.7%, 90%         96.7%, 95%
============================================ ================== ==================

The flow's routed ECO closed at +0.06 ns setup and +0.20 ns hold on its
own extraction at sign-off's capacitance with the LEF's via resistances,
so the flow's last slack lies 0.02 ns above sign-off's.

Own checks of the same run
--------------------------

======================= ========= =============================================
check                   result    figure
======================= ========= =============================================
scan shift              pass      24 chains, 28,758 flops
reset from X            pass
clock tree              pass      skew over all sinks 0.600 ns (limit 0.6),
                                  insertion 2.318 ns, slew 0.300 ns, slow corner
trunk report            fail      8,930 of 37,982 segments are exceptions
end-of-life timing      pass      setup +0.041 ns, hold +0.145 ns (fast), read
                                  on sign-off's SPEF after the sign-off run
TopMetal2 spacing       pass      0 violations of TM2.bR
final floorplan         pass      outline, 15 SRAMs, 62.8% utilization
======================= ========= =============================================

In the make run the end-of-life report ran before the second sign-off run
and read the flow's extraction (pass); it was run again afterwards with
``make eol-timing`` in the same checkout, on sign-off's SPEF files, with
the figures above. The clock tree report reads the flow's extraction.

Not run
-------

``signoff run --release`` was not run: the whole run took the time left
in this round of work, and the stale pending rows would fail it as well.
