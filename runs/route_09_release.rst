Release run of route_09
=======================

``signoff run signoff/pujili_ldpc.toml --release --out
build/signoff_release -j 5`` ran on the build folder of the whole run of
route_09 (runs/route_09_signoff.rst: ``make signoff`` from a clean clone
of commit a39f189), from a checkout of commit 9ce9ef6. The commits between
the two change records, documents and the trunk ECO script for a case that
route_09 does not have (its rewritten DEF comes out the same), so the
layout, the netlists, the views and the committed runs/signoff.csv that
the release run judged are those of a39f189. The run started on
2026-12-26 at 01:31 UTC and took 2 h 19 min 43 s, with no other sign-off
run beside it, but with layout trials of a few GB each
(runs/route_10_trunk_reroute.rst) and, in its last 20 minutes, the CI
checks of a clean clone; its largest process held 20.5 GB. Exit status 0.

Verdict, as it came out
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  grid         7 of 7 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 702 s
   PASS  crossings    5 of 5 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 2123 s
   PASS  drc          3 of 3 items passed, 2123 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  placement    3 of 3 items passed, 2371 s
   PASS  antenna      1 of 1 items passed, 2909 s
   PASS  lvs          11 of 11 items passed, 3179 s
   PASS  electrical   19 of 19 items passed, 4170 s
   PASS  parasitics   3 of 3 items passed, 4173 s
   PASS  corners      12 of 12 items passed, 4184 s
   PASS  slack        39 of 39 items passed, 4184 s
   PASS  exceptions   3 of 3 items passed, 6821 s
   PASS  constrained  19 of 19 items passed, 6822 s
   PASS  clocks       16 of 16 items passed, 6822 s
   PASS  sdc          23 of 23 items passed, 6823 s
   PASS  macros       11 of 11 items passed, 7078 s
   PASS  power        4 of 4 items passed, 7079 s
   PASS  ir           2 of 2 items passed, 7680 s
   PASS  routing      6 of 6 items passed, 8362 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pujili_ldpc: 31 passed; not applicable: frozen, levels, faults

The figures line that the run printed::

   bench_info_mbps=466.56 bench_latency_cycles=296 synth_cells=1.8912e+05
   die_area_um2=8.8963e+06 core_area_um2=8.7663e+06 cell_area_um2=4.0566e+06
   wire_length_um=1.9232e+07 power_mw=443.85 period_ns=6.43
   setup_slack_ns=0.023738 hold_slack_ns=0.17494 timed_endpoints=1.1956e+05
   exceptions=7 excepted_endpoints=2790 max_delays_ns=26.43 die_aspect=1.6

What it settles and what it does not
------------------------------------

- The release run passes, and its record check finds the committed
  runs/signoff.csv (written by the whole run of a39f189) equal to this
  build's figures: 18 of 18 items. The figures equal those of the whole
  run (setup +0.024 ns, hold +0.175 ns, 443.85 mW).
- As its notes say, its DRC left out the kit's extra rules and the density
  rules for a release of over 10,000 cells, and its routing check held the
  nets with a non-default rule (the clock trunks) to the LEF's spacing, not
  to their double spacing. The trunks' own rule is the project's trunk
  report, which fails on route_09 (1,550 exceptions,
  runs/route_09_trunk_report.rst).
- The project's own checks were not run again by the release run; those of
  the whole run stand (8 passed, the trunk report failed).

route_09 therefore becomes release 1.1, in place of release 1.0
(route_06, commit c9800a1, 8,249 trunk exceptions).
