.. ==========================================================================
.. r11a_lane_hold_eco.rst -- lane hold ECO on the layout of release 1.1
.. ==========================================================================

==================================================
Run r11a: lane hold ECO on the layout of release 1.1
==================================================

The lane hold mask of release 1.3 was added to the routed layout of
release 1.1 (the leakage ECO's ``6_final``) with ``make hold`` at 8
threads, in a series of attempts from commit ``d8110c7`` to commit
``99038ef``. Each attempt ran the whole stage, from the netlist change to
the timing of both modes at SS and FF in the flow's timer, in about a
minute. Paths into and out of the SRAMs, the power and the IR drop rest on
the typical-only SRAM views and are estimates.

1 Netlist difference
====================

The patched RTL synthesizes to 65,250 cells against the 65,785 of
release 1.0.1, because the synthesis restructures every unit, so the cell
count of the change cannot be read from the two totals. The change derived
against the layout adds the cells listed in the following table, by unit.
The taps are buffers, and inverters where they read the complement, that
let new logic read a net short of setup slack.

====================  =========  =====  ====  =========  =============================
Unit                  Registers  Gates  Taps  Inverters  Registers added
====================  =========  =====  ====  =========  =============================
``u_ref_ingress``     30         51     4     2          hold mask, its three entry
                                                         copies, the sample copy
``u_canceller_core``  12         26     3     0          operand and filter stage
                                                         copies, lane gates 1 and 2
lanes 0, 3, 4, 5      0          4      0     0          (lane gates)
(top)                 0          31     17    6          (SET_HOLD decoder)
Total                 42         112    24    8          186 cells
====================  =========  =====  ====  =========  =============================

The 288 update registers of the six lanes (48 a lane) change their next
state. Each lane's update gate (``_12449_`` or ``remap9673``) takes the
hold on one input through a new AND2: lanes 1 and 2 on the adaptation
input, lanes 0, 3, 4 and 5 on the filter-valid input, which had more setup
slack there. The 42 new registers are scan flops. 24 are on clock gates of
the ingress, with the enable of the entries or of the sample copy, and 18
on leaf nets of the free clock.

2 Attempts
==========

The first attempt added 125 cells and missed setup by 24 ps. Its new
decoder of SET_HOLD read nets of the reference ingress's decoder, whose
paths into the receive alignment had 11 to 15 ps, and the added wire
lengthened them. Its lane gates stood between the adaptation flop and the
lanes, 66 ps on a path with 14 ps. The attempts that followed each took a
cause from the worst paths of the one before. The flow's timer reads
setup in func at SS and hold at FF as given in the following table.

=======  ===========================================================  ========  =======  =====
Attempt  Change                                                       Setup ps  Hold ps  Cells
=======  ===========================================================  ========  =======  =====
1        cones matched by signature, gates at the centre of their     -24.1     -1.3     125
         nets, every touched net routed anew
2        no reads of nets under 40 ps but register outputs            -8.9      -10.0    144
3        buffers on register outputs short of slack, copies by        -3.5      +9.8     150
         arrival, scan links on the register's own clock leaf
4        new registers pulled to their lane gates                     -123.0    +9.8     150
5        a buffer for every read under 150 ps                         -76.3     +9.8     155
6        inverters count as copies                                    -19.8     +9.8     154
7        no reads of gate outputs under 150 ps                        -40.8     +9.8     180
8        no reads of gate outputs under 100 ps, buffers under 150     +1.4      +9.8     181
9        the gate's input with the most slack gated by the register   +2.5      +9.8     118
10       nets that only gain a pin keep their wires                   +3.6      +9.8     118
11       clock leaf with the most launch slack within 25 um           +5.5      +9.8     118
12       40 um, the registers of the lane gates on SDFHx2             +10.3     +9.8     118
13       cones with a seldom-set term copied back to registers,       +0.8      +9.8     191
         proof before the layout
14       register outputs read from a buffer of them, scan inputs     +6.8      +9.8     187
         with slack first
15       the busiest copy of a register output, through an inverter   +6.9      +9.8     186
         where it is the complement
16       the nearest copy for logic off the path, never the           +6.2      +9.8     186
         register's own output where copies exist
=======  ===========================================================  ========  =======  =====

Attempt 2 took a copy of the reset driven by a logic gate of lane 2 and
broke the slew limit there (344 ps against 320), and stitched a register on
a gated leaf behind one on the free tree, 36 ps of skew (hold -10.0 ps).
Attempts 4 and 7 put long new wires on the core's frame-end net and lost
its 132 ps of slack. In attempt 5 lanes 0 to 2 read the adaptation flag
from the buffer of lanes 3 to 5, 90 um away.

Attempt 12 met every target of the flow's timer, and the sign-off run on it
failed the equivalence check on six registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 559 s
           fail registers: 6 of 16484 registers' next states differ from the synthesised netlist: u_ref_ingress.hold[0], u_ref_ingress.hold[1], u_ref_ingress.hold[2], u_ref_ingress.hold[3], u_ref_ingress.hold[4] and 1 more

The hold register's next state had been matched to the enable of another
configuration register, the reset or-ed with a decoded opcode, which the
2,048 random values never told apart, since a full packet header comes up
about once in 4,096 values. The derivation's own check on fresh values
passed for the same reason. From attempt 13 on, logic in front of a new
register copies every cone that holds such a seldom-set net back to the
registers, and the stage proves the changed netlist equal to the patched
synthesis before the layout is touched:

.. code-block:: text

   prove: EQUIVALENT, 0 registers differ, checker exit 0

The copied decoder reads the ingress's packet registers, which cost the
paths into the receive alignment 4 to 5 ps even through taps. That path
leads in the flow's timer at +6.2 ps. The stage's own margin is +5 ps there,
because the flow's timer read attempt 14's layout 8.4 ps under sign-off
(+6.8 against +15.2 ps).

In attempt 15 the reset of the new registers came from the copy that
arrived first, the reset synchronizer's own output. It took 13 more loads
across the die, and the ``clean_tvalid`` output lost 27 ps of its 54.6 ps
at SS, which the timing model check showed as 29 ps more clock-to-output
on the ``clean_`` interface. Attempt 16 gives logic off the path the
nearest copy and leaves the register's output at its 8 loads, and
``clean_tvalid`` has 59.7 ps.

3 Layout
========

The new cells were placed at the centre of their nets and legalized into
free sites with every start cell locked, the largest move 16.4 um. 245
fillers and decaps under them were taken out and 189 new ones fill the
gaps beside them. 264 nets were touched: 14 that lost a pin were routed
anew, 64 that only gained one kept their wires and were extended, and the
186 new nets were routed. The detailed route ended with no violation. The
picture below shows the placed cells with the new ones marked, supply and
metal hidden: the decoder and the ingress copies north of the banks, the
core's copies at the centre, and the lane gates beside each lane.

.. image:: r11a_hold_cells.png

4 Sign-off
==========

The sign-off command was run on the layout of attempt 16 with every check
of ``signoff/spur_canceller_hold.toml`` and ``--record`` (commit
``c1b1fd9`` holds the recorded figures), and gave SIGNOFF PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 318 s
   PASS  frozen       7 of 7 items passed, 340 s
   PASS  routing      6 of 6 items passed, 693 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found every port, pin, the pin order, the outline and
every start cell's place unchanged, and the clock tree's cells and places
with the 42 new registers as its only new sinks. The figures are listed
against release 1.1 (run r09) in the following table.

============================  ===============  ===============
Figure                        Release 1.1      Lane hold
============================  ===============  ===============
Setup, func, SS               +15.5 ps         +14.5 ps
Setup, shift, SS              +135.5 ps        +136.0 ps
Hold, SS                      +24.6 ps         +24.6 ps
Hold, FF                      +9.5 ps          +9.5 ps
Clock skew                    31.1 ps          31.9 ps
Clock slew, TT                31.9 ps          49.0 ps
Port register skew            7.4 ps           7.6 ps
Cells added, removed          --               186, 0
Cells moved, resized          --               0, 0
Nets routed again             --               311
Cell area                     13,003.5 um2     13,031.3 um2
Power, workload at TT         113.655 mW       113.701 mW
Static IR drop, worst rail    1.37%            1.37%
Router violations, DRC        0, 0             0, 0
============================  ===============  ===============

The clock slew rose on the leaf nets that took new registers and stays
under the limit of 60 ps. The command counts 311 nets routed again against
the 264 that the edit touched, because the router also moved wires of
neighbouring nets to make way. The worst paths through the new logic, in
the flow's timer, are the lane 1 update gate at +39.2 ps of setup at SS
(``filter_apply`` to ``update_x_a[22]``) and the entry copy of the ingress
at +23.4 ps of hold at FF. The power and the IR drop rest on the
typical-only SRAM views and are estimates.
