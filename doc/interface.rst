.. ==========================================================================
.. interface.rst -- ports, streams, packets and arithmetic of the canceller
.. ==========================================================================

=======================================
Spur canceller interface
=======================================

1 Design
========

The spur canceller takes two receive chains on one AXI4-Stream input and a
reference stream on another, and returns the receive samples with the
clock-coupling spurs subtracted on a third. The reference stream carries, for
every receive sample, the phase of a divided digital clock and a count of
DRAM bus activity. The same stream carries in-band configuration packets that
set the filter taps, gain state, step and adaptation, and that load, read back
and restart. Readback words leave on the cleaned stream, marked by
``clean_tuser``.

The block runs on one clock, ``clk``, at 983.04 MHz, and takes one sample per
frame of 16 cycles, which gives 61.44 Msps at full rate.

The block is built with six lanes (``LANES`` = 6), and a derivative with
seven. Both have the same ports, streams, packets, timing and arithmetic,
apart from the lane hold below. The lane count changes only the range of the
lane field (section 3.4), the number of tap registers and coefficient words
(section 3.5) and the number of operands in the operand power (section 6.3).
Lane 6 of the seven-lane block loads and reads back with the timing of every
other lane (sections 4.4 and 4.5).

Release 1.3 of the six-lane block adds the lane hold, which keeps the
coefficients of chosen lanes while the others adapt. It is set by one more
packet, SET_HOLD (sections 3.4 and 6.7). Release 1.5 adds HOLD_EDIT, which
sets and clears chosen bits of the hold mask in the block. The seven-lane
derivative keeps the function of release 1.2, in which both opcodes are
unknown.

Every result at the ports is defined per sample by the arithmetic of
section 6 and does not depend on when beats arrive or how long a stream
stalls. The exceptions are the frame in which a coefficient load is written,
the value of a readback word whose coefficient changes during the readback,
and which updates of samples already accepted a SET_HOLD or HOLD_EDIT drops
(sections 4.4, 4.5 and 6.7).

2 Ports
=======

The ports are listed in the following table. The reset value is the value
while the synchronized reset is asserted (section 5). All streams are
synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 61

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - n/a
     - Clock, also the scan shift clock.
   * - ``rst_n``
     - in
     - 1
     - n/a
     - Reset, active low, asynchronous at the pin.
   * - ``rx_tdata``
     - in
     - 64
     - n/a
     - Receive sample of both chains (section 3.3).
   * - ``rx_tvalid``
     - in
     - 1
     - n/a
     - Receive beat offered.
   * - ``rx_tready``
     - out
     - 1
     - 0
     - Receive buffer has room.
   * - ``ref_tdata``
     - in
     - 32
     - n/a
     - Reference sample or configuration word.
   * - ``ref_tuser``
     - in
     - 1
     - n/a
     - 1 for a configuration word, 0 for a reference sample.
   * - ``ref_tlast``
     - in
     - 1
     - n/a
     - Last word of a configuration packet. Ignored on a reference sample.
   * - ``ref_tvalid``
     - in
     - 1
     - n/a
     - Reference beat offered.
   * - ``ref_tready``
     - out
     - 1
     - 0
     - Reference buffer has room and no coefficient load waits.
   * - ``clean_tdata``
     - out
     - 64
     - not defined
     - Cleaned sample (section 3.3) or readback word (section 4.5).
   * - ``clean_tuser``
     - out
     - 1
     - not defined
     - 1 for a readback word, 0 for a cleaned sample.
   * - ``clean_tlast``
     - out
     - 1
     - not defined
     - 1 on every cleaned sample and on the last word of a readback.
   * - ``clean_tvalid``
     - out
     - 1
     - 0
     - Cleaned sample or readback word offered.
   * - ``clean_tready``
     - in
     - 1
     - n/a
     - Sink accepts the offered word.
   * - ``scan_en``
     - in
     - 1
     - n/a
     - Scan shift enable. Must be low in operation.
   * - ``scan_in``
     - in
     - 64
     - n/a
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 64
     - 0 in the RTL
     - Scan chain outputs. Tied low in the RTL and driven by the chains in
       the netlist.

The data, user and last outputs of the cleaned stream are meaningful only
while ``clean_tvalid`` is high.

3 Streams
=========

3.1 Handshake
-------------

The three streams follow the AXI4-Stream handshake, with a transfer in every
cycle in which ``tvalid`` and ``tready`` are both high. Only the signals of
section 2 are used. Because a source cannot withdraw a beat that it has
offered, the source rules of section 3.2 keep every offered beat harmless.

3.2 Source rules
----------------

The receive and reference sources must follow the rules below. The block
does not check them, and its results are not defined once one is broken.

- The reference source never runs more than two reference samples ahead of
  the receive beats. Counted from the last RESTART, the number of accepted
  reference samples may exceed the number of accepted receive beats by at
  most two. This keeps room for a configuration packet behind them.
- During a DRX gap the receive source holds ``rx_tvalid`` low, and the
  reference source offers no reference sample. Configuration packets may be
  sent during a gap.
- A RESTART packet is sent at the end of every DRX gap and after every reset
  of the block, while the receive stream is idle. The receive source offers
  its next beat no earlier than the cycle after the transfer of the
  RESTART's last beat.
- After a RESTART both sources start with the same sample. The k-th receive
  beat accepted after the RESTART and the k-th reference sample after it
  belong to the same sampling instant.
- ``scan_en`` stays low outside scan test.

The cleaned-stream sink may hold ``clean_tready`` low for any time. The block
then stops admitting samples once its buffers are full, and both input
streams stall (section 4.2). To sustain full rate the sink must take one
cleaned sample per frame and the readback words on top.

3.3 Sample formats
------------------

A receive beat and a cleaned sample share the layout in the following table.
Every field is a signed 16-bit number.

=======  ================
Bits     Field
=======  ================
15:0     chain 0, I
31:16    chain 0, Q
47:32    chain 1, I
63:48    chain 1, Q
=======  ================

A reference beat with ``ref_tuser`` low is a reference sample, with the
fields in the following table.

=======  ====================================================================
Bits     Field
=======  ====================================================================
15:0     phase, unsigned, a full turn is 65,536
25:16    bus activity count, unsigned, 0 to 1,023
31:26    ignored
=======  ====================================================================

3.4 Configuration packets
-------------------------

Beats with ``ref_tuser`` high form configuration packets, and the beat with
``ref_tlast`` high ends a packet. Reference samples may be interleaved with
the beats of a packet. They are taken as samples and do not count towards
the packet's length. The first beat of a packet is its header, with the
fields in the following table.

=======  ================================
Bits     Header field
=======  ================================
31:24    marker, ``0xC5``
23:20    opcode
19:16    lane
15:0     argument
=======  ================================

The opcodes are listed in the following table. A field that the table does
not name is ignored, including the lane field of the opcodes that name no
lane.

.. list-table::
   :header-rows: 1
   :widths: 6 14 7 73

   * - Code
     - Name
     - Beats
     - Fields and effect
   * - 1
     - SET_TAPS
     - 2
     - Beat 2 bits 9:0 give tap 0 delay and bits 25:16 tap 1 delay of the
       lane named. Sets the change flag (section 6.7).
   * - 2
     - SET_GAIN
     - 1
     - Argument bits 1:0 give the gain state. Sets the change flag, also when
       the state equals the one in force.
   * - 3
     - SET_STEP
     - 1
     - Argument bits 15:0 give the step.
   * - 4
     - SET_FLOOR
     - 1
     - Argument bits 15:0 give the power floor.
   * - 5
     - SET_ADAPT
     - 1
     - Argument bit 0 turns adaptation on (1) or off (0).
   * - 6
     - LOAD
     - 3
     - Argument bits 5:0 give the coefficient address in the lane named.
       Beat 2 holds the real part and beat 3 the imaginary part, each a
       signed 32-bit number (section 4.4).
   * - 7
     - READBACK
     - 1
     - Argument bits 1:0 give the gain state whose 16 coefficients the lane
       named returns (section 4.5).
   * - 8
     - RESTART
     - 1
     - Restarts the pairing and the delay line (section 4.3).
   * - 10
     - SET_HOLD
     - 1
     - Argument bits 5:0 replace the hold mask, bit k for lane k
       (section 6.7). Six-lane block from release 1.3.
   * - 11
     - HOLD_EDIT
     - 2
     - Beat 2 bits 5:0 are the set mask and bits 21:16 the clear mask, bit
       k for lane k. The hold mask becomes ``set | (mask & ~clear)``, so a
       lane named in both is held. The lane field, the argument and beat 2
       bits 15:6 and 31:22 are ignored (section 6.7). Six-lane block from
       release 1.5.

The unknown opcodes are 0, 9 and 12 to 15 in release 1.5 of the six-lane
block, 0, 9 and 11 to 15 in releases 1.3 and 1.4, and 0 and 9 to 15 in the
earlier releases and in the seven-lane derivative.

A packet is applied in the cycle after its last beat, and only if all of the
following hold. Any other packet is dropped whole and has no effect.

- The marker is correct.
- The opcode is one of 1 to 8, or 10 in the six-lane block from release 1.3
  on, or 11 from release 1.5 on.
- The number of configuration beats equals the opcode's.
- For SET_TAPS, LOAD and READBACK, the lane is below ``LANES``, which is 0
  to 5 with six lanes and 0 to 6 with seven.

Packets are decoded and applied in the same way whether or not the block is
synchronized (section 4.3).

3.5 Configuration registers
---------------------------

The packets set the registers in the following table. Each takes its reset
value on every reset.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 12 38

   * - Register
     - Width
     - Set by
     - Reset
     - Use
   * - tap 0 delay, lanes 0 to 5 (0 to 6 with seven lanes)
     - 10
     - SET_TAPS
     - 0
     - delay ``d0`` of operands 0 to 3, in samples
   * - tap 1 delay, lanes 0 to 5 (0 to 6 with seven lanes)
     - 10
     - SET_TAPS
     - 0
     - delay ``d1`` of operands 4 to 7, in samples
   * - gain state
     - 2
     - SET_GAIN
     - 0
     - coefficient set that filters and adapts
   * - step
     - 16
     - SET_STEP
     - 0
     - numerator of the step factor, unsigned
   * - power floor
     - 16
     - SET_FLOOR
     - 0
     - added to the operand power, unsigned
   * - adaptation
     - 1
     - SET_ADAPT
     - 0 (off)
     - enables the coefficient update
   * - hold mask, six-lane block from release 1.3
     - 6
     - SET_HOLD, HOLD_EDIT
     - 0 (no lane held)
     - bit k stops the coefficient update of lane k

Every reference sample takes a copy of these registers as it is accepted. A
packet therefore applies from the first reference sample after it in stream
order, whenever that sample is admitted, and never to a sample accepted
before it. The hold mask is the one exception, because the register itself
also stops the updates at samples accepted before the packet (section 6.7).

The block also holds the state in the following table, which the packets
reach indirectly.

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - State
     - Size
     - Reset
     - Changed by
   * - coefficient store
     - 64 words of 64 bits in each lane, 384 words with six lanes and
       448 with seven
     - all zero
     - LOAD, the update (section 6.6)
   * - synchronized
     - 1 bit
     - 0 (unsynchronized)
     - RESTART sets it
   * - change flag of the next sample
     - 1 bit
     - 1
     - SET_TAPS, SET_GAIN and RESTART set it, the next reference sample
       takes and clears it

Coefficient address ``16 g + 8 ch + t`` holds the coefficient of gain state
g, chain ch and operand t. A coefficient word holds the imaginary part in
bits 63:32 and the real part in bits 31:0, each a signed 32-bit number.

4 Operation
===========

4.1 Frames and admission
------------------------

A free-running counter divides time into frames of 16 cycles, starting when
the synchronized reset is released. Frame 0 starts in the third cycle after
``rst_n`` rises, the first cycle of the sweep (section 5). The cycles of a
frame are numbered 0 to 15 from its first cycle.

A frame carries a sample, which is then admitted, when in the last cycle of
the previous frame the receive buffer holds a beat, the reference buffer
holds a sample, and the output buffer has room for the cleaned samples
already in flight plus this one. Otherwise the frame is empty. Each buffer
counts as it stands at the start of that cycle, so a cleaned sample taken in
it still occupies its place. A reference sample enters the reference buffer
in the cycle after its transfer, one cycle later than a receive beat. An
admitted sample keeps its receive beat and reference sample in their buffers
until the end of the frame that carries it.

Once synchronized, the block pairs the k-th receive beat accepted since the
last RESTART with the k-th reference sample. An admitted sample passes through
four frames at a fixed pace, whether or not another sample follows. Its
cleaned sample enters the output buffer in the last cycle of its fourth frame
and, with no earlier word waiting, is offered on the cleaned stream from the
second cycle after that frame. Samples are numbered in the order of
admission, counted from reset, and the cleaned samples leave in the same
order.

The buffers hold the number of entries in the following table.

=============================  ============================================
Buffer                         Entries
=============================  ============================================
receive                        2 beats
reference                      3 samples
output                         8 cleaned samples and 2 readback words
=============================  ============================================

``rx_tready`` is high while the receive buffer has room, and ``ref_tready``
while the reference buffer has room and no coefficient load waits.

4.2 Output stream
-----------------

Each admitted sample gives one cleaned sample with ``clean_tuser`` low and
``clean_tlast`` high. Readback words carry ``clean_tuser`` high. Cleaned
samples keep their order and readback words keep theirs, but the interleaving
of the two kinds depends on timing.

Backpressure on ``clean_tready`` fills the output buffer. Admission then
stops, the receive and reference buffers fill, and their ``tready`` outputs
fall. No sample or readback word is lost to backpressure.

4.3 Synchronization and restart
-------------------------------

After reset the block is unsynchronized. It accepts and discards receive
beats and reference samples, admits nothing and emits no cleaned sample.
Configuration packets are applied. A RESTART packet makes the block
synchronized, and in the cycle that applies it:

- every receive beat and reference sample accepted up to and including the
  cycle of the RESTART's last beat and not yet admitted is discarded,
- the fill count of the delay line (section 6.3) restarts from zero with the
  next admitted sample,
- the next reference sample takes the change flag.

These are its only effects. A RESTART applied in the last cycle of a frame
discards the pair that the next frame would have carried. Samples already
admitted finish and leave normally, and coefficients, configuration, a
readback in progress and the sample numbering are kept. Taps that reach past the fill count read zero
operands, so samples from before a RESTART neither filter nor adapt.

4.4 Coefficient load
--------------------

A LOAD packet writes one coefficient word of one lane. The lanes work in lane
frames that start in cycle 7 of each frame, so the filter frame of a sample
runs in the lanes from cycle 7 of its third frame to cycle 6 of its fourth.
A LOAD applied in cycle A is written in the first lane frame that starts at
A + 2 or later, at the write slot of its address (address mod 16).
``ref_tready`` stays low from the application until the write. When that
lane frame is the filter frame of an admitted sample, the load replaces the
update of that slot, whatever gain state the load addresses, and that update
is lost once. A load applied while no sample is in flight is written by the
same rule.

Which sample first filters with the loaded value depends on timing when
samples are buffered or in flight at the LOAD. It is exact for every sample
accepted after the packet. A test that needs the value exactly for earlier
samples loads with adaptation off and into a gain state that they do not use,
or loads during a gap.

These rules hold for every lane. A LOAD of lane 6 in the seven-lane block is
written in the same lane frame and write slot as a LOAD of the same address
into any other lane, and ``ref_tready`` stays low for the same cycles.

4.5 Readback
------------

A READBACK packet requests the 16 coefficients of one gain state g of one
lane, at addresses ``16 g + k`` for k = 0 to 15. The words leave in order of
k on the cleaned stream, in the coefficient word layout of section 3.5, with
``clean_tlast`` high on word 15 only. After a start-up of at most two frames
the lane returns one word per frame, with traffic or without it, for the
active gain state as for any other. Each change of the gain state with which
the lanes filter, from the filter frame of the first sample with the new
state, can delay the next word by one frame, and so can a load to index k of
any gain state (address mod 16 equal to k) while word k is next in line,
because the lane then refills its bypass register.

Each word is the coefficient's value at the moment the lane reads it, which
lies between the application of the request and the word's output. A
coefficient that no load or update changes in that time is returned exactly.
A readback is in progress from the cycle after its packet is applied until
its last word has entered the output buffer. While a readback is in
progress, a further READBACK packet for any lane is ignored. One that is applied after the last word of the previous readback
has left the block is always served.

Lane 6 of the seven-lane block returns its words with the same start-up and
pace as every other lane.

4.6 Idle
--------

Idle is ``rx_tvalid`` held low, as in a DRX gap, with no reference sample
offered. Once no sample is in flight and no load or readback waits, the block
closes the clock of its processing units. The stream buffers, the
configuration registers and the frame counter stay clocked, so every port
keeps its handshake, and configuration packets are still taken. Coefficients,
configuration and the pending updates (section 6.7) are held. A load or
readback opens the clock of its lane, and an admitted sample opens every unit
in time for its processing. Idle is not visible at the ports except as lower
power.

5 Reset
=======

``rst_n`` is synchronized by two flops and then acts synchronously on every
register. It must stay low for at least 8 cycles of a running ``clk``, so
that the clock gates are forced open and the gated registers see the reset.
The phases that follow a reset are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Phase
     - Length
     - At the ports
   * - entry
     - 2 cycles after ``rst_n`` falls
     - Ports behave as before. An input beat transferred in these cycles is
       lost, and the output may still transfer a word.
   * - reset
     - while the synchronized reset is asserted
     - Every ``tready`` and ``tvalid`` output is low.
   * - release
     - 2 cycles after ``rst_n`` rises
     - As in reset.
   * - sweep
     - 64 cycles
     - The coefficient stores are cleared. No port accepts a transfer and
       ``clean_tvalid`` stays low.
   * - unsynchronized
     - until a RESTART is applied
     - ``rx_tready`` and ``ref_tready`` rise. The first transfer can complete
       67 cycles after ``rst_n`` rises.

A reset clears both input buffers, the output buffer, a configuration packet
in progress, a waiting load, a readback in progress, the delay line and the
pending updates. It restores the register values of section 3.5 and zeroes
every coefficient. A beat that a source still offers after the reset is taken
once the sweep has ended. A configuration beat taken then starts a new packet
and is read as its header.

6 Arithmetic
============

6.1 Conventions
---------------

All numbers are two's complement integers. ``x >> k`` is ``x`` divided by
2\ :sup:`k` and rounded toward minus infinity, for either sign. ``div`` is
integer division rounded down, on non-negative operands. ``sat_N(x)`` limits
``x`` to the range -2\ :sup:`N-1` to 2\ :sup:`N-1` - 1. Sums and products are
exact, and only the named saturations limit a value. A complex value has a
real part (I) and an imaginary part (Q), and each operation on a complex value
below acts on each part unless a complex product is named.

6.2 Basis terms
---------------

The sine table holds ``S[j] = round(32767 sin(pi j / 512))`` for j = 0 to 256,
and ``S[257] = S[256]``. No entry falls on a rounding tie. For u from 0 to
16,384 the quarter-wave function is:

``Q(u) = S[i] + (((S[i+1] - S[i]) * f) >> 6)``, with ``i = u >> 6`` and
``f = u mod 64``.

For a reference sample with phase p, let ``q = p[15:14]`` and ``u = p[13:0]``.
Its phasor is given in the following table.

=====  =======================  =======================
q      cos                      sin
=====  =======================  =======================
0      ``Q(16384 - u)``         ``Q(u)``
1      ``-Q(u)``                ``Q(16384 - u)``
2      ``-Q(16384 - u)``        ``-Q(u)``
3      ``Q(u)``                 ``-Q(16384 - u)``
=====  =======================  =======================

With the activity count c, the activity is ``a = 32 c`` and its powers are
``a1 = a`` and ``a(k+1) = (ak * a) >> 15`` for k = 1 to 3. The four basis
terms of the sample are, for k = 1 to 4:

``Tk.I = (cos * ak) >> 15`` and ``Tk.Q = (sin * ak) >> 15``

6.3 Operands and power
----------------------

The fill count ``f(n)`` of sample n is the number of samples admitted since
the last RESTART, n included, limited to 1,024. Lane l, with the tap delays
d0 and d1 in the configuration copy of sample n, has eight complex operands:

- ``x0`` to ``x3`` are T1 to T4 of sample ``n - d0``,
- ``x4`` to ``x7`` are T1 to T4 of sample ``n - d1``,
- an operand whose delay is not below ``f(n)`` is zero.

The operand power of sample n sums over every lane and its 8 operands, which
are 48 operands with six lanes and 56 with seven:

``P(n) = sum of (x.I >> 8)^2 + (x.Q >> 8)^2``

Each squared part is at most 128\ :sup:`2`. ``P(n)`` is therefore at most
48 x 2 x 128\ :sup:`2` = 1,572,864 with six lanes and 56 x 2 x 128\ :sup:`2`
= 1,835,008 with seven, and ``P(n) + floor + 1`` is below 2\ :sup:`21` in
both. Because the power sums over every lane, the step factor scales with
the lane count, and one step gives the same normalized step size with six or
seven lanes.

6.4 Step factor
---------------

With the step and power floor in the configuration copy of sample n:

``F(n) = min(65535, (step * 32768) div (P(n) + floor + 1))``

6.5 Filter and error
--------------------

The filter uses the top 16 bits of each coefficient part, ``C = c >> 16``.
For chain ch (0 or 1) of sample n, with g the gain state of its configuration
copy and the coefficients as they stand before the update of section 6.6 at
sample n, the filter output is the complex sum over the lanes l and operands
t:

``Y = sum of C(l, 16 g + 8 ch + t) * x(l, t)``

where the complex product gives ``C.I x.I - C.Q x.Q`` for I and
``C.I x.Q + C.Q x.I`` for Q. With r the receive sample of the chain:

``y = Y >> 15``, and ``e = sat_16(r - y)``

The cleaned sample of the chain is e. Its scaled error is:

``E = sat_8((e * F(n)) >> 15)``

6.6 Update
----------

When sample n is filtered, every lane also applies the update of sample
``m = n - 2``, if section 6.7 allows it. For each chain ch and operand t, with
``E = E_ch(m)`` and ``x = x_t(m)`` of the lane:

``d.I = E.I x.I + E.Q x.Q`` and ``d.Q = E.Q x.I - E.I x.Q``

``c.I = sat_32(c.I + 4 d.I)`` and ``c.Q = sat_32(c.Q + 4 d.Q)``

The result is written to address ``16 g + 8 ch + t`` of the lane, with g the
gain state of sample n. The coefficients that filter sample n therefore hold
every applied update up to that of sample n - 3.

6.7 When an update applies
--------------------------

A reference sample carries the change flag when a SET_TAPS, SET_GAIN or
RESTART packet was applied between it and the previous reference sample in
stream order, and the first sample after reset carries it too. The update of
sample n - 2 applies at sample n only if adaptation is on in the
configuration copy of sample n and neither sample n - 1 nor sample n carries
the change flag. An update that does not apply is dropped, not deferred. A
change of taps or gain state therefore suppresses the two updates that
would cross it, in every lane.

From release 1.3 of the six-lane block on, lane k also drops the update at
sample n when bit k of the hold mask is set in the configuration copy of
sample n or in the hold register at the start of the filter frame of sample
n in the lanes. With A the application cycle of a SET_HOLD, the cycle after
its beat, the register holds its mask at the start of every lane frame that
starts at A + 2 or later, the lane frame in which a LOAD applied in the same
cycle would be written (section 4.4). A held lane keeps filtering with its
stored coefficients in every gain state, and only a LOAD changes them. The
hold is one more condition beside the other two, so adaptation off still
stops every lane and the change flag still drops its two updates in the
lanes that are not held.

A set bit therefore stops the lane's updates from the first filter frame in
the lanes that starts with the bit in the register, also at samples accepted before
the packet, so that a LOAD sent behind the SET_HOLD keeps its value. A
cleared bit follows stream order like every other configuration register.
The updates at samples accepted while the lane was held stay dropped, and
those at samples accepted after the releasing packet apply as the rules
above allow.

From release 1.5 a HOLD_EDIT acts exactly as a SET_HOLD applied in the same
cycle, the cycle after beat 2, whose mask is ``set | (mask & ~clear)`` with
mask the value of the register in that cycle. Every rule of this section
therefore holds for each bit. A bit that the edit turns on acts as a set
bit from A + 2, a bit that it turns off follows stream order as a cleared
bit, and a bit that keeps its value changes nothing, whether or not a field
names it. The register already holds every packet ahead of the edit in
stream order, so an edit right behind a SET_HOLD edits the new mask.

The update of lane k at sample n is decided exactly when bit k is set in the
copy of sample n, or when no SET_HOLD or HOLD_EDIT is applied between the
acceptance of sample n and the start of its filter frame in the lanes.
Otherwise it
depends on timing which of these updates the packet drops, as it does which
sample first filters with a loaded value (section 4.4), and so do the
coefficients of the lane and the cleaned samples filtered with them. A test
that needs them exactly sets the hold with adaptation off or during a gap.

7 Concurrent requests
=====================

Wherever two requests can meet on one coefficient, one buffer or one stream,
the outcome is fixed or the order is free, as in the following table. The
rows on SET_HOLD and held lanes apply to the six-lane block from release 1.3
on, and those on HOLD_EDIT from release 1.5 on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Two taps of one lane on the same sample (d0 equal to d1)
     - Both operand groups hold the same terms and both count in the filter,
       the power and the update. The word is read once. Any set of tap
       delays over the lanes is served in every frame without a stall.
   * - LOAD and update of one coefficient
     - The loaded value is written and that slot's update in the same lane
       frame is lost once. Later updates add to the loaded value. Which frame takes
       the load follows section 4.4.
   * - Second LOAD while one waits
     - The second cannot be accepted, because ``ref_tready`` is low until the
       first is written. Loads are written in stream order, and of two loads
       to one address the later one stays.
   * - LOAD followed by READBACK of the same coefficient
     - The READBACK is accepted only after the load is written, so the word
       holds the loaded value unless an update changes it before the read.
   * - READBACK and update or later LOAD of one coefficient
     - The word holds the value at the moment of its read, any value between
       the request and the word's output. It is exact only when no update or
       load changes the coefficient in that time.
   * - Readback of the active gain state against an inactive one
     - Both return one word per frame during traffic and in a gap. No update
       writes an inactive state, so its words are exact unless a LOAD or a
       SET_GAIN that makes it active falls within the readback. The active
       state's words are exact when no update changes them, for example with
       adaptation off or in a gap.
   * - Second READBACK during one, for any lane
     - Ignored whole. The first readback continues unchanged.
   * - RESTART during traffic
     - Admitted samples finish and leave. Every accepted beat and sample not
       yet admitted is discarded, including a receive beat accepted in the
       cycle of the RESTART's last beat. Later beats pair from the start.
   * - RESTART with a readback in progress
     - The readback continues unchanged.
   * - SET_GAIN or SET_TAPS with updates in flight
     - The updates of the last two samples before the change are dropped, in
       every lane, so no update mixes gain states or tap settings. Samples
       admitted before the change keep their own setting.
   * - SET_TAPS of one lane
     - The change flag stops the updates of every lane, not only of the lane
       named.
   * - SET_GAIN repeating the gain state in force
     - Counts as a change and sets the change flag.
   * - Configuration packet between buffered reference samples
     - The samples before it keep the configuration they were accepted with,
       even when they are admitted after the packet is applied. The packet
       applies from the first reference sample after it.
   * - Reference sample inside a configuration packet
     - Taken as a sample with the configuration in force at its acceptance.
       The packet is unaffected.
   * - Configuration packet while unsynchronized
     - Applied as when synchronized.
   * - SET_HOLD or HOLD_EDIT that holds a lane, with samples accepted before
       it
     - A lane that the packet holds drops the updates at those samples too,
       from the first filter frame in the lanes that starts with its bit in
       the register (section 6.7). Which of them are dropped depends on timing. The
       updates at samples accepted after the packet are dropped exactly.
   * - SET_HOLD or HOLD_EDIT that releases a lane
     - Follows stream order. The updates at samples accepted while the lane
       was held stay dropped, those at later samples apply as section 6.7
       allows, and no dropped update is made up.
   * - LOAD into a held lane
     - Written in its write slot as in section 4.4, since the hold never
       gates the write of a load. A LOAD sent after the SET_HOLD or
       HOLD_EDIT that holds the lane is written in a lane frame that the hold
       already acts on, so it costs no update and keeps its value exactly
       while the lane stays held.
   * - READBACK of a held lane
     - Served as in section 4.5. A READBACK applied after the SET_HOLD or
       HOLD_EDIT that holds the lane reads only values that the hold keeps,
       so two readbacks of one gain state
       return equal words when no LOAD to the lane falls between them. A
       readback in progress at that packet can return words that updates
       before the first held lane frame changed.
   * - SET_GAIN or SET_TAPS with a lane held
     - The held lane filters with the new setting from its stored
       coefficients and stays held in every gain state. The change flag
       drops its two updates in the other lanes as before. A lane released
       between the same two reference samples as the change adapts again
       only after those two updates.
   * - SET_ADAPT turning adaptation off with a lane held
     - Every lane stops, held or not, and the hold mask is kept. A held lane
       stays held when adaptation is turned on again.
   * - HOLD_EDIT with adaptation off
     - The mask is edited as with adaptation on. No update applies in any
       lane, so the edit changes no coefficient until adaptation is on, and
       the result is exact whatever the timing.
   * - HOLD_EDIT and SET_HOLD
     - Applied in stream order, each in the cycle after its own last beat,
       so never in the same cycle. An edit behind a SET_HOLD edits the
       SET_HOLD's mask, and a SET_HOLD behind an edit replaces the edited
       mask whole. A reference sample between them takes the mask left by
       the first.
   * - Two HOLD_EDIT packets
     - Applied in stream order, the second to the mask that the first
       left.
   * - HOLD_EDIT while a LOAD waits
     - The edit cannot be accepted, because ``ref_tready`` is low until the
       load is written. It is applied after the write, in stream order.
   * - HOLD_EDIT during a DRX gap or in idle
     - Applied as in traffic, since the reference ingress and the
       configuration registers keep their clock in idle. No sample is in
       flight, so its set bits act exactly from the first sample after the
       gap, and a RESTART keeps the mask.
   * - Reset in the middle of a packet
     - The partial packet is dropped. The next configuration beat after the
       reset is taken as a header, so the rest of a cut packet forms a new
       packet that the checks of section 3.4 normally drop.
   * - Reset in the middle of a transfer
     - A beat transferred in the two entry cycles is lost. A beat still
       offered is taken after the sweep, and a sample taken then is
       discarded because the block is unsynchronized.
   * - Reset with a readback in progress or a load waiting
     - Both are abandoned, and every coefficient is cleared.
   * - Reset with a lane held
     - The hold mask returns to zero with the other registers of
       section 3.5, and every coefficient is cleared. A lane is held again
       only by a new SET_HOLD or HOLD_EDIT, and an edit after the reset
       edits the zero mask, so it holds exactly the lanes of its set field.
   * - Reset in the middle of a HOLD_EDIT
     - The edit is dropped and the mask returns to zero. Beat 2, if still
       sent, is taken as the header of a one-beat packet, which the marker
       check drops unless its bits 31:24 hold ``0xC5``.
   * - Cleaned samples and readback words on the output stream
     - The interleaving is free. Each kind keeps its own order.
