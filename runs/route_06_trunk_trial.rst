Clock trunks routed first (trial on route_06)
=============================================

The trunk report of route_06 lists 8,930 exceptions among 37,982 trunk
segments. By their first fault, 7,211 are wires on Metal2 (1,810) and
Metal3 (5,401), about 17 mm in all, 1,706 are Metal4 and Metal5 pieces
at single width, and 13 are only too close to another net (175 segments
in all are closer than twice the minimum spacing). Of the 7,252
pin accesses, 3,015 begin with a lateral run on Metal2 or Metal3 before
they climb to the trunk.

Two causes were found. The router's clock layer range covers only clock
nets that reach no register or macro clock pin, so a trunk that also
drives a register or an SRAM read clock (after the early taps) is routed
as a signal net, on any layer. And the trunks are routed together with
the signal nets, which by then hold the Metal4 tracks over many tree
cells, so the trunk runs along Metal2 or Metal3 to the next free track.

The trial holds every trunk net to Metal4 and Metal5 in global routing
(the router's per-net layer setting) and routes the trunks first in
detailed routing. Both are in tools/trunk_layers.tcl and
tools/trunk_first.tcl, called from the global routing hook and as the
detailed routing hook. The trial ran on build/flow_x with the same
netlist and flow as route_06 otherwise, and its figures were read on its
final DEF; its GDS step failed on the settings given on make's command
line, as such settings did before, and was not repeated.

================================== ============ ===================
figure                             route_06     trial
================================== ============ ===================
trunk segments                     37,982       40,093
exceptions, all                    8,930        4,378
exceptions, layer (Metal2/Metal3)  7,211        2,114
exceptions, width                  1,706        2,245
pin accesses with a lateral run    3,015        1,086
router violations                  0            0
flow ECO, setup / hold WNS         +0.06/+0.20  +0.06/+0.20 ns
clock skew over all sinks          0.600 ns     0.738 ns
================================== ============ ===================

The trunks moved up as intended, but the skew over all sinks grew from
0.600 to 0.738 ns, over the limit of 0.6 ns, so the trial is not in the
layout flow. The width exceptions are mostly Metal4 pieces 0.2 um wide
and about 0.5 um long where a trunk changes layer or meets a via stack,
which the trunk report counts apart from pin accesses. The next step is
to let the read clock check and the tree see the trunks' new lengths
before the skew is judged, and to find out whether those short pieces
are landing shapes in the sense of the specification.
