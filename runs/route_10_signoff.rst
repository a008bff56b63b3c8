Whole run of route_10 (commit c08ea2a)
======================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` from a clean clone of
commit c08ea2a with an empty build folder, on 2026-12-26 from 03:51 to
06:29 UTC (2 h 38 min; largest process 20.4 GB), with no other sign-off
run beside it (the CI checks of a clean clone ran in its first 11
minutes). The flow made route_10 (runs/route_10_trunk_reroute.rst) from
synthesis in 14 minutes, and its final DEF is byte for byte the one of the
trial.

Verdict
-------

Sign-off: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (frozen,
levels, faults, record). Own checks: 8 passed, 1 failed (the trunk
report), so ``make signoff`` ends in failure (exit status 2), as it must
while the trunk report lists exceptions.

Sign-off's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  structure    7 of 7 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  placement    3 of 3 items passed, 373 s
    PASS  grid         7 of 7 items passed, 686 s
    PASS  rtl          6 of 6 items passed, 742 s
    PASS  gatesim      24 of 24 items passed, 827 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  mutants      2 of 2 items passed, 2201 s
    PASS  crossings    5 of 5 items passed, 2442 s
    PASS  lvs          11 of 11 items passed, 3370 s
    PASS  macros       11 of 11 items passed, 3620 s
    PASS  parasitics   3 of 3 items passed, 4114 s
    PASS  electrical   19 of 19 items passed, 4114 s
    PASS  slack        39 of 39 items passed, 4123 s
    PASS  corners      12 of 12 items passed, 4123 s
    PASS  constrained  19 of 19 items passed, 6846 s
    PASS  exceptions   3 of 3 items passed, 6846 s
    PASS  clocks       16 of 16 items passed, 6847 s
    PASS  sdc          23 of 23 items passed, 6847 s
    PASS  power        4 of 4 items passed, 7000 s
    PASS  ir           2 of 2 items passed, 7604 s
    PASS  routing      6 of 6 items passed, 8283 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pujili_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Own steps of ``make signoff``: the hand-off, the sign-off run, the scan
shift and reset simulations, the clock tree report, end-of-life timing,
TopMetal2 spacing and the final floorplan passed; the trunk report failed.
The run's last line::

    signoff: 8 passed, 1 failed

Figures
-------

============================== ================= =================
figure                         route_09          route_10
                               (a39f189)         (c08ea2a)
============================== ================= =================
setup, slow corner (sign-off)  +0.024 ns         +0.027 ns
hold, worst (sign-off)         +0.175 ns         +0.175 ns
clock skew, sign-off's figure  0.421 ns          0.423 ns
port skew, sign-off's figure   0.150 ns          0.147 ns
clock skew over all sinks, own 0.597 ns          0.595 ns
insertion, clock slew (own)    2.311, 0.248 ns   2.310, 0.248 ns
end-of-life setup, hold        +0.025, +0.162 ns +0.027, +0.162 ns
trunk exceptions               1,550             837
(layer, width, spacing)        1,242, 286, 132   584, 228, 89
lateral runs at pin accesses   661               320 (94 Metal2,
                                                 226 Metal3)
static IR drop, VDD            0.28% (3.34 mV)   0.28% (3.34 mV)
power, workload, typical       443.85 mW         443.84 mW
placed cells                   258,227           258,227
electrical items               19 of 19          19 of 19
hand-off views rebuilt         3 of 3            3 of 3
============================== ================= =================

End-of-life timing read sign-off's own extraction of each corner, as in
the run of a39f189. The trunk report's summary lines of this run::

    trunk nets: 1563 (core_clk 1556, axi_clk 7)
    trunk segments: 39768, 554349.8 um
    trunk pin accesses: 7253, 16630 segments, 8581.1 um; 94 lateral run on Metal2, 226 lateral run on Metal3, 6933 reach the trunk
    trunk wires on Metal4/Metal5: 22301 segments, 542846.1 um, within the rule
    trunk exceptions: 837 segments, 2922.6 um
    FAIL: 837 trunk segment(s) are exceptions (layer 584, width 228, spacing 89)

What the run does not settle
----------------------------

- The trunk report fails (837 exceptions), so the block is not complete
  against the requirements.
- ``signoff run --release`` has not run on this build (about 2 h 20 min,
  which would not have ended before this record was written); release
  1.1 stays route_09.
- The run record runs/signoff.csv was written by this run and is committed
  with this record; the record check compares it in the next release run.
