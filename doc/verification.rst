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

With six lanes the model also knows the lane hold of release 1.3, the
one-beat packet SET_HOLD (opcode 10) whose argument bits 5:0 hold lanes 0 to
5. A held lane filters with its stored coefficients and makes no update in
any gain state. The update at sample n is dropped in a lane that the
configuration copy of sample n holds, or that the hold register holds at the
start of the filter frame of sample n. With seven lanes opcode 10 stays
unknown, as in release 1.2 of the derivative.

With six lanes the model also knows the hold edit of release 1.5, the
two-beat packet HOLD_EDIT (opcode 11). It takes the set mask from bits 5:0
and the clear mask from bits 21:16 of beat 2 and applies the mask
``set | (mask & ~clear)`` as a SET_HOLD would, with mask the register as the
packets ahead of it left it. The committed cases of earlier releases send
opcode 11 only as one-beat packets, which every release drops, so the model
reproduces them unchanged. With seven lanes opcode 11 stays unknown.

The model knows nothing of cycles, so it cannot say when an output appears,
only which outputs appear and in what order within each kind. Latencies,
handshakes, clock gating and the two-cycle reset entry belong to the
testbench and the unit benches.

The model takes the lane count as an option (``--lanes``), 6 by default and
7 for the seven-lane derivative. It sets the lanes over which the filter, the
operand power and the update sum, the number of tap and coefficient
registers, and the range of the lane field that the packet checks accept.

The model also prints the arithmetic of every sample on request (fill count,
change flag, update applied, lanes held, operand power, step factor, error
and scaled error), which is the first thing to compare when a run disagrees.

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
                               loaded gain state nor apply an update in the
                               loaded lane, or the case is refused
SET_HOLD                       holds from the first reference sample after
                               it. An earlier sample that is paired before
                               the next barrier, with fewer than six
                               reference samples behind it ahead of the
                               packet, may or may not be held by the
                               register. The case is refused when that
                               decides whether an applied update is dropped
HOLD_EDIT                      applies its resulting mask as a SET_HOLD, with
                               the same refusals. An edit in mid-traffic is
                               therefore exact when it turns no lane on, or
                               when no sample in flight applies an update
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
those samples use another gain state and apply no update in its lane, either
because adaptation is off or because the lane is held. A SET_HOLD is exact
behind a barrier, in front of reference samples that wait for their receive
beats until after the next barrier, and in mid-traffic when every sample in
flight holds the changed lanes by its own copy or applies no update.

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
- SET_HOLD ignores its lane field and argument bits 15:6, so bit 6 names no
  lane. It sets no change flag, a RESTART keeps the mask and a reset clears
  it.
- HOLD_EDIT ignores its lane field, its argument and beat 2 bits 15:6 and
  31:22, so bit 6 of either field names no lane. It sets no change flag.
- A sample is taken as filtered before a packet once six reference samples
  follow it ahead of the packet. At most three wait in the reference buffer,
  one is admitted per frame and the filter frame is the third of an admitted
  sample (interface, sections 4.1 and 4.4), so its filter frame began at
  least one frame before the packet was applied.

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
the following table for both lane counts. With seven lanes the step is
normalized by the power of 56 operands, and the loop converges as with six.

==========================================  ==========  ===========
Quantity                                    Six lanes   Seven lanes
==========================================  ==========  ===========
Spur without cancellation, last 300         64.6 dB     64.4 dB
Residual spur, samples 300 to 599           50.0 dB     50.2 dB
Residual spur, last 300 samples             42.3 dB     42.6 dB
Added noise                                 36.8 dB     36.8 dB
==========================================  ==========  ===========

The residual is still falling at the end of the case. The four orders of one
tap are strongly correlated, and their weak modes adapt slowly. The generator
prints these figures whenever it writes the cases.

2 Case format
=============

A case NAME consists of ``NAME.stim`` and ``NAME.expect`` in ``tests/cases``
for the six-lane block, in ``tests/cases/seven_lanes`` for the seven-lane
derivative, in ``tests/cases/lane_hold`` for the lane hold of the six-lane
block and in ``tests/cases/hold_edit`` for its hold edit.
Both are text with one item per line, tokens separated by white space and
hexadecimal numbers written without a prefix. A line that starts with ``#``
is a comment, and the first line of each file is a comment that names the
script that generated it, and in the seven-lane set also the lane count.
The stimulus lines, in stream order, are listed in the following table.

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

``model/make_cases.py`` writes every case of the four sets from a fixed
seed (``make cases``), and ``model/make_cases.py --check`` regenerates them
into a temporary folder and fails on any difference, a missing file or an
extra one in any folder (``make check-cases``, one of the checks of every
landing). The six-lane files are unchanged by the seven-lane, lane hold and
hold edit sets and by the model's lane hold and hold edit, byte for byte,
and so are the seven-lane and lane hold files by the hold edit. The cases
are listed in the following table with the design review findings and the
sections of the Spur canceller interface that they cover. A section marked
"spec" is one of the Spur canceller block specification.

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
                                 and long packets (a LOAD of seven beats among
                                 them), lane 6, 7 and 15, unnamed bits set,
                                 samples inside packets, LOAD packets cut by
                                 resets of 8 and 11 cycles
reset         500      23        resets of 8, 9, 40 and 200 cycles after          R7, 5, 4.3
                                 traffic, with an unpaired beat waiting. After
                                 each, traffic and packets while unsynchronized,
                                 readback of zeros, output equal to input
order         169      12        packets behind one or two reference samples      3.5, 4.4
                                 that wait for their receive beats, receive
                                 beats ahead of a packet, a LOAD that reaches
                                 the samples buffered before it
readback      734      49        an inactive state of every lane read back        4.4, 4.5,
                                 during traffic while state 0 filters and         7, spec 6,
                                 adapts, the active state of every lane, gain     S4
                                 switches to states 2 and 1 between readbacks,
                                 loads into every lane with the clock gates
                                 closed and their readback, a reset after a
                                 readback and a fresh start, a switch from
                                 state 0 to 1 during the readback of state 3,
                                 a load of lane 5 between readbacks of lanes 0
                                 and 5, a load of coefficient 0 followed by its
                                 readback, two readbacks whose first read
                                 slot is the first filter frame after a gap
                                 (lane 5 after a load of its coefficient 0
                                 during a readback of lane 0, lane 3 after a
                                 readback of lane 0 while it was idle), then a
                                 readback of lane 5 in a gap whose next word
                                 falls in the first filter frame, with a load
                                 of state 3 of lane 5 written in the frame
                                 before
============  =======  ========  ===============================================  ===============

The gains case returns 112 readback words, of which 16 are undefined (the
active state while it adapts). The packets case returns 48 words and the
reset case 64, all exact. The readback case returns 640 words, of which 128
are undefined. Its exact words include state 0 after it has adapted and
become inactive, so they also check the adapted values bit exact.

3.1 Seven-lane cases
--------------------

The seven-lane set has the same nine cases, names and seeds, generated with
seven lanes. Every loop over the lanes takes in lane 6, and lane 6 takes the
parts that the six-lane set gives to the last lane, lane 5. The writer is on
sequencer port 7, so the reads at delay 0 of every lane check that it writes
first. The differences are listed in the following table.

============  =======  ========  ===============================================
Case          Samples  Barriers  Change with seven lanes
============  =======  ========  ===============================================
workload      1,500    3         random taps and spur coupling on all seven
                                 lanes
taps          1,214    3         a seventh delay pair (1022, 2) on one bank
                                 pair, rotations by 1 to 6 over all seven
                                 lanes, lane 6 at delays 24 and 996 on the
                                 shared pair and at 6 and 1022 on its own,
                                 equal taps at delay 3, equal taps at 0 on
                                 lanes 3 to 6. The tap changes fall at
                                 samples 1,040, 1,057, 1,074, 1,091, 1,108,
                                 1,125, 1,142, 1,160, 1,179 and 1,196, at every
                                 sample phase mod 4
gains         665      14        lane 6 takes the load into state 3 and the
                                 readback of state 3 with adaptation off, and
                                 state 3 is loaded at full scale in all seven
drx           650      9         lanes 3 to 6 with long taps
burst         900      3         seven lanes
packets       306      14        lane 6 takes the loads of state 1 and their
                                 readback. The lane checks use lane fields 7
                                 and 15 (SET_TAPS), 7 (READBACK) and 8 (LOAD)
reset         500      23        readbacks of lanes 1, 2, 5 and 4 after the
                                 resets (length mod 7)
order         169      12        seven lanes
readback      794      53        inactive and active readbacks of all seven
                                 lanes, lane 6 first among the readbacks of
                                 the adapted state 2, a load into lane 6 with
                                 its clock gate closed and its readback in the
                                 gap, and lane 6 in every part of lane 5 in the
                                 six-lane case, the readbacks after a gap
                                 included
============  =======  ========  ===============================================

The gains case returns 112 readback words, of which 16 are undefined, the
packets case 48 and the reset case 64, all exact. The readback case returns
704 words, of which 144 are undefined.

3.2 Lane hold cases
-------------------

The lane hold set holds four six-lane cases for release 1.3. They run on
the patched RTL, behind the locked cases of four runs (section 4.10). Each
case has its own seed from 21 to 24, and every readback word of the set is
exact: 320 words in the lanes case, 112 in the loads case and 192 in the
changes case. The cases are listed in the following table with the design
review findings that they cover.

=======  =======  ========  ===================================================  ======
Case     Samples  Barriers  Content                                              Covers
=======  =======  ========  ===================================================  ======
lanes    560      24        each lane held alone after a barrier and its         E1
                            active state read back twice, 24 samples apart,
                            while the others adapt. Every lane held and lanes
                            0 and 5 read back. Release, adaptation off, then
                            the valid SET_ADAPT ``c553fff1`` with every
                            ignored bit set turns it on again, and the
                            adapted state 0 of every lane is read back in
                            the gap that follows
release  329      24        eight masks set behind two reference samples that    E3
                            wait for their receive beats, and released in
                            mid-traffic, two at each sample phase mod 4 and
                            behind 0 to 3 packets that restate the step. Three
                            releases keep part of the mask. Then every lane
                            held and released one lane at a time, one to
                            three samples apart
loads    228      14        SET_HOLD of lane 2 and 16 LOADs of its active        E2
                            state with no sample in flight, read back at once
                            and 24 samples later. SET_HOLD of lane 4 and 16
                            LOADs of its active state behind two buffered
                            samples, which also releases lane 2. LOADs of an
                            inactive state of the held lane during
                            adaptation, one LOAD of the held lane 0 behind
                            two buffered samples, then the release and the
                            adapted loads read back in a gap
changes  364      20        SET_HOLD with lane field 15 and argument bits 15:6   E1
                            set, then bit 6 alone with lane field 6. A hold
                            set, released and set again with adaptation off.
                            Gain switches to a preset state 1 and back and
                            tap changes of a held and a free lane, each with
                            a readback of a held lane. Opcodes 0, 9 and 11 to
                            15 and SET_HOLD packets of two beats or with a bad
                            marker, all with argument ``003f``, which hold
                            nothing. A full mask, then a reset, after which
                            every lane adapts again
=======  =======  ========  ===================================================  ======

The frozen RTL drops SET_HOLD as an unknown opcode and fails each case at
its first hold (cleaned sample 61 of lanes, 42 of release, readback word 3
of loads and cleaned sample 41 of changes), so every case depends on the
hold.

3.3 Hold edit cases
-------------------

The hold edit set holds four six-lane cases for release 1.5. They run on the
twice-patched RTL, behind the locked cases of four runs (section 4.15). Each
case has its own seed, 31 to 33 and 35, and every readback word of the set
is exact: 512 words in the edits case, 96 in the phases case, 192 in the
malformed case and 208 in the reset case. Edits in mid-traffic turn lanes
off only, or run with adaptation off, because an edit that holds a lane
there drops a number of updates that depends on timing (section 4.16). The
cases are listed in the following table with the design review findings and
the sections of the interface that they cover.

=========  =======  ========  =================================================  ========
Case       Samples  Barriers  Content                                            Covers
=========  =======  ========  =================================================  ========
edits      944      41        lanes held by a set alone and added to, a clear    3.4, 6.7,
                              alone in mid-traffic, free and held lanes named    7
                              in both masks, both masks zero, HOLD_EDIT right
                              behind SET_HOLD and the reverse. Edits with lane
                              field 15, argument ``ffff`` and every ignored
                              bit of beat 2 set, and with lane fields 6 and 7
                              and bit 6 of both fields. Each held lane read
                              back behind its edit. LOADs of the active state
                              right behind an edit that holds the lane, with
                              no sample and with two samples buffered. An
                              edit in a gap before a RESTART, edits with
                              adaptation off, a release with a reference
                              sample between its beats, and the adapted
                              state 0 of every lane read back
phases     345      31        eight rounds, each holding lanes by an edit        6.7, 7
                              behind two buffered samples and changing them
                              by a second edit in mid-traffic, two at each
                              sample phase mod 4 and behind 0 to 3 packets
                              that restate the step. The second edit releases
                              every lane, keeps part of the mask, names a
                              held lane in both masks or also clears free
                              lanes. Then every lane held and released one
                              lane at a time, one to three samples apart, and
                              the adapted state 0 of every lane read back
malformed  192      17        opcode-11 packets of one and of three to six       H4, 3.4
                              beats and two-beat packets of opcodes 3, 9, 10
                              and 15 with beat 2 set to ``0000003f``, and a
                              two-beat edit with a bad marker, while every
                              lane adapts. With every lane held, the same
                              packets with ``003f0000``, the one-beat header
                              with lane field 15 (ones in bits 21:16), and a
                              valid SET_STEP, whose header has ones in bits
                              21:20. State 0 read back while held, then a
                              release by a valid edit
reset      182      24        every lane held by an edit and two released in     5, 7
                              mid-traffic, then a reset, after which every
                              lane adapts again. An edit then holds lane 2
                              alone. A HOLD_EDIT cut by a reset after its
                              header, whose beat 2 then arrives alone and is
                              dropped
=========  =======  ========  =================================================  ========

The RTL of release 1.3, with the lane hold alone, drops HOLD_EDIT as an
unknown opcode and fails each case at its first edit (cleaned sample 61 of
edits, 42 of phases, 89 of malformed and 41 of reset), so every case
depends on the edit.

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
                                        load and in the gap, no
                                        self-test of section 4.3
2     workload  stalls, seed 1          R3
3     workload  stalls, seed 2          R3
4     gains     no stalls               R5
5     gains     stalls, seed 3          R3, R5
6     readback  no stalls               readback bypass, readback pace,
                                        start-up after a gap, load
                                        during a readback, S4,
                                        interface section 7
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

The power analysis takes the activity of run 1 from 1,000 ns to the start of
the DRX gap, which the run prints. Run 1 leaves out the self-test of section
4.3, so that its traffic is that of the throughput figure and the window
does not grow by the self-test's 1.2 us. The following table gives the idle
start of run 1 in the bench runs that bear on it.

=============================================  ==============
Bench run                                      Idle start
=============================================  ==============
commit 08b2645, before the self-test existed   30,438 ns
commit c90b7b9, self-test in run 1             31,773 ns
commit c90b7b9, self-test left out of run 1    30,552 ns
commit d5fe12f, this plan's cases              30,552 ns
commit 08f2bcb, this plan's cases              30,552 ns
=============================================  ==============

The 112 cycles between the first row and the last three all fall in the
prologue, whose loads and readbacks follow the changed timing of commit
c90b7b9. The prologue ends at cycle 5,556 at commit 08b2645 and at cycle
5,668 from commit c90b7b9 on, and the case itself takes the same number of
cycles. The workload case is unchanged by this plan.

4.1 Readback pace
-----------------

In every run without stalls the testbench also checks the readback pace of
section 4.5 of the interface description. It follows each READBACK packet
that the block serves. The first word must leave within two frames (32
cycles) of the packet's last beat, and every later word within 18 cycles of
the previous word or of the end of those two frames, whichever is later.
The 18 cycles are one frame, one cycle because word k is read in lane slot
k, and one cycle for a cleaned sample that leaves first. A readback that
waits for an empty frame, because the lane cannot serve it from its bypass
register during traffic, fails this check.

A SET_GAIN applied during the readback of a state that is the active state
neither before nor after it gives the readback one frame (16 cycles) of
credit. The credit extends the deadline of the first word that would
otherwise be late, and it lapses six frames after the packet, which covers
the buffered samples ahead of the first sample with the new state. Exactly
one word can use it. The readback case switches from state 0 to state 1
while lane 4 returns state 3, and the lane loses one frame there (word 9 of
that readback without the credit).

4.2 Coefficient load timing
---------------------------

After every LOAD packet that the block applies, in every run, the testbench
checks ``ref_tready`` to the cycle (interface, sections 4.4 and 7). Let A be
the application cycle, the cycle after the last beat. ``ref_tready`` must be
low from A until the cycle after the write, and high in the next cycle. Low
in A means that no beat, a READBACK in particular, is taken before the
write. The write is placed in the first lane frame that starts at A + 2 or
later, at lane slot k + 4 for address k mod 16. The last beat of the LOAD
found room in the reference buffer and no sample is taken while the load
waits, so the rise is exact.

The frame counter is numbered from the ports. It starts with the third cycle
after ``rst_n`` rises, and a lane frame starts 7 cycles into each counter
frame, as the interface description gives them (sections 4.1 and 4.4). The
4-cycle write lag within the lane frame was measured on the RTL with the
clocks of the lanes running, and the interface does not fix it. The check
takes all three as constants.

4.3 Load that replaces an update
--------------------------------

The model refuses a LOAD that costs an update, because the frame that takes
it depends on timing. The testbench therefore checks this case on its own in
the self-test of every run without stalls other than run 1 (design review
finding S2). Lane 0
taps delay 0, every other tap reaches past the fill count, and all 36
reference samples carry count 512 at phase 0, so the only nonzero operands
are T1 to T4 of lane 0. Every receive part is 30,000, the step is 65,535 and
the floor 0. Both scaled errors then stay at +127, and every applied update
adds 8,322,564 to both parts of coefficients 0 and 8 of state 0.

The LOAD of coefficient 0 follows 12 samples, adaptation is turned off after
20 more, and a readback of state 0 follows a drain. The testbench takes the
write frame from the load timing check and the filter frame of each sample
from its cleaned sample, which leaves 26 cycles after that frame starts. The
check requires the following.

- The write frame is the filter frame of a sample whose update applies.
- Coefficient 8 holds 30 updates, which confirms the constant step.
- Coefficient 0 holds the loaded value plus one step for every applied
  update written in a later filter frame. The update of the write frame is
  lost.

With the RTL of commit c90b7b9 the load lands in the filter frame of the
ninth sample, after 6 applied updates, and 23 updates follow it.

4.4 Mutant check
----------------

The mutant check on commit 08f2bcb, with the testbench and cases of this
plan, draws 30 mutants over all modules and 20 in control logic, after
mutants 4, 23 and 103 were proved equivalent and replaced. Its figures are
given in the following table, beside those of commit d5fe12f, on which run 6
failed on the fifth miss of section 4.6 and the check therefore ran on a
copy of the readback case with the LOAD of its last section in lane 4.

=======================  ===========================  ===========================
Figure                   Commit d5fe12f, readback     Commit 08f2bcb, this plan's
                         case copy                    cases
=======================  ===========================  ===========================
mutants, all modules     28 of 30                     28 of 30
mutants, control logic   19 of 20                     19 of 20
survivors                11, 17, 108                  11, 17, 108
lines covered            830 of 830                   830 of 830
branches covered         376 of 376                   376 of 376
=======================  ===========================  ===========================

On commit d5fe12f each survivor was also applied by hand to a copy of the
RTL, and every port output was compared in every cycle of the twelve runs
with and without it.
Mutants 11 and 108 were compared in the same way in 200 generated cases
outside the case set, each run without stalls and with the stalls of seed
7. These cases mix readbacks of lanes 0, 3 and 5 in gaps and from the first
filter frame after a gap, loads into lanes 3 and 5 during and between the
readbacks, gain switches and gaps. No output differed in any cycle. The
survivors are listed in the following table with their verdicts.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Verdict
   * - 11
     - lane 3 clock gate enable stuck at 1
     - Not visible at any port. In a gap the open gate only lets the lane
       refill its bypass register with coefficient 0 of the next sample in
       slot 0 of an empty frame, and its pipeline registers carry no sample.
       A lane with a working gate makes the same refill in slot 0 of the
       first empty frame after its gate opens, before any read that needs
       it. A sample opens every lane gate as soon as it is a candidate for
       admission, so the operand frame ahead of its filter frame is an
       empty frame with the gates open. A READBACK that opens the gate reads word
       0 in the next slot 0, which in a gap is an empty frame served from
       the store, and a LOAD opens it from its application, ahead of the
       slot 0 of its write frame. Kept listed.
   * - 17
     - error unit writes the chain 0 half of its result register in every
       cycle without a result (``valid_2`` stuck at 1)
     - Not visible at any port, checked again on commit d5fe12f. The stage 2
       registers change only with a new lane sum, so the extra writes
       repeat the chain 0 result already written, and the output buffer
       takes the register only together with the chain 1 result. Kept
       listed.
   * - 108
     - lane 5 keeps its bypass register valid when the readback index moves
       on
     - Not visible at any port. A filter frame takes a readback word from
       the bypass register only when the register's address equals the
       filter's gain state and the current index, and within one readback
       the index only rises. The copy that the mutant keeps holds an index
       already passed, so the drop only matters if that copy is coefficient
       0 of the active state when the index reaches 16 (low bits 0) and a
       later readback of lane 5 starts in a filter frame before an empty
       frame refreshes the register. The register would have to pass every
       move of the index from 1 to 15 with neither a capture nor a refresh.
       A filter frame always captures the write of the new index, and since
       commit 08f2bcb an empty frame refreshes the register in the slot
       after every read, a waiting load included. Only a sink that holds
       the readback word back, which stops the index, could space the
       moves, and the runs with stalls draw their stalls at random. Kept
       listed.

4.5 Local checks of the new checks
----------------------------------

Each new check was seen to fail once on a bad input before it was kept. The
inputs are listed in the following table. The first four rows belong to the
checks of commit d259f58, with mutant numbers of the draw on that commit.
The rows for the readbacks after a gap were seen on commit c90b7b9.

==========================  ====================================================
Check                       Failing input
==========================  ====================================================
load timing                 mutant 0 (lane 5 address 22 in run 10)
gain switch credit          credit removed, run 6 fails on word 9 of the lane 4
                            readback
load that replaces update   expectation of one more update on coefficient 0
stale bypass of lane 5      mutant 108, run 6 fails on cleaned sample 627
ready low in the            RTL of commit d259f58 and mutant 6, every run fails
application cycle           at the first LOAD of the self-test (cycle 176,
                            ``ref_tready high 20 cycles before its write
                            slot``)
ready rise without          rise expected one cycle after the write, tried and
exception                   removed, run 9 fails with ``ref_tready still low
                            after its write slot`` (cycle 195)
LOAD of seven beats         a copy of the RTL whose beat counter wraps instead
                            of saturating applies it, run 10 fails on cleaned
                            sample 72
readback of lane 5 after    the RTL of commit c90b7b9 (section 4.6), and
a gap                       mutant 108 on that commit, cleaned sample 655
readback of lane 3 after    mutant 11 on commit c90b7b9, word 0 not returned in
a gap                       time (cycle 34333)
load in the last empty      the RTL of commit d5fe12f, run 6, word 6 not
frame of a readback         returned in time (cycle 34941). The same section
                            with the LOAD in lane 4 passes, and so does the
                            RTL of commit 08f2bcb
==========================  ====================================================

Since commit d5fe12f the bypass register holds coefficient 0 of the next
sample between readbacks, so neither readback after a gap fails with mutant
11 or 108 any more (section 4.4). Both sections stay in the case, because
they check the two-frame start-up of section 4.5 of the interface in the one
frame where the lane can serve word 0 only from its bypass register.

4.6 Misses
----------

The bench of commit d259f58 found two misses against the interface, and the
fix of the second exposed a third. Commit c90b7b9 fixed these three. The
readbacks after a gap of commit 2370f77 then found a fourth, which commit
d5fe12f fixed, and the last section of the readback case found a fifth,
which commit 08f2bcb fixed. Every run passes on commit 08f2bcb. The five
misses are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Miss
     - Seen as
     - Fix
   * - A load into a lane whose clock gate is closed was written one frame
       late when the next lane frame started at A + 2. The gate opened at
       A + 2, too late for the lane slot 15 at A + 1 that arms the load
       (interface, sections 4.4 and 4.6).
     - Load timing check, ``ref_tready still low after its write slot``,
       first in run 4 (cycle 7029, lane 0 address 23) and in runs 5, 6, 10
       and 12.
     - Commit c90b7b9. The gate of the load's lane opens from the
       application cycle.
   * - ``ref_tready`` was high in the application cycle of a LOAD, so a
       READBACK of the same state that followed at once read coefficient 0
       before the write and returned its old value (interface, section 7).
     - Run 6, readback word 544 (cycle 32485, expected
       ``e82d62e7ee05a7dd``, returned 0).
     - Commit c90b7b9. The ready register falls when the last beat of a
       LOAD is taken.
   * - With READBACKs taken after the write, a readback of an inactive
       state during traffic that started just after the update of slot 0
       missed the two-frame start-up (interface, section 4.5).
     - Readback pace check, ``readback word 0 not returned in time``, in
       the self-test of every run without stalls.
     - Commit c90b7b9. The bypass register follows coefficient 0 between
       readbacks.
   * - A READBACK whose first read slot fell in the first filter frame after
       a gap returned word 0 one frame late when the lane's bypass register
       did not hold coefficient 0 of the active state. It lacked that copy
       after a reset, after a load of coefficient 0 of another state, and in
       a lane that was clocked while the readback of another lane moved the
       index (interface, section 4.5).
     - Run 6 on commit c90b7b9, word 0 of the lane 5 readback 41 cycles
       after the packet's last beat (cycle 33453, ``readback word 0 not
       returned in time``).
     - Commit d5fe12f. Between readbacks the bypass register holds
       coefficient 0 of the next sample, follows the writes of that
       address and of the address it holds, and slot 0 of an empty frame
       reads it again when it holds another one.

   * - A LOAD into a lane that read back an inactive state delayed the next
       word by one frame when the load waited in an empty frame followed by
       a filter frame. The lane skipped the refill of its bypass register
       after a readback read while a load was armed (interface, section
       4.5, which allows the delay only after a gain-state change or a load
       to the next coefficient index).
     - Run 6 on commit d5fe12f, last section of the readback case, word 6
       of the lane 5 readback (cycle 34941, ``readback word 6 not returned
       in time``).
     - Commit 08f2bcb. The refill no longer waits for the load, whose write
       comes after the refill and is followed by the bypass register.

The last section of the readback case reads state 2 of lane 5 back in a gap
and reads word 5 in the operand frame of the first sample after the gap,
while a load of address 55 (state 3, coefficient 7) waits there. The fix
removes the condition on the load in every empty frame, but the case checks
only the frame after a gap (section 6).

4.7 Seven-lane runs
-------------------

The seven-lane testbench is the same file built with the defines of the
seven-lane design description (``SPUR_LANES`` = 7 and the case folder
``tests/cases/seven_lanes``), and runs the twelve runs of section 4 on the
seven-lane cases. Its self-test then loads and reads back every lane, lane 6
included, in traffic and with the clock gates closed. The runs were made
with ``signoff run signoff/spur_canceller_7lanes.toml --only design,bench
-j 4`` on commit 4fcf577 with the seven-lane cases and benches of this plan.
The RTL is that of commit 3295c52, unchanged at 4fcf577. Their results are
given in the following table.

====  ========  ======================  ======  ==============  ==========
Run   Case      Testbench timing        Result  Cycles/sample   Idle start
====  ========  ======================  ======  ==============  ==========
1     workload  no stalls               pass    16.000          31,268 ns
2     workload  stalls, seed 1          pass    n/a             51,434 ns
3     workload  stalls, seed 2          pass    n/a             52,183 ns
4     gains     no stalls               pass    16.000          26,283 ns
5     gains     stalls, seed 3          pass    n/a             42,429 ns
6     readback  no stalls               pass    16.000          29,299 ns
7     burst     no stalls               pass    16.000          n/a
8     drx       no stalls               pass    16.000          19,745 ns
9     order     no stalls               pass    16.000          n/a
10    packets   no stalls               pass    16.000          n/a
11    reset     no stalls               pass    16.000          n/a
12    taps      no stalls               pass    16.000          n/a
====  ========  ======================  ======  ==============  ==========

Every run checks 147 cleaned samples and 240 readback words in its
self-test, against 126 and 208 with six lanes. Run 1 measures one admitted
sample every 16 cycles over its 1,500 samples. The load timing check of
section 4.2 and the readback pace check of section 4.1 pass in every run with
the same cycle offsets as with six lanes, lane 6 included. The twelve runs
take 2.3 s of simulation together.

The unit benches take their lane count from the define ``SPUR_LANES``, 6 by
default. They were run with ``make LANES=7 own-latency``, whose file list
carries the defines of the seven-lane design description, on the same tree
as the bench runs. Their figures are given in the following table.

=================  ==========  ===========  ========================================
Bench              Six lanes   Seven lanes  Checks with seven lanes
=================  ==========  ===========  ========================================
bank access        5 cycles    5 cycles     28,394 reads, 78,400 operands, 0 errors
adaptation loop    7 cycles    7 cycles     840 loop checks, 420 cleaned samples,
                                            80 readback words, 0 errors
=================  ==========  ===========  ========================================

The seventh lane sum therefore adds no cycle to the adaptation loop, whose
limit is 8 cycles.

The readback sections that depend on the frame phase (sections 4.5 and 4.6)
were checked once against the RTL that they were written to catch. With
seven lanes the readback case fails as in the table below, at the same three
words as the six-lane case, 3,680 cycles later.

==============================  ==============================================
RTL of run 6, seven lanes       Failing words of the readback case
==============================  ==============================================
lane of commit c90b7b9          word 0 of the lane 6 readback after a gap
                                (cycle 37133), word 6 of the lane 6 readback
                                in a gap (cycle 38621)
lane of commit d5fe12f          word 6 of the lane 6 readback (cycle 38621)
commit c90b7b9 with the lane 3  as for c90b7b9, and word 0 of the lane 3
clock gate held open            readback after a gap (cycle 38013)
==============================  ==============================================

4.8 Seven-lane mutant check and coverage
----------------------------------------

The mutant check and coverage were run with ``signoff run
signoff/spur_canceller_7lanes.toml --only coverage,mutants -j 4`` on the
same tree as section 4.7. Their figures are given in the following table.

=======================  ====================  ==========
Figure                   Seven lanes           Bar
=======================  ====================  ==========
mutants, all modules     28 of 30              26 of 30
mutants, control logic   19 of 20              14 of 20
proved equivalent        4, 24 and 103         n/a
survivors                11, 18 and 108        n/a
lines covered            830 of 830 (100%)     90%
branches covered         376 of 376 (100%)     90%
=======================  ====================  ==========

Two mutants of the draw lie in lane 6, 2 (a saturation constant of the
update, caught by run 5) and 13 (a read address bit of its coefficient
macro), and both are caught. The survivors are the three of section 4.4.
Mutant 18 of this draw is mutant 17 of the six-lane draw (error unit
``valid_2`` stuck at 1 in the write of the chain 0 half), and mutant 108
still sits in lane 5. Each was applied by hand to a copy of the RTL, and
every port output was compared in every cycle of the twelve seven-lane runs
and of 120 generated seven-lane cases outside the case set, each run without
stalls and with the stalls of seed 7. These cases mix readbacks of lanes 0,
3, 5 and 6 in gaps, in traffic and from the first filter frame after a gap,
loads into lanes 3, 5 and 6, gain switches, adaptation on and off and gaps
with restarts. They return 16,768 readback words. No output differed in any
cycle, and the verdicts of section 4.4 stand for seven lanes.

4.9 Lane hold unit bench
------------------------

In release 1.3 a held lane drops its update whole. The hold is decided once
a frame, before the first operand of the update issues, and coefficients 12
to 15 of a frame's update are written in the first four slots of the next
frame under the same decision (design review finding E3). The unit bench
``tests/unit/lane_hold_tb.sv`` checks this on the patched core, and ``make
hold-unit`` writes the patched sources, runs the bench in the simulator and
fails unless the run ends with PASS.

The bench drives ``canceller_core`` with six lanes and takes the place of
the reference ingress. It starts samples with random basis words and receive
parts, gain state 2, adaptation on, step 2,048 and floor 256, and drives
``sample_hold`` and ``config_hold`` itself. Every lane has the tap delays 0
and 1, so lanes 0 and 1 see the same operands and errors. Lane 0 is held and
released. Lane 1 is never held, so its step in a frame is the update that
lane 0 must take or drop. Both coefficient stores are read from the model of
the 64x64 macro in lane slot 4 of every frame, when the previous frame's
update is written in full and the current one not yet begun.

Bit 0 of ``config_hold`` is set in each of the 16 lane slots in turn and
cleared in each of them, one change every eight frames. The 96 changes fall
in the three rounds of the following table.

=====  ==============================  ========================================
Round  Frames                          Mask of each sample (``sample_hold``)
=====  ==============================  ========================================
0      a sample in every frame         ``config_hold`` at the sample's start
1      a sample in every frame         ``config_hold`` two frames before the
                                       start, as with two samples buffered
2      an empty frame at each change   ``config_hold`` at the sample's start
=====  ==============================  ========================================

For every filter frame the bench requires that all 16 coefficients of gain
state 2 in lane 0 move by exactly the step of lane 1, or that none of them
moves. None may move exactly when bit 0 is set in the sample's mask or in
``config_hold`` at the end of lane slot 15 before the frame (interface,
section 6.7). From sample 3 on, a zero step of lane 1 leaves the frame
without a verdict and fails the run. No other word of either store may
change, and no word may change in an empty frame.

The bench was run once on the patched RTL of commit 43b643f and once on each
of two copies with a bad hold, as listed in the following table. In the
first copy the hold no longer clears the update enable and instead clears
the lane's write of an update, from the frame's mask one stage before the
write. In the second the frame's mask is the sample's alone, and
``config_hold`` is read at the issue of every slot.

============================  ======  =======================================
Hold in the RTL               Result  Frames
============================  ======  =======================================
patched RTL                   pass    277 whole, 469 dropped whole (101 by
                                      the sample's mask alone and 101 by the
                                      register alone), 35 empty, 0 errors
gates the write               fail    80 split, at every change of rounds 0
                                      and 1 and every release of round 2
read in every slot            fail    32 wrong, at every set of rounds 0
                                      and 1 (dropped whole at slot 0, split
                                      at the other slots)
============================  ======  =======================================

The first two lines of each failing run follow, those of the gated write
first::

   ERROR frame 8 (sample 6): update split, coefficients moved 0001111111111111 (bit k is coefficient k), held 0
   ERROR frame 17 (sample 15): update split, coefficients moved 1110000000000000 (bit k is coefficient k), held 1

   ERROR frame 8 (sample 6): update dropped although not held
   ERROR frame 24 (sample 22): update split, coefficients moved 0000000000000001 (bit k is coefficient k), held 0

With the write gated, coefficients 13 to 15 take the next frame's mask. The
sets of round 2 pass, because the tail of the update before them is written
in the empty frame, whose mask was taken before the change. Whether the bad
hold splits an update therefore depends on a one-frame stall. The bench
drives only bit 0 and leaves out the reference ingress, the LOAD into a held
lane and the seven-lane block. The run takes about a second.

4.10 Lane hold runs
-------------------

The lane hold design (``designs/spur_canceller_hold.json``) runs the locked
testbench with ``eco/hold/bench.patch`` applied to a copy, which ``make
hold-sources`` writes into ``build/hold/src`` beside the patched RTL. The
locked bench and its cases stay as they are. The patch adds the option
``+hold=NAME,NAME``, which runs the named cases of ``tests/cases/lane_hold``
after the run's own case, each after a reset of 8 cycles and with the checks
of sections 4.1 and 4.2. The run's own case, its self-test and its FIGURE
lines come first and unchanged. Runs without stalls that take lane hold
cases start them with the hold test of section 4.11.

The sign-off command accepts at most twelve runs, which the locked runs
already fill, so the hold cases follow the locked cases of four runs and
take their stall options. The runs are listed in the following table with
their results on commit a3fbe3a, from ``signoff run
signoff/spur_canceller_hold.toml --only lock,design,bench,coverage,mutants -j
2``.

====  ========  ======================  ==================================  ======  ==============
Run   Case      Testbench timing        Lane hold                           Result  Cycles/sample
====  ========  ======================  ==================================  ======  ==============
1     workload  no stalls               none                                pass    16.000
2     workload  stalls, seed 1          release                             pass    n/a
3     workload  stalls, seed 2          loads, changes                      pass    n/a
4     gains     no stalls               none                                pass    16.000
5     gains     stalls, seed 3          release, lanes                      pass    n/a
6     readback  no stalls               none                                pass    16.000
7     burst     no stalls               none                                pass    16.000
8     drx       no stalls               none                                pass    16.000
9     order     no stalls               none                                pass    16.000
10    packets   no stalls               none                                pass    16.000
11    reset     no stalls               none                                pass    16.000
12    taps      no stalls               hold test, lanes, release, loads,   pass    16.000
                                        changes
====  ========  ======================  ==================================  ======  ==============

Each locked case prints the same case, self-test and FIGURE lines as under
the locked bench on the same RTL, in all twelve runs. Run 1 still measures
one admitted sample every 16 cycles over its 1,500 samples, and its idle
start stays at 30,552 ns. The release case runs with the stalls of seeds 1
and 3 and without stalls, and the other three cases once with stalls and
once without. In a run of the lock, design and bench checks alone on commit
12063e5 the twelve runs took 2.05 s of simulation together, against 1.38 s
with the locked bench on the same RTL, so ``bench.seconds`` stays at 10.

4.11 Hold test
--------------

A hold set while updates are in flight drops a number of them that depends
on timing, so no case can hold it exactly. The hold test checks it on the
bench's own terms in run 12, with the constant samples of section 4.3 (count
512, phase 0, receive parts of 30,000, step 65,535 and floor 0). Lanes 0
and 1 read tap delay 0 with both taps, and the other lanes read past the
fill count. Both scaled errors stay at +127, so every applied update adds
``4 x 127 x T`` to both parts of each of the 16 coefficients of state 0 of
lanes 0 and 1, where T is 16,383, 8,191, 4,095 or 2,047 for term 1 to 4.

The test repeats the sequence below for 48 offsets, from a reset each time.

- RESTART, configuration and 8 samples. Samples 0 and 1 follow the change
  flag, so six updates can apply.
- After the offset in cycles from the last beat of the eighth sample,
  SET_HOLD of lane 0, a LOAD of coefficient (offset mod 16) of lane 0 with
  zero in the top 16 bits of both parts, so that the filter does not see
  it, a READBACK of lane 0 state 0 and 24 samples.
- A release and 8 more samples, then readbacks of state 0 of lanes 0 and 1
  in the gap.

With A the application cycle of the SET_HOLD, a filter frame that starts at
A + 2 or later drops the update of lane 0 and an earlier one keeps it, as a
LOAD is written in the first lane frame that starts at A + 2 or later. The
test takes the start of each filter frame from its cleaned sample (26 cycles
earlier, section 4.3), counts the kept updates N and requires the following.

- The readback during the hold returns N updates in every coefficient of
  lane 0 and the loaded value exactly.
- After the release lane 0 holds N + 8 updates, and the loaded coefficient
  its value plus 8 updates.
- Lane 1, never held, holds 38 updates.

A coefficient that holds another count than its neighbours shows an update
split between two decisions (design review finding E3). The offsets cover
three frames, so the application falls in every lane slot three times, and
N runs from 2 to 5 of the 6 possible updates: up to four samples in the
buffers, the sample stage and the operand stage are held by the register
alone. The offset of two cycles is the A + 2 of the interface description,
section 6.7, and a constant of the test. The test adds about 83,000 cycles to run 12. It needs the
cleaned samples to leave 26 cycles after their filter frame, so it runs
only without stalls.

4.12 Lane hold mutant check, coverage and latencies
---------------------------------------------------

The mutant check and coverage of the run of section 4.10 give the figures in
the following table, beside those of release 1.1 from section 4.4.

=======================  ======================  ======================  ==========
Figure                   Release 1.1, 08f2bcb    Lane hold, a3fbe3a      Bar
=======================  ======================  ======================  ==========
mutants, all modules     28 of 30                28 of 30                26 of 30
mutants, control logic   19 of 20                19 of 20                14 of 20
proved equivalent        4, 23 and 103           4, 23 and 103           n/a
survivors                11, 17 and 108          11, 17 and 108          n/a
lines covered            830 of 830              849 of 849              90%
branches covered         376 of 376              386 of 386              90%
=======================  ======================  ======================  ==========

The draw is that of section 4.4 mutant for mutant, because it comes from the
text of each expression and the patch leaves the drawn ones as they are. The
three survivors lie in the clock gate, the error unit and lane 5, which the
patch does not change, so the verdicts of section 4.4 stand and the three
stay listed. No drawn mutant lies in a statement that the patch adds or
changes, so the hold logic was mutated by hand (section 4.13). The 19 new
lines and 10 new branches are all covered.

``make hold-latency`` runs the two unit benches of section 4.7 on the
patched core. The adaptation loop bench drives ``canceller_core`` itself and
left the two new hold inputs of the core open, which gave 6,238 errors and a
failed run with the patched core. ``eco/hold/unit.patch`` ties both low in a
copy of that bench, and on commit a3fbe3a the target gives the figures in the
following table.

=================  ==========  ==========  =========================================
Bench              Result      Limit       Checks
=================  ==========  ==========  =========================================
bank access        5 cycles    5 cycles    pass
adaptation loop    7 cycles    8 cycles    840 loop checks, 420 cleaned samples,
                                           80 readback words, 0 errors
=================  ==========  ==========  =========================================

4.13 Hand mutants of the hold logic
-----------------------------------

Each statement that the patch adds to the reference ingress and the core was
changed by hand in a copy of the patched RTL, and the copy was run through
the twelve runs of section 4.10 in the four-state simulator, in the order of
the table there, until a run failed. Two further copies give the faults of
design review findings E1 and E3. The copies and the first line that fails
are listed in the following table. A sample number is that of the lane hold
case of the run.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Copy
     - Change
     - First failure
   * - H1
     - SET_HOLD taken out of the length decode, so opcode 10 is unknown
     - run 2, release, cleaned sample 42
   * - H2
     - mask register never written
     - run 2, release, cleaned sample 42
   * - H3
     - reset of the mask register removed
     - run 1, unknown ``clean_tdata`` (cycle 5166)
   * - H4
     - bit 3 of the mask stuck at 0
     - run 2, release, cleaned sample 106
   * - H5
     - mask of entry 0 not shifted on a pop
     - run 2, release, cleaned sample 53
   * - H6
     - entry 1 written with 0 in place of the mask
     - run 2, release, cleaned sample 305
   * - H7
     - entry 2 written with 0 in place of the mask
     - run 2, release, cleaned sample 53
   * - H8
     - mask of entry 1 not shifted on a pop
     - run 2, release, cleaned sample 86
   * - H9
     - sample's mask taken from the register at admission
     - run 2, release, cleaned sample 55
   * - H10
     - register not passed to the core, each sample's mask alone (E2)
     - run 2, release, cleaned sample 42
   * - H11
     - operand stage drops the sample's mask, the register alone
     - run 2, release, cleaned sample 53
   * - H12
     - filter stage takes the sample's mask alone (E2)
     - run 2, release, cleaned sample 42
   * - H13
     - update not gated by the hold
     - run 2, release, cleaned sample 42
   * - H14
     - register also read in every slot of the filter frame
     - run 12, hold test, offset 0, coefficient 12 of lane 0 with 1 update
       for 2
   * - H15
     - lane l gated by the mask bit of lane l + 1
     - run 2, release, cleaned sample 42
   * - H16
     - entry 0 written with 0 in place of the mask
     - run 2, release, cleaned sample 275
   * - H17
     - filter stage takes the register alone
     - run 2, release, cleaned sample 53
   * - E1
     - mask taken from SET_ADAPT argument bits 13:8, SET_HOLD not applied
     - run 2, release, cleaned sample 42. Run 10 alone fails on the
       packets case at cleaned sample 95, the first whose coefficients miss
       an update after the ``c553fff1`` there
   * - E3
     - hold applied at the coefficient write, from the filter stage's mask
       in that cycle
     - run 2, release, cleaned sample 85. Without stalls the release case
       fails at cleaned sample 56, and the hold test at offset 0 on
       coefficients 13 to 15 of lane 0 (1 update for 2)

Every copy is caught. H14 is caught only by the hold test, because no case
changes the register while a sample that it does not hold by its own mask
is filtered with an applied update. With E3 the release case run alone fails
at cleaned sample 56, the first after its first release, without stalls and
with the stalls of seed 1 or 3. In run 2, whose stalls continue from the
workload case, that release passes and the case fails at the next one
(cleaned sample 85), which agrees with a split that depends on a stall. The
first failing lines of the hold test were, for H14, E3 and H12::

   ERROR at 31096.315 ns (cycle 30569): hold test: offset 0, lane 0 held word 12 expected 00fdfc0800fdfc08 (2 updates), got 007efe04007efe04 (1 steps)
   ERROR at 12736.987 ns (cycle 12521): hold test: offset 0, lane 0 held word 13 expected 007efc08007efc08 (2 updates), got 003f7e04003f7e04 (1 steps)
   ERROR at 12736.987 ns (cycle 12521): hold test: offset 0, lane 0 held word 1 expected 007efc08007efc08 (2 updates), got 00fdf81000fdf810 (4 steps)

The second and third were seen with ``+case=order +hold=loads``, in which
the hold test follows the order case.

4.14 Spare layout
-----------------

The spare cells of release 1.4 change no function, so the spare sign-off
configuration (``signoff/spur_canceller_spares.toml``) takes the lane hold's
design description, its patched RTL and its testbench with the runs of
section 4.10 unchanged. Continuous integration validates the configuration
and runs its ``lock`` and ``design`` checks, but not its bench, because
``hold-landing-checks`` already runs the same bench on the same sources.
The full sign-off of the spare layout runs the bench, the mutants and the
coverage again, and the runs on its synthesized and final netlists, whose
spare cells have tied inputs and open outputs.

Each spare flop stands in a scan chain in front of a register of its own
clock leaf, so the scan shift simulation of the own checks covers the spare
flops too. On the spare layout of run r12a it shifted through all 64 chains,
the longest of 278 flops, without a bit error.

4.15 Hold edit runs
-------------------

The hold edit design (``designs/spur_canceller_hold_edit.json``) reads the
copy that ``make hold-edit-sources`` writes into ``build/hold_edit/src``:
``rtl/`` and ``tb/`` with the lane hold's RTL and bench patches and then
``eco/hold_edit/rtl.patch`` and ``eco/hold_edit/bench.patch``. The locked
bench, the lane hold's patches and every committed case stay as they are.
The bench patch adds the option ``+edit=NAME,NAME``, which runs the named
cases of ``tests/cases/hold_edit`` after the run's own case and its lane
hold cases, each after a reset of 8 cycles and with the checks of sections
4.1 and 4.2. A run without stalls that takes hold edit cases starts them
with the edit test of section 4.16.

The twelve runs are those of section 4.10, with hold edit cases behind four
of them. They are listed in the following table with their results from
``signoff run signoff/spur_canceller_hold_edit.toml --only
lock,design,bench --out build/signoff/hold_edit_bench -j 4`` on the
files of commit ``c7e25cb``. The whole configuration ran the same bench on
the fixed layout's sources in run r13c with the same verdict, 15 of 15
items.

====  ========  ======================  =====================  ====================  ======  ==============
Run   Case      Testbench timing        Lane hold              Hold edit             Result  Cycles/sample
====  ========  ======================  =====================  ====================  ======  ==============
1     workload  no stalls               none                   none                  pass    16.000
2     workload  stalls, seed 1          release                phases                pass    n/a
3     workload  stalls, seed 2          loads, changes         edits, malformed      pass    n/a
4     gains     no stalls               none                   none                  pass    16.000
5     gains     stalls, seed 3          release, lanes         phases, reset         pass    n/a
6     readback  no stalls               none                   none                  pass    16.000
7     burst     no stalls               none                   none                  pass    16.000
8     drx       no stalls               none                   none                  pass    16.000
9     order     no stalls               none                   none                  pass    16.000
10    packets   no stalls               none                   edit test, edits,     pass    16.000
                                                               phases, malformed,
                                                               reset
11    reset     no stalls               none                   none                  pass    16.000
12    taps      no stalls               hold test, lanes,      none                  pass    16.000
                                        release, loads,
                                        changes
====  ========  ======================  =====================  ====================  ======  ==============

The command ended with the following lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        15 of 15 items passed, 39 s
   figures: bench_cycles_per_sample=16 bench_idle_start_ns=30552 bench_idle_end_ns=32587

Every locked and lane hold case prints the same case, self-test, FIGURE and
hold test lines as under the lane hold's bench on the RTL of release 1.3,
in all twelve runs, which a Verilator build of each bench showed line for
line. Run 1 still measures one admitted sample every 16 cycles, and its
idle start stays at 30,552 ns. The phases case runs with the stalls of
seeds 1 and 3 and without stalls, and the other three cases once with
stalls and once without. The twelve runs took 3.21 s of simulation
together, against 2.05 s for those of section 4.10, so ``bench.seconds``
stays at 10.

4.16 Edit test
--------------

An edit that holds a lane while updates are in flight drops a number of
them that depends on timing, as a SET_HOLD does, so no case can hold it
exactly. The edit test is the hold test of section 4.11 with both SET_HOLD
packets replaced by HOLD_EDIT. The first edit has beat 2 ``00020001``,
which sets lane 0 and clears lane 1, and the release has ``00010000``,
which clears lane 0. Lane 1 is free, so its clear changes nothing, but an
edit that read the wrong field would hold lane 1 or release lane 0. A is the
cycle after beat 2, and the sequence, the 48 offsets and the checks are
those of section 4.11. The test runs in run 10, the only run without stalls
that takes hold edit cases, and printed the following line::

   edit test: 48 offsets checked, 2 to 5 of 6 updates kept ahead of the hold

It was seen to fail on three mutants of section 4.17, each run with
``+case=order +edit=reset`` so that no hold edit case runs before it. The
first failing lines were, for the swapped fields, the ignored clear field
and the late edit::

   ERROR at 12753.263 ns (cycle 12537): edit test: offset 0, lane 0 held word 1 expected 007efc08007efc08 (2 updates), got 013d7614013d7614 (5 steps)
   ERROR at 12753.263 ns (cycle 12537): edit test: offset 0, lane 0 released word 0 expected 03f8952003f84a20 (8 updates), got 0000a50000005a00 (0 steps)
   ERROR at 12753.263 ns (cycle 12537): edit test: offset 0, lane 0 released word 0 expected 03f8952003f84a20 (8 updates), got 0379971c03794c1c (7 steps)

4.17 Hand mutants of the hold edit
----------------------------------

``make hold-edit-mutants`` runs ``eco/hold_edit/mutants.py``. For each
written mutant of the patched reference ingress it copies the sources,
changes the copy, builds the testbench in Verilator as the sign-off command
does, and runs the hold edit cases alone in two runs. Run 1,
``+case=hold_edit/edits +edit=phases,malformed,reset``, has no stalls and
takes the edit test. Run 2, ``+case=hold_edit/phases +stall=1 +seed=1
+edit=edits,malformed,reset``, has the stalls of seed 1. A mutant is killed
when either run fails, and both runs go on after a failure, so each mutant
is also seen to fail in a case when the self-test catches it first. The
unchanged copy must pass both runs, and a survivor, a change whose text is
not found or a failed build fails the target. It takes about 12 s on four
threads.

The four decode mutants match opcode 11 with one bit left open, as a
``casez`` item behind the known opcodes, so that an alias that is a known
opcode keeps its own length. SET_HOLD (10) and SET_STEP (3) then edit as
well, with their header read as beat 2. The mutants and the first failure
of each run are listed in the following table, from the run on the files
of commit ``c7e25cb``. A number is the cleaned sample of
the case named.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Mutant
     - Change
     - Run 1, no stalls
     - Run 2, stalls
   * - ``opcode_bit_0``
     - decode ignores opcode bit 0, so SET_HOLD also edits
     - edits, 434
     - edits, 434
   * - ``opcode_bit_1``
     - decode ignores opcode bit 1, so a two-beat opcode 9 edits
     - malformed, 49
     - malformed, 51
   * - ``opcode_bit_2``
     - decode ignores opcode bit 2, so a two-beat opcode 15 edits
     - malformed, 53
     - malformed, 53
   * - ``opcode_bit_3``
     - decode ignores opcode bit 3, so SET_STEP also edits
     - self-test, load replace with 0 updates in slot 8
     - malformed, 119
   * - ``beat_count_wraps``
     - beat counter wraps at four, so a six-beat packet ends at position 2
     - malformed, 46
     - malformed, 47
   * - ``masks_swapped``
     - set and clear fields swapped
     - edits, 61
     - phases, 42
   * - ``clear_ignored``
     - clear field ignored
     - edits, 182
     - phases, 57
   * - ``set_ignored``
     - set field ignored
     - edits, 61
     - phases, 42
   * - ``clear_wins``
     - a lane in both fields is released
     - edits, 236
     - phases, 86
   * - ``mask_replaced``
     - set field replaces the mask, as SET_HOLD does
     - edits, 143
     - phases, 255
   * - ``set_from_argument``
     - set field read from the header's argument
     - edits, 61
     - phases, 42
   * - ``clear_field_shifted``
     - clear field read from bits 22:17
     - edits, 182
     - phases, 57
   * - ``no_last_beat``
     - edit applied at its second beat without the last-beat check
     - malformed, 39
     - malformed, 39
   * - ``lane_checked``
     - lane field checked against ``LANES`` as for SET_TAPS
     - edits, 550
     - edits, 550
   * - ``edit_late``
     - edit applied one cycle after a SET_HOLD would be
     - edits, 182
     - phases, 100
   * - ``lane_only``
     - edit changes only the bit of the lane named
     - edits, 61
     - phases, 71

Every mutant is killed, and the unchanged copy passes. The load replace
test of the self-test sends SET_STEP with argument ``ffff``, which the
``opcode_bit_3`` copy also takes as an edit that sets every lane. In run 2
the self-test leaves that test out, and the malformed case catches the copy
at its SET_STEP behind a full mask, whose header clears lanes 4 and 5. The
late edit is caught by the cases as well as by the edit test, because a
reference sample taken right behind an edit copies the mask before the late
update. The runner was seen to fail with ``+case=burst`` as
its only run, which sends no edit: ``masks_swapped`` and ``set_ignored``
passed, and it printed ``0 of 2 mutants killed, unchanged copy passed:
FAIL``.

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

An early assertion counts as one of the RTL only when it names a file of
the design description that the run reads, so the lane hold's run accepts
those of its patched copy in ``build/hold/src/rtl`` (``make LAYOUT=hold
own-reset``), which passes from the same four start states. A log with an
early assertion of the reset bench itself fails the runner ("not an
assertion of the RTL").

6 Not covered
=============

The cases leave the following open.

- A reset that falls inside a transfer or in the two-cycle entry. Every ``X``
  line drains first, so the beat lost in those cycles is never predicted.
  The testbench has to check that case on its own, without the model.
- A READBACK that arrives while another one runs and is ignored. It depends
  on timing, and the model refuses it. A LOAD that costs an update is
  checked by the testbench alone (section 4.3), in the runs without stalls
  other than run 1 and only for one lane, slot and sample phase.
- The values of readback words of coefficients that adapt during the
  readback, and the order between readback words and cleaned samples.
- The fixed latencies of bank access and of the adaptation loop, the clock
  gates, the idle power ratio and scan, which need cycle-level benches.
- A reset while a readback runs. Every ``X`` line drains the readback
  first. The testbench itself covers the case ahead of every run, with a
  reset in mid-traffic while a readback of lane 5 runs and the output is
  stalled, and the case then has to match bit exact.
- A gain-state change or a load to the next coefficient index during a
  readback of the active state. Only the SET_GAIN between two inactive
  states of section 4.1 gets the one-frame credit.
- A readback word that falls in the first filter frame after a gap, other
  than in the last three sections of the readback case (word 0 of lanes 5
  and 3, word 6 of lane 5). They reach that frame only at the frame phase of
  the RTL of commits c90b7b9 to 08f2bcb, which the packets that restate the
  step set. A change of the frame offsets can move them out of their windows
  without any run failing.
- A load that waits in an empty frame ahead of a filter frame during a
  readback in traffic below full rate, and the readback pace in the runs
  with stalls, which do not check it (section 4.6).
- Mutants 11, 17 and 108 of section 4.4, which no port shows, and mutants
  11, 18 and 108 of the seven-lane draw (section 4.8).

The seven-lane derivative also leaves the following open.

- The readbacks after a gap of the seven-lane readback case use lane 6 and
  lane 3 (word 0 of both, word 6 of lane 6). They were seen in their windows
  only through the failures of section 4.7, so a change of the frame
  offsets can move them out as with six lanes.
- The reset in mid-traffic of the self-test reads back lane 5, not lane 6.
- The reset bench of section 5, the runs on the synthesized and final
  netlists, and the scan shift simulation were not run with seven lanes for
  this plan.

The lane hold leaves the following open. The first three are outcomes that
depend on timing, which the model cannot predict and the testbench checks,
where at all, only on its own terms.

- A hold set while updates are in flight. The cases set masks only behind a
  barrier, in front of buffered samples or with no applied update in
  flight. The hold test covers the mid-traffic set for lane 0, gain state 0,
  one constant error and runs without stalls, with the offset of A + 2
  measured on the patched RTL. A change of that offset fails the test
  rather than passing it.
- A LOAD of the held lane's active state among samples in flight. The loads
  case sends it behind a barrier with two samples buffered, and the hold
  test checks the loaded word in mid-traffic for one coefficient of lane 0
  at a time. Which of the samples in flight filter with the loaded value is
  not checked.
- The words of a readback of a lane whose mask changes during the
  readback, and a readback of a held lane while other lanes change gain
  state. Every readback of a held lane in the cases runs while its mask is
  steady.
- A mask change that races an applied update, such as a lane held again
  shortly after its release, is refused by the model and appears in no case.
- The live register read in every slot (copy H14 of section 4.13) is caught
  by the hold test alone, so a run without stalls that takes lane hold cases
  is needed to catch it.
- The hold test does not run with stalls, and the runs with stalls check
  the lane hold cases only against the model.
- The seven-lane derivative keeps release 1.2, and no run sends it opcode 10.
- The runs on the synthesized and final netlists of the lane hold design,
  its reset bench and its scan shift simulation were not run for this plan,
  which ran the sign-off command with ``--only
  lock,design,bench,coverage,mutants``.

The hold edit leaves the following open.

- An edit that holds a lane while updates are in flight. The cases set
  lanes only behind a barrier, in front of buffered samples or with
  adaptation off. The edit test covers the mid-traffic set for lane 0, gain
  state 0, one constant error and runs without stalls, with the offset of
  A + 2 measured on the lane hold's RTL.
- The sign-off command's coverage and mutant checks on the hold edit
  configuration, its runs on the synthesized and final netlists, the reset
  bench on the twice-patched copy and the scan shift simulation. This plan
  ran ``--only lock,design,bench``. Whether the command's draw lands in the
  changed lines is therefore not known, and the written mutants of section
  4.17 stand in for it.
- The written mutants run in the two-state Verilator build, so a fault that
  shows only as an unknown value would not be seen. None of the sixteen is
  of that kind.
- A beat 2 that arrives alone after a reset cut its HOLD_EDIT is sent in
  the reset case with zero in bits 31:24. A beat 2 whose bits 31:24 hold
  ``0xC5`` would start a packet and is not sent.
- The seven-lane derivative keeps release 1.2, and no run sends it a
  two-beat opcode 11.
