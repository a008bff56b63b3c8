Clock tree and routed ECO after the first whole run
===================================================

The whole run route_03 left three timing items: setup at the slow corner
(-0.445 ns, read select registers to the lanes), the clock skew over all
sinks (0.698 ns against 0.6) and, as a probe of the same layout at the
typical corner showed, the clock slew at register pins, which sign-off
holds to 150 ps there:

::

   == core_clk, func, typ
   sink         0.239  u_engine.u_sequencer.read_select_q[116]$_DFF_PN0_/CLK
   core_clk     28630     0.959     1.502   0.543     0.246     13523     39004

The tree had 2,043 buffers of size 1 and 1,932 of size 2, many of them
at the leaves with eight registers to drive. The worst setup path also
showed why the read stage missed: its launch register sat on a late
branch of the tree (2.48 ns against 1.81 ns at the capture register at
the slow corner), a skew of 0.67 ns against the path.

Every layout below starts from the placement of route_03 (same netlist,
outline and settings) and was run to GDS. Setup is given two ways: the
flow's own figure, and a probe that extracts the final layout with the
kit's rules at 1.12 times the capacitance, as sign-off extracts its slow
corner, and times it with the functional constraints. The skew is the
project's clock tree report on the flow's extraction at the slow corner,
over all sinks with the SRAM clock pins.

========= ============================================== ======= ======== ========= ======= ========
run       change                                         typ     skew ns  regs only probe   probe
                                                         slew ns          skew ns   WNS ns  TNS ns
========= ============================================== ======= ======== ========= ======= ========
route_03  stock cell choice, skew 0.2, slew 0.3          0.239   0.698    0.493     n/a     n/a
route_04a buffers of size 4 and up, skew 0.15, slew 0.16 0.100   0.604    0.415     n/a     n/a
route_04b as a, skew 0.1, slew 0.14                      0.090   0.605    0.325     -0.55   -141.2
route_04c as b, SRAM taps by timing, ECO on max-C rules  0.140   0.531    0.338     -0.54   -103.7
route_04e as c, read select leaves up a level            n/a     0.547    0.416     -0.43   -66.4
route_04f as c, latency requests on read select pins     n/a     0.410    0.383     -0.49   -73.9
route_04g as e, read select leaves behind own buffers    0.143   0.861    0.767     -0.74   -138.7
route_04h as e, ECO setup margin 0.45 in place of 0.1    0.142   0.542    0.414     -0.59   -143.4
========= ============================================== ======= ======== ========= ======= ========

The typical-corner slew is the worst at a register or SRAM clock pin
(in route_04c and route_04h an SRAM read clock pin). Buffer inputs
behind the clock gates reach 0.17 ns there, which no limit reads.

Kept (commit efa96b7, with the tool settings of e82ba6f):

- Clock tree cells of size 4 and up, with the tree aimed at 0.1 ns of
  skew and 0.14 ns of slew at the slow corner.
- Each SRAM read clock tapped at the least early of its leaf, the net
  one level up, or its own buffer two levels up, whichever first gives a
  lead of 0.15 ns over the registers that capture its data (11 one level
  up, 4 through a buffer). The fixed two-level tap had left some macros
  0.4 ns early and one 0.2 ns late.
- Read select leaf buffers moved to the net two levels up where that
  net has room (6 of 18), toward a lead of 0.1 ns over the median lane
  register.
- The routed ECO extracts every net with the rules at 1.12 times the
  capacitance, in place of a 1.29 wire delay derate.

Rejected: latency requests on the read select pins (route_04f) made the
whole tree about 0.2 ns later and lost more on variation than the read
stage gained; buffers of their own for the read select leaves, fed from
nets three or four levels up (route_04g), came out late after routing;
a larger ECO margin (route_04h) made the probe worse.

The routed ECO reported its rounds ending near -0.06 to -0.09 ns on the
same rules with which the probe read -0.43 to -0.59 ns. The cause, the
platform's via resistance, is in runs/route_05_via_resistance.rst. The ECO therefore stops repairing paths that the
probe, and so far sign-off, find short. The read stage still misses by
about 0.43 ns, the lane write stage into the window by 0.17 ns and the
Q line by 0.13 ns on the probe of route_04e.
