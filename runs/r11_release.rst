.. ==========================================================================
.. r11_release.rst -- four layouts from a clean checkout, release 1.3
.. ==========================================================================

======================================================
Run r11: four layouts from a clean checkout, 1.3
======================================================

Run r11 is the release run of version 1.3. A fresh clone of commit
``c1b1fd9``, standing beside the locked limits, was built with
``make signoff`` from an empty ``build/`` at 8 threads: the six-lane base,
its leakage ECO, the lane hold on the ECO's layout and the views of both
ECOs, the sign-off of the three six-lane configurations and the own checks
on both ECOs' layouts, then the seven-lane derivative's synthesis, layout,
views, sign-off and own checks. The release bars were then run on all four
configurations of the same build. Paths through the SRAMs, the power and
the IR drop rest on the typical-only SRAM views and are estimates.

1 Layouts
=========

Each layout equals the one it was meant to repeat, as the SHA-256 of each
``6_final.def`` shows in the following table. The synthesized netlists of
the released RTL and of the patched copy equal those of the working tree
too (``427b14f3...`` and ``51399a57...``).

=============================  ======================  =====================
Layout                         SHA-256 of 6_final.def  Same as
=============================  ======================  =====================
Six-lane base (1.0.1)          ``c0dcbec2...``         r08, r09 and r10
Leakage ECO (1.1)              ``e599c352...``         r09 and r10
Lane hold (1.3)                ``2685a7f9...``         r11a, last attempt
Seven-lane derivative          ``493c917b...``         r10b and r10
=============================  ======================  =====================

The lane hold's stage proved its derived change equal to the patched
synthesis before it touched the layout, and its own timing read +6.2 ps of
setup in func at SS and +9.8 ps of hold at FF, as in run r11a.

2 Sign-off
==========

``make signoff`` ran for 90 minutes and ended with exit status 2. The three
six-lane configurations gave SIGNOFF PASS, with the lock and the record
compared, and the own checks passed on the leakage ECO's, the lane hold's
and the derivative's layouts:

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold: 31 passed; not applicable: antenna, levels, faults

The seven-lane sign-off did not end. Its first checks had passed, through
``equiv``, when the base configuration's release run was started beside it,
and the machine's memory limit stopped it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 293 s
   /bin/bash: line 4: 17489 Killed                  signoff run signoff/spur_canceller_7lanes.toml

Two whole sign-off runs side by side do not fit the machine's 47 GB. The
derivative was signed off again alone on the same build, as part of its
release run (section 3), which runs every check as well as the release
bars.

The lane hold's lines in ``make signoff`` were the following:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  frozen       7 of 7 items passed, 339 s
   PASS  routing      6 of 6 items passed, 829 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The own checks gave the figures of the following table.

==============================  ============  ============  ============
Figure                          ECO (1.1)     Lane hold     Seven lanes
==============================  ============  ============  ============
Longest scan chain, bit errors  257, 0        273, 0        291, 0
SLVT share                      3.76%         3.77%         10.62%
Port register skew at SS        15.6 ps       15.5 ps       17.0 ps
Idle over full load at TT       5.97%         6.09%         7.86%
Bank access, adaptation loop    5, 7          5, 7          5, 7
Leakage cut at SS               32.16%        --            --
Reset run, timing models        pass, pass    pass, pass    pass, pass
==============================  ============  ============  ============

3 Release bars
==============

``signoff run --release`` was then run on each configuration of the same
build, one at a time, in the clone beside the locked files. It runs every
check as well as the release bars, and planted the faults of each
configuration in a copy. Nothing was open, and every planted fault was
caught:

.. code-block:: text

   spur_canceller (six-lane base), 20 minutes
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 11 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   spur_canceller_7lanes (seven-lane derivative), 17 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 17 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_7lanes: 31 passed; not applicable: frozen, antenna, levels

   spur_canceller_eco (leakage ECO, release 1.1), 35 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 349 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna, levels

   spur_canceller_hold (lane hold, release 1.3), 17 minutes
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 300 s
   PASS  faults       2 of 2 items passed, 15 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold: 32 passed; not applicable: antenna, levels

The seven-lane release run is also the derivative's whole sign-off on the
r11 build, which ``make signoff`` had not finished (section 2), and its die
area is now held by the seven-lane locked limits. The base configuration's
release run is the one that ran beside the derivative's sign-off.

4 Continuous integration
========================

``.ci/run`` was run in a fresh clone of commit ``9fd8f37`` with an empty
``HOME``, on the machine with no other run going. It passed 12 of 12 steps
in 344 s. The bench and configuration checks, the six-lane layout chain
and the seven-lane chain run side by side on cores of their own:

.. code-block:: text

   ==== landing-checks: pass (252 s) ====
   ==== hold-landing-checks: pass (14 s) ====
   ==== early: pass (251 s) ====
   ==== 7lanes-early: pass (228 s) ====
   12 passed, 0 failed
   CI: pass
