route_11: read subtrees and rerouting rounds that take up trunks
================================================================

route_10's trunk exceptions and skew were taken apart first
(runs/route_10_diagnosis.rst). Two causes stood out: the SRAM read clocks
and their capture registers parted high in the tree, which the derates
made expensive (early taps, capture delay buffers on 16 leaves, 254
exceptions, SRAM 0's pin the earliest sink), and trunks that ran up
Metal4 past another trunk's pin, whose stack then went sideways on
Metal3. The plan of the change was reviewed before it became the flow's
default (doc/design_review.rst, third review).

What changed
------------

- Each SRAM read port gets a subtree of its own after the tree is built
  (flow/read_subtrees.tcl, ``READ_CLOCK_TREE=subtree``): a root buffer on
  a net of the built tree, a buffer that drives the macro's pin alone, and
  a capture buffer that drives the leaves of the registers that capture
  the read data. The root moves down a ladder of up to four nets above
  the pin's old leaf to the lowest at which the capture registers come no
  later than the median register plus 0.05 ns.
- The routed ECO's step for a read port short of 0.05 ns feeds the macro's
  buffer from above the subtree's root once, and never delays capture
  registers.
- The trunk ECO's rerouting rounds now also take up another trunk in the
  way of a stack (``TRUNK_RIP_TRUNKS=1``): it keeps its layers and rule
  and is routed again with the other trunks held. Four rounds instead of
  two.

All trials ran the flow from route_10's placement (same netlist and
placement, checked by the flow's stamps), with four threads. Figures are
the flow's: the trunk report, and the clock tree report on the flow's
extraction at the slow corner in the functional mode.

Trials
------

===== =================================== ========== =================== ============= ===== ===== =====
trial change from route_10                exceptions layer/width/spacing lateral M2/M3 skew  slew  setup
===== =================================== ========== =================== ============= ===== ===== =====
10    (route_10, for reference)           837        584/228/89          94/226        0.595 0.248 +0.04
A     read subtrees, root three levels up 688        510/152/79          23/264        0.569 0.248 +0.09
B     subtrees with the ladder, padding 2 701        539/137/72          30/271        0.598 0.243 +0.08
C     the same with padding 4             721        526/164/89          21/268        0.542 0.266 +0.09
D     ladder, Metal4 held over trunk pins 3,552      3,044/347/246       659/844       0.537 0.244 -0.00
E     ladder                              591        442/116/76          22/229        0.559 0.249 +0.08
F     E, rounds take up trunks (2 rounds) 545        378/138/90          26/182        0.565 0.298 n/r
G     E, rounds take up trunks (4 rounds) 512        347/142/87          25/166        0.564 0.292 +0.09
H     G, grid keep-outs 0.32 um           477        359/103/17          34/153        0.678 0.460 -0.00
I     G, grid keep-outs 0.5 um            551        401/133/25          32/178        0.596 0.329 +0.09
J     E, grid keep-outs 0.32 um           603        488/100/19          34/233        0.621 0.289 +0.08
M     G, keep-outs in first routing only  521        367/138/42          36/156        0.610 0.369 +0.09
K     G, six rounds                       506        345/138/82          25/165        n/r   n/r   n/r
L     G, gap fill in the trunk ECO        505        347/135/85          25/166        0.565 0.292 +0.09
===== =================================== ========== =================== ============= ===== ===== =====

(skew and clock slew in ns, setup in ns from the flow's final report;
n/r: not read before the trial's folder was cleared.) Sign-off's timing checks alone (``signoff run --only
slack,electrical``) on trial G read setup +0.067 ns at the slow corner
(route_10's whole run: +0.027 ns) and hold +0.107 ns at the fast corner,
both in the functional mode.

What each trial showed
----------------------

- The read subtrees (A, E) removed the capture-delay leaves and the SRAM
  pins on trunks, and with the ladder (E) the SRAM pins came no earlier
  than 1.800 ns, behind the read select registers' 1.850 ns. The worst
  read data slack after routing was +0.087 ns, and no port needed the
  routed ECO's step.
- Padding the 5,687 tree cells by 2 or 4 sites (B, C) gave no fewer
  exceptions. Of the stacks blocked by another trunk, 211 of 217 in
  route_10 had that trunk's wire nearest, not its pins.
- Blockages on Metal4 over every trunk pin while the trunks were routed
  (D) pushed the router into lateral runs everywhere (1,503), so the
  column's own trunk could not leave the pin where it was blocked above
  and below. Dropped.
- Taking up the trunk in the way in the rerouting rounds (F, G) stacked
  more pins: lateral runs 229 -> 166. The fourth round took 56 nets, so
  the rounds were still converging.
- Keep-outs around the power grid's Metal5 shapes (H, I, J) took the
  exceptions next to the grid from about 80 to 5, but moved the routing
  of the window's gated branches, which came up to 0.06 ns later (skew
  0.621 ns in J). With the trunks rerouted inside them (H), one trunk near
  the read select leaves took a long detour (clock slew 0.460 ns on three
  pins). With the keep-outs in the first routing only (M, a local edit of
  the rerouting round's script that was not committed), the skew was
  0.610 ns, so the first routing's trunks themselves came out later
  around the grid's pads. The setting is kept off.
- Six rounds instead of four (K) and filling the narrow gaps that a
  widened taper would leave in its own net (L, ``TRUNK_GAP_FILL``) each
  took only 6 or 7 exceptions off; the gap fill is kept as a setting,
  off, so that the flow still makes the layout of the whole run.

G's configuration became the flow's default (commits 875bc10, 5cb1c89).
What remains in G, by the trunk map: 190 next to a signal net, 157 next
to another trunk's wire, 80 next to the grid, 62 next to a clock leaf, 23
with nothing within 1 um. The trunk ECO's last pass left 154 tapers next
to the grid's Metal5 and 130 that would leave a narrow gap in their own
net.
