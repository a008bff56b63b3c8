Pujili-LDPC integration notes
=============================

The chip takes ``pujili_ldpc`` as one flat hard block, once per
polarization. The block draws on Metal1 to TopMetal1 and leaves TopMetal2
to the chip's power grid. It needs two synchronous clocks, two active-low
resets and the test pins, and it has no memory test access of its own.
Port behaviour is in doc/interface.rst and the decoding rules in
doc/specification.rst. This note covers what the chip team needs to place,
power, clock, reset and test the block.

Figures name the run that made them. The layout handed over is route_09
(release 1.1): "route_09 run" is its whole sign-off run, from a clean
checkout of commit a39f189 (runs/route_09_signoff.rst), and its release
run on the same build passed too (runs/route_09_release.rst). route_09 has
route_06's netlist, placement and clock tree; its clock trunks are routed
again and edited by the trunk ECO (runs/route_09_trunk_eco.rst). "Whole
run" is the whole sign-off run of route_06, the layout of release 1.0,
from a clean checkout of commit c9800a1 (runs/route_06_release.rst); the
earlier whole run of the same layout at commit 7bebcbe
(runs/route_06_signoff.rst) gave the same figures. "route_05" is the
earlier layout of commit 14d7271 (runs/route_05_via_resistance.rst). All
three come from the same netlist, so cell counts and scan chain lengths
agree between them. Where route_09's figures differ from route_06's, they
stand beside them, and route_09's are the ones that hold for the views
handed over.

Main's RTL mends three faults of release 1.1 and gives the stream side
its parameter E (doc/design_review.rst, fourth review), and main's flow
makes route_12 from it, with the outline, pins, floorplan, power grid and
clock structure of route_11 (runs/route_11_clock_structure.rst). Its views
are in views/ from commit 31ab6e9 on, and its whole run, from a clean
checkout of commit a9ab4f6, is recorded in runs/route_12_signoff.rst. It
has had no release run. The Resets section below describes main's reset
scheme, which release 1.1 does not have: for release 1.1, read the notes
of commit 9ce9ef6. Elsewhere the figures are release 1.1's.

Outline and placement
---------------------

================================= ==========================================
item                              value
================================= ==========================================
outline                           3772.8 x 2358.0 um, long side west to east
core inside the outline           10.08 um west and east, 11.34 um south,
                                  10.62 um north
orientation                       R0
LLR input                         west edge, toward the demapper
decoded output                    east edge, toward the deframer
AXI, clocks, resets, test, scan   north edge, near the middle
================================= ==========================================

Both instances are placed in R0, in which the timing and every check were
made. A turn by a quarter would cross the preferred directions
of every routing layer, and a mirror about the vertical axis would put the
LLR input on the side away from the demapper, so neither works. A mirror
about the horizontal axis (MX) keeps every direction and moves the north
pins to the south edge. We have not checked the block in MX.

The block has no cell or wire in the ring between core and outline, so the
chip can abut its own rows at the outline. The demapper is meant to abut
the west edge, which the LLR input budget assumes (see Clocks).

Pins
----

Signal pins sit on the outline in three windows, placed by the layout
flow (flow/pins.tcl). The order within a window is the one the pin
placer wrote, and the released abstract and DEF give it.

================== ======== ========================== ===================
pins               count    window                     layer
================== ======== ========================== ===================
``llr_*``          49       west, 1149.0 to 1209.0 um  Metal3
                            from the south edge
``dec_*``          25       east, same span as the     Metal3
                            west window
other signal pins  158      north, 1736.4 to 2036.4 um Metal2 and Metal4
                            from the west edge
``core_clk``       1        north, 1886.4 um from the  Metal4, 0.4 um wide
                            west edge
``axi_clk``        1        north, 20 um east of       Metal4, 0.4 um wide
                            ``core_clk``
``VDD``, ``VSS``   56 each  TopMetal1 straps (see      TopMetal1
                            Power)
================== ======== ========================== ===================

The other signal pins are ``s_axi_*``, ``scan_*``, both resets and
``test_mode``. The windows are the middle of each edge. On the west and
east edges they fall between the two SRAMs of the outer wall column, so
the streams enter the logic straight. The north window lies in the 921 um
gap between the two pairs of north-row SRAMs. The clock pins are twice the
Metal4 width because the clock nets drive buffers from the pin on, and a
clock trunk must be at double width. We would like the chip to keep that
width and double spacing on the clock nets up to the pins.

Every input is timed with a ``sg13g2_buf_4`` as driver, and every output
with a load of 20 fF. A stronger driver and a smaller load are fine.

Layers and keep-outs
--------------------

Inside the outline the block owns Metal1 to TopMetal1. Signals are routed
on Metal2 to Metal5, the supply rails are on Metal1, the SRAM supply
straps on Metal4 and Metal5, and the supply straps on TopMetal1. The chip
must not place cells or route on Metal1 to TopMetal1 over the block.
TopMetal2 is free over the whole outline, and the block draws nothing on
it.

Inside, every SRAM has a placement halo of 10 um where no cell stands.
These halos do not reach the outline and need nothing from the chip.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south
over the full core height (11.12 to 2347.6 um) and are 2.2 um wide. They
come in pairs, a VSS strap and 4.0 um east of it a VDD strap, and the
pairs repeat at a pitch of 75.6 um from the first VSS centre at 23.68 um.
Six more pairs stand over the supply pins of the turned wall SRAMs. That
makes 56 straps of each net (whole run and route_05).

The chip's TopMetal2 grid runs west to east over the block and connects to
every strap that it crosses with TopVia2. A 2.2 um strap takes one column
of TopVia2 cuts (0.9 um cut, 0.5 um enclosure). The chip's straps must
keep rule TM2.bR of the kit: two TopMetal2 lines stand at least 5.0 um
apart where one of them is wider than 5.0 um and they run side by side
for more than 50 um. The kit's standard deck does not run this rule, so
the chip has to check it on its own GDS. The block's check
(scripts/check_tm2_spacing.py, ``make tm2-spacing``) found nothing on
TopMetal2 in the whole run.

The static IR drop limit is 3% per rail. The drops of the chip grid and
of the block add, so we share the limit as follows:

====== ============= ==========================================
part   share         measured
====== ============= ==========================================
block  0.5% (6 mV)   VDD 0.28% (3.30 mV), VSS 0.17% (2.08 mV),
                     whole run; VDD 0.28% (3.34 mV), VSS 0.18%
                     (2.19 mV), route_09 run
chip   2.5% (30 mV)  not known yet
====== ============= ==========================================

The block's part runs from its TopMetal1 straps to the cells, and the
chip's from the pads to those straps. The percentages are of the nominal
1.2 V. Sign-off measured the block with ideal supplies on the 56 straps of
each net, at the typical corner, with the activity of the testbench's
sustained workload (441.4 mW, whole run; 443.9 mW, route_09 run). Glitch power was left out of
that activity. The block's share leaves room for about 1.8
times the measured drop, for activity that the workload does not show.

Clocks
------

``core_clk`` runs at 155.52 MHz (6.43 ns). ``axi_clk`` is ``core_clk``
divided by two outside the block (12.86 ns), and their rising edges must
be aligned at the block's pins. The block times every path between the
two domains as a synchronous path from aligned edges, so there is no
asynchronous crossing and no synchronizer between them. Any offset
between the two pins comes off the slack of those paths, and the chip's
tree should balance the two pins as one group. In the shift mode both pins
take the tester's 25 MHz clock, rising edges aligned.

The port budgets count from the mean clock arrival at the block's port
registers. For the chip's tree, each clock pin is therefore a sink with
the insertion delay below, and the chip's registers next to the block
should see their clock edge at the same time as the block's port
registers do. These are sign-off's figures of the whole run, the same in
both modes. They change with every layout.

======================== ============ ============ ============
clock pin                slow (ns)    typical (ns) fast (ns)
======================== ============ ============ ============
``core_clk``             2.237        1.438        0.977
``axi_clk``              0.537        0.338        0.226
``core_clk``, route_09   2.245        1.444        0.982
``axi_clk``, route_09    0.545        0.345        0.234
======================== ============ ============ ============

Sign-off times these with the ``sg13g2_buf_4`` that drives every input
in the block's constraints, the clock pins too. The hand-off SDC and the
Liberty models count from a clock pin with no driver, since the chip's
own tree drives it, and from the mean over the port registers that
``make handoff`` reads on the hand-off SPEF: for route_06 that mean is
2.229 ns (``core_clk``) and 0.418 ns (``axi_clk``) at the slow corner,
and 0.941 and 0.188 ns at the fast corner (commit 35662ad); for route_09
2.242 and 0.424 ns at the slow corner, 0.947 and 0.195 ns at the fast
(route_09 run). The chip's
tree should take the hand-off SDC's figures, which belong to the views.

Inside the block, the port registers of each clock are within 0.16 ns
of that mean at every corner (0.17 ns in the whole run; 120 core and 152
AXI port registers).

The budgets outside the block, with 0.19 ns of setup uncertainty and
50 ps of hold uncertainty on top, are:

================================ ========= ========= ===================
ports                            clock     max (ns)  min (ns)
================================ ========= ========= ===================
``llr_*`` in                     core_clk  2.6       0.0
``dec_*`` out                    core_clk  2.9       0.0
``s_axi_*`` in and out           axi_clk   6.4       0.0
``scan_in``, ``scan_out``, shift both      6.4       0.0
``scan_in``, ``scan_out``, func  both      1.0       0.0
================================ ========= ========= ===================

Chain 23 of the scan ports belongs to ``axi_clk`` and chains 0 to 22 to
``core_clk``. The resets have no budget against a clock. Each gets a bound
of 6.43 ns from its pin to its synchronizer's first stage (20 ns in the
shift mode, where the pins reach every flop) and
no hold check, so the chip's reset nets need no balancing.

Resets
------

================ ========== ===================== ==========================
reset            domain     minimum length        inside
================ ========== ===================== ==========================
``core_rst_n``   core_clk   4 axi_clk cycles      two-flop synchronizer on
                            (8 core_clk cycles)   core_clk, then two more
                                                  stages to the core
``axi_rst_n``    axi_clk    4 axi_clk cycles      two-flop synchronizer on
                            (8 core_clk cycles)   axi_clk
================ ========== ===================== ==========================

Both resets are asynchronous at the pins and may come in any order, alone
or together. Each pin drives only the first stage of its synchronizer, so
assertion and release both take effect a fixed number of clock edges
later, and both clocks must run while a reset is asserted. A core reset
alone clears the decoder, its counters and its applied configuration and
keeps the AXI registers. An AXI reset alone clears the AXI slave and the
registers and leaves the decoder running.

Each reset closes the AXI readies before anything behind them is reset,
so a transfer is either taken and answered or not taken at all, apart
from a response that an AXI reset drops. Counted in ``axi_clk`` edges
from the first one at which the pin has its new level:

================ =================== ===================== ==================
reset            last transfer       flops in reset        first transfer
                                                           after release
================ =================== ===================== ==================
``core_rst_n``   edge 2              core, after core_clk  edge 4
                                     edge 4 of the reset
``axi_rst_n``    edge 2              AXI slave, from edge  edge 4
                                     3
================ =================== ===================== ==================

The decoded output is cut at a ``core_clk`` edge too. The last beat of a
core reset is taken at ``core_clk`` edge 5 and ``dec_*`` are all 0 from
edge 6, so the deframer never sees a beat that is part old data and
part 0. The edges of every port, and what an access in those edges gets,
are in the specification (Resets).

With ``test_mode`` high the synchronizers are bypassed and the resets
reach every flop straight from the pins. In the shift mode the tester
must hold both resets high.

Scan
----

Every flop is a scan flop, stitched into 24 chains after placement
(flow/scan_stitch.tcl). Chains are cut to equal length within each clock
and never mix the two clocks.

========= ========== ============ =============================
chains    clock      flops each   order
========= ========== ============ =============================
0 to 22   core_clk   1,243 or     rows of 60 um, west to east
                     1,244        and back, south to north
23        axi_clk    155          the same
========= ========== ============ =============================

That is 28,758 flops (whole run, where the scan shift simulation passed
on all 24 chains, and route_05). The order within a chain follows the
placement, so it changes with every layout. The layout flow writes each
chain's flops in order to ``scan_chains.txt`` in its reports folder, and
the test patterns need that list.

Shifting needs ``test_mode`` and ``scan_en`` high, both resets high, and
both clocks at 25 MHz or slower with rising edges aligned (the shift-mode
constraints, constraints/pujili_ldpc_shift.sdc). The longest chain then
takes 1,244 cycles, about 50 us. ``scan_en`` also forces every clock gate
open. In use, ``test_mode`` and ``scan_en`` must be tied or driven low.

Only the shift is a mode of its own. A capture cycle (``scan_en`` low) is
timed only as part of the functional mode, that is at 155.52 MHz with
``test_mode`` low.

SRAMs
-----

The 15 SRAMs sit inside the block behind their wrappers
(rtl/ldpc_sram_1p_256x64.sv, rtl/ldpc_sram_2p_256x32.sv), and no SRAM pin
reaches a block port.

======================= ===================================================
pins                    tied to
======================= ===================================================
``*_BIST_*``            0: BIST is off and its inputs are constant
``A_BM`` (write ports)  all ones: every bit of a word is written
``B_BM`` (2P read port) all zeros: the read port never writes
``A_DLY``, ``B_DLY``    1
``A_REN`` (2P)          0: port A of a two-port macro only writes
``B_WEN`` (2P)          0: port B only reads
======================= ===================================================

The chip therefore has no BIST access to these memories. They can be
tested only through the decoder's own function.

What is open
------------

The block is signed off by the sign-off command: the route_09 run ended in
SIGNOFF PASS, and so did the release run (``signoff run --release``) on
the same build; the same holds for route_06 (whole run and release run).
Neither layout is complete against the requirements, since the project's
own clock trunk report fails. The open item in signoff/pending is:

======================== ================================ =================
item                     figure                           run
======================== ================================ =================
clock trunk report       1,550 of 39,734 segments are     route_09 run;
                         exceptions in route_09 (8,249 of whole run
                         37,982 in route_06): lateral
                         runs on Metal3 and Metal2 at
                         pin accesses, default-width
                         tapers near pin accesses and
                         the power grid, double-width
                         pieces too near another net,
                         and the single-width leaves of
                         the SRAM 6 and 7 capture
                         registers
======================== ================================ =================

For the chip this means that parts of the block's clock nets are drawn at
single width or on Metal2 and Metal3 near the tree cells; the timing,
slew and skew figures above are those of the layout as drawn. The clock
skew over all sinks is met at 0.600 ns in route_06, exactly the limit,
and at 0.597 ns in route_09, on the flow's extraction, so it leaves
little or no margin.
