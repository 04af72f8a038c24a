.. ==========================================================================
.. r09_eco.rst -- leakage ECO, release 1.1
.. ==========================================================================

==========================================================
Run r09: leakage ECO, release 1.1
==========================================================

Run r09 is the release run of version 1.1. A fresh clone of commit
``e4a7d3c`` was built with ``make signoff`` from an empty ``build/`` at 8
threads: synthesis and layout of the frozen base, the leakage ECO, the views,
the sign-off run of both configurations and the project's own checks on the
ECO's layout, in 41 minutes. The base layout is that of release
1.0.1 (its ``6_final.def`` has the SHA-256 of run r08,
``c0dcbec2...``), and the ECO changes only the flavour of cells on it.

1 Method
========

The ECO starts from the routed database of the base and keeps every cell's
place and every wire. Two rounds move combinational cells off the clock
tree one flavour up, SLVT to LVT and then LVT to RVT, largest leakage
first, where the setup slack at SS in mode func stays at least 11 ps at the
swapped cell's outputs, at the drivers of its inputs and at the outputs of
its loads. The ECO's margin is 10 ps, and the extra picosecond covers slew
that travels further. Each round is timed in both modes at SS and FF after
it. The fillers and decaps then take the flavour of their left neighbour.
Registers, clock gates, clock buffers and port cells were not changed. The
flow document, section 7, gives the rules.

Two earlier versions of the round script were run in the working tree on
the same base, as runs r09a and r09b, and decided the checks above. The
first (r09a) judged a swap only at the swapped cell's outputs and the
drivers of its inputs. Round 1 then ended under the margin in the ECO's
timer:

.. code-block:: text

   ECO step SL to L: 5734 swapped, 1872 kept
   ECO after   total             608.267 uW at SS
   ECO step SL to L: FAIL, worst setup slack 8.42 ps under the margin

A slower edge into one input of a load raises the slew of the load's
output for every path through it, so the outputs of the loads were added,
with a pass that takes swaps back on any path under the margin. The second
(r09b) ended round 2 on a path with no swapped cell on it or beside it,
where the pass could take nothing back:

.. code-block:: text

   ECO step L to R: 8444 swapped, 10979 kept
   ECO step L to R: 4 swaps taken back on paths under the margin
   ECO step L to R: FAIL, worst setup slack 9.57 ps under the margin

A swap now has to leave 1 ps over the margin.

2 Before and after
==================

The figures of release 1.0.1 (run r08) and of the ECO's layout (run r09)
are given in the following table. Leakage and cell power are those of the
standard cells, from the own recovery check. Setup and hold are the
sign-off command's.

=====================================  ===============  ===============
Figure                                 r08 (1.0.1)      r09 (1.1)
=====================================  ===============  ===============
SLVT cells                             8,528 (11.42%)   2,810 (3.76%)
LVT cells                              15,471           12,678
RVT cells                              50,660           59,171
Leakage at SS, SLVT / LVT / RVT        531.4 / 182.7 /  280.8 / 160.5 /
                                       106.2 uW         115.2 uW
Leakage at SS                          820.3 uW         556.5 uW (-32.2%)
Leakage at TT                          114.1 uW         71.4 uW (-37.4%)
Leakage at FF                          71.8 uW          44.9 uW (-37.6%)
Cell power, full load at TT            31.162 mW        30.834 mW
Cell power, idle at TT                 1.921 mW         1.841 mW
Idle-to-full power ratio               6.16%            5.97%
Power, workload at TT (sign-off)       113.973 mW       113.655 mW
Leakage at TT with SRAMs (sign-off)    1.922 mW         1.877 mW
Setup slack, func, SS                  +23.6 ps         +15.5 ps
Setup slack, func, FF                  +263.3 ps        +252.4 ps
Setup slack, shift, SS                 +135.5 ps        +135.5 ps
Hold slack, func and shift, SS         +24.9 ps         +24.6 ps
Hold slack, func and shift, FF         +9.6 ps          +9.5 ps
Clock skew, port skew, clock slew      31.1, 7.4 ps,    31.1, 7.4 ps,
                                       31.9 ps          31.9 ps
Standard-cell area (sign-off)          13,003.5 um2     13,003.5 um2
IR drop, VDD and VSS (estimate)        1.11%, 1.37%     1.11%, 1.37%
Timing models against flat timing      3.3 ps           3.3 ps
=====================================  ===============  ===============

Round 1 swapped 5,718 of 7,606 SLVT candidates and round 2 8,511 of
19,393 LVT candidates, some of them the same cells, and no swap had to be
taken back afterwards. The ECO's timer read +11.0 ps after round 1 and
+10.8 ps after round 2 at SS in func, where sign-off reads +15.5 ps. Hold
and the shift mode's setup did not move by more than 0.4 ps, because the
worst hold paths are direct scan hops and the worst shift path is the
reset input. 12,170 fill cells changed flavour with their neighbours. The
2,810 SLVT cells that stay are on paths with under 11 ps to give.

The frozen check of the ECO's configuration gave the following figures
against the base DEF: every kept item and layer unchanged.

.. code-block:: text

   PASS  frozen       24 of 24 items passed
   cells_added=0 cells_removed=0 cells_resized=12307 cells_moved=0
   nets_rerouted=0

3 Worst paths
=============

The five worst paths of each check after the ECO were taken by ``make
worst-paths`` with the router's timer on the ECO's netlist and SPEF, its
inputs of a gate timed one by one as sign-off does.

.. code-block:: text

   worst setup paths, mode func, corner SS
   1 +10.8  g_lane[2].u_lane/coef_word[26]   -> imag_high_d[24]/D     918 ps  22 cells  5 x FAx1
   2 +10.8  g_lane[5].u_lane/update_e_a[1]   -> update_ii_b[22]/D     926 ps  25 cells  7 x FAx1
   3 +10.9  operand_floor[0]                 -> u_error/divisor[21]/D 912 ps  28 cells  13 x FAx1
   4 +10.9  g_lane[2].u_lane/coef_word[26]   -> imag_high_d[22]/D     919 ps  23 cells  6 x FAx1
   5 +11.0  g_lane[5].u_lane/update_x_a[17]  -> update_iq_b[22]/D     925 ps  24 cells  9 x FAx1

   worst hold paths, modes func and shift, corner FF (the same in both)
   1  +9.8  u_crossbar/lane_data[233]        -> lane_data[234]/SI      26 ps   1 cell   SDFHx1
   2  +9.9  g_lane[4].u_lane/coef_word[31]   -> coef_word[30]/SI       26 ps   1 cell   SDFHx1
   3 +10.0  g_lane[4].u_lane/slot_e[0]       -> slot_e[1]/SI           24 ps   1 cell   SDFHx1

The ECO spent the setup slack of the lane arithmetic down to its margin, so
many paths now lie near +10.8 ps in this timer. With the router's default,
which times the inputs of a gate that carry one signal as switching
together, the same layout read -8.1 ps, on a path of the error unit. The
swaps were judged with inputs one by one, as sign-off times them, and
sign-off reads +15.5 ps.

4 Sign-off
==========

Before the release commit, the ECO's layout, built in the working tree
from the same scripts, was signed off with ``--record`` and gave SIGNOFF
PASS (30 checks), which added its rows to ``signoff.csv``. The clean build
then gave the same base and ECO layouts (the same SHA-256 of both
``6_final.def``) and the following verdicts. The clone stood apart from the
locked files, so the lock check had nothing to compare there. It passed in
the release runs below, made in a checkout of the same commit beside them
on the same build.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 313 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=65771 die_area_um2=41008 cell_area_um2=13003
            wire_length_um=6.9256e+05 power_mw=113.97
            setup_slack_ns=0.023581 hold_slack_ns=0.0096
   SIGNOFF PASS spur_canceller: 29 passed; not applicable: lock, frozen,
            antenna, rebuilt, levels

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  frozen       24 of 24 items passed, 292 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=65771 die_area_um2=41008 cell_area_um2=13003
            wire_length_um=6.9256e+05 power_mw=113.66
            setup_slack_ns=0.01549 hold_slack_ns=0.009543
   SIGNOFF PASS spur_canceller_eco: 30 passed; not applicable: lock,
            antenna, levels, faults

The release bars were then run on the same build, on both configurations,
with nothing open:

.. code-block:: text

   spur_canceller (base layout)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 5 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen,
            antenna, rebuilt, levels

   spur_canceller_eco (ECO's layout, release 1.1)
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 359 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna,
            levels

The fault items read "printed 'order.expect: differs from a fresh run'"
for ``stale_case`` in the base configuration, and "printed 'FAULT rx
output'" for ``slow_model_arc`` and "printed 'FAULT scan_out output'" for
``slow_scan_arc`` in the ECO's, whose views the model check reads.

5 Own checks
============

The project's own checks (``make own``) gave the following on the ECO's
layout in the same build.

=============================  =======  ===========================================================
Check                          Verdict  Figures
=============================  =======  ===========================================================
Scan shift, 64 chains, 10 ns   pass     0 bit errors, chains of 256 and 257 flops
Timing figures at SS and FF    pass     SLVT 3.76% of cells, port-register skew 15.6 ps at SS,
                                        utilization 51.00%
Idle-to-full power ratio (TT)  pass     5.97% (1.841 mW idle, 30.834 mW full load)
Leakage and power recovery     pass     leakage at SS cut by 32.16%, cell power at full load and
                                        idle below the base's, SLVT share 3.76% against 11.42%
Fixed latencies                pass     bank access 5 cycles, adaptation loop 7 cycles
Floorplan and scan targets     pass     every rule on the placed design
Four-state reset               pass     four start states
Timing model                   pass     every port within 3.3 ps of flat timing, both modes, SS
                                        and FF
Worst paths                    pass     section 3
=============================  =======  ===========================================================

The ECO's round check was seen to fail on a bad input: run on the ECO's
layout with a margin of 20 ps, it printed "setup 10.79 ps under 20.00" and
failed, and the round script failed twice during its development (section
1). The recovery check was seen to fail on a bad input: with the base and the
ECO's logs swapped it reported the leakage cut as -47.4% and four faults
and ended in FAIL, and with the TT and FF logs left out it could not run
and failed.

6 Not covered
=============

The leakage target is met by 2.2 points, and the swap alone was used.
Downsizing and the removal of hold buffers were not tried, because either
needs placement and routing again and the target was met without them.
The ECO times setup at SS in mode func only while it swaps, and both modes
and corners only after each round. Paths through the SRAMs, the power and
the IR drop rest on typical-only SRAM views and are estimates. The IR drop
feeds each supply over all 20 of its M9 pin shapes, and the DRC deck ran on
88 of the die's 437 windows. The power simulation has no cell delays, so
glitch power is left out. Mutants 11, 17 and 108 still survive, as in
release 1.0.1. No flipped copy of the block was checked.

The pictures show the placed cells coloured by flavour (SLVT red, LVT
amber, RVT blue, fill light grey, macros dark grey), drawn from the
``6_final.def`` of the base and of the ECO by ``make vt-maps`` at
0.25 um a pixel.

.. image:: r09_vt_base.png

.. image:: r09_vt_eco.png
