Pujili-LDPC specification
=========================

Pujili-LDPC decodes one polarization of a microwave radio modem's
spatially coupled LDPC stream. It takes 5-bit channel LLRs from the
demapper, runs layered offset min-sum over a sliding window of six code
positions, and sends 144 decoded information bits per position to the
deframer. The modem holds two instances, one per polarization. The block
runs at 155.52 MHz on IHP SG13G2 and carries 466.56 Mb/s of information
per instance at E = 3.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Port and register details are in the
interface description (doc/interface.rst).

Code
----

Each code position carries 192 coded bits in four block columns of
Z = 48 bits. Bit ``j`` of block column ``c`` is position bit
``n = 48*c + j``. Columns 0 to 2 carry information (144 bits) and
column 3 carries parity.

Position ``t`` owns one block row of 48 checks, called layer ``t``. Row
``r`` of layer ``t`` checks twelve bits, one in each block column of
positions ``t``, ``t-1`` and ``t-2``, through the components H0, H1 and
H2:

.. math::

   \bigoplus_{k=0}^{2} \bigoplus_{c=0}^{3}
   x_{t-k}\big[48c + ((r + s_{k,c}) \bmod 48)\big] = 0

so column weight is 3, row weight is 12 and the coupling memory is 2.
The shift ``s_{k,c}`` is a 6-bit value from the applied shift table and
is taken modulo 48 (a value of 48 to 63 acts as that value minus 48).

Default shift table (the reset value of the shift registers):

===== ====== ====== ====== ======
      col 0  col 1  col 2  col 3
===== ====== ====== ====== ======
H0    31     1      24     27
H1    38     0      44     28
H2    17     46     14     37
===== ====== ====== ====== ======

This table has no four-cycle: for every two layers ``t`` and ``t+d``
(``d`` = 1 or 2) and every two block columns that both see, the
alternating sum of the four shifts is nonzero modulo 48. The reference
model checks this (``model/check_shifts``).

Encoding
~~~~~~~~

The encoder starts from zero state: positions before index 0 are all
zero. For position ``t`` it takes the 144 information bits, computes the
partial syndrome of layer ``t`` over H0 columns 0 to 2, H1 over position
``t-1`` and H2 over position ``t-2``, and solves the parity column with
the inverse of the H0 column 3 circulant. That circulant is a
permutation, so the inverse always exists.

Known bits
~~~~~~~~~~

Position index ``t`` counts from the position that carries
``llr_restart`` (index 0). Every position whose index is 0 modulo 8 is a
known-bit position: its 48 bits of column 0 are zero, inserted by the
transmitter in place of information. The decoder loads them at +63 and
never writes them. They still leave as information bits (always 0).

Quantization
------------

=================== ====================================================
quantity            format
=================== ====================================================
channel LLR         5-bit two's complement; -16 is read as -15.
                    Positive means bit 0 is more likely.
posterior ``P``     7-bit two's complement, saturating at -63 and +63
extrinsic ``Q``     8-bit, ``Q = P - R_old``, never saturated (range +-63)
check message ``R`` sign and 4-bit magnitude (-15 to +15)
offset              2 bits, 0 to 3, reset value 1
hard decision       1 where ``P < 0``, else 0
=================== ====================================================

The message range is chosen to fit the posterior. Every bit has column
weight 3, so a written posterior is its channel value plus at most three
messages and stays within +-60 (15 + 3 x 15). The saturation at +-63 is
therefore never reached on a write, and ``Q = P - R_old`` takes out
exactly the message that ``P`` holds. On a written edge ``Q`` is the
channel value plus the other two messages, within +-45. Only the values
that are never written sit at +63 (known bits and slots that are not
live), and there ``Q = P``.

Decoding
--------

Window
~~~~~~

The window has eight slots, numbered -2 to 5 relative to the current
step. Slots -2 and -1 hold past positions, slots 0 to 5 are the
decoding window, and slot 0 holds the target, which is output at the
end of the step. Each step the window moves by one position: the old
slot -2 is freed and the new position enters slot 5.

Physically the slots are addressed circularly by the position's sequence
number ``q``: position ``q`` lives in physical slot ``q mod 8`` for its
whole stay, so a step moves no data. Each slot also holds:

============ ==========================================================
field        meaning
============ ==========================================================
live         the position belongs to the current stream and is decoded
known        the position's index is 0 modulo 8
flagged      the position will leave with ``dec_fail`` set
tag          the position's ``llr_tag``
============ ==========================================================

Layer updates
~~~~~~~~~~~~~

Layer ``i`` (0 to 5) is the layer of the position in slot ``i``. Its
twelve edges are read oldest position first: edge ``e = 4*m + c`` is
column ``c`` of slot ``i - 2 + m`` (``m`` = 0, 1, 2). Edge ``e`` of row
``r`` connects to bit ``(r + s_{2-m,c}) mod 48`` of that column.

An edge is *written* when its slot is in the window (0 to 5), is live,
and its column is not a known-bit column. An edge whose slot is not live
(a slot of an earlier stream, or one not yet filled since the stream
started) reads ``P = +63``, a known zero, except in a joined stream (see
below), where it reads ``P = 0``.

Layer ``i`` runs only when slot ``i`` is live. For each row ``r`` the
update is:

1. ``R_old[e]`` from the row's stored message (below) if the message is
   valid, else 0.
2. ``Q[e] = P[e] - R_old[e]`` for written edges, ``Q[e] = P[e]`` for
   the others. An edge that is not written is never corrected by a
   message, because a message that is never added back would let a
   frozen bit drift to the opposite sign.
3. ``mag[e] = min(|Q[e]|, 15)`` and ``sgn[e] = 1`` where ``Q[e] < 0``.
4. ``min1`` is the smallest ``mag``, ``idx`` the lowest edge index with
   that value, and ``min2`` the smallest ``mag`` over the other eleven
   edges.
5. ``m1 = max(min1 - offset, 0)``, ``m2 = max(min2 - offset, 0)``.
6. ``R_new[e]`` has magnitude ``m2`` for ``e = idx`` and ``m1``
   otherwise, and is negative where the XOR of ``sgn`` over the other
   eleven edges is 1.
7. Written edges get ``P[e] = sat63(Q[e] + R_new[e])``. Other edges keep
   their value.
8. The row's stored message becomes ``{valid = 1, m1, m2, idx,
   sign[0..11]}``, where ``sign[e]`` is the sign of ``R_new[e]``, and
   ``R_old[e]`` is rebuilt from it as ``+-m2`` for ``e = idx`` and
   ``+-m1`` otherwise.

Each update is an exact layered update: the RTL schedule guarantees that
every read sees all earlier writes (see the schedule below). A step runs
twelve updates in the layer order 0, 3, 1, 4, 2, 5, 0, 3, 1, 4, 2, 5,
that is, two iterations over the window.

Messages belong to the position that owns the layer and travel with it:
the stored messages of position ``q`` are valid from its first update
until the position leaves. When a position is loaded into a slot, its
messages are invalid.

Target and syndrome
~~~~~~~~~~~~~~~~~~~

After the twelve updates the hard decisions of slot 0's columns 0 to 2
are the target's 144 information bits. The target row's syndrome is the
parity of each row of layer 0 over the hard decisions of its twelve
edges, where an edge in a slot that is not live counts as 0.

Window failure
~~~~~~~~~~~~~~

A window failure is declared when the target is live, not flagged, and
its syndrome is nonzero. Then:

- The target leaves with ``dec_fail`` set and the data it has.
- The next step is a reload step. It runs no update. The seven positions
  of the reload step's window except its slot -2, that is the failed
  target (now slot -1) and slots 0 to 5 of the reload step, are loaded
  again from the channel ring, oldest first, and all their messages
  become invalid.
- Every position from the failed target up to, but not including, the
  first known-bit position that enters the window after the failure is
  flagged. Since the reload step's slot 5 entered before the decision,
  that is the first position with index 0 modulo 8 from the target's
  index plus 7 on. A failure at position 8m-1 therefore flags
  8m-1 to 8m+7.
- A flagged target never declares a failure, so a rollback cannot
  cascade.

The reload step's target is the position after the failed one, with the
hard decisions of its channel values. It is flagged.

A target that is not live (a position of an earlier stream) gives no
result, so it leaves with zero data and ``dec_fail``. A stream that ends
without a restart (a restart in progress at a cadence point) still has
its last step's target decided at the edge where the next step's
decision would fall, which is edge ``C + 4`` for the cadence point
``C`` that ends the stream. A failure there is counted at that edge, and
no reload follows.

Reference order of a step
~~~~~~~~~~~~~~~~~~~~~~~~~

The model runs each step as: enter the new position in slot 5 (or, in a
reload step, reload the window), run the updates, capture the target's
bits and syndrome, decide. Entering a position sets ``P`` to the
sign-extended channel LLR, +63 on known-bit columns, 0 for an empty
position (apart from its known bits), and invalidates its messages.

Stream
------

Input
~~~~~

A position is 24 beats of ``llr_valid``. The beat with ``llr_start``
begins a position and also carries ``llr_restart`` and ``llr_tag``;
``llr_restart`` and ``llr_tag`` are ignored on other beats. Beat ``b``
carries position bits ``8b`` to ``8b+7``, bit ``8b+k`` in
``llr_data[5k+4:5k]``. Beats may come in any pattern of cycles. A
position *completes* at the clock edge that takes its 24th beat.

Cadence
~~~~~~~

Within a stream, positions complete exactly P = 144/E cycles apart
(48 at E = 3). The completion of the position with ``llr_restart`` sets
the cadence: cadence point ``C(k) = C(0) + kP`` is where position ``k``
of the stream must complete.

At each cadence point exactly one position enters the decoder:

- the position that completes at that edge, if it is well formed;
- otherwise an empty position with all LLRs zero. It is flagged and
  counted as missing. Its tag is the tag of the position that entered
  the decoder before it, plus 1 (modulo 64).

A position is well formed when it has exactly 24 beats, its first beat
has ``llr_start`` and no beat after it has ``llr_start``. A beat with
``llr_start`` always opens a new position, and a position still open at
that edge is discarded as one framing error. A beat without
``llr_start`` while no position is open starts a malformed group, which
is discarded when it reaches 24 beats or when the next ``llr_start``
arrives. So a position of 25 beats enters normally and its extra beat
costs one framing error at the next start. Malformed groups count as
framing errors also when there is no stream. A position
that is not well formed, or that completes away from a cadence point, is
a framing error: it is discarded and counted. The stream, its index and
its known-bit phase go on, so a late position costs one empty position
and one framing error.

Restart
~~~~~~~

A well-formed position with ``llr_restart`` starts a new stream wherever
it completes, on the old cadence or not. It becomes index 0, its
completion sets the new cadence, and:

- the old stream runs no further step. Every old position whose
  decision (cycle 0 after its step as target) has not come before the
  restart position's step begins leaves at its own time (below) with
  ``dec_data`` zero and ``dec_fail`` set. On the old cadence that
  includes the target of the step just ended, whose decision cycle is
  the restart step's cycle 0, and no failure is declared there;
- the new position enters slot 5 with every other slot not live, so the
  new stream sees known-zero past positions;
- a committed configuration, if one is pending, becomes the applied one
  for this and every later step of the stream (see configuration).

A cadence point of the old stream at which a position with
``llr_restart`` is being received (its first beat taken at or before
that edge, its 24th not yet) ends the old stream: no empty position is made for it. Because the
restart position's first beat comes after the last old position
completed, its output starts at least 24 cycles after that position's
output, and the two never overlap. If the restart position then turns
out not to be well formed, there is no stream.

With no stream (after ``core_rst_n``, or after a malformed restart
position that ended the old stream) positions are dropped and counted
until a well-formed position with ``llr_restart`` arrives. Dropped
positions produce no output.

Joining a running stream
~~~~~~~~~~~~~~~~~~~~~~~~

A receiver that powers up while the far end transmits cannot see the
encoder's zero state. With ``CONTROL.JOIN`` set when the restart
position is taken, the demapper asserts ``llr_restart`` on a known-bit
position of the running stream, and the new stream is *joined*: slots
that are not live read ``P = 0`` (unknown) instead of +63. With min-sum,
an unknown edge gives every other edge of its row a zero message, so
the rows of the first two positions, which reach back into the unknown
past, pass nothing wrong into the window. Those two positions (index 0
and 1) are flagged, so they declare no failure, and their outputs carry
``dec_fail``.

Latency and output
~~~~~~~~~~~~~~~~~~

If a position completes at clock edge ``t`` (for an empty position: its
cadence point), the first beat of its output is taken at edge
``t + L`` with L = 6P + 8 cycles, which is 296 at E = 3, 440 at E = 2
and 872 at E = 1. L is at most six steps plus 10 cycles, and is the same
for every position: decoded, flagged, empty, reloaded or stopped by a
restart.

A position leaves as nine consecutive beats with ``dec_valid`` high.
Beat ``k`` carries information bits ``16k`` to ``16k+15``, bit ``16k+i``
on ``dec_data[i]``. ``dec_start`` is high on beat 0. ``dec_fail`` and
``dec_tag`` are the same on all nine beats. With ``dec_valid`` low every
``dec_*`` output is 0. There is no back-pressure.

Positions that are stopped by a restart leave with ``dec_data`` zero.

Throughput
~~~~~~~~~~

One position (144 information bits) every P cycles at 155.52 MHz is
466.56 Mb/s at E = 3, above the 465 Mb/s of one carrier. E = 2 gives
311.04 Mb/s and E = 1 gives 155.52 Mb/s.

Configuration
-------------

Software writes the offset and the three shift registers, then writes
``CONTROL.COMMIT``, which sets a pending flag. The core keeps its own
applied copy of offset and shifts, reset to the defaults by
``core_rst_n`` only. At the step where a well-formed restart position
enters slot 5, the core copies the registers into the applied copy if
the commit is pending, and clears the flag. A step already running keeps
the set it started with.

Any write to the offset or a shift register clears a pending commit, so
a table that is being rewritten never reaches the decoder. Where a write
and the copy meet on one edge, the copy takes the registers' values from
before that edge and clears the flag. A write of ``CONTROL.COMMIT`` on
that same edge sets the flag again, and a shift or offset write leaves
it clear. ``axi_rst_n`` alone restores the registers and clears the
flag, but leaves the applied copy alone.

``CONTROL.JOIN`` is read when a restart position enters slot 5.

In cycles: if the restart position's last beat is taken at edge ``t``,
its step's cycle 0 ends at edge ``t + 4``. The applied copy and the
``JOIN`` read happen at that edge, from the pending flag and register
values as they stand just before it. The pending flag is cleared at the
first rising edge of ``axi_clk`` at or after ``t + 4``, unless a
``COMMIT`` write is taken at that same edge. A core reset whose edge 5
(Resets) is ``t + 4`` prevents the copy, and one whose edge 5 is a
clearing edge at ``t + 5`` undoes it. In both cases the flag stays set.

Clocks
------

============ ========== ========== ===========================================
clock        port       period     relation
============ ========== ========== ===========================================
``core_clk`` core_clk   6.430 ns   datapath, 155.52 MHz from the network clock
``axi_clk``  axi_clk    12.860 ns  core divided by 2 outside the block, rising
                                   edges aligned, synchronous to core_clk
shift        both       40 ns      scan shift mode only
============ ========== ========== ===========================================

There is no asynchronous crossing between the clocks, and the two reset
pins, which are asynchronous, each pass a synchronizer (Resets). Signals
between the two domains are
timed as synchronous paths, and every signal from the core domain that
the AXI domain must see is held for at least two core cycles.

The period is 1 / 155.52 MHz = 6.430 ns. Because the rising edges are
aligned, a path from one domain to the other is captured at the next
rising edge of the capturing clock, which is one core period later in
both directions. So every crossing has 6.43 ns, like a path within the
core domain, and only paths within ``axi_clk`` get 12.86 ns.

A register-to-register path of the core domain at the slow corner, with
the late derate of 1.12 on cells and 1.05 on nets, gets:

============================================= =========
item                                          ns
============================================= =========
period                                        6.430
setup uncertainty                             -0.190
clock-to-output of a scan flop                -0.436
setup of a scan flop (0.57 ns data slew)      -0.494
left for logic, wire and clock skew           5.310
============================================= =========

The flop figures are those of the worst path of the whole sign-off run
of commit d404b16 (runs/route_04_signoff.rst), from the read select
register to a lane's ``posterior_q``. On that path the logic and wire took
5.257 ns, and the capture clock came 0.573 ns before the launch clock,
less 0.072 ns of reconvergence credit, so the slack was
5.310 - 5.257 - 0.501 = -0.448 ns. The early taps of the read select
registers (Clock tree) are there to win that skew back. The setup time
grows with the slew at the data pin, so a stage that ends on a heavily
loaded net pays more.

The port budgets count from the mean clock arrival at the port
registers, so the block keeps what the budget outside leaves:

================== ======= =========== ============================= ========
ports              period  outside     inside, after 0.19 ns of      ns
                   (ns)    (ns)        uncertainty
================== ======= =========== ============================= ========
``llr_*``          6.43    2.6         pin to the input register,    3.64
                                       setup included
``dec_*``          6.43    2.9         output register to the pin,   3.34
                                       clock-to-output included
``s_axi_*``        12.86   6.4         each way                      6.27
``scan_*`` (shift) 40.0    6.4         each way                      33.41
================== ======= =========== ============================= ========

Every LLR input and every decoded output has a register at the pin, so
these budgets hold only a wire and a buffer or two. Hold is checked
against 0 ns outside, with 50 ps of uncertainty.

Resets
------

Each domain has its own active-low reset pin. The pin reaches only the D
input of the first stage of a two-flop synchronizer on the domain's own
clock, so assertion and release both pass two stages and every flop sees
its reset change only just after a rising edge of its clock. Both clocks
must therefore run while a reset is asserted. ``test_mode`` bypasses the
synchronizers and hands the pins to every flop.

================ =====================================================
reset            effect
================ =====================================================
``core_rst_n``   clears the decoder: window, messages' valid bits,
                 formatter, output, applied configuration (defaults),
                 counters. No stream afterwards. Beats are ignored
                 while the core is in reset. Register values and a
                 pending commit are kept.
``axi_rst_n``    clears the AXI slave and the registers (defaults, no
                 pending commit). A held phase and a response that the
                 master has not taken are dropped. The decoder and its
                 applied copy carry on.
================ =====================================================

The core synchronizer's output is the core's reset request. The request
closes the AXI ports first, and the core's flops enter reset two
``core_clk`` edges later, after two more stages, so no transfer is taken
while the core is in reset. The ports are closed by the port enable, an
``axi_clk`` flop that falls at the first ``axi_clk`` edge at which the
core request, the core reset or the AXI reset is active, and rises at
the first edge at which none is. The AXI
synchronizer's output also holds the readies low directly, one edge
before the slave's flops clear. On release the core leaves reset first
and the ports open at a later ``axi_clk`` edge.

Flops that drive an output port or that the other domain reads take their
reset synchronously, in their D logic: all flops of the AXI slave, the
``dec_*`` output flops, the event counters, the applied copy,
``IN_STREAM`` and the restart indication. The values that the AXI side
reads as next values (counters, ``IN_STREAM``) and the restart indication
are forced to their reset values while the core reset is active. Every
other core flop is cleared asynchronously by the synchronized core reset.
So every path between the domains, and from a flop to an output port, is
an ordinary synchronous path.

Edges are counted from edge 1, the first rising edge of the named clock
at which the pin has its new level. A pin that changes inside the first
stage's setup window may be seen one edge later, which moves the whole
table by one edge. For ``core_rst_n``:

============================================ ================ ================
at the ports                                 assertion        release
                                             (core_clk edge)  (core_clk edge)
============================================ ================ ================
core reset request changes                   after 2          after 2
AXI readies change (first ``axi_clk`` edge   after 3 or 4     after 5 or 6
at or after 3, or after 4 on release)
last or first AXI transfer taken             3 or 4           7 or 8
core flops cleared or released               after 4          after 4
last or first LLR beat taken                 4 (lost)         5
last ``dec_*`` beat taken                    5                none
============================================ ================ ================

Beats taken at edges 1 to 4 enter the formatter and are lost with
everything else in flight. The output flops load their reset values at
edge 5, so every ``dec_*`` output is 0 from the edge-6 sample until a
new position is sent. A transfer taken at the last edge is
answered as usual, and a read taken there returns the core's values from
before the reset. A lone phase taken earlier stays held, and a waiting
response stays until the master takes it. The first transfer after the
release is at the fourth ``axi_clk`` edge counted from the first one at
which the pin is high, and reads the reset values.

For ``axi_rst_n``, in ``axi_clk`` edges:

============================================ ================ ================
at the ports                                 assertion        release
                                             (axi_clk edge)   (axi_clk edge)
============================================ ================ ================
AXI reset changes                            after 2          after 2
AXI readies change                           after 2          after 3
last or first AXI transfer taken             2                4
slave flops load their reset values, or      3                3
their first value after reset
``s_axi_bvalid``, ``s_axi_rvalid`` and       after 3          no change
``s_axi_rdata`` at 0
registers at their defaults for the core     after 3          no change
============================================ ================ ================

A transfer taken at edge 2 is applied, and its response is presented
after edge 2 and dropped at edge 3 unless the master takes it there. The
registers then return to their defaults, so of a write taken at edge 2
only a counter clear remains. The core sees the defaults from the first
``core_clk`` edge after edge 3, so a copy at edge 3 itself takes the old
values.

When both resets are released, the later release sets the first
transfer. Each reset must be held low for at least four ``axi_clk``
cycles (eight ``core_clk`` cycles), so that its effect has reached every
flop before the pin rises:

============================================= ============ ===========
item                                          core_rst_n   axi_rst_n
                                              (core_clk)   (axi_clk)
============================================= ============ ===========
edge lost to the first stage's setup window   1            1
synchronizer                                  2            2
two more core stages                          2            0
edge at which the synchronous resets load     1            1
needed                                        6            4
required                                      8            4
============================================= ============ ===========

The ports are closed by edge 5 of a core reset at the latest, within the
same six edges. Memory contents are not reset and need not be: every
word is written before it is read.

Modes
-----

================ ======= ========= =====================================
mode             scan_en test_mode use
================ ======= ========= =====================================
``func``         0       0         normal operation
``shift``        1       1         scan shift at 25 MHz on both clocks
================ ======= ========= =====================================

Every flip-flop is a scan flip-flop. Chains are stitched by clock
domain: no chain mixes core and AXI flops, and none ends on a
synchronizer's first stage. Clock gates have their test enable on
``scan_en``. The RTL carries ``scan_in`` and ``scan_out`` (24 chains),
with ``scan_out`` tied low until the chains are stitched after
placement.

Microarchitecture
-----------------

The posterior window, the 48 check-node lanes and their shifters form a
loop of five cycles from a column's read to its write-back. The other
units feed it and drain it.

=========================== ==========================================
module                      contents
=========================== ==========================================
``ldpc_input_formatter``    beat assembly into 12-LLR words, framing,
                            cadence, restart, empty positions, the
                            write queue (one position of beats that a
                            read displaces), staging buffer and slot
                            load with the known-bit override
``ldpc_channel_ring``       three single-port 256x64 SRAMs, 16
                            positions of 16 words
``ldpc_posterior_window``   8 slots x 4 columns x 48 rows x 7 bits,
                            E read ports, E write ports, the slot load,
                            clock gated per slot column
``ldpc_cyclic_shifter``     48-way rotator of 7-bit values, 2E of them
``ldpc_check_lane``         one check row: Q store, running minimum,
                            new messages, write-back values (48)
``ldpc_message_ring``       4E two-port 256x32 SRAMs, prefetch, valid
                            bits
``ldpc_window_sequencer``   step timer, layer and column order
``ldpc_failure_rollback``   target hard decisions in check order,
                            syndrome, decision, write hold, flagging
``ldpc_output_formatter``   output queue and the nine-beat sender
``ldpc_axi_regs``           AXI4-Lite slave, registers, counters
=========================== ==========================================

Schedule within a step
~~~~~~~~~~~~~~~~~~~~~~

A step is P = 144/E cycles, and this section describes E = 3 (48
cycles). Update ``u`` (0 to 11) starts in cycle
``4u``. Its edges are handled E = 3 at a time as column groups (group
``g`` holds edges ``3g`` to ``3g+2``):

============== ==========================================================
cycle          stage
============== ==========================================================
``4u + g``     read group g: E read ports, 32:1 slot-column mux, rotator
               to check order, register at the lane. The sequencer holds
               eight copies of each port's select register, one for
               every six rows, so that no select net drives the whole
               column
``4u + g + 1`` minimum for group g: subtract the old message, magnitude,
               merge into min1, min2 and idx, store Q. After group 3
               (cycle ``4u + 4``) the candidates m1 and m2 are registered
``4u + g + 5`` write group g: add Q and R_new with saturation, inverse
               rotator, slot-column write at the end of the cycle. The
               magnitude and sign of R_new are picked and registered in
               the cycle before, for group 0 straight from the merge
============== ==========================================================

From the last read (cycle ``4u + 3``) to the first write (cycle
``4u + 5``) there are three register stages, and they set the clock.

Consecutive updates of layers 3 then 1, and 4 then 2, share one
position: the oldest of the first layer and the newest of the second.
The first layer writes it in its groups 0 and 1 (end of cycles
``4u + 5`` and ``4u + 6``) and the second reads it in its groups 2 and 3
(cycles ``4u + 6`` and ``4u + 7``). Updates ``u`` and ``u + 2`` also
share positions, and for 0 then 1 the column read in cycle ``4u + 9``
was written at the end of ``4u + 8``. So every read sees the update
before it, with no spare cycle on those pairs: one more pipeline stage
would need a stall of four cycles a step. An assertion in the posterior
window checks that no column is read while an earlier update still has
a write-back of it pending.

Window loads
~~~~~~~~~~~~

The new position of a step is read from the channel ring into the
staging buffer and loaded into its slot in one cycle, no later than
cycle 19 of its step (layer 5 first reads slot 5 in cycle 22). A step
starts three cycles after its position's completion or cadence point.
The decision for the previous target falls in cycle 0.

Channel ring
~~~~~~~~~~~~

A position is 16 words of 12 LLRs (60 bits used of 64). Word ``w`` of
the position with sequence number ``q`` is kept in bank
``(w + n) mod 3`` at address ``8*(q mod 16) + floor(w/3)``, where ``n``
counts the positions that enter the decoder modulo 3 (sequence numbers
alone wrap at 16, which would put positions 15 and 0 on one starting
bank). Each bank holds 5 or 6 words of a position, and consecutive
positions start on different banks, which the 38-cycle reload needs. The ring keeps the last 16 positions. Reads have
priority over writes; a word that cannot be written waits in the write
queue, which holds one position.

Reload
~~~~~~

The decision in cycle 0 of the reload step stops every posterior-window
write (through the slot-column clock-gate enables), every message write
and every valid-bit set of the updates still in flight. The seven
positions are then read from the ring, three words a cycle, oldest
first, and loaded into their slots as each completes in the staging
buffer; their messages become invalid. The reload ends by cycle 47.
Beats arriving meanwhile wait in the write queue.

========== ===============================================
cycle      reload step
========== ===============================================
0          decision; writes and valid-bit sets held
1          first reads (failed target, new slot -1)
1 to 38    112 word reads, 3 per cycle
3 to 41    slot loads, oldest first, in the order the next
           step first reads them
42 to 47   write queue drains
========== ===============================================

Memories
--------

=================== =================================== ===== ==========
memory              macro                               count size (um)
=================== =================================== ===== ==========
message ring        RM_IHPSG13_2P_256x32_c2_bm_bist     4E=12 702.83 x
                                                              136.97
channel ring        RM_IHPSG13_1P_256x64_c2_bm_bist     3     784.48 x
                                                              118.78
=================== =================================== ===== ==========

Message SRAM ``k`` serves lanes ``4k`` to ``4k+3``; its address is
``{slot[2:0], lane[1:0]}`` and its word is the stored row message:
bits 3:0 ``m1``, 7:4 ``m2``, 11:8 ``idx``, 23:12 ``sign[0..11]``, and
bits 31:24 are written as 0. The valid bit is kept in flops, one per
physical slot.

The macros' read clock-to-output is 5.26 to 5.45 ns at the slow corner,
so read data is captured by flops next to the pins with no logic in
front. Address, data and enables come from flops next to the macro.
BIST and bit-mask pins are tied off, A_DLY and B_DLY are tied to 1.

Size
----

The planned size is the synthesized cell count at E = 3: 177,868
standard cells, as sign-off's size check counted them in the whole run of
commit a9ab4f6 (runs/route_12_signoff.rst). Synthesis reports 177,883,
which includes the 15 SRAMs. The first synthesis record (runs/synth.rst)
gives the split by unit against the first budgets, and the synthesis of
the whole run gives the same split for the current netlist:

=============================== ======= ========= ========= ======
unit (E = 3)                    budget  first     whole run flops
                                        synthesis
=============================== ======= ========= ========= ======
posterior window and read ports 38,000  55,800    57,085    10,752
lanes and rotators (engine)     33,000  82,778    79,336    9,168
message ring interface          6,000   5,034     4,714     3,104
stream side and control         15,000  36,143    36,748    5,015
total                           92,000  179,755   177,883   28,039
SRAMs                                             -15
planned size                                      177,868
=============================== ======= ========= ========= ======

The stream side and control row holds the input formatter (15,522 cells
in the whole run), failure and rollback (11,592), the top-level glue
(2,854), the output formatter (2,301), the sequencer (1,520), the event
counters (1,427), the AXI registers (1,039) and the channel ring (493).
Against the first synthesis, the lanes register the magnitude and sign of
R_new a cycle early, and the window and the sequencer keep the read
select in eight copies, which added cells, while the 4-bit message
magnitude (Quantization) made the lanes and the message ring smaller.

The budgets counted about one cell for each 4:1 selection. Synthesis
builds the 32:1 read ports, the window's write multiplexers and the
rotator stages from ``sg13g2_a22oi_1`` and NAND trees instead, three
small cells for each 4:1 selection, because that takes less area (about
29 um2 against 38 um2 for ``sg13g2_mux4_1``). The window and the engine
therefore come out at about 1.5 and 2.5 times their budgets in cells,
while their flops stay near the budgets. The requirement gives about
105,000 cells as an estimate, and we do not hold the design to it. The
planned size is what E = 3 synthesizes to.

E stays at 3 because the throughput target needs it. A position of 144
bits takes 144/E cycles at 155.52 MHz, which gives:

===== ========== ======================= ============
E     Mb/s       cells (first synthesis) 465 Mb/s met
===== ========== ======================= ============
3     466.56     179,755                 yes
2     311.04     144,093                 no
1     155.52     123,672                 no
===== ========== ======================= ============

The ``cells`` setting in signoff/pujili_ldpc.limits.toml (210,000) is
locked, and it only sets the ceiling of sign-off's size check, which
allows 1.5 times that figure (315,000 cells, buffers and ties aside). It
is not the planned size.

Floorplan
---------

The RTL was frozen at commit 5c28ca1 (edge and reach tables built at
elaboration). From there on, every RTL change gives its reason, a report,
a review finding or a failing test, in its commit.

The outline follows from the netlist frozen then, and the locked limits
keep it. After scan replacement its
cells and the 15 SRAMs cover 4,902,656 um2 (the floorplan step of the
layout flow). Of that, the SRAMs are 1,434,740 um2 (12 x 702.83 x 136.97
plus 3 x 784.48 x 118.78) and the standard cells 3,467,916 um2. At 56%
utilization the core must hold

    4,902,656 / 0.56 = 8,754,743 um2

and at 1.6:1 that is about 3,743 x 2,339 um, since 3,743 = sqrt(1.6 x
8,754,743). The core edge stays about 10 um inside the die, on the site
grid (0.48 um) and the row pitch (3.78 um). With 618 rows and 7,818
sites the core is

    7,818 x 0.48 = 3,752.64 um by 618 x 3.78 = 2,336.04 um,
    8,766,319 um2, and 4,902,656 / 8,766,319 = 55.9%

and with the core 10.08 um inside the die to the west and east, 11.34 um
to the south and 10.62 um to the north, the die is

    3,772.8 x 2,358.0 um = 8,896,262 um2, 3,772.8 / 2,358.0 = 1.600

with the long side west to east. Placement, timing repair and the clock
tree then add buffers, so the cells and SRAMs of the final layout cover
60.8% of the core (final floorplan check of the whole run of commit
a9ab4f6).

Metal5 runs west to east and is the only signal layer over an SRAM, so no
signal crosses a row of SRAMs from north to south. The macros therefore
stand at the edges with their pins toward the logic, each with a placement
halo of 10 um:

- north row: message SRAMs 0 to 3, pins facing south, in two pairs at the
  corners, which leaves a gap at mid width for the north pins and the
  clock entry
- south row: message SRAMs 8 to 11, mirrored, pins facing north
- east wall: message SRAMs 4 to 7, turned a quarter, in two columns of two
  with the pins facing each other across a channel of registers
- west wall: the three channel-ring SRAMs, turned, in two columns beside
  the LLR input and the input formatter
- centre: the posterior window, the lanes and the rest of the logic

The rows and walls fit the core as follows (the flow then moves each
macro down and west onto the site grid and the rows, by less than 4 um):

========= ================================================ ==============
group     derivation                                       margin
========= ================================================ ==============
north row two pairs of 702.83 + 10 + 702.83 = 1,415.66 um  921 um gap at
          at the corners of the 3,752.64 um core, each     mid width
          macro 136.97 um deep
south row the same, mirrored                               921 um gap
east wall two columns of 136.97 um across a 120 um channel 288 um to each
          (393.9 um wide), each 702.83 + 80 + 702.83 =     row
          1,485.7 um high, between rows that stand
          2,336.04 - 2 x 136.97 = 2,062.1 um apart
west wall an outer column of 118.78 um, a 140 um channel   206 um to each
          and an inner column of 118.78 um, the outer one  row
          784.48 + 80 + 784.48 = 1,649.0 um high
========= ================================================ ==============

The 80 um gaps between the upper and lower macros of the outer wall
columns sit at mid height, and the west and east pin windows (60 um,
below) pass through them. The north pins need at least 200 um of the
921 um gap.

The LLR input is on the west edge and the decoded output on the east
edge, both on Metal3 within 30 um of mid height. The AXI, reset, test and
scan ports are on the north edge within 150 um of the middle, on Metal2
and Metal4. ``core_clk`` and ``axi_clk`` enter
at the middle of the north edge on Metal4 at double width.

The power grid has Metal1 rails and TopMetal1 straps (2.2 um wide, 75.6
um pitch), which are the supply pins. Metal5 straps cross the Metal4
supply stripes of the north and south rows, and TopMetal1 straps with
stacked vias reach the turned wall macros. TopMetal2 is left free for
the chip's grid.

Clock tree
~~~~~~~~~~

Every clock net that drives a buffer, an inverter or a clock gate of the
tree is a trunk. Trunks are routed on Metal4 and Metal5 at double width
and double spacing. Leaves drive at most 8 sinks, since the fanout limit
of 8 holds on clock nets too. The tree is built from buffers of size 4
and up, because sizes 1 and 2 left clock slews of up to 0.32 ns at the
slow corner.

Clock gates with more than 96 registers are copied before the tree is
built, and their registers are split between the copies by halving each
group across its longer side until every copy drives at most 96. The 32
column gates of the window drive 336 registers each, spread over most of
the fabric's height, and the tree put up to six buffer levels behind
them. After routing those branches came out 0.19 ns later than any other
register (2.517 ns at the slow corner in route_05). With four copies per
column, each over a compact quarter, the gated branches are as deep as
the plain ones. Every copy takes the same enable and test enable, so the
logic is unchanged.

The SRAM read ports need their capture registers clocked no earlier than
the macro, because the read data (clock-to-output 5.9 ns at the slow
corner, with the derates) fills the cycle. Where the macro's clock and its
capture registers' clock part high in the tree, the derates (late 1.12,
early 0.95) cost about 0.25 ns on the paths that are not common, and an
early tap or a delay buffer on the capture leaves had to pay for it
(runs/route_10_diagnosis.rst). So each read port gets a subtree of its own
once the tree is built:

- a root buffer (``sg13g2_buf_8``) on a net of the built tree drives a net
  with two loads,
- a buffer (``sg13g2_buf_4``) at the macro's read clock pin that drives
  that pin alone, so that no SRAM pin is ever on a trunk (the pin is on
  Metal2 under the macro's Metal3 and Metal4 obstruction, where no stack
  can rise),
- and a capture buffer (``sg13g2_buf_16``) that drives the leaves
  (``sg13g2_buf_4``, 8 registers each, in order along the macro's edge) of
  every register whose data input a read data pin drives (24 per message
  SRAM, 60 per channel SRAM).

Launch and capture then share the path down to the root's net, and the
registers lead the macro by one stage (about 0.15 ns at the slow corner),
which leaves about 0.1 ns of read data slack after routing. The root
hangs on one of the nets up to four levels above the pin's old leaf that
clock no register themselves: it starts on the highest with room for one
more load and moves down to the lowest at which the capture registers come
no later than the median register plus 0.05 ns, so that the macro's pin
comes as late as its registers allow. The root's net and the capture
buffer's net are trunks and take the double rule, as does any net of the
tree that a root turns into a trunk. The registers' old leaves, left
empty, are removed with the buffers above them.

The read select registers launch the read stage, the longest paths of the
design, so each of their leaf buffers moves to the net two levels up where
that net has room, until they lead the median lane register by 0.1 ns.
That offset counts in the skew limit.

The routed ECO checks each read port again on the extracted layout, by
the setup slack of its read data. A port under 0.05 ns of slack gets its
macro buffer fed from the net above the subtree's root, one stage earlier,
once. Then the leaf driver of every register within 0.03 ns of the latest
register takes the next larger buffer, in up to two rounds, each routed
and extracted; leaves of SRAM capture registers and the subtrees keep
their size, since their delay is set on purpose (runs/route_08_skew_trim.rst).
The limits, at each corner
and mode, are:

==================================== ==========
figure                               limit
==================================== ==========
insertion delay                      3.0 ns
skew over all sinks, SRAMs included  0.6 ns
slew at any pin of the clock network 0.45 ns
==================================== ==========

Pin accesses
^^^^^^^^^^^^

A trunk reaches each of its pins (the driver, a tree cell's input, a
sink's clock pin or the port) through a pin access: the stack of vias
from the pin up to the trunk layer, with the landing shape that the kit
needs at each level. The landing shape is the net's metal on one layer
around the stack, and it must fit within the length of a minimum-area
patch at the default width, which is AREA / WIDTH of the layer in the
technology LEF (0.56 um on Metal1, 0.72 um on Metal2 to Metal5) and
holds both via enclosures. Every other wire of a trunk, so also any
lateral run on Metal1 to Metal3, must be on Metal4 or Metal5, at least
0.40 um wide and at least 0.42 um from the nearest shape of another net
on its layer (twice the default width of 0.20 um and twice the minimum
spacing of 0.21 um). Width is that of the drawn metal: a narrower piece of
wire that lies wholly inside the net's double-width wires and the pads of
the vias on them (the router's taper next to a via) adds no metal and is
part of that wire, while any part of it outside them is an exception.

The router reaches these rules only in part. It routes the trunks first,
on Metal4 and Metal5, but it narrows a trunk to the default width next to
a pin access or an obstacle, and joins a stack to a trunk one track away
by a lateral run on Metal3. A scripted ECO on the routed layout then widens the tapers and moves each
via up onto the pin's stack, joined to the trunk by a double-width Metal4
piece along the old run (or, on a Metal5 trunk, by the trunk's end),
wherever the new metal keeps the double spacing, and the layout is kept
only if the router's rule and wiring checks find nothing
(runs/route_09_trunk_eco.rst). Where the new metal would come too near
another net, another trunk included, four rounds before that ECO take up
that net and route it again with the other trunks held, and the same ECO
runs on the result (runs/route_10_trunk_reroute.rst,
runs/route_11_clock_structure.rst).

Unit interfaces
---------------

The stream side (input formatter and channel ring) and the decoding
engine (sequencer, window, lanes, message ring, failure logic) meet at
the signals below, all in the core domain. A position's sequence number
``seq`` counts every position that enters the decoder, empty ones too,
modulo 16, and is not reset by a restart. The position lives in physical
slot ``seq mod 8`` and in channel ring entry ``seq mod 16``.

Formatter to engine and output formatter:

=================== ====== ================================================
signal              width  meaning
=================== ====== ================================================
``step_go``         1      this cycle is cycle 0 of a step, three cycles
                           after the new position's completion edge or
                           cadence point
``step_seq``        4      the new position's sequence number (slot 5)
``step_restart``    1      the new position starts a stream
``step_known``      1      its index is 0 modulo 8
``step_empty``      1      it is an empty position
``step_tag``        6      its tag
``load_valid``      1      load a whole slot this cycle
``load_slot``       3      physical slot
``load_value``      1344   192 posterior values of 7 bits, position bit
                           ``n`` in bits ``7n+6:7n``, known bits at +63
=================== ====== ================================================

Engine to formatter:

=================== ====== ================================================
signal              width  meaning
=================== ====== ================================================
``reload_go``       1      decision cycle of a failure: reload this step
``reload_seq``      4      the failed target; reload ``seq`` to ``seq+6``
=================== ====== ================================================

The formatter loads the step's new position by cycle 19 of the step,
and in a reload step loads the seven positions instead, all by cycle
47.

Engine to output formatter:

=================== ====== ================================================
signal              width  meaning
=================== ====== ================================================
``result_valid``    1      a decision was made this cycle
``result_seq``      4      the target's sequence number
``result_data``     144    the target's information bits
``result_fail``     1      the target is flagged or failed
=================== ====== ================================================

The output formatter queues ``step_seq`` and ``step_tag`` at each
``step_go`` and sends the position a fixed number of cycles later, which
sets L. It sends the held result if its sequence number matches, else
zero data with ``dec_fail`` set.

Configuration (``ldpc_axi_regs`` to the engine): the register values
of offset and the twelve shifts, ``cfg_pending`` and ``cfg_join``. The
engine copies them at a ``step_restart`` when ``cfg_pending`` is set.
The AXI side clears the pending flag from the formatter's restart
indication, which is high in cycles 0 and 1 of a restart step, so the
flag clears at the first ``axi_clk`` edge at or after the copy. The engine returns its applied copy for the
``APPLIED_*`` registers. Counter events are one-cycle pulses in the core
domain.
