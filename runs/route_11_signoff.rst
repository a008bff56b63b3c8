Whole run of route_11 (commit 40a818e)
======================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` from a clean clone of
commit 40a818e with an empty build folder, on 2026-12-26 from 13:18 to
15:55 UTC (2 h 36 min; largest process 19.7 GB), with no other
sign-off run beside it after its first 8 minutes (the release run of
route_10 ended then, runs/route_10_release.rst); the CI checks of a clean
clone ran beside it for 32 minutes. The flow made route_11
(runs/route_11_clock_structure.rst) from synthesis, and its final DEF is
byte for byte the one of trial G.

Verdict
-------

Sign-off: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (frozen,
levels, faults, record). Own checks: 8 passed, 1 failed (the trunk
report), so ``make signoff`` ends in failure (exit status 2), as it must
while the trunk report lists exceptions.

Sign-off's check lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  placement    3 of 3 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  antenna      1 of 1 items passed, 530 s
    PASS  rtl          6 of 6 items passed, 813 s
    PASS  grid         7 of 7 items passed, 919 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  drc          3 of 3 items passed, 2242 s
    PASS  mutants      2 of 2 items passed, 2359 s
    PASS  crossings    5 of 5 items passed, 3184 s
    PASS  lvs          11 of 11 items passed, 3437 s
    PASS  power        4 of 4 items passed, 3846 s
    PASS  macros       11 of 11 items passed, 4558 s
    PASS  parasitics   3 of 3 items passed, 4897 s
    PASS  electrical   19 of 19 items passed, 4898 s
    PASS  slack        39 of 39 items passed, 4908 s
    PASS  corners      12 of 12 items passed, 4909 s
    PASS  ir           2 of 2 items passed, 5134 s
    PASS  exceptions   3 of 3 items passed, 7597 s
    PASS  constrained  19 of 19 items passed, 7597 s
    PASS  clocks       16 of 16 items passed, 7598 s
    PASS  sdc          23 of 23 items passed, 7598 s
    PASS  routing      6 of 6 items passed, 8027 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pujili_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Own steps of ``make signoff``: the hand-off, the sign-off run, the scan
shift and reset simulations, the clock tree report, end-of-life timing,
TopMetal2 spacing and the final floorplan passed; the trunk report failed. The run's last line::

    signoff: 8 passed, 1 failed

Figures
-------

============================= ================== ==================
figure                        route_10 (c08ea2a) route_11 (40a818e)
============================= ================== ==================
setup, slow corner (sign-off) +0.027 ns          +0.067 ns
hold, worst (sign-off)        +0.175 ns          +0.107 ns
clock skew, sign-off's figure 0.423 ns           0.501 ns
port skew, sign-off's figure  0.147 ns           0.186 ns
skew over all sinks (own)     0.590 ns *         0.582 ns
insertion, clock slew (own)   2.355, 0.284 ns *  2.417, 0.332 ns
skew at the fast corner (own) 0.241 ns *         0.292 ns
earliest sink (own, slow)     1.765 ns, SRAM 0   1.835 ns, SRAM 2
end-of-life setup, hold       +0.027, +0.162 ns  +0.066, +0.107 ns
trunk exceptions              837                512
(layer, width, spacing)       584, 228, 89       347, 142, 87
exception length              2,922.6 um         491.5 um
lateral runs (Metal2, Metal3) 94, 226            25, 166
static IR drop, VDD           0.28% (3.34 mV)    0.27% (3.19 mV)
power, workload, typical      443.84 mW          453.82 mW
placed cells, utilization     258,227, 62.6%     267,730, 63.9%
electrical items              19 of 19           19 of 19
hand-off views rebuilt        3 of 3             3 of 3
============================= ================== ==================

(*) route_10's own clock figures as read on sign-off's extraction of its
whole run (runs/route_10_diagnosis.rst); its record gave the flow's
(0.595 ns). The skew over all sinks falls by 8 ps, where the flow's
extraction promised 31 ps (0.564 ns in trial G): on sign-off's extraction
the window's gated branches come later (2.417 ns) and the SRAM pins no
longer set the earliest sink by far (1.835 ns, against the read select
registers' 1.933 ns). The margin under 0.6 ns is 18 ps, short of the
30 ps aimed at. Hold at the fast corner fell from +0.175 to +0.107 ns,
power rose by 10 mW and the placed cells by 9,503; this record does not
take those changes apart.

The map of route_11's exceptions (runs/route_11_trunk_map.png, ``make
trunk-map`` on this build): 190 next to a signal net, 157 next to another
trunk's wire, 80 next to the grid's Metal5, 62 next to a clock leaf, 23
with nothing within 1 um.

.. image:: route_11_trunk_map.png
   :width: 700

The clock tree report and end-of-life timing read sign-off's own
extraction of each corner (``parasitics: .../signoff/parasitics/...
(sign-off's extraction, newer than the layout)``). The trunk report's
summary lines of this run::

    trunk nets: 1577 (core_clk 1570, axi_clk 7)
    trunk segments: 44736, 571612.3 um
    trunk pin accesses: 7264, 16897 segments, 8712.1 um; 25 lateral run on Metal2, 166 lateral run on Metal3, 7073 reach the trunk
    trunk wires on Metal4/Metal5: 27327 segments, 562408.7 um, within the rule
    trunk exceptions: 512 segments, 491.5 um
    FAIL: 512 trunk segment(s) are exceptions (layer 347, width 142, spacing 87)

What the run does not settle
----------------------------

- The trunk report fails (512 exceptions), so the block is not
  complete against the requirements.
- ``signoff run --release`` has not run on this build, so route_11 is not
  a release yet. The build is kept for that run.
- The run record runs/signoff.csv was written by this run and is committed
  with this record; the record check compares it in the release run.
- Mutants 18 and 111 survive in sign-off's mutation run, as before; the
  own bench's bound checks catch them on copies of the RTL
  (tb/README.rst).
