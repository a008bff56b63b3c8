Where route_10's trunk exceptions and skew come from
====================================================

Before the clock structure was changed, we took route_10 apart on the
build of its whole run (commit c08ea2a, runs/route_10_signoff.rst):
``make trunk-map`` (scripts/trunk_map.py) on its trunk report and final
DEF, and ``make clock-tree-report`` at both modes and corners, which now
reads sign-off's extraction of each corner (``parasitics:
.../signoff/parasitics/slow_1p08V_125C.spef (sign-off's extraction, newer
than the layout)``). The read data paths of the 15 SRAMs were printed in
a timing session of our own on the same DEF and SPEF (``report_checks
-through`` each macro's read data pins, with the full clock paths). No
layout was changed for this record.

Trunk exceptions
----------------

The map (runs/route_10_trunk_map.png, written by ``make trunk-map``) marks
each of the 837 exception segments by the nearest shape of another net
within 1 um, on its own layer and, for a run below the trunk layers, also
on Metal4 and Metal5 where its stack would have gone. Magenta: a leaf that
a capture delay buffer made a trunk. Blue: another trunk. Cyan: a clock
leaf. Green: a signal net. Red: the power grid. Orange: a cell or macro.
Black: nothing within reach. SRAMs are grey, the TopMetal1 strap columns
pale.

.. image:: route_10_trunk_map.png
   :width: 700

=================== ===== ===== ======= ========
nearest shape       layer width spacing segments
=================== ===== ===== ======= ========
capture-delay leaf    167    87       8      254
another trunk         202    15       0      217
clock leaf             62     6       1       69
signal net            147    45      18      200
power grid              0    54      61       70
cell or macro           6     1       1        7
nothing within 1 um     0    20       0       20
=================== ===== ===== ======= ========

- The 254 on capture-delay leaves are the 16 leaves of SRAM 6 and 7's
  capture registers, in the east wall's channel (the four squares of
  250 um there hold 257 exceptions). They keep the default rule.
- Next to another trunk, 211 of 217 have that trunk's wire nearest, not a
  via pad, and only 33 share a tree cell with it. A typical case: the
  output of ``clkbuf_0_u_engine__002999_`` at (2395.7, 1990.4) reaches its
  trunk by a Metal3 run, because ``clknet_9_45__f_core_clk`` runs up
  Metal4 0.28 um beside the pin, on its way from a leaf buffer 15 um below
  in the same placement column. The trunk ECO gave "no room on Metal4
  (Metal4, trunk net)" at 237 of these places.
- Signal nets and clock leaves stand nearest where the ECO could not
  stack after routing. The same places mostly had Metal4 taken by a trunk
  as well.
- 78 segments on Metal5 lie beside the grid's via stacks, inside a strap
  column and within about 1 um of a rail (for example (3351.26, 744.98),
  0.32 um from the rail at 744.66). The ECO left 68 such tapers ("too near
  another net (Metal5, (special net))").
- 7 are an SRAM clock pin on a trunk. The pin is on Metal2 under the
  macro's Metal3 and Metal4 obstruction, so no stack can rise there.
- Apart from the capture leaves, the exceptions spread over the west and
  centre fabric, where the gate copies and their subtrees lie densest. 181
  lie within 3 um of a strap column, about that band's share of the core.

Skew
----

========================= ====== ======== ====== ======
group (func, slow)        sinks  earliest latest spread
========================= ====== ======== ====== ======
SRAM clock pins           27     1.765    2.191  0.426
read select registers     120    1.947    2.329  0.383
capture-delayed registers 52     2.188    2.346  0.158
gated registers           15,558 2.098    2.355  0.257
ungated registers         12,873 1.970    2.259  0.289
all sinks                 28,630 1.765    2.355  0.590
========================= ====== ======== ====== ======

The registers alone spread over 0.408 ns. The ten earliest sinks are all
SRAM clock pins (1.765 to 1.901 ns), SRAM 0's read clock first, 58 ps ahead
of the next. The ten latest are window column registers behind the gate
copies ``g_column[9].u_gate.u_cell_region1`` (2.355 ns) and
``g_column[15]...region3``, with the capture delays of SRAM 6 and 7 at
2.346 ns close behind. At the fast corner the skew is 0.241 ns. The flow's
own extraction read 0.595 ns at the slow corner, sign-off's 0.590 ns.

Why the SRAM read clocks lead
-----------------------------

The read data path of every SRAM is clock-to-output 5.925 ns (late
derate) plus the capture register's setup 0.316 ns plus 0.19 ns of
uncertainty, 6.431 ns in a 6.43 ns cycle. So the capture register's clock
must come no earlier than the macro's after the derates (late 1.12, early
0.95). In route_10 the macro's clock and its capture registers' clock
part high in the tree:

========== ======== ==================================== ================
SRAM       slack ns common clock path (levels)           launch / capture
========== ======== ==================================== ================
message 0     0.038 2 (to ``clkbuf_1_0_0_core_clk``)     1.957 / 1.934
message 6     0.036 2                                    2.109 / 2.100
message 7     0.027 2                                    2.107 / 2.078
message 1     0.064 9                                    2.114 / 1.952
channel 2     0.152 2                                    2.023 / 1.999
========== ======== ==================================== ================

(launch and capture are the derated clock arrivals in ns). Where only two
levels are common, about 1.5 ns of each clock path is not, and the derates
cost about 0.25 ns there, which the flow paid for with taps up to 0.3 ns
early (SRAM 0, the earliest sink) and with capture delay buffers (SRAM 6
and 7, the 254 exceptions).

What this points to
-------------------

- Give each read port a subtree of its own that holds the macro's clock
  pin and its capture registers below one net, so that only the last
  stages are not common. That removes the capture delay buffers, the early
  taps and the SRAM pins on trunks, and lets the SRAM pins come later.
- Keep Metal4 over every trunk pin free of other trunks while the trunks
  are routed, since most of the rest are stacks blocked by a trunk wire
  passing up the same column.
- Keep trunk pins out of the strap columns near the rails, or leave the
  router room to jog there.
