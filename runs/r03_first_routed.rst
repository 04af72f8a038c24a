.. ==========================================================================
.. r03_first_routed.rst -- clock tree, routing and the first whole sign-off
.. ==========================================================================

=================================================
Run r03: clock tree, routing and first sign-off
=================================================

The placement of run r02 was taken through the clock tree, routing, fill
and GDS (``make cts route final``) on the flow scripts as they stood over
commit ``1ca768b``, and the whole sign-off was run once in both modes
(``signoff run signoff/spur_canceller.toml``) on 2026-12-22. Paths into
and out of the SRAMs, the power and the IR drop rest on the typical-only
SRAM views and are estimates.

1 Clock tree
============

The tree is built of ``BUFx12f`` alone with a skew bound of 30 ps, and clock
wires are estimated as M5 instead of the platform's 51 ohm/um. The nine root
clock gates of the RTL are moved to the centre of the clocked cells (111.5,
95.0 um) before the tree is built. The 20 SRAM clock pins are taken off the
clock before the tree and joined to the nearest register leaf of their own
branch after it. The tree has 625 buffers, 285 to 306 ps of insertion and
21 ps of skew on the placement estimate.

Repair after the tree added 3,527 hold buffers, and repair on the global
routes another 1,412. Of the 2,924 that remain in the routed design, 2,066
sit on paths from a flop's output to the scan input of the next flop in its
chain, 789 in front of functional D pins and none in front of an SRAM pin.

2 Routing and fill
==================

The first global route, with layer adjustments of 0.40 on M2, 0.30 on M3
and 0.20 on M4 to M7, left one M2 edge one track over its reduced capacity,
although free tracks remained there. At 0.35 on M2 the global route ends
with no overflow. The fullest spot lies over bank 6, near its south edge. The
detailed route went from 7,364 violations in its first pass to none in the
fifth.

Fill first ran after routing with fillers alone, which took 570,008 cells
of one and two sites. Decap cells carry M1 inside them, so they are now
placed with the fillers ahead of detailed routing, in all three flavours
because a gap takes the implant of its neighbours (an LVT-only list stopped
on a gap between RVT cells). That takes 110,430 cells.

3 Sign-off
==========

The run ended with the following verdict and failures.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 137 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  clocks       8 of 10 items passed, 705 s
           fail slew/func/TT: 74.728 ps (at most 60), u_canceller_core/g_lane[2].u_lane/filter_x_c[1]$_DFF_P_/CLK; 33 of 16441 pins over
           fail slew/shift/TT: 74.728 ps (at most 60), u_canceller_core/g_lane[2].u_lane/filter_x_c[1]$_DFF_P_/CLK; 33 of 16441 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spur_canceller: run once with --record, and commit it
   SIGNOFF FAIL spur_canceller (not signed off): 26 passed; failed: crossings, clocks, record

Every other check passed, drc and lvs among them. The main figures are
given in the following table.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup slack                 +26.9 ps (func, SS)
Hold slack                  +7.9 ps (FF)
Clock latency, skew         277 ps mean at SS, 36.4 ps
Port skew                   11.9 ps
Clock slew                  74.7 ps at TT (limit 60)
Router violations           0
DRC                         0 (88 of 437 windows, stock rules not judged)
Cell area, utilization      13,115 um2, 51.7%
Wire                        643,620 um
Power                       114.6 mW (85.5 mW in the SRAMs)
IR drop                     1.37% (9.6 mV), fed over the M9 pin shapes
==========================  ==============================================

4 Causes and fixes
==================

The 33 slow clock pins are exactly the loads of the leaf that took the
lane 2 coefficient macro, whose two clock pins load 25 fF each (the load of
about fifty flops) at the end of a 42 um wire. Each SRAM now gets its own
``BUFx12f`` beside its clock pins, fed from the net that drives the nearest
leaf buffer, so the SRAM is clocked in step with that leaf's registers
(run r04).

The crossing entry for ``rst_n`` in shift matched nothing, because the
sign-off searches no crossing in a mode that only shifts the chains. The
entry was removed. The record check needs a whole run with ``--record``.

5 Not checked
=============

The IR drop is fed over every M9 pin shape. The real bump positions of
the top are not known yet, and the figure will rise once they are given.
The drc deck ran on 88 of the 437 windows.
