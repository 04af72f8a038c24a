.. ==========================================================================
.. r07_release.rst -- scan chains along the tree, spread pins, release 1.0
.. ==========================================================================

==================================================
Run r07: chains along the clock tree, release 1.0
==================================================

Run r07 is the release run of version 1.0. A fresh clone of commit
``ef4c100`` was built with ``make signoff`` from an empty ``build/`` at 8
threads: synthesis, layout, views, the whole sign-off run and the project's
own checks, in 22 minutes. The layout differs from run r06 by two changes
to the layout scripts, and the RTL is still frozen at ``32bce7e``.

1 Changes
=========

Run r06 left 2,991 hold buffers in the routed netlist, 1,114 of them in
strings that end on a scan input. (The r06 record counted only the 1,946
buffers whose names stand at the top level of the netlist.) A dump of every
scan hop before hold repair showed that a hop between two leaves fails hold
mostly where the two clock paths split high in the tree. The 5% OCV derates
act on the part of the paths that is not shared, and the common-path credit
does not cover it. Of the hops with less than 60 ps of unshared latency at
SS, 1 to 2% fell below the 10 ps hold margin, and of those with 200 ps and
more, 30 to 51%. Each r06 chain ran as a strip over the full core height
and crossed about 68 leaves, so many of its hops crossed high branches.

``flow/scan_order.tcl`` now forms the chains again after the tree is built.
It walks the tree from the root, each branch whole and the branch with the
latest mean arrival first, cuts the flops in that order into 64 runs of 256
or 257, and deals the runs to the chains from west to east. Every chain
keeps its first and last flop, so the ports, their buffers and the rule on
the reset synchronizer are unchanged. The three hooks that remove dead
drivers share one procedure in ``flow/netlist_edits.tcl``.

Reading the pin table of the integration notes showed that the 66 receive
pins and the 68 clean pins stood 48 nm apart between 2.4 and 15.1 um, with
one pin of each alone at 49.5 um. ``spread_pins`` in ``flow/pins.tcl``
reduced its running offset while it searched for a pin's span and kept the
reduced value. It now searches on a copy, and the pins are spread over both
free spans of the lower third, 0.38 um apart or more.

The views are written after the SPEF is read back, and by mode (section 4).

2 Before and after
==================

The figures of both runs are listed in the following table. Run r06's
layout was rebuilt from its commit to count its hold buffers, and gave the
same wire length to the micron. The leakage of the hold buffers is their
count times the mean leakage of each cell in the kit's RVT libraries.

=====================================  ===============  ===============
Figure                                 r06              r07
=====================================  ===============  ===============
Cross-leaf scan hops after the order   4,345            1,192
Hold buffers, final netlist            2,991            2,456
Hold buffers ending on a scan input    1,114            353
Hold buffers, other                    1,877            2,103
Hold-buffer area                       253.8 um2        211.9 um2
Hold-buffer leakage TT / SS / FF       533 / 7,370 /    450 / 6,225 /
                                       340 nW           287 nW
Setup slack, func, SS                  +21.4 ps         +19.2 ps
Setup slack, shift, SS                 not recorded     +129.9 ps
Hold slack, func and shift, FF         +9.0 ps          +8.9 ps
Hold slack, func and shift, SS         not recorded     +20.9 ps
Clock skew, sign-off                   not recorded     28.1 ps
Wire length                            670,519 um       685,527 um
Standard-cell area (sign-off)          12,953 um2       12,906 um2
Power, workload at TT                  114.41 mW        114.33 mW
IR drop, VSS (estimate)                1.37%            1.37%
Idle-to-full power ratio (own)         5.67% (1)        5.57%
Port-register skew, SS (own)           14.7 ps (1)      17.3 ps
SLVT share (own)                       9.86%            10.37%
=====================================  ===============  ===============

(1) Measured with OpenROAD as the timer, which matched few names of the
SPEF to the DEF and left most nets without wires. The own checks of r07
read the netlist with its SPEF in the router's timer, with 39 of 81,446
drivers unannotated, all of them unused adder carry outputs.

The hold buffers on scan hops fell by 761. The other hold buffers rose by
226. The spread pins moved the receive and clean port registers and the
logic beside them, and the placement, tree and repair changed with them. At
the clock-tree stage on the layout without the pin fix, the new order had
cut the inserted hold buffers from 1,942 to 1,599 and raised setup after
repair from +19.8 to +20.4 ps. The wire grew 2.2%, of which the longer scan
hops from each chain's ends into its run take about 7,000 um. The setup
margin is 19 ps, 1.9% of the period.

The synthesis setting that the r04 record suggested for the lane update
adders was tried and not kept. The synthesis tool offers no choice of adder
form, and the plan of the 25-bit lane adder follows the margin that it sees
at the clock. Five ways of giving it less margin (two derates, a clock skew,
a tighter aim and more setup uncertainty) each made the adder faster, but
each lost setup elsewhere at placement (WNS -32.1 to -216.2 ps against
-35.7 ps at placement with ideal clocks and 4 threads, one placement each)
or hold, so ``tools/synth.tcl`` is unchanged.

3 Worst paths
=============

The five worst paths of each check were taken by ``make worst-paths`` with
the router's timer on the final netlist and the flow's SPEF. Sign-off
extracts its own parasitics and gives +19.2 ps for the same worst setup
path, and +8.9 ps for the same worst hold path.

.. code-block:: text

   worst setup paths, mode func, corner SS
   1 +12.6  g_lane[2].u_lane/update_e_a[1]  -> update_ii_b[22]/D     926 ps  26 cells  8 x FAx1 33%, 5 x MAJx2 21%
   2 +13.1  g_lane[4].u_lane/steal_c        -> imag_high_d[23]/D     936 ps  23 cells  7 x FAx1 39%, 3 x AO21x1 9%
   3 +13.2  g_lane[2].u_lane/steal_c        -> imag_low_d[23]/D      931 ps  21 cells  5 x FAx1 36%, 5 x AO32x1 23%
   4 +13.3  g_lane[1].u_lane/steal_c        -> imag_high_d[17]/D     922 ps  26 cells  8 x FAx1 38%, 3 x AO21x1 9%
   5 +13.4  g_lane[2].u_lane/steal_c        -> imag_low_d[25]/D      930 ps  21 cells  5 x FAx1 36%, 4 x AO32x1 20%

   worst hold paths, modes func and shift, corner FF (the same in both)
   1  +8.8  u_ref_ingress/beat_data[22]     -> header_opcode[2]/D     32 ps   2 cells  SDFHx4 74%, INVx2 22%
   2  +9.9  g_lane[4].u_lane/bypass[51]     -> bypass[50]/SI          26 ps   1 cell   SDFHx1 100%
   3  +9.9  g_lane[0].u_lane/bypass[23]     -> bypass[19]/SI          26 ps   1 cell   SDFHx1 99%
   4 +10.0  g_lane[0].u_lane/bypass[48]     -> bypass[49]/SI          27 ps   1 cell   SDFHx1 99%
   5 +10.0  g_lane[1].u_lane/coef_word[55]  -> coef_word[48]/SI       26 ps   1 cell   SDFHx1 100%

The setup paths are the lane update products and the filter sums, whose
full adders take a third of the delay. The hold paths are single hops with
the launch flop's clock-to-output alone, held at the flow's 10 ps margin.

4 Sign-off
==========

The first sign-off run of the clean build passed every check but the
record, because the wire length moved by more than 2% of the recorded
figure, as the changes above explain:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 6.8553e+05, recorded as 6.7052e+05 (within 1.34e+04)
   SIGNOFF FAIL spur_canceller (not signed off): 30 passed; failed: record;
           not applicable: frozen, antenna, levels

The run was repeated with ``--record`` on the same layout, which gave the
same figures and renewed ``signoff.csv``:

.. code-block:: text

   figures: synth_cells=65047 die_area_um2=41008 core_area_um2=39270
            cell_area_um2=12906 wire_length_um=6.8553e+05 power_mw=114.33
            setup_slack_ns=0.019172 hold_slack_ns=0.008894
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna,
            levels, record

In the first run the 30 other checks passed as well. The outline goal read 41,008 um2 (at
least 41,007 and at most 41,008), the committed views equalled the rebuilt
ones (``rebuilt``, 6 of 6), and the fault ``stale_case`` was caught. Setup
is +19.2 ps at SS in func and +129.9 ps in shift, hold +20.9 ps at SS and
+8.9 ps at FF in both modes, the skew 28.1 ps, the port skew 10.2 ps and the
clock slew 30.6 ps.

The release bars were then run on the same build, in a checkout of commit
``2751fcd``, which adds the renewed ``signoff.csv`` and the documents of
this run and changes no input of the build. Nothing is open, so no item was
pending, and the fault ``slow_model_arc``, which the bars plant, was
caught by the timing model check:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 12 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=65047 die_area_um2=41008 cell_area_um2=12906
            wire_length_um=6.8553e+05 power_mw=114.33
            setup_slack_ns=0.019172 hold_slack_ns=0.008894
   SIGNOFF PASS spur_canceller: 31 passed; not applicable: frozen, antenna,
            levels

The fault items read "the command exited with 2 and printed 'order.expect:
differs from a fresh run'" for ``stale_case`` and "printed 'FAULT rx
output'" for ``slow_model_arc``.

5 Own checks
============

The project's own checks (``make own``, 2 minutes) gave the following on
the same layout.

=============================  =======  ===========================================================
Check                          Verdict  Figures
=============================  =======  ===========================================================
Scan shift, 64 chains, 10 ns   pass     0 bit errors, longest chain 257 flops
Timing figures at SS and FF    pass     SLVT 10.37% of cells, port-register skew 17.3 ps at SS and
                                        14.9 ps at FF, utilization 50.75%
Idle-to-full power ratio (TT)  pass     5.57% (1.777 mW idle, 31.916 mW full load)
Fixed latencies                pass     bank access 5 cycles, adaptation loop 7 cycles
Floorplan and scan targets     pass     every rule on the placed design
Four-state reset               pass     four start states
Timing model                   pass     every interface within 3.3 ps of flat timing at SS and FF
Worst paths                    pass     section 3
=============================  =======  ===========================================================

6 Not covered
=============

Paths, power and IR drop that involve the SRAMs rest on typical-only views
and are estimates. The IR drop feeds each supply over all 20 of its M9 pin
shapes, since the modem top's bumps are not known. The DRC deck ran on 88
of the die's 437 windows, and 69,899 markers in 14 rules that stock blocks
also break were not judged. 1,301 of 50,863 compare points of the RTL check
rest on 20,000 random cycles (the basis generator's partial products). Four
mutants survive (27 of 30 caught, 19 of 20 in control), as the test plan
lists. The power simulation has no cell delays, so glitch power is left
out. No flipped copy of the block was checked.

The picture ``r07_routed.png`` was drawn from the run's ``6_final.def`` by
``scripts/layout_picture.tcl`` at 0.25 um a pixel with the supply nets
hidden, and reduced to 560 pixels wide and 64 colours with ImageMagick.

.. image:: r07_routed.png
