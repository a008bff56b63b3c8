Via resistance in the layout flow
=================================

After route_04e the routed ECO still reported its rounds ending near
-0.06 ns while an extraction of the same layout at sign-off's slow-corner
capacitance, read into a timing session, gave -0.43 to -0.59 ns. Both used
the same extraction rules. The difference was the cut resistance. The
platform's parasitics script sets every via to 2 ohms (Via1 to Via4) and
writes that into the technology of the database, while the technology LEF
and sign-off use 20 ohms (Cont 22, TopVia1 4, TopVia2 2.2). Timed on the
routed layout of route_04e, one session with each set of values:

============================== ========= ========
cut resistances                WNS ns    TNS ns
============================== ========= ========
platform (2 ohms)              -0.056    -0.14
technology LEF (20 ohms)       -0.588    -143.36
============================== ========= ========

Of the 0.63 ns lost on the worst path (read select to a lane), 0.57 ns was
in the data path and 0.06 ns in the clock network. The ECO had therefore
been repairing a layout 0.5 ns better than the one sign-off reads, and its
closing figures came from that same view, because an extraction without
``-for_timing`` never reaches the timer.

The flow now sources flow/layer_parasitics.tcl, which runs the platform's
script and then sets each cut layer back to the resistance that the
technology LEF gives (commit df5cff7). The placement and the clock tree
came out unchanged, since the estimates before routing read no vias. The
ECO started from -0.878 ns (TNS -314 ns) in its own view, which now equals
the extraction, and ended at -0.086 ns.

route_05 is the layout of commit 14d7271, the same flow as route_04e with
the LEF's via resistances:

========================================== ============ ============
figure                                     route_04e    route_05
========================================== ============ ============
setup WNS, probe at sign-off's capacitance -0.43 ns     -0.09 ns
setup TNS, probe                           -66.4 ns     -0.70 ns
failing endpoints, probe                   over 500     19
end-of-life setup WNS, flow's extraction   n/a          -0.097 ns
clock skew over all sinks, slow corner     0.547 ns     0.690 ns
clock skew over the registers, slow corner 0.416 ns     0.545 ns
worst clock slew at a sink, typical corner 0.142 ns     0.143 ns
========================================== ============ ============

A sign-off run of the timing checks alone on this layout (parasitics,
slack, electrical, clocks, corners) agreed with the probe:

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.10674 ns (at least 0),
           u_engine.u_message_ring.g_sram[1].u_sram.u_macro/B_DOUT[1] to
           u_engine.u_message_ring.g_sram[1].read_data_q[1]$_DFF_P_/D;
           19 of 58347 endpoints miss, by 1.062 ns in all
   figures: period_ns=6.43 setup_slack_ns=-0.10674 hold_slack_ns=0.092964

The remaining setup misses are the read data of message SRAM 1 (lead of
its read clock too small after routing) and three read select paths.

The clock figures of route_04e were read on the flow's extraction with
2 ohm vias, so they understated the skew. With the LEF's values the skew
over all sinks is 0.690 ns against the limit of 0.6 ns: the window's
gated column branches are the latest sinks (2.517 ns at the slow corner,
five buffer levels behind each gate), and the moved read select registers
(1.972 ns) and the SRAM read clocks (from 1.827 ns) the earliest. The
tree builder balances on estimates that read no vias, and the gated
branches, whose nets span the height of the fabric, lose the most to
them after routing. Moving the gates earlier would take the same time
from the lanes' write paths into the window, which have no slack to
give, so the skew stays open.

The trunk report of route_05 lists 27,055 trunk segments, of which 9,416
are off Metal4 and Metal5 or at single width. Most are pin accesses of
under 2 um on Metal2 and Metal3 at the tree's buffers.
