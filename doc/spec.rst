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
Standard cells                     about 65,000, at most 102,000 synthesized
Terms per chain                    8 per lane, 48 in all
Delay line                         1,024 samples, 8 ``fakeram_256x64``
Coefficient store                  one ``fakeregfile_64x64`` per lane
Modes                              ``func`` and ``shift``
Scan chains (``SCAN_CHAINS``)      64, at most 300 flops each
Core                               217.080 x 180.900 um (section 7)
=================================  ==========================================

A seven-lane derivative is built from the same RTL and this specification,
and section 13 gives the figures in which it differs. Release 1.3 adds a
lane hold to the six-lane block as a functional ECO on the routed layout of
release 1.1 (section 14), release 1.4 adds spare cells to that layout
(section 15), and release 1.5 adds an edit of the hold mask in metal only on
the spare layout (section 16).

2 Clocking and reset
====================

2.1 Clock
---------

``clk`` is the only clock. Every register and macro runs on it, directly or
behind a root clock gate. There is no asynchronous interface apart from
``rst_n``, and the block has no generated clock.

2.2 Reset
---------

``rst_n`` is active low and asynchronous at the pin. The reset synchronizer
(``reset_sync``) is a plain chain of two flops, and its output is the
synchronized reset, active high. Every register uses it as a synchronous
reset, because the scan flops of the library have no asynchronous reset.

While the synchronized reset is asserted, the activity control forces every
root clock gate open, so that the registers behind a closed gate also see
the reset, and every ``tready`` and ``tvalid`` output is held low. After the
release the lanes clear their coefficient macros in one sweep over every
address, and no port accepts a transfer until the sweep ends. The block then
accepts and discards traffic until a RESTART packet synchronizes it. The
minimum reset length and the phases seen at the ports are given in the
Spur canceller interface datasheet, section 5.

2.3 Clock gating
----------------

Nine root clock gates close the processing units during idle: one each for
the basis generator, the sequencer with the banks and the crossbar, and the
error unit, and one for each lane with its coefficient macro. The receive,
reference and output buffers, the configuration registers, the frame counter
and the activity control stay on the free clock. The enable of every root
gate is registered in the activity control (section 11.2). A load opens the
gate of its lane from the cycle that applies it until it is written, a
waiting readback opens the gate of its lane, and an admitted sample opens
every gate one frame before its basis frame ends.

Every gate is an ``ICGx1_ASAP7_75t_L`` cell behind the ``clock_gate``
wrapper, and its test enable is ``scan_en``, so shift forces every gate open.
Synthesis infers further gates of the same cell for register banks of 16
bits or more. The root gates are placed at the point where the clock tree
first splits, and the 20 SRAM clock pins hang on the register tree, each
behind a buffer of its own, so that a macro is clocked with the flops around
it (Spur canceller constraints and layout flow, section 4.2).

3 Port behaviour and arithmetic
===============================

The ports, the stream and packet formats, the configuration registers, the
operation seen at the ports, reset and the bit-exact arithmetic are given in
the Spur canceller interface datasheet, sections 2 to 7, which is called the
interface below. The reference model and the testbench are written from it.
This specification holds only the structure that produces that behaviour.

4 Units
=======

The block is built from the units below, one module each. The plan sizes
were estimates made before the RTL. The first synthesis of the full RTL
(run r01) gave the cell counts in the last column.

=========================  ========================================  ========  ========
Module                     Function                                      Plan       r01
=========================  ========================================  ========  ========
``ref_ingress``            samples and packets, configuration,          1,500     2,232
                           reference buffer
``basis_generator``        phasor and activity powers, four terms       3,000     2,105
``frame_control``          frame counter, pairing, admission              200       (1)
``rx_align``               receive buffer                                 300       414
``canceller_core``         frame bookkeeping of the core                  n/a     1,467
``tap_sequencer``          fill count, bank schedule, write slots,      2,000     1,529
                           crossbar selects, operand tags
``delay_line``             8 banks with address and read registers      1,200     1,204
``bank_ram``               wrapper of one ``fakeram_256x64``              n/a       n/a
``crossbar``               any bank to any lane, 64 bits                3,000     2,022
``lane``                   operand sets, filter MAC, NLMS update,       6,500     8,030
                           load and readback, each of 6
``coef_ram``               wrapper of one ``fakeregfile_64x64``           n/a       n/a
``error_unit``             reduction, subtraction, step factor,         2,000     3,658
                           scaling, broadcast
``clean_egress``           output buffer, readback merge                  700     1,419
``activity_control``       idle detection, root gate enables              100       (1)
``clock_gate``             wrapper of one ICG cell                        n/a       (1)
``reset_sync``             two-flop reset synchronizer                    n/a       (1)
Total                      six lanes                                   53,000    65,061
=========================  ========================================  ========  ========

(1) Counted together with the top level, 831 cells in all.

The lanes and the error unit are over the plan because of storage that the
arithmetic requires. Each lane keeps four operand sets and an update pipeline
that carries its operand, each reference sample carries a copy of the
configuration, and the error unit holds the serial divider of the step
factor. Six lanes give 65,061 cells and seven would give about 73,100, so
``LANES`` stays at 6, the nearer to the first estimate of 51,000 cells.

The planned size of the block is therefore about 65,000 cells with six
lanes. The ceiling is 102,000 synthesized cells, twice the first estimate,
because the synthesis settings alone move the count by about half. The
sign-off size check holds the synthesized netlist to that ceiling with no
further margin. Synthesis of the RTL for run r08 gave 65,771 cells and
16,435 flops.

5 Delay line and schedule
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

6 Lane and adaptation loop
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
empty frame every read slot is free. Between readbacks of the lane, the
bypass register holds coefficient 0 of the sample in its operand frame. It
follows every write of that coefficient and of the one it holds, and slot 0
of an empty frame reads it again when it holds another one, so the first read
slot of a readback is free even in the first filter frame after a gap.

In release 1.3 a lane can be held, so that it keeps its coefficients while
the other lanes adapt (interface, section 6.7). The reference ingress keeps
the hold mask beside the configuration copy of each buffered sample, and the
core carries it through the operand stage. At the end of lane slot 15 before
a filter frame, the filter stage takes the sample's mask ORed with the hold
register itself, and a held lane gets its update enable cleared there, where
the adaptation flag acts. The update's operand and error then enter the
pipeline as zero, so one decision covers all 16 coefficients of the frame,
including the four written in the first slots of the next frame. A held
update writes each coefficient back unchanged, and a load still takes its
write slot, because the hold does not gate the load.

7 Floorplan
===========

The floorplan follows the data flow. The eight banks stand in two rows of
four at the centre, mirrored in pairs so that the pins of four banks face
each of two vertical channels, which hold the bank address and read-data
registers. The crossbar lies in the gaps between them. Lanes 0 to 2 take the
west column and lanes 3 to 5 the east column, each with its coefficient
macro flush with the core edge. The reference ingress, basis generator and
sequencer lie north of the banks, and the error unit lies south of them
between the receive buffer on the west and the output buffer on the east.
Each stream enters at the edge nearest its unit (``rx_*`` west, ``clean_*``
east, ``ref_*``, ``clk`` and ``rst_n`` north, scan south). Macro positions,
channels, pins, taps and scan stitching are given in the Spur canceller
floorplan document.

The outline is a rectangle 1.2 times as wide as tall, sized for 48% starting
utilization of cells and macros. Flops are counted at the area of their scan
twin, because the scan flops replace them after the floorplan. The core is
rounded to the row height (0.27 um) and the site width (0.054 um), and a
margin of eight rows separates it from the die edge. The derivation from the
synthesized netlist of run r04 is given in the following table.

=============================================  ==========================
Item                                           Value
=============================================  ==========================
Standard cells, 16,441 flops at scan twin      11,825.4 um2
Macros (8 x 702.24 + 6 x 234.08)               7,022.4 um2
Core area for 48%                              39,266 um2
Core height, sqrt(area / 1.2) in whole rows    180.900 um (670 rows)
Core width, 1.2 x height in whole sites        217.080 um (4,020 sites)
Core                                           217.080 x 180.900 um
Core area                                      39,269.8 um2
Margin to the die edge                         2.16 um
Die                                            221.400 x 185.220 um
Die area                                       41,007.7 um2
Utilization at the floorplan                   48.0%
Utilization after routing (run r08)            51.4%
=============================================  ==========================

The plan had estimated 8,600 um2 of cells and a core of about 200 by 167 um.
The outline above is fixed with the RTL (section 12).

8 Power grid
============

The grid runs from rails on M1 and M2 through straps on M5, M6 and M7 to a
mesh on M8 and M9 at a pitch of 10.8 um for each net. The M9 straps are the
block's ``VDD`` and ``VSS`` pins, so the top joins the block along every M9
strap. Each macro has a grid of its own of M5 straps at 1.08 um, which joins
its M4 supply stripes to the core grid. Signals route on M2 to M7, with M1
for pin access.

The static IR drop limit is 3% of the 0.7 V supply on each rail (21 mV),
shared between the block and the top. The drop is computed with each macro
carrying its Liberty power plus the allowance of 3 mW for each bank and
2 mW for each coefficient macro. Run r08 gave the figures in the following
table, with the power of the sustained workload run. The macro power rests
on typical-only views, so every figure of the table is an estimate.

=================================  ====================
Figure                             Run r08
=================================  ====================
Power at full load                 114.0 mW
of which the SRAMs                 85.3 mW
Static drop, ``VDD``               1.11% (7.74 mV)
Static drop, ``VSS``               1.37% (9.57 mV)
=================================  ====================

The worst drop lies at the coefficient macros. The drop was computed with
every M9 pin shape as an ideal supply, and it will rise once the top's bump
positions are known.
The leakage ECO of release 1.1 (run r09) lowers the workload's power to
113.7 mW and leaves both drops unchanged at the figures above.

9 Timing plan
=============

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics, 5% OCV derates early and late on cells and nets, and a
clock uncertainty of 30 ps for setup and 8 ps for hold. The SRAM views exist
at the typical corner only, so their delays are derated by 10% and every path
through them is an estimate. LVT is the base flavour, and SLVT goes only
where repair needs it, within 25% of the cells.

The usable stage time at SS follows from the period as listed in the
following table. The clock derate acts on the part of the tree after the
common branch point of launch and capture, which is at most the whole
insertion delay.

===================================================  ==========
Item                                                 ps
===================================================  ==========
Period                                               1017.25
Setup uncertainty                                    -30
OCV on the clock, 10% of the 270 ps insertion        -27
Skew between registers (run r08)                     -31
Left for a derated register-to-register path         929
Left before the 5% data derate                       885
===================================================  ==========

The 885 ps cover clock-to-output, logic, wires and setup. The plan expected
about 300 ps of insertion delay, and run r08 has 270 ps (mean at SS). A 16 by
16 and an 8 by 16 multiplier each take two stages, and the SRAM read (218 ps
clock to output at typical, 10% derate) ends in a register beside the bank.
Run r08 meets setup by 23.6 ps at SS on the lane update products and hold by
9.6 ps at FF on a scan hop in the crossbar.
The leakage ECO of release 1.1 (run r09) then moves cells with setup slack
to slower, less leaky flavours on the same layout, down to 3.76% SLVT, and
meets setup by 15.5 ps and hold by 9.5 ps at FF.

Hold has 8 ps of uncertainty and the OCV of the uncommon clock path, at most
17 ps at FF (10% of 162 ps). The layout flow repairs hold to a further 10 ps,
because its estimates before routing differ from extraction at FF.

No false or multicycle path lies inside ``clk``. ``rst_n`` is bounded by a
maximum delay of one cycle into the synchronizer, and the scan ports are
excluded in func and timed in shift. The exceptions and their reasons are
listed in the Spur canceller constraints and layout flow document,
section 2.2.

10 Test
=======

Full scan uses the library's scan flops. Every flop is swapped for its scan
twin after the floorplan, and 64 chains of at most 300 flops are stitched by
location after global placement and formed again along the clock tree once
it is built. ``scan_en`` forces every clock gate open.

The bit-exact reference model and the self-checking testbench are written
from the interface. The testbench runs nine cases in twelve runs, with and
without stalls, and measures throughput and the activity for power on a
sustained workload. Unit benches show the five-cycle bank access and the
seven-cycle adaptation loop, which assertions in the RTL also hold. A reset
bench runs from four start states in the four-state simulator. The cases,
runs and what they leave open are given in the Spur canceller verification
plan.

11 Internal interfaces
======================

11.1 Core boundary
------------------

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
``sample_hold``           in     LANES        hold mask of the sample, release 1.3
``config_hold``           in     LANES        hold register, release 1.3
``sample_change``         in     1            change flag (interface, section 6.7)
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
until the next one. ``config_hold`` follows the hold register and changes in
the cycle after a SET_HOLD is applied. The frame counter runs from the release of ``rst``, and
``frame_slot`` is 0 in the first cycle of every frame.

11.2 Clock gate enables
-----------------------

The activity control opens every root gate while ``rst``, ``sweep_busy`` or
``pipe_busy`` is high, or a sample is in its basis frame or is about to be
admitted. It opens the gate of lane l while ``lane_busy[l]`` is high, while a
readback for that lane waits, and from the cycle that applies a load for
that lane until the load is written. The gate is then open by the lane slot
15 that arms the load, as in a running lane. Every enable is registered, and
the ICG cell's test enable is ``scan_en``.

12 RTL freeze
=============

The RTL is frozen at the commit named in the README of the project. The
outline of section 7 (core 217.080 x 180.900 um, die 221.400 x 185.220 um)
is fixed with it. A later change to the RTL needs a reason from a report, a
review or a failing test, and the reason is written in its commit message.

13 Seven-lane derivative
========================

13.1 Figures
------------

The seven-lane derivative is built from the same RTL with ``LANES`` = 7,
the upper end of the accepted range of six to seven lanes. The clock,
modes, ports, port budgets, edges, routing layers, IR drop limit, idle
target, the two fixed latencies and one sample per 16-cycle frame are those
of sections 1 to 12. The figures that depend on the lane count are listed in
the following table.

==========================  ==============================  ==============================
Item                        Six lanes (release 1.1)         Seven lanes
==========================  ==============================  ==============================
Lanes (``LANES``)           6                               7
Terms per chain             48                              56
Sequencer ports             lanes 0 to 5, writer on port    lanes 0 to 6, writer on port 7
                            6, port 7 unused
Error reduction             6 lane sums to 2                7 lane sums to 2
Macros                      8 banks, 6 coefficient macros   8 banks, 7 coefficient macros
SRAM clock pins             20                              22
Root clock gates            9                               10
Synthesized cells           65,771 (run r08)                75,828 (run r10a)
Cell ceiling                102,000                         115,000
Flops                       16,435 (run r08)                18,598 (run r10a)
Scan chains                 64, at most 257 flops (run      64, 290 or 291 flops (run
                            r09)                            r10b)
Core                        217.080 x 180.900 um            228.150 x 190.080 um
Die                         221.400 x 185.220 um            232.470 x 194.400 um
Stated macro power          36 mW                           38 mW
Power at full load          114.0 mW (run r08)              123.9 mW (run r10b)
Static drop, ``VDD``        1.11% (run r08)                 1.10% (run r10b)
Static drop, ``VSS``        1.37% (run r08)                 1.36% (run r10b)
==========================  ==============================  ==============================

The power and drop figures rest on the typical-only SRAM views and are
estimates. The ceiling of 115,000 cells is twice 57,500, the planned 51,000
cells and one more lane of 6,500.

13.2 Schedule and loops
-----------------------

The rotation of section 5 is unchanged. With seven lanes all eight ports of
the rotation are used, and the writer on port 7 meets bank b first in
slot ``(b + 1) mod 8``, within slots 0 to 7. The write of sample n therefore
still comes before any read of it at delay 0, and each lane still meets
each bank twice a period. The error unit reduces seven lane sums to two. The
unit benches built with seven lanes show the bank access at five cycles and
the adaptation loop at seven, so the seventh lane sum adds no stage (Spur
canceller verification plan, section 4.7).

Lane 6 has a separate root clock gate and is loaded, read back and gated
like the other lanes. The configuration packets address it with their lane
field. The operand power of the step factor sums over all 56 operands, so
one step gives the same normalized step size with six or seven lanes (Spur
canceller interface datasheet, section 6.3).

13.3 Floorplan and outline
--------------------------

Lanes 0 to 3 take the west column and lanes 4 to 6 the east column. The
crossbar output registers of lanes 0 to 3 lie in the west strip of the bank
block and those of lanes 4 to 6 in the east strip. Both gaps of the bank
block are widened to 12.96 um for the seventh crossbar output. The outline
follows the rule of section 7 from the seven-lane netlist of run r10a,
and was fixed after that synthesis. Its die area is held by the seven-lane
locked limits. The
derivation, the macro positions, the gaps, the pins and the power grid are
given in the Spur canceller floorplan, section 10.

On the routed layout of run r10b the clock tree has 256 ps of insertion at
SS and 25.9 ps of skew, within the allowances of section 9, and setup is
met by 22.9 ps at SS in mode func. Hold is met by 8.2 ps at FF. The layout
gave SIGNOFF PASS under the seven-lane sign-off configuration, and the
release bars passed on it in runs r10 and r11 (Spur canceller constraints
and layout flow, section 9.6).

14 Lane hold, release 1.3
=========================

14.1 Function and RTL change
----------------------------

Release 1.3 lets firmware keep the coefficients of chosen lanes, for example
values loaded from a calibration, while the other lanes adapt. A one-beat
packet, SET_HOLD (opcode 10), writes a six-bit hold mask, and a held lane
filters with its stored coefficients and makes no update (interface,
sections 3.4, 3.5 and 6.7). Every other packet keeps its meaning, so
firmware that never sends SET_HOLD and every committed case see the
behaviour of release 1.1. The seven-lane derivative keeps the function of
release 1.2 and takes the hold only with a later revision of its RTL.

The RTL frozen in section 12 is left as it is. The change is a patch in
``eco/hold/``, which the build applies to a copy of the RTL and the
testbench, and the synthesized netlist of that copy is the reference for
equivalence. The patch adds the registers in the following table, 42 flops
in the RTL.

==================================================  =====
Register                                            Flops
==================================================  =====
hold register, reference ingress                        6
hold mask of the three reference buffer entries        18
hold mask of the sample copy, reference ingress         6
hold mask of the operand stage, core                    6
hold mask of the filter stage, core                     6
Total                                                  42
==================================================  =====

14.2 ECO on the layout of release 1.1
-------------------------------------

The modem top has already placed the abstract of release 1.1, so the change
is made as an ECO on its routed database, the layout of the leakage ECO,
and not by a new layout. That layout has no spare cells for a change in
metal alone. The ECO therefore places new cells and routes on every layer,
but keeps what the following table lists.

============================  ================================================
Item                          Release 1.3 against release 1.1
============================  ================================================
Ports, pins and pin order     unchanged
Outline and power grid        unchanged
Existing cells                same name, master and place
Clock-tree cells              same cells and places, with the new registers
                              as the only new sinks
Wires                         routed again only on the nets that the change
                              touches
============================  ================================================

New cells are placed legally in free sites beside their fan-in and fan-out.
Filler is taken out only where a new cell stands and put back around it.
Each new register hangs on an existing leaf net of the clock branch of its
neighbours, so the tree gains no cell. The 24 mask copies of the entries
and the sample copy sit behind the ingress clock gates of those registers,
which close in idle, and the 18 others stay on the free clock with the
configuration registers and the frame bookkeeping of the core (sections
2.3 and 11.1).

The new registers are scan flops and are stitched into the nearest chains,
each of which must stay at 300 flops or fewer. The chains of release 1.1
hold at most 257 flops (run r09), so the 42 new flops fit even if one chain
takes them all.

14.3 Sign-off and test
----------------------

The ECO has its own sign-off configuration, ``spur_canceller_hold``, which
takes the locked limits of the six-lane block unchanged. Its frozen table
holds the items of section 14.2 against the start layout, and its own
targets are listed in the following table.

==============================  ==============================================
Target                          Value
==============================  ==============================================
Setup at SS, mode func          at least +10 ps
Hold                            at least 0
Cells added                     within the estimate from the synthesis of the
                                patched copy
Other locked limits and checks  as for release 1.1
==============================  ==============================================

The setup target keeps the margin of the leakage ECO (Spur canceller
constraints and layout flow, section 7.3).

The reference model learns SET_HOLD and still reproduces every committed
case. The ECO's testbench runs the locked runs unchanged, and adds lane-hold
runs whose cases lie in a folder of their own. They cover each lane held
alone and all lanes held, a hold set and released in mid-traffic at each
sample phase with and without stalls, a hold with adaptation off, across a
gain switch and across a tap change, SET_HOLD followed at once by LOADs into
the active gain state of the held lane with no sample and with two samples
buffered, READBACK of a held lane, and a reset that clears the mask. Where
the interface leaves a result to timing, the testbench checks it on its own
terms, for example that two readbacks of a held lane some samples apart are
equal. A unit bench of one lane sets the hold in every slot of a frame and
checks that the update of each frame is applied whole or not at all.

14.4 Result
-----------

Run r11a made the ECO's layout and signed it off (SIGNOFF PASS under
``spur_canceller_hold``). The change derived from the synthesis of the
patched copy adds 186 cells: the 42 registers, 112 gates, and 24 buffers
and 8 inverters through which new logic reads nets short of setup slack.
No cell of release 1.1 is removed, moved or resized. The main figures are
given in the following table against release 1.1 (run r09).

==============================  ===============  ===============
Figure                          Release 1.1      Release 1.3
==============================  ===============  ===============
Setup at SS, mode func          +15.5 ps         +14.5 ps
Hold at FF, both modes          +9.5 ps          +9.5 ps
Cells added                     --               186 (goal 186)
Clock slew at TT                31.9 ps          49.0 ps
Longest scan chain              257              273
Power of the workload at TT     113.655 mW       113.701 mW
==============================  ===============  ===============

The clock slew rose on the clock gate's leaf net of the first ingress entry,
which took six new registers, and stays under the limit of 60 ps. The power
rests on the typical-only SRAM views and is an estimate.

15 Spare cells, release 1.4
===========================

15.1 Scope
----------

Release 1.4 adds an array of spare cells to the routed layout of release
1.3, so that a later functional fix can be made in metal only. The function,
the RTL, the testbench, the ports, the pins, the outline and every cell of
release 1.3 stay as they are. The seven-lane derivative keeps the layout of
release 1.2 and takes spares only with its next layout.

The array holds 85 modules of 15 cells: two scan flops, a NAND, NOR, AND and
OR gate, an AND-OR and an AND-OR-invert gate, an XOR gate, two inverters,
two buffers and a tie-high and a tie-low cell. Every spare input is tied to
its module's tie cells and every output is open. The modules stand in every
unit, at least as many as the block plan asks for each region, and every
standard-cell site outside the junction of the centre gap and the row gap
lies within 25 um of a spare cell. The count, the places, the flavours, the
clock leaves and the chain links are derived in the Spur canceller
floorplan, section 11, and the insertion in the Spur canceller constraints
and layout flow, section 11.

Each spare flop hangs on an existing leaf of the clock tree and stands in a
scan chain in front of a register of its own leaf, so that a fix changes
only its data input and its loads. No spare flop hangs below an enable clock
gate. The free clock serves registers through 13 leaves, all in the centre
column, so 16 modules have a flop on the free clock and the other 69 have
both flops on idle-gated leaves.

15.2 Sign-off and targets
-------------------------

The spare layout has its own sign-off configuration,
``spur_canceller_spares``, with the six-lane locked limits, the lane hold's
patched RTL and testbench, and the synthesis of the patched copy as the
equivalence reference. Its frozen table keeps the ports, pins, pin order,
outline, placement and clock tree of release 1.3, with the spares excepted.
Its own targets are listed in the following table.

===============================  ==============================================
Target                           Value
===============================  ==============================================
Setup at SS, mode func           at least +10 ps
Hold at SS and FF, both modes    at least 0
Worst clock slew at TT           release 1.3's 49.0 ps
Cells added                      at most 1,275, the count fixed before the
                                 layout run
Cells removed                    none
Idle power                       within 15% of full load, as for every release
Other locked limits and checks   as for release 1.3
===============================  ==============================================

15.3 Result
-----------

Run r12a made the spare layout, and the release run r12 rebuilt it bit for
bit from a clean checkout and signed it off (SIGNOFF PASS under
``spur_canceller_spares``). The main figures are given in the following
table against release 1.3.

==============================  ===============  ===============
Figure                          Release 1.3      Release 1.4
==============================  ===============  ===============
Setup at SS, mode func          +14.5 ps         +13.6 ps
Hold at FF, both modes          +9.5 ps          +9.4 ps
Cells added                     186              1,275 (goal 1,275)
Clock slew at TT                49.025 ps        49.027 ps
Longest scan chain              273              278
Idle over full load at TT       6.09%            6.12%
Power of the workload at TT     113.701 mW       113.934 mW
==============================  ===============  ===============

The power rests on the typical-only SRAM views and is an estimate.

16 Hold edit, release 1.5
=========================

16.1 Function
-------------

The hold mask of release 1.3 can only be replaced whole by SET_HOLD, and it
cannot be read back. Firmware that holds lanes for two purposes at once, for
example a calibration loaded into one lane while another lane is held for a
measurement, must keep its own copy of the mask, and one task's SET_HOLD
overwrites the other's bits. Release 1.5 adds a two-beat packet, HOLD_EDIT
(opcode 11), that sets and clears chosen bits of the mask in the block. Beat
2 carries a set mask and a clear mask, and the new mask is
``set | (mask & ~clear)``, so a lane named in both stays held (interface,
section 3.4). An opcode-11 packet of any other length is dropped whole.

The edit is applied in the cycle after its last beat, exactly as a SET_HOLD
with the resulting mask would be. The frame and stream-order rules of the
lane hold therefore hold unchanged for each bit. A lane that the edit holds
stops its updates from the first filter frame that starts two or more
cycles after the application, and a lane that it releases adapts again
from the first reference sample after the packet (interface, sections 6.7
and 7). Every other packet keeps its meaning. The committed cases send
opcode 11 only as one-beat packets, which every release drops, so every
committed case keeps its expected output. The seven-lane derivative keeps
the function of release 1.2, in which opcodes 10 and 11 are unknown.

16.2 RTL change
---------------

The frozen RTL and the lane hold's patch stay as they are. The change is a
patch in ``eco/hold_edit/``, which the build applies to the copy that
already holds the lane hold's patch, and the synthesized netlist of that
copy is the reference for equivalence. It changes only the packet check,
which gives opcode 11 a length of two beats, and the next state of the hold
register. It adds no register.

The masks are read from the input beat register of the reference ingress,
the register from which SET_TAPS takes its two tap delays. A packet is
applied in the cycle after its last beat, while that beat stands in the
register, so at the application of a two-beat packet the register holds
beat 2. It keeps all 32 bits of the beat, so both masks stay where the
block plan places them, bits 5:0 and 21:16, at the low ends of the two tap
delay fields of SET_TAPS, and no bit of beat 2 needs a flop of its own. Had
the register kept fewer bits, the plan would have moved the fields into the
bits that it keeps.

16.3 Test
---------

The reference model learns HOLD_EDIT and still reproduces every committed
case. The release's testbench runs every locked case and every lane hold
case unchanged, and the hold edit cases, which lie in a folder of their own,
behind four of its runs. An edit that holds a lane in mid-traffic drops a
number of updates that depends on timing, so the testbench checks it on its
own terms, as it does the lane hold. The sign-off command draws its mutants
over the whole RTL and may miss the few changed lines, so written mutants of
the patched ingress check that the cases see each fault that the design
review foresaw (Spur canceller verification plan, sections 3.3 and 4.15 to
4.17).

16.4 Layout
-----------

The fix is made in metal only on the spare layout of release 1.4. Every
cell, master, place and filler of that layout stays, so the changed cone
is mapped onto its spare gates (Spur canceller floorplan, section 12). The
mapping takes 34 spare gates, 27 of them in the ingress modules, holds
every new connection to 30 um and every stub from a tapped net to 5 um, and
keeps a used spare's unused inputs tied. Only M1 to M4 and the vias V1 to
V3 change. Every existing net keeps its wiring on every layer, the fix adds
stubs to the touched nets and cuts only the wire below V4 that led to a pin
that a net loses, and the stubs are routed with every other wire held
(Spur canceller constraints and layout flow, section 12).

The sign-off configuration ``spur_canceller_hold_edit`` freezes the ports,
pins, pin order, outline, base layers, clock tree and the layers V4 to M9
against release 1.4's DEF. Its goals are setup of at least +10 ps in mode
func at SS, hold of at least 0 in both modes at SS and FF, no cell added,
removed, moved or resized, at most the 68 nets that the fix touches
rerouted, and a worst clock slew at TT no worse than release 1.4's
49.027 ps. The logic kind is left out of the frozen table because the
function changes, and the equivalence check against the synthesis of the
twice-patched RTL carries it.

16.5 Result
-----------

Run r13c passes the configuration with setup of +13.6 ps in mode func at SS
and hold of +9.4 ps at FF, the figures of release 1.4. It reroutes 68 nets
(34 existing and 34 new), keeps V4 to M9 unchanged, and leaves the clock
slew at 49.027 ps, the power of the workload at 113.935 mW against
113.934 mW, and the idle ratio at 6.12%. The power figures rest on the
typical-only SRAM views and are estimates.

17 Compact revision, release 1.6
================================

17.1 Function and outline
-------------------------

The modem carries two of these blocks, and its second tape-out takes back a
fifth of their area. Release 1.6 is the six-lane block rebuilt from RTL in a
smaller die. Its function is that of release 1.5, unchanged at every port
and register: the RTL and testbench are the copies with the lane hold's and
the hold edit's patches applied, and the synthesis of that RTL copy is the
reference for equivalence. The released block keeps the outline of section
7, 1.2:1 at 48% at the start, which it meets. The compact revision is a
derivative whose outline is set by area, so its starting utilization is its
own figure and not the 48% of section 7.

The outline is the largest 1.2:1 core in whole rows whose die, with the
2.16 um margin, is within 80% of the six-lane die. A row holds a multiple of
6 sites of 0.054 um in width for every 5 rows of 0.27 um, so the ratio is
exact. The outline is given in the following table.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Six-lane die                        221.400 x 185.220 um (41,007.7 um2)
80% of it                           32,806.2 um2
Rows                                597 (598 give a 32,836.4 um2 die)
Core                                193.428 x 161.190 um (31,178.6 um2)
Die                                 197.748 x 165.510 um (32,729.3 um2)
Cells at scan twins and macros      about 18,870 um2, 60.5% of the core
With the 85 spare modules           about 61%
==================================  ==========================================

The outline was fixed before the revision's first synthesis. Its sign-off
limits hold the die area between 32,728.8 and 32,729.8 um2, so a die of a
row more or less fails.

17.2 Floorplan
--------------

The floorplan keeps the data flow of section 7. Receive enters on the west
and the cleaned output leaves on the east, in the free spans of the lower
third beside the lowest coefficient macro. Reference, clock and reset enter
on the north and scan on the south. The bank block stands at the centre,
lanes 0 to 2 west and 3 to 5 east with their coefficient macros at the outer
edges, and the ingress, basis generator and sequencer in the north band. A
third of the core is 53.7 um, so an outer coefficient macro centred in it
would stand 12.9 um from the north or south edge. The outer macros
therefore stand at least 14 um from those edges and the middle one between
them.

The core outside the macros shrinks by a quarter, from 32,248 to
24,156 um2, while the cells stay, so that area is about 52% full at
placement and 53% routed, against 38% and 41% for the released block.
The region limit at legalized placement is fixed at 66% from the routed
layout of release 1.5, before the first compact placement, and the bank
block's place, its gaps and the placer's target density are derived from
the cells of release 1.5's regions (Spur canceller floorplan, section 13).
The floorplan is judged by the congestion of its first global route, and
the floorplan check holds the utilization to 58 to 64% of the core.

17.3 Spares and leakage recovery
--------------------------------

The 85 spare modules of release 1.4, each of the same 15 cells, are placed
by the flow. They are planned from the globally placed cells by the rule of
section 15, fixed before detailed placement, and every standard-cell site
outside the gap junction must lie within 25 um of a module. In each module
the first flop is clocked from the free-running clock and the second from
the idle-gated branch of the unit around it, and the clock tree and scan
chains are built with both. Spare gates are marked don't-touch.

Leakage recovery runs after routing with the rounds of release 1.1, under
the same rules: setup kept at +10 ps in mode func at SS and no cell power
above the layout before recovery. It then sets the fast pair of each spare
module (the NAND and one inverter) to SLVT where its region's SLVT share is
at least the block's, and to LVT elsewhere.

17.4 Targets
------------

The sign-off configuration ``spur_canceller_compact`` includes the locked
limits of the revision, the six-lane limits with the compact outline's die
area. It has no frozen layout, because every layer is new. The revision's
own targets are listed in the following table.

==================================  ==========================================
Target                              Value
==================================  ==========================================
Setup, mode func, SS                at least +10 ps
Hold, both modes, SS and FF         at least 0
Power of the workload at TT         not above release 1.5's 113.935 mW
Leakage                             not above release 1.5's, and at SS at
                                    least 30% below its own layout before
                                    recovery
Spares                              85 modules, one flop on the free-running
                                    clock in each, reach within 25 um
Region density                      at most 66% at legalized placement
Global route                        no overflow
Other locked limits and checks      as for release 1.5
==================================  ==========================================

17.5 Result
-----------

Run r14d passes the configuration. Setup in mode func at SS is +10.8 ps and
hold at FF +8.6 ps, the power of the workload is 113.108 mW against
release 1.5's 113.935 mW, and leakage recovery cuts leakage at SS by 34.2%,
to 486.7 uW against release 1.5's 562.4 uW. The cells and macros fill
62.5% of the core at placement and 64.3% routed, the densest region is the
north band at 60.2%, and the spares reach every site outside the gap
junction within 22.8 um. The global route ends two gcell edges one track
over the adjusted capacity, within the raw track supply, so the target of
no global-route overflow is not met, and the detailed route ends with no
violation (Spur canceller floorplan, section 13). The power, leakage and IR
figures rest on the typical-only SRAM views and are estimates.
