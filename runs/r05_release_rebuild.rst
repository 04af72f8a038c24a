.. ==========================================================================
.. r05_release_rebuild.rst -- whole rebuild from a clean checkout
.. ==========================================================================

=============================================
Run r05: rebuild and sign-off from a checkout
=============================================

A fresh clone of commit ``af5025d`` (RTL frozen at ``32bce7e``, outline
fixed in the floorplan script) was built with ``make signoff`` from an empty
``build/``: synthesis, floorplan, placement, clock tree, routing, fill, GDS,
the hand-off views and the whole sign-off run in both modes. The build and
the sign-off took 19 minutes at 8 threads. The project's own checks were
then run in the same clone at commit ``75f3e49``, which adds them to the
make flow without touching the RTL or the layout scripts.

1 Sign-off
==========

The verdict and the figures of the run were:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 264 s
   PASS  clocks       10 of 10 items passed, 704 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=65047 die_area_um2=41008 core_area_um2=39270
            cell_area_um2=13028 power_mw=114.43 setup_slack_ns=0.019279
            hold_slack_ns=0.008946
   SIGNOFF PASS spur_canceller: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The record check compared every main figure with the one that run r04
wrote, and all 18 agree, so the clean rebuild gives the same layout as the
working build. The run's notes that limit what it shows are these: paths,
power and IR drop that involve the SRAMs rest on typical-only views and
are estimates; the IR drop feeds each supply over all 20 of its M9 pin
shapes, since the modem top's bump positions are not known; the DRC deck
ran on 88 of the die's 437 windows; 1,302 of 50,863 compare points of the
RTL check rest on 20,000 random cycles (the basis generator's partial
products); four mutants survive (27 of 30 caught, 19 of 20 in control).

2 Own checks
============

The project's own checks (``make own``, 24 minutes) gave the following.

=============================  =======  ==========================================================================
Check                          Verdict  Figures
=============================  =======  ==========================================================================
Scan shift, 64 chains, 10 ns   pass     0 bit errors, longest chain 257 flops
Timing figures at SS           pass     SLVT 9.89% of cells, port-register skew 13.2 ps, utilization 51.06% routed
Idle-to-full power ratio (TT)  pass     5.70% (standard cells, extracted parasitics)
Fixed latencies                pass     bank access 5 cycles, adaptation loop 7 cycles
Floorplan and scan targets     pass     28 of 28 rules on the placed design
Four-state reset               pass     four start states
=============================  =======  ==========================================================================

The own checks read the same routed database, so the block counts as
signed off at this run. The idle power rests on a zero-delay simulation
without glitches, and the full-load window is 512 cycles of the workload.

The picture ``r05_routed.png`` was drawn from the run's ``6_final.def`` by
``scripts/layout_picture.tcl`` at 0.25 um a pixel with the supply nets
hidden, and reduced to 560 pixels wide and 64 colours with ImageMagick.

.. image:: r05_routed.png
