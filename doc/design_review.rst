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

