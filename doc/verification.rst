.. ==========================================================================
.. verification.rst -- test plan of the spur canceller
.. ==========================================================================

=======================================
Spur canceller verification plan
=======================================

1 Reference model
=================

1.1 Scope
---------

The block is checked against a bit-exact model (``model/spur_model.py``) that
works per sample, not per cycle. It is written from sections 3 to 6 of the
Spur canceller interface and from nothing else. It reads a stimulus
file and writes the cleaned samples and readback words that the block must
produce. It covers the pairing of receive beats with reference samples after
a RESTART, the discarding of traffic while the block is unsynchronized, the
configuration copy taken by every reference sample, the change flag, the
fill count and tap operands, the operand power, the step factor, the filter
and error, the scaled error, the update of sample n - 2 and the rules that
suppress it, the four gain states, coefficient loads and readback, packet
checks and reset.

The model knows nothing of cycles, so it cannot say when an output appears,
only which outputs appear and in what order within each kind. Latencies,
handshakes, clock gating and the two-cycle reset entry belong to the
testbench and the unit benches.

The model also prints the arithmetic of every sample on request (fill count,
change flag, update applied, operand power, step factor, error and scaled
error), which is the first thing to compare when a run disagrees.

1.2 Outcomes that do not depend on timing
-----------------------------------------

Several results in the specification depend on when the two input streams
arrive relative to each other. A case must avoid those, and the model stops
with an error that names the stimulus line when it finds one. The rules it
applies are listed in the following table.

=============================  ===============================================
Situation                      Model outcome
=============================  ===============================================
Configuration packet           applies to every reference sample after it in
                               stream order, whatever the receive stream does
RESTART                        needs a barrier directly before and after it,
                               and then discards all unpaired beats
LOAD                           written at its place in the reference stream.
                               A sample accepted before the packet and paired
                               before the next barrier must neither use the
                               loaded gain state nor apply an update, or the
                               case is refused
READBACK word                  exact when no update changes the coefficient
                               between the barriers around the request and no
                               load changes it after the request, else ``-``
Second READBACK                refused when it comes before the barrier that
                               follows the first one
Waiting beats at a barrier     refused above two receive beats or two
                               reference samples, because the block would
                               stall the stream
``G`` or ``X`` line            refused unless it follows a barrier
=============================  ===============================================

A LOAD that follows a barrier with both streams paired is therefore exact
with adaptation on or off. A LOAD among samples in flight is exact only when
those samples have adaptation off and use another gain state.

1.3 Readings of the specification
---------------------------------

The model takes the following readings where the specification leaves room.

- Configuration packets are decoded and applied while the block is
  unsynchronized. Section 4.3 of the interface discards only receive beats
  and reference samples.
- Every applied SET_GAIN sets the change flag, also when it repeats the gain
  state in force.
- A reference sample inside a packet is taken as a sample, whatever its
  ``ref_tlast`` and bits 31:26.
- A reset clears the packet being received, both input buffers, the delay
  line history, the pending updates and every coefficient, and restores the
  configuration defaults.

1.4 Numerics
------------

With operands x in units of 2\ :sup:`15`, ``P`` is close to the squared
operand norm times 2\ :sup:`14`, so ``F`` is about 2 step over that norm.
The update then moves the filter output by ``step / 8192`` times the error of
the sample it came from, which is normalized LMS with a step size
``mu = step / 8192``. A step of 2,048 gives ``mu = 0.25``, and the update
acts three samples after its error.

The workload case shows the loop adapting. Its spur is made from the basis
terms through fixed coefficients on every lane and both taps, so the
canceller can match it exactly. Its figures, per I or Q part, are given in
the following table.

==========================================  ==========
Quantity                                    Power
==========================================  ==========
Spur without cancellation, last 300         64.6 dB
Residual spur, samples 300 to 599           50.0 dB
Residual spur, last 300 samples             42.3 dB
Added noise                                 36.8 dB
==========================================  ==========

The residual is still falling at the end of the case. The four orders of one
tap are strongly correlated, and their weak modes adapt slowly. The generator
prints these figures whenever it writes the cases.

2 Case format
=============

A case NAME consists of ``NAME.stim`` and ``NAME.expect`` in ``tests/cases``.
Both are text with one item per line, tokens separated by white space and
hexadecimal numbers written without a prefix. A line that starts with ``#``
is a comment, and the first line of each file is a comment that names the
script that generated it. The stimulus lines, in stream order, are listed in
the following table.

=================  ===========================================================
Line               Meaning
=================  ===========================================================
``R d``            receive beat with ``rx_tdata`` = d (16 digits)
``F u l d``        reference beat with ``ref_tuser`` = u, ``ref_tlast`` = l
                   and ``ref_tdata`` = d (8 digits)
``B``              barrier. No new beat is offered on either stream until
                   every earlier ``R`` and ``F`` line has been accepted and
                   every output listed before the matching ``B`` of the
                   expect file has been received. Then 64 more cycles pass
``G n``            DRX gap. After a drain as at a barrier, neither stream
                   offers a beat for n cycles
``X n``            reset. After a drain as at a barrier, ``rst_n`` is held low
                   for n cycles (n of at least 8), and the testbench then
                   waits for ``rx_tready`` to rise
=================  ===========================================================

The end of the file ends the case. The expect lines are listed in the
following table.

=================  ===========================================================
Line               Meaning
=================  ===========================================================
``C d``            next cleaned sample (``clean_tuser`` 0, ``clean_tlast`` 1),
                   compared bit exact
``K l d``          next readback word (``clean_tuser`` 1, ``clean_tlast`` l),
                   compared bit exact
``K l -``          next readback word whose value is not defined. Only
                   ``clean_tuser``, ``clean_tlast`` and its place in the order
                   are checked
``B``              position of the matching barrier of the stimulus
=================  ===========================================================

Cleaned samples and readback words are two separate queues, and their
interleaving on the stream is free. Every case opens with a RESTART packet
between two barriers, because the block starts unsynchronized. The generator
also puts a barrier before every RESTART, ``G`` and ``X`` line and after every
RESTART, so that each drain is marked in the expect file. Stalls are not part
of a case and come from the testbench timing options.

3 Cases
=======

``model/make_cases.py`` writes every case from a fixed seed (``make
cases``), and ``model/make_cases.py --check`` regenerates them into a
temporary folder and fails on any difference (``make check-cases``, one of
the checks of every landing). The cases are listed in the following table
with the design review findings and the sections of the Spur canceller
interface that they cover. A section marked "spec" is one of the Spur
canceller block specification.

============  =======  ========  ===============================================  ===============
Case          Samples  Barriers  Content                                          Covers
============  =======  ========  ===============================================  ===============
workload      1,500    3         stationary spur plus noise, random taps below      R2, 6.2 to 6.7
                                 320, adaptation on (step 2,048, floor 256),
                                 then a 2,000-cycle DRX gap
taps          1,197    3         loaded coefficients, adaptation on. Delays 0     R1, 6.3,
                                 and 1023 through the first fill, rotated over    spec 5
                                 the lanes, both taps of every lane on one bank
                                 pair, equal taps, with tap changes at every
                                 sample phase mod 4
gains         665      14        preset gain states, switches with updates in     R5, 4.4, 4.5,
                                 flight, readback of the active and an inactive   6.6, 6.7
                                 state during traffic and in a gap, loads with
                                 adaptation off, full-scale coefficients that
                                 saturate the error and the update
drx           650      9         reference sample and then receive beat left      R4, 4.1, 4.3
                                 unpaired into a gap, RESTART, long taps that
                                 read zero until the fill count passes them
burst         900      3         600 samples at count 0 with floor 0, then 300    R6, 6.4
                                 at count 800 with a spur
packets       306      14        bad marker, unknown opcodes 0, 9 and 15, short   R8, 3.4
                                 and long packets, lane 6, 7 and 15, unnamed
                                 bits set, samples inside packets, LOAD packets
                                 cut by resets of 8 and 11 cycles
reset         500      23        resets of 8, 9, 40 and 200 cycles after          R7, 5, 4.3
                                 traffic, with an unpaired beat waiting. After
                                 each, traffic and packets while unsynchronized,
                                 readback of zeros, output equal to input
order         169      12        packets behind one or two reference samples      3.5, 4.4
                                 that wait for their receive beats, receive
                                 beats ahead of a packet, a LOAD that reaches
                                 the samples buffered before it
readback      570      36        an inactive state of every lane read back        4.4, 4.5,
                                 during traffic while state 0 filters and         spec 6
                                 adapts, the active state of every lane, gain
                                 switches to states 2 and 1 between readbacks,
                                 loads into every lane with the clock gates
                                 closed and their readback, a reset after a
                                 readback and a fresh start
============  =======  ========  ===============================================  ===============

The gains case returns 112 readback words, of which 16 are undefined (the
active state while it adapts). The packets case returns 48 words and the
reset case 64, all exact. The readback case returns 496 words, of which 128
are undefined. Its exact words include state 0 after it has adapted and
become inactive, so they also check the adapted values bit exact.

4 Bench runs
============

The top-level testbench runs each case against its expect file and fails on
the first difference. A run with stalls leaves random gaps of up to 300
cycles between the beats of both input streams and holds ``clean_tready`` low
for random spells of up to 200 cycles. Its seed selects the pattern. The
twelve runs are listed in the following table.

====  ========  ======================  ================================
Run   Case      Testbench timing        Purpose
====  ========  ======================  ================================
1     workload  no stalls               throughput, activity at full
                                        load and in the gap
2     workload  stalls, seed 1          R3
3     workload  stalls, seed 2          R3
4     gains     no stalls               R5
5     gains     stalls, seed 3          R3, R5
6     readback  no stalls               readback bypass, readback pace
7     burst     no stalls               R6
8     drx       no stalls               R4
9     order     no stalls               interface, section 3.5
10    packets   no stalls               R8
11    reset     no stalls               R7
12    taps      no stalls               R1
====  ========  ======================  ================================

Run 1 must show one admitted sample every 16 cycles over its 1,500 samples.
Every stalled run must give exactly the outputs of the run without stalls,
because the expect file is the same.

In every run without stalls the testbench also checks the readback pace of
section 4.5 of the interface description. It follows each READBACK packet
that the block serves. The first word must leave within two frames (32
cycles) of the packet's last beat, and every later word within 18 cycles of
the previous word or of the end of those two frames, whichever is later.
The 18 cycles are one frame, one cycle because word k is read in lane slot
k, and one cycle for a cleaned sample that leaves first. A readback that
waits for an empty frame, because the lane cannot serve it from its bypass
register during traffic, fails this check.

5 Reset bench
=============

The reset bench (``tests/reset/reset_tb.sv``) runs in the four-state
simulator. It resets the block from its start state, in traffic at four
frame offsets, inside a LOAD packet, with the output stalled and from idle
with the clock gates closed. After each reset it checks the port rules of
section 5 of the interface, the access in the first cycle after the
sweep, cleaned samples equal to the receive beats and readback words of zero.

``tools/reset_sim.sh`` runs it from four start states of the block: all
unknown, random with seeds 1 and 7, and all ones. Before the first reset has
acted no register is cleared, so assertions inside the RTL can fail in the
first clock edges. The bench prints the release time of its first reset, and
the runner accepts only failed RTL assertions before that time. Any later
message of the simulator, any error of the bench, a missing release time,
summary or ``BENCH PASS``, and any line that the runner cannot read fail the
run. The early messages counted in each run are listed in the following
table.

===================  ===================
Start state          Early assertions
===================  ===================
all unknown          160
random, seed 1       24
random, seed 7       22
all ones             11
===================  ===================

6 Not covered
=============

The cases leave the following open.

- A reset that falls inside a transfer or in the two-cycle entry. Every ``X``
  line drains first, so the beat lost in those cycles is never predicted.
  The testbench has to check that case on its own, without the model.
- A READBACK that arrives while another one runs and is ignored, and a LOAD
  that costs an update once. Both depend on timing, and the model refuses
  them.
- The values of readback words of coefficients that adapt during the
  readback, and the order between readback words and cleaned samples.
- The fixed latencies of bank access and of the adaptation loop, the clock
  gates, the idle power ratio and scan, which need cycle-level benches.
- A reset while a readback runs. Every ``X`` line drains the readback
  first. The testbench itself covers the case ahead of every run, with a
  reset in mid-traffic while a readback of lane 5 runs and the output is
  stalled, and the case then has to match bit exact.
- A SET_GAIN that falls within a readback of a state that is inactive before
  and after it. The RTL then loses one frame of the readback, which the pace
  check would report, so no case does it.
- Mutants that change no port. The error unit writes its chain 0 result
  register again in cycles without a result, with the same value, and the
  lane 3 clock gate enable only saves power. A LOAD into a gated lane 3 that
  is written one frame later than it could be shows only in the timing of
  ``ref_tready``, which the testbench does not check to the cycle.
