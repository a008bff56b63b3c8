Pujili-LDPC interface
=====================

The block ``pujili_ldpc`` has one LLR input stream from the demapper, one
decoded output stream to the deframer, an AXI4-Lite slave for
configuration and counters, and the clock, reset and test pins. The
decoding rules behind these ports are in the specification
(doc/specification.rst).

Ports
-----

All signals are active high unless named ``_n``. Every input except
the clocks and resets is sampled on the rising edge of its clock.

LLR input (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====================================================
port              width meaning
================= ===== ====================================================
``llr_valid``     1     a beat is present
``llr_data``      40    eight LLRs, LLR ``k`` in bits ``5k+4:5k``
``llr_start``     1     first beat of a position
``llr_restart``   1     with ``llr_start``: the position is index 0 of a new
                        stream
``llr_tag``       6     with ``llr_start``: the position's label
================= ===== ====================================================

There is no ready signal, so a beat is never refused. Positions that do
not fit the stream (off its cadence, not well formed, or with no stream)
are discarded and counted, as the specification describes. Beats are
ignored while the core is in reset, which begins four ``core_clk`` edges
after ``core_rst_n`` falls and ends four edges after it rises
(specification, Resets).

Decoded output (east edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====================================================
port              width meaning
================= ===== ====================================================
``dec_valid``     1     a beat is present
``dec_data``      16    information bits ``16k`` to ``16k+15`` of beat ``k``
``dec_start``     1     beat 0 of a position
``dec_fail``      1     the position is flagged (all nine beats)
``dec_tag``       6     the position's tag (all nine beats)
================= ===== ====================================================

All ``dec_*`` outputs are 0 while ``dec_valid`` is low. The first beat
of a position is taken at the edge ``L`` cycles after the edge that took
its last LLR beat, where L = 6P + 8 and P = 144/E is the length of a
step (296 cycles at E = 3). Once its first beat is out, a position is
always sent as nine consecutive beats, whatever the LLR input does. Only
``core_rst_n`` cuts it. The ``dec_*`` outputs change only at ``core_clk``
edges, in reset too: the last beat is taken at edge 5 of the reset, and
every ``dec_*`` output is 0 from edge 6 (specification, Resets).

AXI4-Lite slave (north edge, ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ==========================================
port                    width direction
======================= ===== ==========================================
``s_axi_awvalid``       1     in
``s_axi_awready``       1     out
``s_axi_awaddr``        12    in
``s_axi_wvalid``        1     in
``s_axi_wready``        1     out
``s_axi_wdata``         32    in
``s_axi_wstrb``         4     in
``s_axi_bvalid``        1     out
``s_axi_bready``        1     in
``s_axi_bresp``         2     out
``s_axi_arvalid``       1     in
``s_axi_arready``       1     out
``s_axi_araddr``        12    in
``s_axi_rvalid``        1     out
``s_axi_rready``        1     in
``s_axi_rdata``         32    out
``s_axi_rresp``         2     out
======================= ===== ==========================================

Clocks, resets and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====================================================
port              width meaning
================= ===== ====================================================
``core_clk``      1     155.52 MHz datapath clock
``axi_clk``       1     77.76 MHz, ``core_clk`` divided by 2, edges aligned
``core_rst_n``    1     core reset, asynchronous, synchronized on core_clk
``axi_rst_n``     1     AXI reset, asynchronous, synchronized on axi_clk
``test_mode``     1     bypasses the reset synchronizers; 0 in use
``scan_en``       1     scan shift enable; 0 in use
``scan_in``       24    scan chain inputs
``scan_out``      24    scan chain outputs
================= ===== ====================================================

AXI4-Lite behaviour
-------------------

Write. ``s_axi_awready`` and ``s_axi_wready`` are high while the slave
is out of reset, holds no phase of that kind and has no write response
waiting. They come from flops, never from the valid inputs of the same
cycle. An address or data phase that arrives alone is taken and held
until its partner comes. The write is applied at the edge that completes
the pair (bytes whose ``s_axi_wstrb`` bit is low keep their value), and
``s_axi_bvalid`` rises in the next cycle and stays until
``s_axi_bready``. When both phases come together to an idle slave, the
write is applied at the edge that takes them.

Read. ``s_axi_arready`` is high while the slave is out of reset and no
read data waits. The slave samples the register at the edge that takes
the address, and presents ``s_axi_rdata`` with ``s_axi_rvalid`` from the
next cycle until ``s_axi_rready``.

A read and a write applied on the same edge are independent. The read
returns the value from before the write, and a read taken at any later
edge returns the new value. Apart from that, reads and writes are not
ordered against each other.

Both ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the edge that takes
``s_axi_bready`` or ``s_axi_rready``, and the ready signals of that
channel rise in the following cycle. The slave therefore takes at most
one write and one read every two ``axi_clk`` cycles. ``s_axi_rdata``
keeps the last value read while ``s_axi_rvalid`` is low (0 after
``axi_rst_n``).

Every response is OKAY (``2'b00``). Addresses are byte addresses, and
bits 1:0 are ignored. An address with no register reads 0 and ignores
writes.

Every AXI output changes only at an ``axi_clk`` edge, in reset too. Each
reset closes the three ready signals a fixed number of edges after its
pin falls, and opens them a fixed number of edges after it rises. Counted
in ``axi_clk`` edges from the first one at which the pin is low (or high
on release):

================= ======================= ======================= =====================
reset             last transfer taken     slave flops in reset    first transfer taken
================= ======================= ======================= =====================
``core_rst_n``    edge 2                  never                   edge 4 after release
``axi_rst_n``     edge 2                  from edge 3             edge 4 after release
================= ======================= ======================= =====================

The two resets act on transfers as follows:

- ``core_rst_n`` alone leaves the AXI slave as it is, apart from the
  ready signals. The core enters reset only after the last transfer, so
  a read taken at that edge returns the values from before the reset. A
  lone address or data phase that was taken before stays held and
  completes its write once the readies return, and a response that is
  already waiting stays until the master takes it.
- ``axi_rst_n`` drops every held phase and waiting response at edge 3:
  ``s_axi_bvalid``, ``s_axi_rvalid`` and ``s_axi_rdata`` are 0 after it.
  A transfer taken at edge 2 is applied and answered from the next
  cycle, but its response is dropped at edge 3 unless the master takes
  it there. The registers return to their defaults in any case, so of a
  write that was applied before, only a counter clear remains.

Registers
---------

============ ====================== ====== ================ ==================
offset       name                   access reset            contents
============ ====================== ====== ================ ==================
``0x000``    ``ID``                 RO     ``0x4C445043``   block identifier
``0x004``    ``CONTROL``            RW     0                bit 0 ``COMMIT``,
                                                            bit 1 ``JOIN``,
                                                            bit 2 ``CLEAR``
``0x008``    ``STATUS``             RO     0                bit 0
                                                            ``IN_STREAM``,
                                                            bit 1
                                                            ``COMMIT_PENDING``
``0x00C``    ``OFFSET``             RW     1                bits 1:0
``0x010``    ``SHIFT_H0``           RW     ``0x1B18011F``   shifts of H0
``0x014``    ``SHIFT_H1``           RW     ``0x1C2C0026``   shifts of H1
``0x018``    ``SHIFT_H2``           RW     ``0x250E2E11``   shifts of H2
``0x020``    ``APPLIED_OFFSET``     RO     1                applied offset
``0x024``    ``APPLIED_H0``         RO     ``0x1B18011F``   applied H0
``0x028``    ``APPLIED_H1``         RO     ``0x1C2C0026``   applied H1
``0x02C``    ``APPLIED_H2``         RO     ``0x250E2E11``   applied H2
``0x040``    ``POSITIONS_IN``       RO     0                counter
``0x044``    ``POSITIONS_OUT``      RO     0                counter
``0x048``    ``FRAMING_ERRORS``     RO     0                counter
``0x04C``    ``MISSING_POSITIONS``  RO     0                counter
``0x050``    ``WINDOW_FAILURES``    RO     0                counter
``0x054``    ``FLAGGED_OUTPUTS``    RO     0                counter
``0x058``    ``DROPPED_POSITIONS``  RO     0                counter
``0x05C``    ``RESTARTS``           RO     0                counter
============ ====================== ====== ================ ==================

A shift register holds column ``c``'s shift in bits ``8c+5:8c``; the
other bits read 0. Unused bits of every register read 0 and ignore
writes.

CONTROL
~~~~~~~

``COMMIT`` (bit 0): writing 1 sets the pending flag; writing 0 has no
effect. It reads back as the pending flag. ``JOIN`` (bit 1): an ordinary
read-write bit, read by the core when a restart position enters the
window. ``CLEAR`` (bit 2): writing 1 clears every counter; it reads 0.

All three bits sit in byte 0, so a ``CONTROL`` write with
``s_axi_wstrb[0]`` low does nothing. A write with ``s_axi_wstrb[0]`` high always writes
``JOIN`` from bit 1, so a write that sets ``COMMIT`` or ``CLEAR`` must
carry the wanted ``JOIN`` too. ``COMMIT`` and ``CLEAR`` may be set in one
write, and both act.

A ``CLEAR`` write taken at edge ``w`` clears every event counted at ``w``
or earlier (see Counters), and counting goes on from the next
``core_clk`` edge. The clear itself happens at that next ``core_clk``
edge, which always comes before an ``axi_rst_n`` reaches the slave, so a
``CLEAR`` write that was taken is never cancelled.

Any write to ``OFFSET`` or ``SHIFT_*`` (with any strobe bit set) clears
the pending flag. Where that write and the core's copy meet on one edge,
the copy takes the values from before the write. A ``COMMIT`` write on
the edge of the copy leaves the flag set.

STATUS
~~~~~~

``IN_STREAM`` is 1 while the core has a stream (after a well-formed
restart position, until ``core_rst_n`` or a malformed restart that ended
the stream). ``COMMIT_PENDING`` repeats ``CONTROL.COMMIT``.

A restart position that ends the old stream at a cadence point (the
specification, Restart) leaves ``IN_STREAM`` at 1 while it is still being
received. ``IN_STREAM`` falls only when an ``llr_start`` beat cuts that
position short. A restart position that stops arriving keeps ``IN_STREAM``
at 1 although the core has no stream, until the next ``llr_start`` beat.

``IN_STREAM`` changes one edge before the counters do: if the beat that
decides it (the 24th beat of a restart position, or the ``llr_start``
beat that cuts one short) is taken at edge ``t``, a read taken at
``t + 1`` or later returns the new value. ``RESTARTS`` includes that
restart from ``t + 2``.

Applied configuration
~~~~~~~~~~~~~~~~~~~~~

``APPLIED_*`` show the core's applied copy. They change only at a step
that takes a pending commit, and return to the defaults only on
``core_rst_n``.

The copy is made at the end of cycle 0 of the restart step, which is
edge ``t + 4`` if the restart position's last beat was taken at ``t``.
The pending flag falls at the first ``axi_clk`` edge at or after it. A read
of ``APPLIED_*`` taken at ``t + 4`` returns the old values and one taken
later the new ones. A read of ``CONTROL`` or ``STATUS`` taken at the edge
where the flag falls still returns it set. So when ``t + 4`` is not an
``axi_clk`` edge, a read taken at ``t + 5`` returns ``COMMIT_PENDING`` as
1 although ``APPLIED_*`` already hold the new values.

Counters
~~~~~~~~

Each counter is 32 bits, counts in the core clock domain, wraps at
2^32, and clears on ``core_rst_n`` or a ``CONTROL.CLEAR`` write. A
counter takes at most one event per ``core_clk`` edge. A read taken at
edge ``e`` returns every event counted at an edge before ``e`` and none
counted at ``e`` or later, and all 32 bits come from that one count. A
``CLEAR`` write and an event counted on the same edge leave the counter
at 0.

====================== ==================================================
counter                counts
====================== ==================================================
``POSITIONS_IN``       positions that enter the decoder, empty ones too
``POSITIONS_OUT``      positions whose first output beat has been sent
``FRAMING_ERRORS``     positions discarded as not well formed or off
                       the cadence
``MISSING_POSITIONS``  empty positions made at a cadence point
``WINDOW_FAILURES``    window failures declared
``FLAGGED_OUTPUTS``    positions sent with ``dec_fail``
``DROPPED_POSITIONS``  well-formed positions dropped with no stream
``RESTARTS``           restart positions that started a stream
====================== ==================================================

Each event is counted at the edge below. Here ``t`` is the edge that
takes the beat that decides it: the 24th beat of a position, or the
``llr_start`` beat that cuts a group short. A cadence point counts as the
edge that would take the 24th beat.

======================= =================================================
counter                 counted at
======================= =================================================
``POSITIONS_IN``        ``t + 1``
``FRAMING_ERRORS``      ``t + 1``
``MISSING_POSITIONS``   ``t + 1``
``DROPPED_POSITIONS``   ``t + 1``
``RESTARTS``            ``t + 1``
``WINDOW_FAILURES``     the end of the decision cycle (cycle 0 of the next
                        step, or of the step that would follow the last
                        one of a stream)
``POSITIONS_OUT``       the edge that takes the first output beat
``FLAGGED_OUTPUTS``     the edge that takes the first output beat
======================= =================================================

For example, if the 24th beat of a position is taken at edge 1000, a
read taken at edge 1001 does not include it in ``POSITIONS_IN`` and a
read taken at edge 1002 does, whichever of the two is an ``axi_clk``
edge.

Requests that meet
------------------

Where two requests meet on one register, counter or resource, the outcome
is fixed as below. Every case not listed is independent, and its order is
free.

============================================ ====================================
case                                         outcome
============================================ ====================================
write address and data phases                either order, or together; the write
                                             is applied at the edge that
                                             completes the pair
AXI read and write of one register, one edge the read returns the value from
                                             before the write
counter read on the edge of an event         the event is not in the value read
                                             (see Counters for the edge)
``CLEAR`` and an event on one edge           counter is 0 afterwards, the next
                                             event counts 1
``CLEAR`` write and a counter read, one edge the read returns the count before
                                             the clear
``STATUS`` read as a restart completes       ``IN_STREAM`` is new from ``t + 1``,
                                             ``RESTARTS`` from ``t + 2``
register write at a restart's copy           copy takes the old value; a
                                             ``COMMIT`` write leaves the flag
                                             set, an ``OFFSET`` or ``SHIFT_*``
                                             write leaves it clear
``JOIN`` write at a restart's copy           the restart uses the old ``JOIN``
read of ``APPLIED_*`` at the copy edge       the old values
read of ``COMMIT_PENDING`` as the flag falls 1
``COMMIT`` write while the flag is set       the flag stays set
core reset reaching the core at the copy     no copy, or the copy is undone; the
edge or at the flag clear after it           flag stays set
``axi_rst_n`` just after a ``CLEAR`` write   the counters are cleared at the next
                                             ``core_clk`` edge, as without the
                                             reset
AXI transfer in the edges where a reset      taken up to ``axi_clk`` edge 2 of
closes the ports                             the reset, then held off until
                                             edge 4 after the release
                                             (specification, Resets)
beats during a reload                        taken as usual; words wait in the
                                             write queue
position completing between cadence points   discarded as a framing error, since
                                             the window has not moved yet; the
                                             cadence point then gets an empty
                                             position unless another position
                                             completes on it
restart off the old cadence                  old positions leave at their own
                                             times, zero data, flagged
restart completing on an old cadence point   the restart position becomes index 0
                                             of the new stream; the old stream
                                             gets no position there
restart during a reload step                 the reload stops; the reloaded
                                             positions leave at their own times,
                                             zero data, flagged
restart while a position is being sent       the position finishes its nine
                                             beats; every old position without a
                                             decision leaves at its own time,
                                             zero data, flagged, and so does the
                                             old target decided in the restart
                                             step's cycle 0
restart being received at a cadence point    ends the old stream, with no empty
                                             position
============================================ ====================================
