Whole run of route_12 (commit a9ab4f6)
======================================

route_12 is the layout of the RTL that mends three faults of route_11's
(doc/design_review.rst, fourth review) and gives the stream side the
parameter E. The flow is route_11's, unchanged, and makes route_12 from
the new netlist.

Changes and the tests that cover them
-------------------------------------

- Check messages are held to sign and 4-bit magnitude (Quantization), so
  a written posterior stays within +-60 and the layered update is exact.
  Before, one wrong LLR among full-scale LLRs of a clean stream left
  positions 9 and 10 with all 144 bits complemented and no ``dec_fail``.
- Each reset pin reaches only its synchronizer's first stage, so assertion
  passes two stages as release does; the core's request closes the AXI
  ports two edges before the core enters reset, and flops at a port or
  read by the other domain take their reset synchronously. The false path
  from the resets to the outputs is gone from the functional constraints.
- The input and output formatters take E, so positions P = 144/E cycles
  apart decode at E = 1 and 2, with latency L = 6P + 8. The E = 3 netlist
  of this change alone is byte for byte the old one.

Each test was run on the RTL before and after its mend:

======================================= ================================== ================================
test                                    before the mend                    after
======================================= ================================== ================================
bench ``saturated`` with ``+sent``      fails: 90 output errors, positions passes, 19 positions held to the
                                        9 and 10 unflagged with 144 of 144 bits sent
                                        bits wrong
model test of the saturated stream      fails: ``[(9, 144), (10, 144)]``   passes
``make reset-edges``                    fails: 52 failures in 5 checks,    RESET EDGES PASS
                                        first ``s_axi_awready changed
                                        9.860 ns after the last edge of
                                        its clock``
``make bench-e1``, ``make bench-e2``    fail on ``ordinary_step_on_time``  pass: 155.52 Mb/s, latency 872;
(``e1_clean``, ``e1_noisy``,            ("ordinary step_go away from the   311.04 Mb/s, latency 440
``e2_clean``, ``e2_noisy``)             end of the previous step")
======================================= ================================== ================================

Before the whole run, sign-off's bench, gate-level, crossing, coverage,
mutation and timing checks ran alone on the flow's build of the new RTL
(commit ef1592a, whose flow inputs equal a9ab4f6's). Three failed, and
each was mended before this run:

- gatesim: the bench passed the parameter E to the block, which a netlist
  does not have, so it did not build. The parameter is now set only in the
  RTL builds at E = 1 and 2.
- crossings: the synchronizer entries named the second stages, which the
  pins no longer reach, and the shift-mode entry named ``axi_rst_n``,
  which reaches no flop there now that the AXI flops take their reset in
  their D logic.
- design (in a local CI run): 13 bench runs in design.json, where sign-off
  takes 12. The saturated run moved to ``make bench``'s own list.

The same CI run also caught two failure tests that no longer failed on
their planted faults (a reset pin cut on a flop whose reset is now in its
D logic, and an input budget that the new layout still met); both plant
a fault that the new design shows now.

The run
-------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=5`` from a clean clone of
commit a9ab4f6 with an empty build folder, on 2026-12-27 from 03:13 to
07:30 UTC (4 h 16 min; sign-off 3 h 42 min, slower than route_11's 2 h 14 min because the local CI run and the sign-off checks shared the cores in its first hour), with a local CI run (49 min) beside it for
its first hour. The flow made route_12 from synthesis, and its hand-off
views equal the committed ones (rebuilt, 3 of 3).

Verdict
-------

Sign-off: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (frozen,
levels, faults, record). Own checks: 8 passed, 1 failed (the trunk
report), so ``make signoff`` ends in failure (exit status 2), as it must
while the trunk report lists exceptions.

Sign-off's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  structure    7 of 7 items passed, 242 s
    PASS  antenna      1 of 1 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  rtl          6 of 6 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 3459 s
    PASS  placement    3 of 3 items passed, 5050 s
    PASS  lvs          11 of 11 items passed, 5300 s
    PASS  grid         7 of 7 items passed, 5400 s
    PASS  crossings    5 of 5 items passed, 5496 s
    PASS  power        4 of 4 items passed, 6700 s
    PASS  macros       11 of 11 items passed, 6854 s
    PASS  electrical   19 of 19 items passed, 8593 s
    PASS  parasitics   3 of 3 items passed, 8597 s
    PASS  slack        39 of 39 items passed, 8620 s
    PASS  corners      12 of 12 items passed, 8620 s
    PASS  exceptions   3 of 3 items passed, 12744 s
    PASS  clocks       16 of 16 items passed, 12746 s
    PASS  constrained  19 of 19 items passed, 12746 s
    PASS  sdc          23 of 23 items passed, 12747 s
    PASS  ir           2 of 2 items passed, 13153 s
    PASS  routing      6 of 6 items passed, 13297 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pujili_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Own steps of ``make signoff`` (their result lines)::

    === scan-shift-sim
    SCAN SHIFT PASS: 24 chains
    === reset-sim
    RESET X PASS
    === clock-tree-report
    PASS: mode func, corner slow
    PASS: mode func, corner fast
    PASS: mode shift, corner slow
    PASS: mode shift, corner fast
    === trunk-report
    FAIL: 443 trunk segment(s) are exceptions (layer 313, width 104, spacing 46)
    === trunk-report FAILED
    === eol-timing
    PASS: mode func, corner slow
    PASS: mode func, corner fast
    PASS: mode shift, corner slow
    PASS: mode shift, corner fast
    === tm2-spacing
    TopMetal2 polygons: 0, wide parts: 0
    === final-floorplan
    71 passed, 0 failed
    signoff: 8 passed, 1 failed

Figures
-------

============================= ================== ==================
figure                        route_11 (40a818e) route_12 (a9ab4f6)
============================= ================== ==================
synthesized cells (size)      189,115            177,868
setup, slow corner (sign-off) +0.067 ns          +0.099 ns
hold, worst (sign-off)        +0.107 ns          +0.168 ns
clock skew, sign-off's figure 0.501 ns           0.540 ns
port skew, sign-off's figure  0.186 ns           0.253 ns
skew over all sinks (own)     0.582 ns           0.591 ns
insertion, clock slew (own)   2.417, 0.332 ns    2.182, 0.233 ns
skew at the fast corner (own) 0.292 ns           0.295 ns
earliest sink (own, slow)     1.835 ns, SRAM 2   1.591 ns, channel
                                                 ring bank 0
end-of-life setup, hold       +0.066, +0.107 ns  +0.099, +0.167 ns
trunk exceptions              512                443
(layer, width, spacing)       347, 142, 87       313, 104, 46
static IR drop                0.27%              0.13% (1.62 mV)
power, workload, typical      453.82 mW          422.82 mW
utilization                   63.9%              60.8%
electrical items              19 of 19           19 of 19
hand-off views rebuilt        3 of 3             3 of 3
============================= ================== ==================

The netlist is 11,247 cells smaller than route_11's, mostly in the lanes
and the message ring, whose message magnitude lost a bit, so utilization
fell by 3.1 points and the clock tree is shorter (latest sink 2.182 ns
against 2.417). The skew over all sinks is set by one SRAM clock pin,
channel-ring bank 0's, 58 ps earlier than the next sink; the registers
alone spread over 0.519 ns. The margin under 0.6 ns is 9 ps.

The trunk report's summary lines of this run::

    trunk nets: 1603 (core_clk 1596, axi_clk 7)
    trunk segments: 39444, 459657.5 um
    trunk pin accesses: 7083, 16606 segments, 8540.0 um; 29 lateral run on Metal2, 153 lateral run on Metal3, 6901 reach the trunk
    trunk wires on Metal4/Metal5: 22395 segments, 450641.0 um, within the rule
    trunk exceptions: 443 segments, 476.5 um
    FAIL: 443 trunk segment(s) are exceptions (layer 313, width 104, spacing 46)

What the run does not settle
----------------------------

- The trunk report fails (443 exceptions), so the block is not complete
  against the requirements.
- ``signoff run --release`` has not run on this build, so route_12 is not
  a release.
- The run record runs/signoff.csv was written by this run and is
  committed with this record.
- E = 1 and E = 2 are checked in the bench on the RTL only; no layout is
  made at those sizes.
- Mutants 19 and 108 survive in sign-off's mutation run; the own bench's
  bound checks catch them on copies of the RTL (tb/README.rst).
