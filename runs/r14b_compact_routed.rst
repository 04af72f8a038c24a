.. ==========================================================================
.. r14b_compact_routed.rst -- compact layouts with spares and recovery
.. ==========================================================================

==============================================================
Runs r14b to r14d: compact layouts with spares and recovery
==============================================================

Runs r14b to r14d are the whole compact layouts: the floorplan of run
r14a, attempt E, with the spare modules placed by the flow, routed, taken
through leakage recovery and the spare flavour step, and signed off under
``signoff/spur_canceller_compact.toml``. They were made in the working
tree at commit ``b34e763`` with ``make REVISION=compact views`` at 8
threads, r14c and r14d with the clock-gate settings of sections 4 and 5.
Paths through the SRAMs, the power and the IR drop rest on the
typical-only SRAM views and are estimates.

1 Spares and global route
=========================

The spare step placed release 1.4's 85 modules among the globally placed
cells and fixed them before detailed placement:

.. code-block:: text

   spares: modules by the region rule 41, spread over their region 33, moved for reach 11
   spares: reach 23.14 um (limit 25.0 um), farthest site outside the gap junction at (148.53, 123.80) um
   spares: cells 1275, 170 flops and 1105 gates and ties, 2040 inputs tied, 1275 fixed, 1105 marked don't-touch
   Scan stitch: 16647 flops in 64 chains of 260 to 261

The global route with the spares ended with two gcell edges one track
over the adjusted capacity, against one in attempt E, and the detailed
route with no violation.

2 Leakage recovery
==================

The two rounds of release 1.1 kept setup at SS in mode func at +11.00 and
+10.71 ps in the flow's timer, but cut leakage at SS by 27.2% only, against
the target of 30% (own check ``own-recovery``):

.. code-block:: text

   leakage (uW)           base        ECO     change
   SS SL               600.940    385.165     -35.9%
   SS total            875.268    637.512     -27.2%
   FAULT leakage at SS cut by 27.16%, under 30.0%

Release 1.5's layout leaks 562.4 uW at SS (``scripts/leakage.tcl``), so
the compact layout also leaked 13% more than the released one. The cause
is the clock gates. Repair had turned 563 of the 770 clock gates to SLVT
(release 1.0.1: 220), mostly small ICGx3 and ICGx4 in place of the larger
LVT gates that release 1.0.1 kept, and the recovery rounds leave registers
and clock gates as they are, so 3,142 SLVT cells stayed, with 385 uW.

3 Sign-off of r14b
==================

Every check but the record passed. The record check failed because the
configuration had no row in ``runs/signoff.csv`` yet:

.. code-block:: text

   error run: runs/signoff.csv has no row for spur_canceller_compact: run once with --record, and commit it
   SIGNOFF FAIL spur_canceller_compact (not signed off): 29 passed; failed: record;
     not applicable: frozen, antenna, levels, faults

The figures of the run are listed in the following table.

==========================  ==============
Figure                      Run r14b
==========================  ==============
Setup, func, SS             +15.3 ps
Setup, shift, SS            +126.7 ps
Hold, func, SS              +18.1 ps
Hold, func and shift, FF    +7.5 ps
Power of the workload, TT   113.198 mW
Leakage, TT                 1.891 mW
Cell area                   12,955.5 um2
Utilization                 64.6%
Wire length                 645,082 um
Clock slew, TT              30.6 ps
Static IR drop              1.84%
==========================  ==============

The own checks passed but for the leakage cut: scan shift through all 64
chains with no bit error (261 flops at most), SLVT share 4.29%, port
register skew 12.6 ps at SS, idle power 7.04% of full load, bank access 5
and adaptation loop 7 cycles, the timing models, the four-state reset, the
floorplan check and the spare map (85 modules, reach 23.139 um, every
module with a flop on the free-running clock).

4 SLVT clock gates barred (r14c)
================================

Run r14c bars the SLVT clock gates in the revision's settings
(``DONT_USE_CELLS``). Recovery then cut leakage at SS from 720.9 to
489.9 uW, by 31.9%, with setup at +10.68 ps in the flow's timer, and every
own check passed. Sign-off failed one goal:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail power_mw: 114.57 (at most 113.94)
   SIGNOFF FAIL spur_canceller_compact (not signed off): 28 passed; failed: goals;
     not applicable: frozen, antenna, levels, faults, record

The clock's power had risen from 7.53 to 8.91 mW. Without SLVT, repair met
the clock gates' enables with the DC gates (ICGx4DC to ICGx8DC, 548 of 770),
whose clock pin is 5.75 fF against 2.13 fF for an ICGx3 or ICGx4, and
every one of them loads the tree in every cycle. The port register skew
also rose to 25.4 ps at SS.

5 DC clock gates barred as well (r14d)
======================================

Run r14d bars the DC clock gates too, so the enables fall to ICGx1 to
ICGx5 in LVT and RVT and to logic that recovery can raise. A trial of the
same settings in a separate build folder gave 739.2 uW before recovery and
485.3 uW after it (34.3% less), and a power of 113.108 mW with 7.50 mW in
the clock (``signoff run --only power``).

Run r14d, in the working tree, gave the same layout flow figures: the
global route three edges over the adjusted capacity, two after repair, the
detailed route with no violation and 648,083 um of wire, and recovery from
739.2 to 485.3 uW at SS with setup at +10.66 ps in the flow's timer. The
spare step moved 9 modules for reach (22.84 um), and the spare flavour
step gave 49 modules an SLVT pair (block SLVT share 3.43%). Sign-off passed
every check, with the record written:

.. code-block:: text

   PASS  goals        9 of 9 items passed
   SIGNOFF PASS spur_canceller_compact: 29 passed; not applicable: frozen, antenna,
     levels, faults, record

The figures of the three runs are listed in the following table against
release 1.5 (run r13c).

==========================  ==========  ==========  ==========  ==========
Figure                      r13c (1.5)  r14b        r14c        r14d
==========================  ==========  ==========  ==========  ==========
Setup, func, SS             +13.6 ps    +15.3 ps    +12.2 ps    +10.8 ps
Setup, shift, SS            +136.4 ps   +126.7 ps   +115.8 ps   +93.7 ps
Hold, both modes, SS        +24.6 ps    +18.1 ps    +25.6 ps    +22.2 ps
Hold, both modes, FF        +9.4 ps     +7.5 ps     +8.7 ps     +8.6 ps
Power of the workload, TT   113.935 mW  113.198 mW  114.573 mW  113.108 mW
Clock power, TT             8.122 mW    7.527 mW    8.911 mW    7.499 mW
Leakage, TT                 1.878 mW    1.891 mW    1.866 mW    1.866 mW
Leakage at SS, own check    562.4 uW    637.5 uW    491.3 uW    486.7 uW
Leakage cut by recovery     --          27.2%       31.9%       34.2%
Cell area                   13,178.7    12,955.5    13,157.7    12,886.0
                            um2         um2         um2         um2
Utilization (sign-off)      51.9%       64.6%       65.2%       64.3%
Wire length                 698,900 um  645,082 um  646,379 um  648,083 um
Clock slew, TT              49.0 ps     30.6 ps     29.4 ps     31.5 ps
Static IR drop              1.37%       1.84%       1.84%       1.84%
Idle over full load         6.12%       7.04%       8.18%       7.66%
Port register skew, SS      14.4 ps     12.6 ps     25.4 ps     20.5 ps
Sign-off                    PASS        FAIL,       FAIL,       PASS
                                        record      power
==========================  ==========  ==========  ==========  ==========

Setup at SS in mode func keeps +0.8 ps over its goal of +10 ps at sign-off,
since recovery works to +10 ps in the flow's timer, which read this layout
0.1 ps under sign-off, against about 8 ps under for the released layouts.
The worst setup paths at SS in mode func (``make REVISION=compact
worst-paths``, the views' timer) run through the lanes' complex multipliers:

.. code-block:: text

   rank slack_ps  start point                                       end pin
   1       +10.7  u_canceller_core/g_lane[0].u_lane/steal_c         u_canceller_core/g_lane[0].u_lane/imag_high_d[19]/D
   2       +10.7  u_canceller_core/g_lane[5].u_lane/steal_c         u_canceller_core/g_lane[5].u_lane/imag_high_d[19]/D
   3       +10.8  u_canceller_core/g_lane[4].u_lane/update_e_a[10]  u_canceller_core/g_lane[4].u_lane/update_qi_b[22]/D

The routed layout is shown below with the supply nets hidden, and after it
the congestion map that OpenROAD's global router draws from the placement
of r14d without its clock tree, which reads no overflow.

.. image:: r14d_routed.png

.. image:: r14d_congestion.png

