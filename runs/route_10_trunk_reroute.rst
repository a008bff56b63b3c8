Clock trunk ECO with rerouting rounds (route_10)
================================================

The fifth attempt at the trunk exceptions. route_09's trunk ECO
(runs/route_09_trunk_eco.rst) left 1,550 exception segments, most of them
places where a stack or a wider trunk piece would have come within the
trunk spacing (0.42 um) of another net. This attempt moves those other
nets: the ECO script names them, and the router takes them up and routes
them again with the trunks held. It also looked for causes that the
earlier attempts had not seen.

Every run below started from route_09's filled layout (the database of
step 5_3 of the whole run of a39f189) and ran the routed ECO (step 5_4)
and the trunk ECO (step 5_5) of the commit named, then the final steps.
Figures: the trunk report (``make trunk-report``) and the clock tree
report (``make clock-tree-report``, slow corner, functional mode, on the
flow's SPEF) of each run's final DEF, and the flow's own final timing
report.

The step
--------

Step ``5_5_trunks`` (``mk/flow.mk``) now runs ``TRUNK_REROUTE_ROUNDS``
rounds (2 by default from this record's commit) before its last rewrite.
In a round, ``scripts/trunk_fix.py --rip`` rewrites the trunks as if every
other signal net in the way of a stack or a wider piece were gone, and
names those nets, together with any other signal net within 0.42 um of a
double-width trunk wire; the router then takes up their wires and routes
them again without timing, with every trunk net held (``dont_touch``, on
Metal4 and Metal5, the flow's signal layers) and the fill cells placed
back (``tools/trunk_reroute.tcl``). Shapes of special nets, cell pins,
obstructions and other trunks still stop a change. The round fails on any
rule violation or wiring fault, and on any change of the cells other than
fill and antenna diodes. After the rounds the plain script widens what the
router left, and the read-back of route_09's ECO (the router's rule and
wiring checks) decides as before.

The script also stacks pin accesses that run along Metal2 from the pin's
via to the vias up to Metal4, takes in lateral runs up to 3 um (1 um
before), and lists each change that it leaves with the place and what
stopped it.

Trials
------

================================ ============ ======== ======== ========= ======== ======== ========
run                              exceptions   by layer by width by        lateral  skew,    flow
                                                                spacing   runs M2, all      setup
                                                                          M3       sinks ns WNS ns
================================ ============ ======== ======== ========= ======== ======== ========
route_09 (whole run of a39f189)  1,550        1,242    286      132       103, 558 0.597    +0.04
one round by hand on route_09    927          693      222      74        106, 262 -        -
two rounds                       881          646      224      67        -        0.596    +0.04
as above, trunks held to the     647          481      145      70        38, 234  0.601    +0.04
flow's layers, Metal2 stacks,
capture leaves with the rule
(READ_CAPTURE_TAP=leaf)
leaf, capture buffer             634          458      146      86        32, 228  0.629    +0.04
at its registers' middle
two rounds, Metal2 stacks,       858          602      231      87        102, 227 0.595    +0.03
plain capture leaves
route_10: as above, with the     837           584      228      89        94, 226  0.595    +0.04
Metal2 stacks' gap check
================================ ============ ======== ======== ========= ======== ======== ========

Two more trials stopped at the routed ECO, whose read data slack ruled
them out: the leaf with its driver one size larger (read data of SRAM 6
and 7 missed by 0.013 and 0.009 ns, worst slack -0.003 ns after repair),
and a feed buffer of its own from the net above the leaf
(READ_CAPTURE_TAP=feed; worst read data slack 0.016 ns). A capture delay
cell of sg13g2_buf_16 with the rule on the leaf made SRAM 6's capture
registers later still (skew 0.620 ns), and the rule on the leaf with the
leaf trim's window at 0.05 ns (``SKEW_TRIM_WINDOW``) left them the latest
sinks at 2.318 ns (skew 0.605 ns), since the trim keeps the leaves of
registers that capture SRAM read data.

In the first round of route_10 the script stacked 659 pin accesses and
widened 1,888 tapers, and the router routed 457 nets again (232 of them
clock leaf nets) with no violation; the second round took 10 nets, the
last rewrite widened 1 taper. The read-back found 0 rule violations and 0
wiring faults. The routed ECO of route_10 is route_09's, byte for byte
(step 5_4 database), so the setup and hold figures of the flow are
route_09's; the nets routed again change the final extraction slightly.

Found on the way
----------------

- Capture leaves without the trunk rule. The routed ECO delays the
  registers that capture SRAM 6 and 7's read data by a buffer on their
  leaf net (runs/route_07_trunk_attempts.rst). From then on that leaf
  drives a buffer of the tree and is a clock trunk, but it kept the default
  rule, so the router drew it at single width on every layer: 16 leaf
  nets, about 230 of route_09's exceptions. With the rule (trial "leaf")
  the exceptions fall to 647, but the capture registers then arrive 2 to 3
  ps later and become the latest sinks: skew 0.601 ns, over the limit.
  Neither a larger delay cell, nor a larger leaf driver (which costs the
  read data its slack), nor the delay cell at the middle of its registers
  (skew 0.629 ns: a window register moved) mended it. It stays at
  ``plain`` (``READ_CAPTURE_TAP`` in flow/config.mk) and is the largest
  single cause left.
- Trunks on TopMetal1. The first rounds let the router move held trunks
  to TopMetal1 (5 segments), since a session read from DEF has no routing
  layers set; the round now sets the flow's layers and holds the trunks to
  Metal4 and Metal5.
- The router moves held trunks a little all the same: 21 trunk nets
  changed in the first round by hand, which the last rewrite then widens
  again where it can.

What is left in route_10
------------------------

From the script's list of the changes it left in the second round (rip
mode, where only shapes other than signal nets stop a change):

- Pin accesses with a lateral run (226 on Metal3, 94 on Metal2): about
  110 where the Metal4 landing or piece would come too near another trunk
  net, about 40 where it would leave a narrow gap in the net's own metal,
  and the runs of the capture leaves above, which join register pins along
  Metal2 at single width.
- Tapers: 112 too near the power grid on Metal5, 93 that would leave a
  narrow gap in their own net.
- Spacing: the report's 89 segments; the script finds 23 places where a
  double-width trunk wire lies within 0.42 um of a shape of the power grid,
  a pin or another trunk.

The class stays open in signoff/pending with route_10's figure, as five
attempts have missed zero. The next step that the trials point to is
giving the capture leaves the rule without the skew cost. In route_10's
trial the earliest sink, SRAM 0's read clock pin (1.715 ns), stands 65 ps
ahead of the next clock pin of any SRAM (1.780 ns, channel bank 2's), and
the earliest register is at 1.872 ns: the routed ECO's one step for that
port, its read clock driver from sg13g2_buf_4 to sg13g2_buf_8, moved the
pin 37 ps earlier (lead 0.301 to 0.338 ns) for read data slack of 0.022 to
0.064 ns, where 0.05 ns was the aim. A finer step there would give the
rule on the capture leaves the 2 to 3 ps that it costs.

Reproduction: ``make final`` from a clean checkout of the commit that set
``TRUNK_REROUTE_ROUNDS ?= 2``, then ``make trunk-report
clock-tree-report``; a trial gives ``READ_CAPTURE_TAP``,
``READ_CAPTURE_BUFFER`` or ``TRUNK_REROUTE_ROUNDS`` on make's command line
with a ``FLOW_OUT`` of its own.
