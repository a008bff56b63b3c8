Releases and main's layouts
===========================

The README gives the current release and its figures. This page keeps the
earlier releases and the layouts that main's flow made between releases,
with the runs that decided each.

Release 1.1 (route_09)
----------------------

Release 1.1 hands over the layout route_09. ``make signoff`` ran from a
clean clone of commit a39f189 with an empty build folder and ended in
**SIGNOFF PASS** (30 checks passed, 4 not applicable;
runs/route_09_signoff.rst). ``signoff run --release`` then ran on the same
build, from a checkout of commit 9ce9ef6 whose later commits change only
records, documents and the trunk ECO script for a case that route_09 does
not have, and ended in **SIGNOFF PASS** (31 checks passed, 3 not
applicable; its record check found runs/signoff.csv equal to the build's
figures; runs/route_09_release.rst). The sign-off command's verdict covers
function, synthesis, layout, timing in both modes at every corner, power,
IR drop, DRC and LVS. As its notes say, its DRC left out the kit's extra
rules and the density rules for a release of this size, and its routing
check held the clock trunks to the LEF's spacing, not to their double
spacing, which the project's trunk report judges.

The block is **not complete** against the requirements: of the project's
own checks in the whole run, the clock trunk report fails (1,550
exception segments of 39,734), and the others pass (scan shift, reset,
clock tree, end-of-life timing, TopMetal2 spacing, final floorplan).

route_09 keeps route_06's netlist, placement and clock tree, holds the
clock trunks to Metal4 and Metal5 and routes them first without timing,
enlarges the leaf drivers of the latest registers, and edits the routed
trunks in a scripted ECO step that widens tapers and stacks pin accesses
(runs/route_09_trunk_eco.rst). The hand-off views (``make handoff``: GDS,
LEF abstract, Liberty at the slow and fast corners, netlists, SPEF at three
corners, SDC by mode and the pin order) come from this layout; the LEF and
Liberty views of commit a39f189 equal the rebuilt ones (sign-off's rebuilt
check, 3 of 3). doc/integration.rst tells the chip team how to place,
power, clock, reset and test the block.

Release 1.0 (route_06, commit c9800a1; runs/route_06_release.rst) passed
its whole run and its release run too, with 8,249 trunk exceptions and no
skew margin (0.600 ns); release 1.1 replaces it.

route_10, main after release 1.1
--------------------------------

From commit e192735 on, the flow's trunk ECO routes again, in two rounds,
the signal nets that lie in the way of a stack or a wider trunk piece,
with the trunks held (runs/route_10_trunk_reroute.rst); the routed ECO
before it is route_09's, byte for byte. ``make signoff`` from a clean
clone of commit c08ea2a ended in **SIGNOFF PASS** (30 checks passed, 4 not
applicable), and the project's own checks passed but for the trunk report,
which lists 837 exceptions instead of route_09's 1,550
(runs/route_10_signoff.rst). ``signoff run --release`` on the same build,
from a checkout of commit 4d6b763, also ended in **SIGNOFF PASS** (31
passed, 3 not applicable, record 18 of 18; runs/route_10_release.rst).
route_10 was not made a release, since main's flow had moved on to
route_11 by then.

======================================= ================= =================
figure (own where so marked)            route_09          route_10
======================================= ================= =================
setup, slow corner (sign-off)           +0.024 ns         +0.027 ns
hold, worst (sign-off)                  +0.175 ns         +0.175 ns
clock skew over all sinks (own)         0.597 ns          0.595 ns
clock skew (sign-off's figure)          0.421 ns          0.423 ns
insertion, clock slew (own)             2.311, 0.248 ns   2.310, 0.248 ns
end-of-life setup, hold (own)           +0.025, +0.162 ns +0.027, +0.162 ns
trunk exceptions (own)                  1,550             837
(layer, width, spacing)                 1,242, 286, 132   584, 228, 89
lateral runs at pin accesses            661               320
static IR drop, power                   0.28%, 443.9 mW   0.28%, 443.8 mW
whole run                               a39f189           c08ea2a
release run                             passed            passed
======================================= ================= =================


route_11, main after route_10
-----------------------------

From commit 5cb1c89 on, each SRAM read port has a clock subtree of its own
that holds the macro's clock pin and the registers that capture its data,
and the trunk ECO's rerouting rounds also route again a trunk that lies in
the way of a stack (runs/route_11_clock_structure.rst; the third review in
doc/design_review.rst). ``make signoff`` from a clean clone of commit
40a818e ended in **SIGNOFF PASS** (30 checks passed, 4 not applicable),
and the project's own checks passed but for the trunk report, which lists
512 exceptions (runs/route_11_signoff.rst). route_11 had no release run:
its RTL has the faults that route_12's RTL mends (fourth review in
doc/design_review.rst), and main moved on to route_12.

======================================= =================
figure (own where so marked)            route_11
======================================= =================
setup, slow corner (sign-off)           +0.067 ns
hold, worst (sign-off)                  +0.107 ns
clock skew over all sinks (own)         0.582 ns
clock skew (sign-off's figure)          0.501 ns
insertion, clock slew (own)             2.417, 0.332 ns
end-of-life setup, hold (own)           +0.066, +0.107 ns
trunk exceptions (own)                  512
(layer, width, spacing)                 347, 142, 87
static IR drop, power                   0.27%, 453.8 mW
whole run                               40a818e
release run                             not run
======================================= =================
