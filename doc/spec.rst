.. ==========================================================================
.. spec.rst -- spur canceller block specification
.. ==========================================================================

=======================================
Spur canceller block specification
=======================================

1 Design
========

The spur canceller removes clock-coupling spurs from two receive chains of a
handset modem. A reference stream gives, for every sample, the phase of a
divided digital clock and a count of DRAM bus activity. The basis generator
turns each reference sample into four envelope terms, and a delay line keeps
the last 1,024 samples of them in eight single-port banks. Each lane takes two
delayed copies of the four terms (eight terms), filters them with adaptive
complex coefficients for both chains, and the error unit subtracts the sum of
all lanes from the receive sample. The cleaned sample leaves the block, and a
scaled copy of the error adapts the coefficients by normalized LMS.

The block is one flat level, ``spur_canceller``, laid out on ASAP7. The main
figures are listed in the following table.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Top module and sign-off level      ``spur_canceller``
Functional clock                   ``clk``, 983.04 MHz (1017.25 ps)
Scan shift clock                   ``clk`` at 100 MHz (10 ns)
Sample rate                        61.44 Msps, one sample per 16-cycle frame
Chains                             2, 16-bit I and Q each
Lanes (``LANES``)                  6
Terms per chain                    8 per lane, 48 in all
Delay line                         1,024 samples, 8 ``fakeram_256x64``
Coefficient store                  one ``fakeregfile_64x64`` per lane
Modes                              ``func`` and ``shift``
Scan chains (``SCAN_CHAINS``)      64, at most 300 flops each
=================================  ==========================================

2 Clocking and reset
====================

2.1 Clock
---------

``clk`` is the only clock. Every register and macro runs on it, directly or
behind a root clock gate. There is no asynchronous interface apart from
``rst_n``.

2.2 Reset
---------

``rst_n`` is active low and asynchronous at the pin. Two flops synchronize it,
and the synchronized reset acts synchronously on every register (the scan
flops of the library have no asynchronous reset). The following rules hold.

- ``rst_n`` must stay low for at least 8 cycles of ``clk``. Two cycles pass in
  the synchronizer, the root clock gates are forced open one cycle later, and
  the gated registers then see at least two reset edges.
- For two cycles after ``rst_n`` falls, the ports still behave as before
  (two-cycle entry). A transfer that completes in these cycles is lost.
- While the synchronized reset is asserted, every ``tready`` and ``tvalid``
  output is low and every root clock gate is open.
- After the synchronized reset is released, the lanes clear their coefficient
  stores in a 64-cycle sweep. No port accepts a transfer during the sweep.
- After the sweep the block is unsynchronized (section 4.4): it accepts and
  discards receive beats and reference samples until a restart packet
  arrives.

The first transfer after reset can therefore complete 2 + 64 + 1 cycles after
``rst_n`` rises.

3 Interfaces
============

3.1 Ports
---------

All streams are AXI4-Stream on ``clk``. The ports are listed in the following
table.

==================  =====  =====  ========================================
Port                Dir    Width  Function
==================  =====  =====  ========================================
``clk``             in     1      clock
``rst_n``           in     1      reset, active low, asynchronous
``rx_tdata``        in     64     receive sample, both chains
``rx_tvalid``       in     1
``rx_tready``       out    1
``ref_tdata``       in     32     reference sample or configuration word
``ref_tuser``       in     1      1: configuration word
``ref_tlast``       in     1      last word of a configuration packet
``ref_tvalid``      in     1
``ref_tready``      out    1
``clean_tdata``     out    64     cleaned sample or readback word
``clean_tuser``     out    1      1: coefficient readback word
``clean_tlast``     out    1      1 on every cleaned sample and on the last
                                  readback word
``clean_tvalid``    out    1
``clean_tready``    in     1
``scan_en``         in     1      scan shift enable
``scan_in``         in     64     scan chain inputs
``scan_out``        out    64     scan chain outputs (tied low in the RTL)
==================  =====  =====  ========================================

3.2 Sample formats
------------------

A receive beat and a cleaned sample use the same layout.

========  ====================
Bits      Field
========  ====================
15:0      chain 0, I
31:16     chain 0, Q
47:32     chain 1, I
63:48     chain 1, Q
========  ====================

A reference beat with ``ref_tuser`` low is a reference sample. Bits 15:0 hold
the phase (unsigned, a full turn is 65,536) and bits 25:16 the bus activity
count (unsigned, 0 to 1,023). Bits 31:26 and ``ref_tlast`` are ignored.

4 Operation
===========

4.1 Frames and admission
------------------------

A free-running frame counter divides time into frames of 16 cycles. A frame
carries a sample (it is admitted) when, in the last cycle of the previous
frame, the receive buffer holds a beat, the reference buffer holds a sample,
and the output buffer has room for the cleaned samples already in flight plus
this one. Otherwise the frame is empty. The k-th receive beat accepted since
the last restart is paired with the k-th reference sample.

An admitted sample passes through four frames at a fixed pace, empty or not:

======  ==============  ==================================================
Frame   Name            Work
======  ==============  ==================================================
A       basis           basis generator forms the four terms
A+1     operand         terms written to the delay line, taps read, lanes
                        receive operands and form operand power
A+2     filter          lanes filter (chain 0 in lane slots 0 to 7, chain 1
                        in 8 to 15), apply the update of sample n-2, error
                        unit divides for the step factor
A+3     error           error unit subtracts, scales and broadcasts, cleaned
                        sample enters the output buffer
======  ==============  ==================================================

The arithmetic of section 5 is defined per sample, so the result never
depends on when samples arrive or how long a stall lasts. A sample always
completes its four frames, so the last sample before a gap leaves without
waiting for a successor.

4.2 Receive and reference buffers
---------------------------------

The receive buffer holds two beats. ``rx_tready`` is high while it has room,
after reset and sweep.

The reference buffer holds three samples. ``ref_tready`` is high while it has
room and no coefficient load is waiting (section 4.6). The reference source
must not run more than two samples ahead of the receive beats, so that a
configuration packet behind them is always accepted.

Each reference sample, as it is accepted, takes a copy of the configuration
in force (tap delays, gain state, step, floor, adaptation on or off). A
packet therefore applies from the first reference sample after it in stream
order, whenever that sample is admitted.

4.3 Configuration packets
-------------------------

Beats with ``ref_tuser`` high form configuration packets, ended by a beat
with ``ref_tlast`` high. Reference samples may be interleaved with the beats
of a packet and are taken as samples. The first beat of a packet is its
header.

========  =============================================
Bits      Header field
========  =============================================
31:24     marker, ``0xC5``
23:20     opcode
19:16     lane
15:0      argument
========  =============================================

The opcodes are listed in the following table.

======  ============  =====  ===================================================
Code    Name          Beats  Effect
======  ============  =====  ===================================================
1       SET_TAPS      2      beat 2 bits 9:0 tap 0 delay, bits 25:16 tap 1 delay,
                             of the lane named
2       SET_GAIN      1      argument bits 1:0: gain state
3       SET_STEP      1      argument: step
4       SET_FLOOR     1      argument: power floor
5       SET_ADAPT     1      argument bit 0: adaptation on
6       LOAD          3      argument bits 5:0: coefficient address; beat 2 the
                             real part, beat 3 the imaginary part
7       READBACK      1      argument bits 1:0: gain state to read back
8       RESTART       1      section 4.4
======  ============  =====  ===================================================

A packet is applied in the cycle after its last beat, and only if its marker
is right, its opcode is known, its length equals the opcode's, and, for
SET_TAPS, LOAD and READBACK, its lane is below ``LANES``. Any other packet is
dropped whole. Bits that the table does not name are ignored.

The reset values are tap delays 0, gain state 0, step 0, floor 0 and
adaptation off.

4.4 Synchronization and restart
-------------------------------

After reset the block is unsynchronized. Receive beats and reference samples
are then accepted and discarded. A RESTART packet:

- discards every receive beat and reference sample accepted up to and
  including the cycle of the packet's last beat that has not been admitted,
- sets the delay line's fill count to zero for the next sample,
- marks the next sample as following a change (section 5.6),
- makes the block synchronized.

The baseband sends RESTART at the end of every DRX gap and after a reset of
the block, while the receive stream is idle. Both sources must then start
with the same sample. Tap delays that reach past the fill count read zero
operands, so samples from before the restart never filter or adapt.

4.5 Readback
------------

A READBACK packet requests the 16 coefficients of one gain state of one lane
(addresses ``state * 16 + k`` for k = 0 to 15). The words leave on the
cleaned stream with ``clean_tuser`` high, in order of k, with ``clean_tlast``
high on the last word. A word holds the imaginary part in bits 63:32 and the
real part in bits 31:0. After a start-up of at most two frames the lane
returns one word per frame, with traffic or without it.

Each word is the coefficient's value when it is read, which lies between the
request and the word's output. A coefficient that no load or update touches
in that time is returned exactly. A READBACK packet that arrives while a
readback is in progress is ignored. Readback words and cleaned samples share
the stream in an order that depends on timing, and the words keep their own
order.

4.6 Coefficient load
--------------------

A LOAD packet writes one 64-bit coefficient word. The write takes place in the
first frame that begins after the packet is applied, at the write slot of its
address (address mod 16). In a filter frame it replaces the update of that
slot, which is lost once. While a load waits, ``ref_tready`` is low. A load
applied during a gap is written in the next frame. The first sample that
filters with the loaded value depends on timing, so a test that needs it
exactly loads with adaptation off or during a gap.

4.7 Output
----------

The output buffer holds eight cleaned samples and two readback words.
Backpressure on ``clean_tready`` fills it, admission stops, and the receive
and reference buffers then stall their streams.

4.8 Idle
--------

Idle is ``rx_tvalid`` held low, as in a DRX gap. The reference source offers
no sample during a gap. Once no sample is in flight and no load or readback
is waiting, the activity control closes the root clock gates of the basis
generator, the sequencer (with the banks and crossbar), the error unit and
each lane. The receive, reference and output buffers, the configuration
registers, the frame counter and the activity control stay clocked.
Coefficients, configuration and the pending updates of section 5.6 are held.
A pending load or readback opens the gate of its lane. An admitted sample
opens every gate one frame before its basis frame ends. Reset opens every
gate (section 2.2).

5 Arithmetic
============

All arithmetic is in two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity) and ``sat_N`` limits a value to the range of
an N-bit signed number. A complex value has a real part (I) and an imaginary
part (Q).

5.1 Basis terms
---------------

The sine table holds ``S[j] = round(32767 * sin(pi/2 * j/256))`` for j = 0 to
256, with ``S[257] = S[256]``. For u from 0 to 16,384 the quarter-wave
function is ``Q(u) = S[i] + (((S[i+1] - S[i]) * f) >> 6)``, with ``i = u >>
6`` and ``f = u & 63``.

For phase p, let ``q = p[15:14]`` and ``u = p[13:0]``. The phasor is:

====  =====================  =====================
q     cos                    sin
====  =====================  =====================
0     ``Q(16384 - u)``       ``Q(u)``
1     ``-Q(u)``              ``Q(16384 - u)``
2     ``-Q(16384 - u)``      ``-Q(u)``
3     ``Q(u)``               ``-Q(16384 - u)``
====  =====================  =====================

The activity is ``a = count * 32`` (unsigned, Q0.15). Its powers are
``a1 = a`` and ``a(k+1) = (ak * a) >> 15`` for k = 1 to 3. The term of order k
is ``Tk.I = (cos * ak) >>> 15`` and ``Tk.Q = (sin * ak) >>> 15``, each 16 bits.

A sample occupies two 64-bit words. Word 0 holds T1 and T2, word 1 holds T3
and T4, each term as Q in the upper and I in the lower 16 bits of its half
(``{T2.Q, T2.I, T1.Q, T1.I}``).

5.2 Operands
------------

Samples are numbered from reset. The fill count of sample n is the number of
samples admitted since the last restart, n included, at most 1,024. For lane
l with tap delays d0 and d1, its eight operands for sample n are ``x0..x3 =
T1..T4`` of sample ``n - d0`` and ``x4..x7 = T1..T4`` of sample ``n - d1``.
An operand whose delay is not below the fill count is zero.

The operand power of sample n sums, over every lane and operand, the squares
of the top eight bits of each part:

``P(n) = sum((x.I >>> 8)^2 + (x.Q >>> 8)^2)``

5.3 Step factor
---------------

``F(n) = min(65535, floor(step * 32768 / (P(n) + floor + 1)))``, with the step
and floor in force for sample n.

5.4 Filter and error
--------------------

A coefficient is a complex value with 32-bit parts. The filter uses its top
16 bits, ``C = c >>> 16``. Coefficient address ``g * 16 + ch * 8 + t`` holds
the coefficient of gain state g, chain ch and operand t.

For chain ch, with the coefficients as they are before this sample's update
(section 5.5), and gain state g of sample n:

``Y = sum over lanes and t of C(l, g, ch, t) * x(l, t)``  (complex product)

``y = Y >>> 15`` (each part), ``e = sat_16(r - y)`` (each part), where r is
the receive sample of the chain. The cleaned sample is e.

The scaled error is ``E = sat_8((e * F(n)) >>> 15)`` for each part.

5.5 Update
----------

When sample n is filtered, every lane also applies the update of sample
``n - 2`` if section 5.6 allows it. For each chain ch and operand t, with
``E = E_ch(n-2)`` and ``x = x_t(n-2)``:

``d.I = E.I * x.I + E.Q * x.Q``, ``d.Q = E.Q * x.I - E.I * x.Q``

``c.I = sat_32(c.I + 4 * d.I)``, ``c.Q = sat_32(c.Q + 4 * d.Q)``

written to address ``g * 16 + ch * 8 + t`` with g the gain state of sample n.
The coefficients that filter sample n therefore hold every allowed update up
to that of sample ``n - 3``.

5.6 When an update applies
--------------------------

Sample n carries a change flag, set if a SET_TAPS, SET_GAIN or RESTART packet
was applied between reference samples n - 1 and n, and for the first sample
after reset. The update of sample n - 2 applies at sample n only if
adaptation is on for sample n and neither sample n - 1 nor sample n carries
the change flag. Updates therefore never mix gain states or tap settings.
Coefficient loads follow section 4.6.

6 Units
=======

The block is built from the units below, one module each. The plan sizes are
trial estimates.

=========================  ======================================  ========
Module                     Function                                Cells
=========================  ======================================  ========
``ref_ingress``            samples and packets, configuration,      1,500
                           reference buffer
``basis_generator``        phasor and activity powers, four terms   3,000
``frame_control``          frame counter, pairing, admission          200
``rx_align``               receive buffer                             300
``canceller_core``         sequencer, delay line, crossbar, lanes,      --
                           error unit
``tap_sequencer``          fill count, bank schedule, write slots,  2,000
                           crossbar selects, operand tags
``delay_line``             8 banks with address and read registers  1,200
``bank_ram``               wrapper of one ``fakeram_256x64``           --
``crossbar``               any bank to any lane, 64 bits            3,000
``lane``                   operand sets, filter MAC, NLMS update,   6,500
                           load and readback
``coef_ram``               wrapper of one ``fakeregfile_64x64``        --
``error_unit``             reduction, subtraction, step factor,     2,000
                           scaling, broadcast
``clean_egress``           output buffer, readback merge              700
``activity_control``       idle detection, root gate enables          100
``clock_gate``             wrapper of one ICG cell                     --
``reset_sync``             two-flop reset synchronizer                 --
=========================  ======================================  ========

7 Delay line and schedule
=========================

Word w of sample n is stored in bank ``(2n + w) mod 8`` at address
``floor((2n + w) / 8) mod 256``, so four consecutive samples cover all eight
banks. In slot s of the sequencer's 16-cycle period, port p is connected to
bank ``(s + p) mod 8``: ports 0 to 5 are the lanes and port 6 is the writer.
Each port meets each bank twice a period, in slot ``(b - p) mod 8`` and eight
slots later, and no two ports address one bank in one cycle.

In the operand frame of sample n, the writer stores its two words at its
first meetings (slots 0 to 7). A read of sample n itself (delay 0) uses the
reader's second meeting (slots 8 to 15), so the write always comes first. A
lane needs four words, at most two in one bank, and meets each bank twice, so
every pair of tap delays can be served. Two taps that name the same word
share one read.

Bank access takes exactly five cycles from the lane's address register in the
sequencer to the lane's operand register: bank address register, SRAM read,
bank read-data register, crossbar output register, lane operand register.
Each lane therefore counts its slots five cycles behind the sequencer, and a
word read in sequencer slot s reaches the lane in lane slot s.

8 Lane and adaptation loop
==========================

A lane performs one complex multiply-accumulate per cycle on the top 16 bits
of a coefficient, and one complex update with the 8-bit scaled error. In its
filter frame it reads coefficient k (chain ``k / 8``, operand ``k mod 8``) in
lane slot k, and writes the updated value a few cycles later, well before the
next read of k. It keeps four operand sets, indexed by sample number mod 4,
and the update pipeline carries the operand it reads, so a set is rewritten
only after its last use.

The error of sample n reaches every lane's update register within eight
cycles of the lane's last accumulation of that chain. The lanes hold it until
the filter frame of sample n + 2. The loop stages are the last accumulation,
the error unit's input register, a 6-to-2 reduction, the final sum and
subtraction, two stages of multiplication by the step factor, rounding and
saturation into the broadcast register, and the lane's update register.

The step factor of sample n is divided out during its filter frame, one
quotient bit per cycle, and is ready before the error of sample n is scaled.

For readback of a state that the filter does not read, the lane keeps the
newest value written to the next active coefficient in a bypass register and
filters from it, which frees that read slot for the readback read. In an
empty frame every read slot is free.

9 Internal interfaces
=====================

9.1 Core boundary
-----------------

``canceller_core`` holds the sequencer, the delay line, the crossbar, the
lanes and the error unit. The rest of the block (ingress, basis generator,
frame control, buffers, activity control and clock gates) lies outside it.
Its ports are listed in the following table. ``rst`` is the synchronized
reset, active high. All signals are registered at their source.

========================  =====  ===========  ===========================================
Port                      Dir    Width        Function
========================  =====  ===========  ===========================================
``clk``                   in     1            free clock, for the core's frame bookkeeping
``clk_seq``               in     1            gated clock: sequencer, banks, crossbar
``clk_err``               in     1            gated clock: error unit
``clk_lane``              in     LANES        gated clock of each lane and its macro
``rst``                   in     1            synchronous reset
``frame_slot``            in     4            frame counter, 0 to 15
``sample_start``          in     1            pulse in slot 0 of the operand frame
``sample_word0``          in     64           basis word 0 (T1, T2)
``sample_word1``          in     64           basis word 1 (T3, T4)
``sample_rx``             in     64           paired receive beat
``sample_taps``           in     LANES*20     lane l: bits 20l+9:20l tap 0, 20l+19:20l+10 tap 1
``sample_gain``           in     2            gain state of the sample
``sample_adapt``          in     1            adaptation on
``sample_change``         in     1            change flag (section 5.6)
``sample_restart``        in     1            fill count restarts with this sample
``sample_step``           in     16           step
``sample_floor``          in     16           power floor
``load_valid``            in     1            load waiting, held until ``load_done``
``load_lane``             in     3
``load_addr``             in     6
``load_data``             in     64           imaginary part in 63:32
``load_done``             out    1            pulse when the load is written
``rb_valid``              in     1            readback request, one-cycle pulse, taken
                                              only while ``rb_busy`` is low
``rb_lane``               in     3
``rb_state``              in     2
``rb_busy``               out    1            readback in progress
``rb_word_valid``         out    1            readback word, held until taken
``rb_word_data``          out    64
``rb_word_last``          out    1
``rb_word_ready``         in     1
``clean_valid``           out    1            one-cycle pulse per cleaned sample
``clean_data``            out    64
``sweep_busy``            out    1            coefficient sweep after reset
``pipe_busy``             out    1            a sample is between its operand frame and
                                              the end of its error frame
``lane_busy``             out    LANES        load or readback in progress in a lane
========================  =====  ===========  ===========================================

The sample fields are valid in the cycle of ``sample_start`` and are held
until the next one. The frame counter runs from the release of ``rst``, and
``frame_slot`` is 0 in the first cycle of every frame.

9.2 Clock gate enables
----------------------

The activity control opens every root gate while ``rst``, ``sweep_busy`` or
``pipe_busy`` is high, or a sample is in its basis frame or is about to be
admitted. It opens the gate of lane l while ``lane_busy[l]`` is high, or a
load or readback for that lane waits. Every enable is registered, and the ICG
cell's test enable is ``scan_en``.
