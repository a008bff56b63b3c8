Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a case that broke
the plan, its severity, what the design does about it, and the test or
run that covers it. Test names are the testbench runs (tests/cases/),
the model's own tests (model/) and the flow's records (runs/).

First review
------------

==== ======== =========================================== ============================================ ==============================
id   severity failing case                                fix                                          covered by
==== ======== =========================================== ============================================ ==============================
R1   high     A failed target needs seven positions       Each position is striped over the three      bench ``rollback``, which
              reloaded through a one-position staging     channel-ring banks, the past slot that       checks every output time and
              buffer: 112 cycles with whole positions per leaves before it is read is skipped, seven   value against the model
              bank, and the arriving position's writes    positions are loaded oldest first in about
              have nowhere to go.                         40 cycles, and arriving words wait in the
                                                          write queue.
R2   high     A restart discarded the five old positions  Old positions keep their output times and    bench ``restart``
              in the window, so no output for 240 cycles  leave with ``dec_fail`` set.
              and the deframer's count slipped by five.
R3   high     A position one cycle late restarted the     A framing error or a missing position        bench ``framing``, which goes
              stream, so the decoder forced data bits to  becomes an empty position, and index and     on past the errors and checks
              zero at the wrong known-bit phase.          phase go on. Only ``llr_restart`` starts a   the known bits afterwards
                                                          stream.
R4   medium   The shift table takes three writes, and a   The core keeps an applied copy, reset only   bench ``config``, bench
              stream start between them applied a mixed   by the core reset, taken at a restart only   ``axi_reset``
              table. An AXI reset alone brought back the  after a commit.
              default table.
R5   medium   Layer 5's last update writes messages in    The failure hold covers message writes and   bench ``rollback`` (bit-exact
              cycles 0 to 3 of the reload step, so a      valid-bit sets, and every load clears the    against the model)
              stale message could be marked valid and     slot's valid bit.
              later subtracted from reloaded channel
              values.
R6   high     A past bit at P = +6 inside a message of    Edges that a layer does not write take ``Q = model test of the case, bench
              -10 turned to -6 when the next update       P`` with no old message.                     ``workload`` failure count
              subtracted its new message, flipping a                                                   equal to the model's
              correct target bit.
R7   high     A known zero loaded at +15 was pulled to    Known bits load at +63 and are never         bench ``workload`` (every
              -15 by one confident update.                written.                                     known bit leaves as 0)
R8   medium   Flop, area and outline budgets were low     Budgets and outline corrected: Q store of 12 first synthesis record
              (the Q store alone needs 12 values of 8     x 8 bits per lane, ring launch and capture   (runs/synth.rst)
              bits per lane).                             flops, syndrome rotators.
R9   high     The three loop stages have about 3.9 ns     Stage contents fixed, message candidates     first placed timing, three
              each after clock-to-output, setup, derate,  precomputed, rotator wires kept short by the stages reported apart (runs/)
              skew and uncertainty, not 4.9 ns.           floorplan.
R10  medium   Rotated wall SRAMs have Metal4 stripes      TopMetal1 straps with stacked vias down to   grid, macro and routing checks
              parallel to Metal5, so Metal5 straps cannot the stripes; signals cross on Metal5 between of the sign-off run
              reach them.                                 the stripes.                                 (runs/route_04_signoff.rst)
R11  medium   166 north pins need more than 150 um, and   A gap of at least 200 um, pins on Metal2 and floorplan check
              clock pins on Metal2 break the trunk rule.  Metal4, clock pins on Metal4 at double       (scripts/check_floorplan.py),
                                                          width.                                       trunk report, both in the
                                                                                                       sign-off run
                                                                                                       (runs/route_04_signoff.rst)
R12  low      If E = 3 synthesizes far above 105,000      No change. E follows the rule, and a lower E first synthesis record
              cells, the sizing rule picks E = 2 and      keeps the throughput goal as a listed miss.
              throughput drops to 311 Mb/s.
R13  low      The hazard margin holds only if every       Column order fixed (oldest position first)   RTL assertion in the posterior
              update reads oldest first, and two layer    and stated in the specification.             window, run in every bench run
              pairs have no spare cycle.
==== ======== =========================================== ============================================ ==============================

Second review
-------------

==== ======== =========================================== ============================================ ==============================
id   severity failing case                                fix                                          covered by
==== ======== =========================================== ============================================ ==============================
S1   high     A receiver powered up on a running stream   ``CONTROL.JOIN``: a restart at a known-bit   bench ``join``
              never sees the encoder's zero state, and    position of a running stream treats earlier
              treating the earlier columns as known zero  positions as unknown (LLR 0), which leaves
              gives wrong parity in the first rows.       the first two rows out, and flags their
                                                          outputs.
S2   high     A restart off the old cadence was either    A restart always sets the new cadence. The   bench ``restart``
              discarded as a framing error or clashed     old stream runs no further step, and every
              with the running step timer, so some        old position leaves at its own time with
              positions missed latency L.                 zero data and ``dec_fail``. A restart in
                                                          progress at an old cadence point ends the
                                                          old stream, so outputs never overlap.
S3   medium   A new table written while a commit was      Any write to ``OFFSET`` or ``SHIFT_*``       bench ``config``
              pending mixed with the committed one at the clears the pending commit. The same-edge
              next restart.                               cases are specified.
S4   medium   New shifts took effect while the old stream The copy happens at the restart position's   bench ``restart``
              was still being decoded, so the old target  first step, when no old step runs any more,
              failed under the new table.                 and in-flight updates are stopped.
==== ======== =========================================== ============================================ ==============================

Third review: clock distribution
--------------------------------

The clock structure was changed after route_10 to meet the trunk rule by
construction (runs/route_10_diagnosis.rst gives the causes), and the plan
of the change was reviewed in the same way before it became the flow's
default. The review worked the read data path, skew, slew, IR drop and
trunk cases with the kit's Liberty and a timing model of one read subtree.

==== ======== =========================================== ============================================ ==============================
id   severity failing case                                fix                                          covered by
==== ======== =========================================== ============================================ ==============================
C1   high     The plan removed only the capture-leaf      Each class got a step: the read subtrees     trunk report and trunk map of
              (254) and SRAM-pin (7) classes of           (capture leaves, SRAM pins), rerouting       each trial
              route_10's 837 exceptions, so at least 576  rounds that also take up a trunk in the way  (runs/route_11_clock_structure.rst)
              were left.                                  of a stack, and keep-outs around the grid's
                                                          Metal5 shapes (C2). 512 are left in the
                                                          flow's layout, open in signoff/pending.
C2   high     About 70 exceptions lie on Metal5 inside a  Keep-outs on Metal5 around every grid shape  trunk map, power-grid class
              strap column within 1 um of a rail, where   while the router runs (``GRID_KEEPOUT``):
              a 0.40 um trunk at 0.42 um spacing needs    at 0.32 um they took the class from about 80
              its centre 0.93 um from the rail; padding   to 5, but the window's gated branches came
              tree cells does not move a pin off a strap. later and the skew rose to 0.621 ns, so the
                                                          setting is off and the class stays open.
C3   medium   The SRAM pin comes a stage before its       The root hangs on the lowest net of its      clock tree report, sinks by
              capture registers, so with those early the  ladder at which the capture registers come   group, at every mode and
              pin may become the earliest sink; the plan  no later than the median register plus       corner on sign-off's
              bounded the capture registers only from     0.05 ns, which puts the pin as late as the   extraction
              above.                                      registers allow.
C4   high     Moving the root up a level when the capture The root starts on the highest net of its    subtree step's log line per
              registers came late makes the pin and its   ladder with room and only moves down, to the port (root net, capture
              registers 0.11 to 0.25 ns earlier, which    lowest net that fits (C3).                   registers, macro, lead)
              broke the 0.6 ns skew limit in every case
              computed.
C5   low      The plan did not say how the new trunk nets The subtree step gives the double rule to    trunk report (every
              (the root's and the capture buffer's) get   both, and to any net of the tree that a root read_tree net at 0.40 um)
              the double rule.                            turns into a trunk.
C6   low      Padding of two sites around 5,687 tree      Tried at 2 and 4 sites: 701 and 721          runs/route_11_clock_structure.rst
              cells costs about 0.9% of the core and      exceptions against 688 without, so it is
              moves cells up to 24 um, with no bound.     not used.
==== ======== =========================================== ============================================ ==============================


Fourth review: message range and resets
---------------------------------------

Three faults of the built design led to a change of the number formats
and of the reset scheme: saturated posteriors that lost the evidence of
messages up to 31 (D1), and reset assertion that reached the other
domain and the ports between clock edges (D2, D3). The plan of the change
was reviewed in the same way before it was built. The review worked the
saturated stream of D1 and Gaussian channels through the reference model
at both message limits, and every reset against every AXI phase, edge by
edge, with the port enable, the configuration copy and a counter clear.

==== ======== =========================================== ============================================ ==============================
id   severity failing case                                fix                                          covered by
==== ======== =========================================== ============================================ ==============================
D1   high     A clean stream at LLR +-15 with one wrong   Check messages are held to magnitude 15, so  bench ``saturated``, which
              LLR in position 13 (block column 1 to 3):   a written posterior is within +-60 and the   checks every unflagged output
              positions 9 and 10 left with all 144 bits   layered update is exact. A wider posterior   against the bits sent; the
              complemented and no ``dec_fail``, because   (8 bits, messages to 31) was not taken: it   model's test of the same
              ``P`` saturated at 63 below the sum of its  widens every window flop, read port and      stream
              messages, and a fully complemented position shifter, the block's wire-bound fabric.
              meets every check row.
D2   high     ``core_rst_n`` alone, falling 3 ns before   Each pin reaches only a synchronizer's first ``make reset-edges``, bench
              an ``axi_clk`` edge, dropped the readies at stage, so assertion passes two stages as     ``core_reset``,
              once: a master could count AW and W as      release does. The core's request closes the  ``both_resets``
              taken and wait for a BVALID that never      ports before the core's flops enter reset
              came. Counters, ``APPLIED_*`` and the       two edges later. Flops at a port or read by
              ``dec_*`` flops were cleared between edges  the other domain take their reset
              into ``axi_clk`` flops and the deframer.    synchronously. The false path from the
                                                          resets to the outputs is gone.
D3   high     ``axi_rst_n`` alone, 0.1 ns before the copy As D2: the registers and the clear pulse     ``make reset-edges``, bench
              edge of a commit, reached the 74            change only at ``axi_clk`` edges, and the    ``axi_reset``, ``both_resets``
              applied-copy flops inside their setup       copy takes the old or the new set whole.
              window, and a ``CLEAR`` could clear part of
              a count.
V1   medium   ``axi_rst_n`` alone: the readies were still The readies are also held low by the AXI     ``make reset-edges``, AXI
              high at the edge where the slave's flops    synchronizer's output, one edge before the   reset during a write
              load their reset values, so a handshake     slave's flops clear.
              there was taken and then dropped.
V2   medium   A core reset reaching the core at a         The restart indication is forced low while   bench ``both_resets``,
              restart's copy edge or at the flag clear    the core reset is active, so a copy that the ``config``
              after it cleared a pending commit that the  reset undoes leaves the flag set. The
              reset then undid, and the ``CLEAR`` and     interface's cases for a reset at the copy
              ``axi_rst_n`` cases of the interface no     and after a ``CLEAR`` are restated. A core
              longer held.                                reset that comes later restores the
                                                          defaults, as at any time.
V3   low      Adding the new stages to the minimum reset  The length stays four ``axi_clk`` cycles,    specification, Resets (table
              length overstated it, since the bound comes derived edge by edge.                        of the length)
              from what the port enable samples.
V4   low      The reset term in the D logic of            None in the RTL. Synthesis gives the counter whole run, setup slack
              ``s_axi_rdata`` lengthens the worst         path +0.24 ns (was +0.57), and the slack
              ``axi_clk`` path, a counter read.           check covers it.
V5   low      ``s_axi_rdata`` takes next values of        The counters' and ``IN_STREAM``'s next       ``make reset-edges``, whole
              counters and ``IN_STREAM`` whose inputs are values are forced to 0 by the synchronized   run, setup slack
              cleared asynchronously, so a read at the    core reset, a timed path.
              reset edge went through clear pins.
V6   low      With no asynchronous path left, outputs are The specification and the integration notes  ``make reset-sim`` on the
              unknown until the reset has passed the      require running clocks during reset and give layout's netlist
              stages, and there is no reset while the     the edges at which each output is defined.
              clocks are stopped.
V7   low      The plan gave ``Q`` a range of +-78, but it Corrected in the specification. ``Q`` keeps  specification, Quantization
              is +-63, and +-45 on written edges.         8 bits.
V8   low      The plan left the message word's bit map    m1 at 3:0, m2 at 7:4, index at 11:8, signs   every bench run
              open.                                       at 23:12. The valid bits stay in flops.
V9   low      Full-scale LLRs with many wrong signs: in   None. Gaussian channels give the same        bench ``erasures`` (against
              bench ``erasures`` position 39 now leaves   decisions at both limits (table below), and  the model), README, what is
              without ``dec_fail`` with 2 wrong bits, and the wider posterior was rejected (D1).       open
              with 2% of signs wrong the review saw 3 of  Listed as a weakness.
              510 positions wrong and unflagged, against
              none with an 8-bit posterior.
==== ======== =========================================== ============================================ ==============================

The reference model at both limits, offset 1 unless named, one wrong LLR
in position 13 of 60 random streams, and Gaussian channels of 408
positions (a script on the model at commit fa1947a, not kept):

=============================== ================== ==================
input                           limit 31           limit 15
=============================== ================== ==================
LLR +-15, offsets 0, 1 and 2    60 of 60 streams   0 of 60 at each
                                with wrong         offset
                                unflagged outputs
                                at each offset
magnitudes 8 to 15              3 of 60            0 of 60
sigma 0.50                      0 flagged, 0 wrong same
sigma 0.54                      53 flagged, 1      same
                                wrong unflagged
sigma 0.58                      272 flagged, 3     same
                                wrong unflagged
=============================== ================== ==================
