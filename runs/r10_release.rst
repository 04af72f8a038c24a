.. ==========================================================================
.. r10_release.rst -- both designs from a clean checkout, release 1.2
.. ==========================================================================

====================================================
Run r10: both designs from a clean checkout, 1.2
====================================================

Run r10 is the release run of version 1.2. A fresh clone of commit
``89affd6``, standing beside the locked limits, was built with
``make signoff`` from an empty ``build/`` at 8 threads: synthesis and
layout of the six-lane base, its leakage ECO and views, the sign-off of
both six-lane configurations and the own checks on the ECO's layout, then
the seven-lane derivative's synthesis, layout and views, its sign-off and
its own checks. It took 69 minutes and ended with exit status 0. The
release bars were then run on all three configurations of the same build.
Paths through the SRAMs, the power and the IR drop rest on the
typical-only SRAM views and are estimates.

1 Layouts
=========

Each layout equals the one it was meant to repeat. The six-lane layouts
are those of run r09 (release 1.1), and the derivative's is that of run
r10b, as the SHA-256 of each ``6_final.def`` shows.

=============================  ======================  =====================
Layout                         SHA-256 of 6_final.def  Same as
=============================  ======================  =====================
Six-lane base                  ``c0dcbec2...``         r08 and r09
Six-lane ECO (release 1.1)     ``e599c352...``         r09
Seven-lane derivative          ``493c917b...``         r10b
=============================  ======================  =====================

The six-lane synthesized netlist has the SHA-256 of run r09 too, so the
lane-count define changed nothing in the six-lane block.

2 Sign-off
==========

Every configuration gave SIGNOFF PASS in ``make signoff``, with the lock
and the record compared:

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_7lanes: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's lines were the following:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 239 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 385 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The main figures of the three configurations are given in the following
table.

===========================  ============  ============  ============
Figure                       Base          ECO (1.1)     Seven lanes
===========================  ============  ============  ============
Setup, func, SS              +23.6 ps      +15.5 ps      +22.9 ps
Setup, shift, SS             +135.5 ps     +135.5 ps     +133.9 ps
Hold, SS                     +24.9 ps      +24.6 ps      +25.5 ps
Hold, FF                     +9.6 ps       +9.5 ps       +8.2 ps
Clock skew                   31.1 ps       31.1 ps       25.9 ps
Port-register skew           7.4 ps        7.4 ps        9.2 ps
Clock slew at TT             31.9 ps       31.9 ps       33.8 ps
Synthesized cells            65,771        65,771        75,813
Power, workload at TT        113.97 mW     113.66 mW     123.92 mW
Static IR drop, worst rail   1.37%         1.37%         1.36%
Die                          41,007.7 um2  41,007.7 um2  45,192.2 um2
===========================  ============  ============  ============

3 Own checks
============

The own checks passed on the ECO's layout and on the derivative's. Their
summaries were the following:

.. code-block:: text

   own checks on build/eco/6_final.def
   scan       pass  scan_bit_errors=0 scan_chain_length_max=257
   timing     pass  slvt_pct=3.76 utilization_pct=51.00 skew_ports_slow_ps=15.6
   power      pass  idle_power_ratio_pct=5.97
   recovery   pass  leakage_cut_SS_pct=32.16
   latency    pass  bank_access_cycles=5 adaptation_loop_cycles=7
   floorplan  pass  density_west_lanes_pct=39.5 density_gap_junction_pct=45.2
   reset      pass
   model      pass
   paths      pass

   own checks on build/7lanes/flow/orfs/results/asap7/spur_canceller/base/6_final.def
   scan       pass  scan_bit_errors=0 scan_chain_length_max=291
   timing     pass  slvt_pct=10.62 utilization_pct=50.98 skew_ports_slow_ps=17.0
   power      pass  idle_power_ratio_pct=7.86
   latency    pass  bank_access_cycles=5 adaptation_loop_cycles=7
   floorplan  pass  density_west_lanes_pct=40.3 density_gap_junction_pct=53.0
   reset      pass
   model      pass
   paths      pass

4 Release bars
==============

The release bars (``signoff run --release``) were run on the three
configurations of the r10 build, in the same checkout. Nothing was open,
and every planted fault was caught (the derivative's slow_model_arc and
slow_scan_arc, the base's stale_case and the ECO's two).

.. code-block:: text

   spur_canceller_7lanes (seven-lane derivative)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_7lanes: 31 passed; not applicable: frozen, antenna, levels

   spur_canceller (six-lane base layout)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   spur_canceller_eco (six-lane ECO's layout, release 1.1)
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 364 s
   PASS  faults       2 of 2 items passed, 23 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna, levels

5 Continuous integration
========================

``.ci/run`` was run on a fresh clone of commit ``6fd6dcc`` (which adds
only documents to ``89affd6``) with an empty ``HOME``, while the build of
this run was going on. It passed 11 of 11 steps in 20.9 minutes. The
derivative's steps took 703 s of it, and its early sign-off alone 454 s on
the shared machine, against 303 s when it ran alone.

6 Not checked
=============

The derivative has no leakage ECO, so its SLVT share (10.62%) and leakage
were not recovered. Its die area is held by a goal of its own
configuration, not yet by the locked limits. The testbench's self-test of a
reset in mid-traffic reads back lane 5, not lane 6, with seven lanes. The
SRAM views are typical-only, the IR drop feeds each rail over all its M9
pins, and the DRC deck ran on the windows that the sign-off command
samples. No flipped copy of either design was checked.
