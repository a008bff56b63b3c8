Whole sign-off run of route_06 at c9800a1
=========================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` ran from a clean clone
of commit c9800a1, with an empty build folder, alone on the machine. It
synthesized the design (189,115 cells), ran the layout flow to GDS,
built the hand-off views and read them back, ran ``signoff run`` with
``--record``, then the project's own checks. Synthesis, flow and
hand-off took 13 minutes; the sign-off run 2 h 53 min (10,381 s); the
whole run 3 h 10 min. The layout is route_06: its final DEF is the one
that the trunk report of runs/trunk_report.rst read, and the flow's ECO of
later commits gives the same DEF (same checksum).

Sign-off verdict
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  structure    7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  placement    3 of 3 items passed, 474 s
   PASS  rtl          6 of 6 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  antenna      1 of 1 items passed, 2121 s
   PASS  mutants      2 of 2 items passed, 2851 s
   PASS  grid         7 of 7 items passed, 2946 s
   PASS  drc          3 of 3 items passed, 3623 s
   PASS  crossings    5 of 5 items passed, 4365 s
   PASS  lvs          11 of 11 items passed, 4423 s
   PASS  power        4 of 4 items passed, 4668 s
   PASS  macros       11 of 11 items passed, 4670 s
   PASS  parasitics   3 of 3 items passed, 5128 s
   PASS  electrical   19 of 19 items passed, 5128 s
   PASS  slack        39 of 39 items passed, 5141 s
   PASS  corners      12 of 12 items passed, 5142 s
   PASS  exceptions   3 of 3 items passed, 8843 s
   PASS  constrained  19 of 19 items passed, 8844 s
   PASS  clocks       16 of 16 items passed, 8844 s
   PASS  sdc          23 of 23 items passed, 8845 s
   PASS  ir           2 of 2 items passed, 9167 s
   PASS  routing      6 of 6 items passed, 10381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pujili_ldpc: 30 passed; not applicable: frozen, levels, faults, record

The run wrote the same 16 figures to runs/signoff.csv as the run of
7bebcbe did, so the committed file stands unchanged.

Own checks
----------

``make signoff`` ended with "signoff: 8 passed, 1 failed" (exit status 2).

=================== ========= ============================================
check               result    figures
=================== ========= ============================================
hand-off views      pass      every view built and read back; every port
                              arc within its budget
scan shift          pass      24 chains (23 of 1,243 or 1,244 flops on
                              core_clk, one of 155 on axi_clk)
reset               pass      simulation of the routed netlist from an
                              unknown state through reset ("RESET X PASS")
clock tree          pass      skew over all sinks 0.600 ns (slow corner,
                              latest 2.318 ns, earliest 1.718 ns at SRAM
                              0's read clock), slew 0.300 ns
trunk report        fail      8,930 of 37,982 segments (the report of
                              c9800a1); 8,249 with the present report,
                              which judges width on the drawn metal
end-of-life timing  pass      on sign-off's SPEF: setup +0.041 ns (slow),
                              hold +0.145 ns (fast), both modes
TopMetal2 spacing   pass      nothing drawn on TopMetal2
final floorplan     pass      outline 3772.8 x 2358.0 um, 62.8%, 15 SRAMs
                              in their planned places and facings
=================== ========= ============================================

Figures
-------

======================================== ===================================
figure                                   whole run of c9800a1
======================================== ===================================
setup WNS, slow corner, functional mode  +0.041 ns
hold WNS, fast corner                    +0.154 ns
clock skew (sign-off's figure), slew     0.450 ns, 100 ps
clock arrival core_clk, slow/typ/fast    2.237 / 1.438 / 0.977 ns
clock arrival axi_clk, slow/typ/fast     0.537 / 0.338 / 0.226 ns
power (testbench workload, typical)      441.4 mW
static IR drop                           0.28% (3.30 mV)
placed cells, utilization                261,580, 62.8%
DRC, router violations                   0, 0
throughput, latency                      466.56 Mb/s, 296 cycles
line and branch coverage, mutants        99.8%, 99.2%, 96.7% (control 95%)
======================================== ===================================

These equal the figures of the run of 7bebcbe (runs/route_06_signoff.rst),
which is what the same layout should give.

Release run
-----------

First attempt: ``signoff run signoff/pujili_ldpc.toml --release --out
build/signoff_release -j 6`` started on the same checkout and build right
after the whole run. The kernel killed it for want of memory after 34
minutes (exit status 137), because trial layout runs of
runs/route_08_skew_trim.rst and their reports ran on the machine beside
it. It gave no verdict; its 14 checks up to then had passed.

Second attempt, the release run of record: ``signoff run
signoff/pujili_ldpc.toml --release --out build/signoff_release -j 5`` on
the same checkout (c9800a1) and build folder as the whole run, with
nothing else running on the machine. It took 9,806 s (2 h 43 min); its
largest process held 21.2 GB. Verdict as it came out:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  drc          3 of 3 items passed, 2416 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2532 s
   PASS  placement    3 of 3 items passed, 2767 s
   PASS  lvs          11 of 11 items passed, 3676 s
   PASS  electrical   19 of 19 items passed, 4509 s
   PASS  parasitics   3 of 3 items passed, 4513 s
   PASS  slack        39 of 39 items passed, 4528 s
   PASS  corners      12 of 12 items passed, 4528 s
   PASS  power        4 of 4 items passed, 4711 s
   PASS  antenna      1 of 1 items passed, 4894 s
   PASS  grid         7 of 7 items passed, 5046 s
   PASS  crossings    5 of 5 items passed, 5221 s
   PASS  ir           2 of 2 items passed, 7058 s
   PASS  macros       11 of 11 items passed, 7061 s
   PASS  exceptions   3 of 3 items passed, 8709 s
   PASS  constrained  19 of 19 items passed, 8711 s
   PASS  clocks       16 of 16 items passed, 8711 s
   PASS  sdc          23 of 23 items passed, 8711 s
   PASS  routing      6 of 6 items passed, 9788 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=441.36 period_ns=6.43 setup_slack_ns=0.040672
            hold_slack_ns=0.15448 timed_endpoints=1.1956e+05 ...
   SIGNOFF PASS pujili_ldpc: 31 passed; not applicable: frozen, levels, faults

The release run passes, and its record check finds the committed
runs/signoff.csv equal to this build's figures (18 of 18 items). Two of
its notes say what it did not judge: the DRC of a release of this size
leaves out the kit's extra rules and the density rules, and the routing
check held the nets with a non-default rule (the clock trunks) to the
LEF's spacing, not to their double spacing. The trunks' own rule is the
project's trunk report, which fails (8,249 exceptions, above). The
project's own checks were not run again by the release run.
