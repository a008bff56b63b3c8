Skew at the late end of the routed tree (route_08 trials)
=========================================================

The third trunk attempt (runs/route_07_trunk_attempts.rst) failed only on
the clock skew over all sinks, 0.610 to 0.615 ns against the limit of
0.6 ns, and the released layout route_06 meets that limit with no margin
(0.600 ns). These trials look for margin at the late end of the tree,
after routing, and were not put into the released layout.

Where the late end lies
-----------------------

A session on route_06's final layout (the whole run of c9800a1, slow
corner, the flow's SPEF, derates off as in the clock tree report) listed
every register and macro clock pin by arrival. The 40 latest sinks lie
between 2.295 and 2.318 ns, and 30 of them are registers of the window's
column 4 behind one gate copy (region 3). Their clock passes the gate at
1.462 ns and then four buffers: a sg13g2_buf_16 (1.668 ns), a
sg13g2_buf_4 with a single load (1.866 ns), a sg13g2_buf_8 (2.048 ns) and
a sg13g2_buf_4 leaf with eight registers (2.313 ns), which alone takes
0.265 ns. The next latest are column 21, column 9 and one capture register
of SRAM 6 (2.306 ns, behind its capture delay). The earliest sinks are the
SRAM read clocks, SRAM 0 first at 1.718 ns, then SRAM 9 at 1.750 ns.

The trial step
--------------

After the routed ECO's read clock rounds, the leaf driver of every
register within a window of the latest register takes the next larger
buffer (sg13g2_buf_4 to sg13g2_buf_8, sg13g2_buf_8 to sg13g2_buf_16),
and the change is routed and extracted at once, in up to two rounds.
Leaves that clock SRAM capture registers, the SRAM read taps and the
capture delays keep their size, since their delay is set on purpose. The
step is ``trim_latest_leaves`` in flow/read_clock_eco.tcl, called from
the ECO only when ``SKEW_TRIM_WINDOW`` is given (ns, as a flow setting);
without it the ECO and route_06's final DEF are as before.

Figures
-------

Own clock tree report, slow corner, on each run's final DEF and the
flow's SPEF; setup and hold are the flow ECO's last figures.

======================== ======== ====== ========== ========= ======== ======== ========
run                      window   leaves skew, all  latest    setup    hold     trunk
                         ns       larger sinks, ns  sink ns   WNS ns   WNS ns   except-
                                                                                ions
======================== ======== ====== ========== ========= ======== ======== ========
route_06                 (none)   0      0.600      2.318     +0.06    +0.20    8,249
route_08a: route_06 +    0.03     8, 16  0.593      2.310     +0.05    +0.18    n/r
route_07d                (none)   0      0.610      2.322     +0.03    +0.20    2,994
route_08b: route_07d +   0.03     13, 6  0.597      2.311     +0.03    +0.20    3,038
route_08c: route_07d +   0.06     99, 13 0.610      2.325     +0.04    +0.20    n/r
======================== ======== ====== ========== ========= ======== ======== ========

"Leaves larger" counts the drivers changed in the first and second round.
In route_08a the latest sink is then the SRAM 6 capture register that
keeps its leaf; in route_08b it is a register of column 9. The worst read
data slack stayed at 0.054 ns (route_08a) and 0.034 ns (route_08b).

Diagnosis
---------

A narrow window helps: route_08b meets the skew limit with the trunks
held to Metal4 and Metal5 and 63% fewer trunk exceptions than route_06.
A wide one does not: in route_08c the 99 larger leaves loaded their
parent buffers, and the branches behind those parents (column 3) became
the latest, so the skew returned to 0.610 ns. The margins of route_08b
are thin: 3 ps of skew, and setup +0.03 ns in the flow, which sign-off
read as +0.024 ns (below).

Sign-off timing of route_08b
----------------------------

``signoff run --only slack,electrical,clocks`` ran on route_08b's final
DEF (a checkout of commit 1e827e4 whose build folder held that layout and
the netlist of the whole run of c9800a1). Its slack and electrical checks
passed: setup +0.024 ns at the slow corner (route_06: +0.041 ns from the
same report of its whole run), hold +0.175 ns at the fast corner,
19 of 19 electrical items. Its clocks check had not ended after 70 minutes, when it was stopped.

``signoff run signoff/pujili_ldpc.toml --only clocks`` then ran alone on a
checkout of commit 58744d0 whose build folder held route_08b's final DEF
and the synthesis netlist of the whole run of c9800a1: clocks passed, 16
of 16 items, in 76 minutes; sign-off's clock skew figure is 0.422 ns
(route_06: 0.450 ns in its whole run) and its port skew 0.149 ns. The
project's own figure over all sinks stays 0.597 ns (above), which is the
one held to the limit of 0.6 ns.

Outcome
-------

Not kept: none of these layouts has had a whole run, and the release
stays route_06. The next layout to try with a whole run is route_07d with
the trim window of 0.03 ns (route_08b), after a step that gives the
column branches a margin of their own, such as resizing the single-load
buffers behind the gate copies rather than the leaves.

Reproduction: the flow of the commit that adds this record, from route_06's
clock tree database (route_08a) or from route_07d's routed database
(route_08b, route_08c), with ``SKEW_TRIM_WINDOW`` among the flow settings
on make's command line, as tools/README.rst shows for the trunk hooks.

Later: route_08b with the clock trunk ECO became route_09, the layout of
the flow's defaults from commit 457ab14 on, and had a whole run
(runs/route_09_trunk_eco.rst, runs/route_09_signoff.rst).
