Clock trunk ECO on the routed layout (route_09)
===============================================

The fourth attempt at the trunk exceptions. The three before it
(runs/route_06_trunk_trial.rst, runs/route_07_trunk_attempts.rst) changed
the router's settings, and the router left two kinds of exception that no
setting of it removes: default-width tapers of a trunk around a pin access,
and lateral runs on Metal3 (a few on Metal2) between a pin access and a
trunk one track away. This attempt edits the routed layout itself, as a
scripted ECO step of the flow, on route_08b (runs/route_08_skew_trim.rst:
the trunks held to Metal4 and Metal5, routed first without timing, the
capture delay cell sg13g2_buf_8 and the leaf trim of 0.03 ns), which
becomes route_09.

Where the exceptions lay
------------------------

The trunk report of route_08b's final DEF (``make trunk-report`` of commit
f170387) lists 3,038 exception segments. Grouped by net and by touch
(within 0.6 um) they form 1,683 places:

====== ==============================================================
places kind
====== ==============================================================
642    two Metal3 pieces: a one-track lateral run from a pin access's
       stack to the via up to a Metal4 trunk
566    one default-width Metal4 piece: the router's taper of a Metal4
       trunk around a pin access (378 of them 2.51 um long)
137    two default-width Metal4 pieces, the same
89     one Metal3 piece: a shorter or longer lateral run
76     a lateral run and the Metal4 landing above it, under a Metal5
       trunk
93     the rest: runs on Metal2, single-width Metal5 pieces, trunk
       wires too near another net
====== ==============================================================

The lateral runs come from the pin geometry: the stack of vias from a tree
cell's pin sits on one track and the trunk's Metal4 on the next, and the
router joins them on Metal3 (0.68 to 0.83 um of metal with the two via
pads, over the landing length of 0.72 um).

The step
--------

``scripts/trunk_fix.py`` rewrites the routes of the trunk nets in the
routed DEF (the trunk nets as the trunk report's session names them) and
changes no other net:

- taper: a default-width wire piece on Metal4 or Metal5 takes the net's
  double width (0.4 um) where the wider piece keeps the trunk spacing
  (0.42 um) to every shape of every other net, port, pin and obstruction,
  and leaves no gap under the minimum spacing to its own net's metal;
- stack: where a pin access runs sideways on Metal3 further than the
  landing length, to a via up within a micron on the same row, the via
  moves onto the pin access's stack, the run gives way to a Metal3 landing
  patch of the minimum area (0.72 by 0.21 um, within the old run), and the
  stack meets the trunk through a double-width Metal4 piece along the old
  run; where that piece has no room and the trunk is on Metal5, the stack
  goes on up to Metal5 with a Metal4 landing patch, and the Metal5 trunk's
  end moves along the row onto it. Every new piece keeps the trunk spacing
  (wires) or the minimum spacing (patches) to other nets.

The flow step ``5_5_trunks`` (``mk/flow.mk``, flow setting ``TRUNK_ECO=1``)
writes the ECO's database as DEF, runs the script, reads the rewritten DEF
back and saves it only if the router's rule check and wiring check find
nothing in it (``tools/trunk_eco.tcl``). The layout report tests see that
read-back fail on a trunk with one via taken out (24 rule violations, 23
wiring faults). Its settings are the defaults from commit 457ab14 on.

Figures
-------

Trunk report of commit 50d666e on each final DEF; clock tree report (own,
slow corner, functional mode, flow's SPEF).

================================== ============ ============
figure                             route_08b    route_09
================================== ============ ============
trunk exceptions, all              3,038        1,550
by layer                           1,852        1,242
by width                           1,167        286
by spacing                         139          132
pin accesses with a lateral run    978          661
(on Metal2, on Metal3)             (103, 875)   (103, 558)
pin accesses reaching the trunk    6,275        6,592
clock skew over all sinks, ns      0.597        0.597
latest sink, ns                    2.311        2.311
rule violations, wiring faults     0, 0         0, 0
================================== ============ ============

The step widened 1,860 taper pieces and stacked 317 pin accesses (280 onto
a Metal4 trunk, 37 onto a Metal5 trunk). It left alone, with the reason
counted in its log: 291 stacks where neither the Metal4 nor the Metal5
piece keeps the trunk spacing, 53 with no Metal5 trunk ending at the run,
44 with no room for the Metal4 landing, 4 with no room for the Metal3
landing, 152 tapers too near another net and 84 that would leave a narrow
gap in their own net.

The rebuilt layout from a clean checkout of commit a39f189 (its whole run
below) gave the same final DEF, byte for byte, as this trial.

On route_06 (the layout of release 1.0), the same script takes the
exceptions from 8,249 to 7,074 and its output passes the read-back (0 rule
violations, 0 wiring faults, with commit 50d666e); most of route_06's are
lateral runs on Metal2 and Metal3 longer than one track, which the step
does not touch. It was run outside the flow and is not a layout of the
project.

What is left
------------

- Lateral runs where the double-width Metal4 piece would come within
  0.42 um of another net, or leave a narrow gap in its own (291). The
  nearest Metal4 shape of another net is a leaf clock net in 170 of them
  (often the same buffer's output), a signal net in 81 and another trunk
  in 32, mostly a wire on the track beyond the pin, 0.18 um from the
  piece's end; in 8 only the gap stops it. The Metal5 piece would lie on
  or beside a wire on the same row. A Metal4 piece that only overlaps the via's pad keeps the
  spacing at 235 more places and passes the router's checks when a
  default-width wire joins the via to the trunk, but the trunk report
  then finds that default-width wire 0.28 um from the neighbour (width and
  spacing, 215 places), so it is not used.
- Runs on Metal2 (103 accesses), which the step does not touch.
- Tapers that would come too near another net (152) or leave a narrow
  gap (84), and 132 double-width pieces set too near another net by the
  router.

Three different router attempts and this ECO missed zero. The class stays
open in signoff/pending with this layout's figure.

Sign-off of route_09
--------------------

See the whole run record (runs/route_09_signoff.rst).

Reproduction: ``make final`` (or ``make signoff``) from a clean checkout of
commit a39f189 or later; ``make trunk-report clock-tree-report``.
