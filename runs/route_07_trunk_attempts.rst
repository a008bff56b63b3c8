Clock trunks, third attempt (route_07)
======================================

The trunk report (``make trunk-report``) of the released layout route_06
still lists exceptions, and the trunk trial on route_06
(runs/route_06_trunk_trial.rst) halved them but broke the clock skew
limit. This record covers the third attempt: the trial's routing again,
the cause of its skew found and removed, the trunks routed without
timing, and the capture delay cell varied. Each run started from
route_06's clock tree database (the same netlist, placement and tree; the
clock tree step's database of a clean build of c9800a1) and ran global
routing, detailed routing and the routed ECO again with the layout flow
of the commit named below. Figures were read on each run's final DEF and
the flow's SPEF, with the project's own clock tree report and the trunk
report of commit c967fb5, which judges width on the drawn metal (a
taper piece lying wholly inside the net's double-width wire and its via
pads is part of that wire).

Figures
-------

========================== ======== ========= ========= ======== ========= ========== ======== ========
run                        trunk    by layer  by width  by       pin       skew, all  setup    hold
                           except-                      spacing  accesses  sinks, ns  WNS ns   WNS ns
                           ions                                  with a    (own, slow (flow    (flow
                                                                 lateral   corner)    ECO)     ECO)
                                                                 run
========================== ======== ========= ========= ======== ========= ========== ======== ========
route_06 (released)        8,249    7,211     1,025     175      3,015     0.600      +0.06    +0.20
route_06 trunk trial       3,219    2,031     1,164     145      1,076     0.741      +0.05    +0.19
route_07a capture rule     3,160    1,983     1,155     143      1,047     0.614      +0.06    +0.20
route_07b no timing        3,050    1,867     1,163     132        986     0.613      +0.04    +0.20
route_07c capture buf_16   3,054    1,872     1,180     117        987     0.615      +0.04    +0.20
route_07d capture buf_8    2,994    1,821     1,153     135        958     0.610      +0.03    +0.20
========================== ======== ========= ========= ======== ========= ========== ======== ========

All runs: 0 violations after detailed routing, every read port's data met
in the flow (worst 0.034 to 0.057 ns). Global routing with the trunks held
to Metal4 and Metal5 (every run here) reported 8,967 tracks of overflow,
against 8,480 for route_06. The trunk
trial's count here (3,219) is lower than in its own record (4,378)
because of the reworked width rule.

Trial again: why the skew grew
------------------------------

The trial's latest sink was a capture register of SRAM 6's read data,
``u_engine.u_message_ring.g_sram[6].read_data_q[16]``, at 2.452 ns, 0.13
ns after every other register. The routed ECO's read clock check had
delayed those capture registers twice: once for a miss of -0.084 ns,
and again in its fourth round for a slack of 0.048 ns, 2 ps short of its
aim of 0.05 ns. route_06 had needed only the first delay. The check now
delays a port's capture registers only for a port that misses setup, and
only once (commit 78402bf); route_06's layout comes out identical under
the new rule.

route_07a: the trial's routing with that rule
---------------------------------------------

The skew fell from 0.741 to 0.614 ns. The latest sink is still one of
SRAM 6's capture registers (2.328 ns, one buffer later), the earliest
SRAM 0's read clock pin (1.714 ns). In the released layout the same two
ends stood 0.600 ns apart.

route_07b: trunks routed without timing
---------------------------------------

The router's ``-no_timing`` keeps the nets that it routes first to their
global routes' layers and clear of their neighbours; with timing it
chooses their layers and spacing by slack. Exceptions fell by 110, the
lateral runs at pin accesses by 61, and setup by 0.02 ns (the signal nets
are routed without timing too). The skew stayed at 0.613 ns.

A routed repair of the clock tree (the router's own tree repair, limit
0.55 ns, judged by worst slack) was tried in the ECO of route_07a: its
only round raised the tree's skew from 0.637 to 0.741 ns (its own
derated figure) and was taken back, so it changed nothing.

route_07c and route_07d: the capture delay cell
-----------------------------------------------

A larger cell for the capture delay moves SRAM 6's capture registers by
less. With sg13g2_buf_16 or sg13g2_buf_8 in place of sg13g2_buf_4 they
are no longer the latest sinks; the latest is then a register of the
window's column 4 (2.322 to 2.327 ns) behind its gate copy, and the
earliest is still SRAM 0's read clock (1.712 ns). Skew 0.610 to 0.615 ns.

Diagnosis
---------

The skew limit is met in route_06 with no margin (0.600 ns), between the
window's gated column branches and SRAM 0's read clock, which leads its
capture registers by 0.338 ns because the macro's clock-to-output takes
5.93 ns of the 6.43 ns period. Routing the trunks on Metal4 and Metal5
first moves both ends by 5 to 10 ps, which is enough to break the limit.
No attempt moved either end back.

The exceptions that remain are of two kinds, both made by the router's
detailed routing, which has no setting for them:

- Lateral runs of one track on Metal3 (and a few on Metal2) at a pin
  access, where the trunk's Metal4 track lies next to the pin's rather
  than above it. A jog of 0.48 um with its two via pads is 0.68 to 0.77
  um long, over the landing length of 0.72 um.
- Tapers: where a trunk passes a pin access, the router narrows the
  trunk to the default width for 0.5 to 2.5 um around the access, and
  these pieces lie outside any double-width wire.

Outcome
-------

Three attempts (the flow's clock layer range in route_05 and route_06,
the trunk trial, and this one) missed zero exceptions. The class stays in
signoff/pending with route_06's figure (8,249, the layout that is handed
over) and the best attempt's (2,994, route_07d, not kept because its skew
of 0.610 ns is over the limit). The hooks stay in tools/ and out of the
flow's settings, and the capture delay cell can be named for a trial
(``READ_CAPTURE_BUFFER``). A next attempt needs skew margin first: the
SRAM read clocks and their capture registers fed from one branch, so
that the read lead no longer sets the earliest sink of the whole tree.

Reproduction: the flow of commit 93fcbd7 from route_06's clock tree
database, with ``TRUNK_LAYERS_TCL`` and ``PRE_DETAIL_ROUTE_TCL`` set to
tools/trunk_layers.tcl and tools/trunk_first.tcl as tools/README.rst
shows (route_07a without ``-no_timing``), and ``READ_CAPTURE_BUFFER`` for
route_07c and route_07d; then ``make clock-tree-report trunk-report``
with the same ``FLOW_OUT``.

Later: from commit 87987c6 on the trunk hooks are in the router's flow
settings, with the leaf trim of runs/route_08_skew_trim.rst that meets the
skew limit, and a fourth attempt edits the routed trunks
(runs/route_09_trunk_eco.rst).
