Whole sign-off run of the reworked clock tree
=============================================

``make signoff`` ran from a clean checkout of commit d404b16 (the layout of
route_04e in runs/route_04_clock_tree.rst): synthesis, the flow to GDS, the
sign-off run at 4 jobs, then the own checks. The sign-off run took 2 h 43
min and ended:

::

   SIGNOFF FAIL pujili_ldpc (not signed off): 27 passed; failed: electrical,
   record; open: slack; not applicable: frozen, rebuilt, levels, faults

=========== ============================================================ ======
check       result                                                       status
=========== ============================================================ ======
lock        2 of 2                                                       pass
design      14 of 14                                                     pass
size        2 of 2 (189,115 cells)                                       pass
structure   7 of 7, constant and unread AXI bits listed                  pass
bench       16 of 16                                                     pass
coverage    3 of 3                                                       pass
equiv       6 of 6, scan_en at 0                                         pass
placement   3 of 3                                                       pass
gatesim     24 of 24                                                     pass
rtl         6 of 6, scan_en at 0                                         pass
grid        7 of 7                                                       pass
lvs         11 of 11                                                     pass
mutants     2 of 2; survivors 18, 111 and 112                            pass
antenna     1 of 1                                                       pass
drc         3 of 3, main rules (extra rules left out, as at a release)   pass
crossings   5 of 5                                                       pass
macros      11 of 11                                                     pass
power       4 of 4, 440.8 mW                                             pass
electrical  17 of 19: 6 pins over the 0.9 ns slew limit at the slow      fail
            corner (worst 1.013 ns, a repair buffer in the window)
parasitics  3 of 3                                                       pass
slack       setup -0.448 ns (func, slow), 466 endpoints, TNS -57.1 ns,   open
            read select to lanes; hold worst +0.060 ns
corners     12 of 12                                                     pass
exceptions  3 of 3                                                       pass
constrained 19 of 19                                                     pass
clocks      16 of 16 (typical-corner clock slew at registers met)        pass
sdc         23 of 23                                                     pass
ir          2 of 2, 0.14% static drop                                    pass
routing     6 of 6                                                       pass
goals       2 of 2 (latency 296 cycles)                                  pass
record      runs/signoff.csv has no row for the block                    error
=========== ============================================================ ======

Sign-off's clock check passes. On the route_03 tree our probe had read
0.239 ns of typical-corner slew at register clock pins, against its limit
of 150 ps. Setup stayed
where route_03 left it (-0.448 against -0.445 ns), as the probe had
predicted (-0.43 ns), because the ECO of this commit still read the
platform's 2 ohm vias. The six slew misses come from the same cause: the
ECO held slew to 0.75 ns in its own view. Both are mended in route_05
(runs/route_05_via_resistance.rst), whose sign-off timing run reads setup
-0.107 ns and passes the electrical check.

The record check is new in this version of the command and wants
runs/signoff.csv, written by a run with ``--record``. No run has recorded
yet, and the figures of this run no longer describe the layout on main,
so the file waits for the next whole run.

Own checks
----------

==================== ============================================ ========
check       result                                                       status
==================== ============================================ ========
scan shift           24 chains, 28,758 flops, pattern returned    pass
reset simulation     no control output unknown after reset        pass
clock tree           slow: insertion 2.325, skew 0.547 (all       pass
                     sinks), slew 0.246 ns; fast: skew 0.221 ns
trunk report         26,446 segments, 8,230 off Metal4 and Metal5 report
                     or at single width
end-of-life timing   func, slow: 16 setup misses, WNS -0.069 ns   fail
TopMetal2 spacing    no TM2.bR violation (nothing is drawn there) pass
final floorplan      71 of 71 (3772.8 x 2358 um, 1.600:1, 63.2%)  pass
==================== ============================================ ========

The clock tree and end-of-life figures were read on the flow's own
extraction, which still had the platform's 2 ohm vias at this commit. With
the LEF's via resistance (route_05) the skew over all sinks is 0.690 ns,
over the limit, and end-of-life setup -0.097 ns.

``make signoff`` ended with 6 of its 8 steps passed (the sign-off run and
the end-of-life timing failed). Before the TopMetal2 check, make found
the flow's first step out of date and ran it again, though no input file
had changed, and the GDS was written again from the unchanged later
steps. The cause is not found yet.
