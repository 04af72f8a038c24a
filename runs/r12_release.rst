.. ==========================================================================
.. r12_release.rst -- five layouts from a clean checkout, release 1.4
.. ==========================================================================

======================================================
Run r12: five layouts from a clean checkout, 1.4
======================================================

Run r12 is the release run of version 1.4. A fresh clone of commit
``54ccda7``, standing beside the locked limits, was built with
``make signoff`` from an empty ``build/`` at 8 threads, with no other run
on the machine: the six-lane base, its leakage ECO, the lane hold on the
ECO's layout, the spare cells on the lane hold's layout and the views of
the three ECOs, the sign-off of the four six-lane configurations and the
own checks on the three ECOs' layouts, then the seven-lane derivative's
synthesis, layout, views, sign-off and own checks. The release bars were
then run on all five configurations of the same build, one at a time.
Paths through the SRAMs, the power and the IR drop rest on the
typical-only SRAM views and are estimates.

1 Layouts
=========

Each layout equals the one it was meant to repeat, as the SHA-256 of each
``6_final.def`` shows in the following table.

=============================  ======================  =====================
Layout                         SHA-256 of 6_final.def  Same as
=============================  ======================  =====================
Six-lane base (1.0.1)          ``c0dcbec2...``         r08 to r11
Leakage ECO (1.1)              ``e599c352...``         r09 to r11
Lane hold (1.3)                ``2685a7f9...``         r11a and r11
Spare cells (1.4)              ``8f031dbc...``         r12a, last attempt
Seven-lane derivative          ``493c917b...``         r10b, r10 and r11
=============================  ======================  =====================

The spare stage's own timing read +5.85 ps of setup in func at SS and
+9.83 ps of hold at FF, as in run r12a, and the views of all three ECOs
equal their committed checksums.

2 Sign-off
==========

``make signoff`` ran for 132 minutes (7,925 s) and ended with exit status
0. Every configuration gave SIGNOFF PASS with the lock and the record
compared, and the own checks passed on the leakage ECO's, the lane hold's,
the spare and the derivative's layouts. The planted faults are left to the
release bars (section 3).

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_7lanes: 30 passed; not applicable: frozen, antenna, levels, faults

The spare configuration's lines in ``make signoff`` were the following:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  routing      6 of 6 items passed, 682 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The own checks gave the figures of the following table.

==============================  ============  ============  ============  ============
Figure                          ECO (1.1)     Lane hold     Spares        Seven lanes
==============================  ============  ============  ============  ============
Longest scan chain, bit errors  257, 0        273, 0        278, 0        291, 0
SLVT share                      3.76%         3.77%         3.86%         10.62%
Port register skew at SS        15.6 ps       15.5 ps       14.4 ps       17.0 ps
Idle over full load at TT       5.97%         6.09%         6.12%         7.86%
Bank access, adaptation loop    5, 7          5, 7          5, 7          5, 7
Leakage cut at SS               32.16%        --            --            --
Spare reach                     --            --            23.2 um       --
Reset run, timing models        pass, pass    pass, pass    pass, pass    pass, pass
==============================  ============  ============  ============  ============

3 Release bars
==============

``signoff run --release`` was then run on each configuration of the same
build, one at a time, in the clone beside the locked files. It runs every
check as well as the release bars, and planted the faults of each
configuration in a copy. Nothing was open, and every planted fault was
caught:

.. code-block:: text

   spur_canceller_spares (spare cells, release 1.4), 19 minutes
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 318 s
   PASS  faults       2 of 2 items passed, 24 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_spares: 32 passed; not applicable: antenna, levels

   spur_canceller_hold (lane hold, release 1.3), 18 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 338 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold: 32 passed; not applicable: antenna, levels

   spur_canceller_7lanes (seven-lane derivative), 22 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 21 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_7lanes: 31 passed; not applicable: frozen, antenna, levels

   spur_canceller (six-lane base), 18 minutes
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 15 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   spur_canceller_eco (leakage ECO, release 1.1), 20 minutes
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       24 of 24 items passed, 402 s
   PASS  faults       2 of 2 items passed, 24 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna, levels

4 Continuous integration
========================

``.ci/run`` was run in a fresh clone of commit ``ebf8e27`` with an empty
``HOME``, before this run and with no other run going. It passed 13 of 13
steps in 455 s, the new step ``spares-landing-checks`` in 10 s:

.. code-block:: text

   ==== landing-checks: pass (280 s) ====
   ==== hold-landing-checks: pass (21 s) ====
   ==== spares-landing-checks: pass (10 s) ====
   ==== early: pass (333 s) ====
   ==== 7lanes-early: pass (302 s) ====
   13 passed, 0 failed
   CI: pass

Commit ``ebf8e27`` differs from the release commit only in documents, the
run record of r12a, the tools document, a comment of the spare plan and the
sign-off configuration's comments.
