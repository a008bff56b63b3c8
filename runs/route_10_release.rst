Release run of route_10
=======================

``signoff run signoff/pujili_ldpc.toml --release --out
build/signoff_release -j 5`` ran on the build folder of the whole run of
route_10 (runs/route_10_signoff.rst: ``make signoff`` from a clean clone
of commit c08ea2a), from a checkout of commit 4d6b763. The commits
between the two change only records and documents, so the layout, the
netlists, the views and runs/signoff.csv that the run judged are those of
c08ea2a. The run started on 2026-12-26 at 10:44 UTC and took 2 h 43 min.
Beside it ran layout trials of a few GB each
(runs/route_11_clock_structure.rst), for 38 minutes a run of sign-off's
timing checks alone on one of those trials, and in its last 8 minutes the
synthesis and layout flow of route_11's whole run. Its largest process
held 20.8 GB. Exit status 0.

Verdict, as it came out
-----------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 61 s
           note: 22 points in constant functions, or in code that constants switch off, are not counted
   PASS  structure    7 of 7 items passed, 158 s
           note: constant outputs that are listed: 4
           note: unread inputs that are listed: 12
   PASS  equiv        6 of 6 items passed, 394 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  antenna      1 of 1 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 841 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 2310 s
           note: survivor 18 (all): rtl/ldpc_check_lane.sv:77: the value after 'posterior_d[port] = '0;' stuck at 0 in 'posterior_d[port] = read_value[port];', in the logic of u_engine.g_lane[19].u_lane.posterior_d (Yosys's $mux, pin B, bit 3 of 7)
           note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 111 (control): rtl/ldpc_posterior_window.sv:132: '!write_hold' stuck at 1 in 'write_hit && !write_hold', in the logic of u_engine.u_window.g_column[26].column_enable
   PASS  drc          3 of 3 items passed, 2351 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  crossings    5 of 5 items passed, 2367 s
           note: declared related, and left to timing where the SDC times them together: core_clk, axi_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 2480 s
   PASS  placement    3 of 3 items passed, 2595 s
   PASS  lvs          11 of 11 items passed, 3630 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  macros       11 of 11 items passed, 4432 s
   PASS  power        4 of 4 items passed, 4754 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  parasitics   3 of 3 items passed, 5414 s
   PASS  electrical   19 of 19 items passed, 5414 s
   PASS  slack        39 of 39 items passed, 5424 s
   PASS  corners      12 of 12 items passed, 5424 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  exceptions   3 of 3 items passed, 8595 s
   PASS  constrained  19 of 19 items passed, 8597 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 8597 s
   PASS  sdc          23 of 23 items passed, 8597 s
           note: the design's flow.sdc names constraints/pujili_ldpc_shift.sdc, which the main [[mode]] does not list
   PASS  ir           2 of 2 items passed, 8940 s
           note: static, with ideal supplies: VDD over its 56 pin shapes on TopMetal1; VSS over its 56 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 9761 s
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
   wire_length_um=1.9228e+07 power_mw=443.84 period_ns=6.43
   setup_slack_ns=0.026573 hold_slack_ns=0.17494 timed_endpoints=1.1956e+05
   exceptions=7 excepted_endpoints=2790 max_delays_ns=26.43 die_aspect=1.6

What it settles and what it does not
------------------------------------

- route_10 passes the release run, and its record check finds the
  committed runs/signoff.csv of commit 4d6b763 (written by the whole run
  of c08ea2a) equal to this build's figures: 18 of 18 items.
- route_10 is not made a release. Main's flow moved on to route_11 while
  this run was going (runs/route_11_clock_structure.rst), and views/ now
  hold route_11's. route_10 stays buildable from commit c08ea2a, and its
  views are those of commit 4d6b763.
- As in route_09's release run, the DRC left out the kit's extra rules
  and the density rules, and the routing check held the clock trunks to
  the LEF's spacing. The trunk report of the whole run lists 837
  exceptions.
