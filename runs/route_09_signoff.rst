Whole run of route_09 (commit a39f189)
======================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` from a clean clone of
commit a39f189 with an empty build folder, alone on the machine, on
2026-12-25 from 22:10 to 00:35 UTC (2 h 29 min; largest process 22.3 GB).
The flow made route_09 (runs/route_09_trunk_eco.rst) from synthesis in
7 minutes, and its final DEF is byte for byte the one of the trial.

Verdict
-------

Sign-off: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (frozen,
levels, faults, record). Own checks: 8 passed, 1 failed (the trunk
report). ``make signoff`` therefore ends in failure, as it must while the
trunk report lists exceptions.

Sign-off's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  antenna      1 of 1 items passed, 413 s
    PASS  placement    3 of 3 items passed, 494 s
    PASS  crossings    5 of 5 items passed, 576 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  grid         7 of 7 items passed, 1984 s
    PASS  rtl          6 of 6 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 2104 s
    PASS  lvs          11 of 11 items passed, 3126 s
    PASS  macros       11 of 11 items passed, 3186 s
    PASS  parasitics   3 of 3 items passed, 3925 s
    PASS  electrical   19 of 19 items passed, 3926 s
    PASS  corners      12 of 12 items passed, 3937 s
    PASS  slack        39 of 39 items passed, 3937 s
    PASS  power        4 of 4 items passed, 4191 s
    PASS  ir           2 of 2 items passed, 6034 s
    PASS  exceptions   3 of 3 items passed, 7282 s
    PASS  constrained  19 of 19 items passed, 7282 s
    PASS  clocks       16 of 16 items passed, 7282 s
    PASS  sdc          23 of 23 items passed, 7283 s
    PASS  routing      6 of 6 items passed, 7956 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pujili_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Own steps of ``make signoff``: the hand-off, the sign-off run, the scan
shift and reset simulations, the clock tree report, end-of-life timing,
TopMetal2 spacing and the final floorplan passed; the trunk report failed
(``=== trunk-report FAILED``). The run's last line::

    signoff: 8 passed, 1 failed

Its notes, as written: DRC left out the kit's extra rules (a design of over
10,000 cells) and density, and treated the SRAMs as black boxes; the
routing check held nets with a non-default rule to the LEF's spacing, not
to that rule's, and its checker skips some LEF58_ENCLOSURE rules.

Figures
-------

============================== ================= =================
figure                         route_06          route_09
                               (c9800a1)         (a39f189)
============================== ================= =================
setup, slow corner (sign-off)  +0.041 ns         +0.024 ns
hold, worst (sign-off)         +0.154 ns         +0.175 ns
clock skew, sign-off's figure  0.450 ns          0.421 ns
clock skew over all sinks, own 0.600 ns          0.597 ns
insertion, clock slew (own)    2.318, 0.300 ns   2.311, 0.248 ns
end-of-life setup, hold        +0.041, +0.145 ns +0.025, +0.162 ns
trunk exceptions               8,249             1,550
static IR drop, VDD            0.28%             0.28% (3.34 mV)
power, workload, typical       441.4 mW          443.9 mW
placed cells, utilization      261,580, 62.8%    258,227, 62.6%
electrical items               19 of 19          19 of 19
hand-off views rebuilt         3 of 3            3 of 3
============================== ================= =================

The worst setup path runs from SRAM 7's read data to its capture
register. End-of-life timing read sign-off's own extraction of each corner
(build/signoff/parasitics), as in the run of c9800a1. route_06's figures
are those of its whole run (runs/route_06_release.rst). The trunk report
excerpt of this run's layout is runs/route_09_trunk_report.rst.

What the run does not settle
----------------------------

- The trunk report fails (1,550 exceptions), so the block is not complete
  against the requirements.
- ``signoff run --release`` has not run on this build; release 1.0 stays
  route_06 (commit c9800a1), whose release run passed.
- The run record runs/signoff.csv was written by this run and committed
  with this record; the record check compares it in the next run.
