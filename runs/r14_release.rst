.. ==========================================================================
.. r14_release.rst -- seven layouts from a clean checkout, release 1.6
.. ==========================================================================

======================================================
Run r14: seven layouts from a clean checkout, 1.6
======================================================

Run r14 is the release run of version 1.6. A fresh clone of commit
``0da00a4``, standing beside the locked limits, was built with
``make signoff`` from an empty ``build/`` at 8 threads, with no other run
on the machine: the six-lane base, its leakage ECO, the lane hold, the
spare cells and the hold edit with the views of the four ECOs, the
sign-off of the five six-lane configurations and the own checks on the
four ECOs' layouts, then the seven-lane derivative and last the compact
revision, each with its synthesis, layout, views, sign-off and own checks.
Paths through the SRAMs, the power and the IR drop rest on the
typical-only SRAM views and are estimates.

1 Layouts
=========

Each layout equals the one it was meant to repeat, as the SHA-256 of each
``6_final.def`` shows in the following table.

=============================  ======================  =====================
Layout                         SHA-256 of 6_final.def  Same as
=============================  ======================  =====================
Six-lane base (1.0.1)          ``c0dcbec2...``         r08 to r13
Leakage ECO (1.1)              ``e599c352...``         r09 to r13
Lane hold (1.3)                ``2685a7f9...``         r11a, r11 to r13
Spare cells (1.4)              ``8f031dbc...``         r12a, r12 and r13
Hold edit (1.5)                ``75008738...``         r13c and r13
Seven-lane derivative          ``493c917b...``         r10b, r10 to r13
Compact revision (1.6)         ``81495448...``         r14d
=============================  ======================  =====================

The views of the four ECOs, the derivative and the compact revision equal
their committed checksums (``views/SHA256SUMS`` and the ``SHA256SUMS`` of
``views/hold``, ``views/spares``, ``views/hold_edit``, ``views/7lanes``
and ``views/compact``). The change of ``flow/macros.tcl`` and
``flow/config.mk`` for the compact settings left the six-lane and
seven-lane layouts as they were.

2 Sign-off
==========

``make signoff`` ran for 183 minutes (10,966 s) and ended with exit
status 0. The verdicts were the following:

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold_edit: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_7lanes: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spur_canceller_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The compact revision's record check, which run r14d wrote with
``--record`` and so did not compare, was compared here and passed 18 of 18
items, and its goals passed 9 of 9 with the figures of run r14d: setup in
func at SS +10.8 ps, hold +22.2 ps at SS and +8.6 ps at FF, 113.11 mW
against the limit of 113.935 mW, and a die of 32,729.3 um2. The planted
faults are left to the release bars (section 4).

The own checks gave the figures of the following table.

==============================  ==========  ==========  ==========  ===========  ===========  ===========
Figure                          ECO (1.1)   Lane hold   Spares      Hold edit    Seven lanes  Compact
==============================  ==========  ==========  ==========  ===========  ===========  ===========
Longest scan chain, bit errors  257, 0      273, 0      278, 0      278, 0       291, 0       261, 0
SLVT share                      3.76%       3.77%       3.86%       3.86%        10.62%       3.28%
Port register skew at SS        15.6 ps     15.5 ps     14.4 ps     14.4 ps      17.0 ps      20.5 ps
Idle over full load at TT       5.97%       6.09%       6.12%       6.12%        7.86%        7.66%
Bank access, adaptation loop    5, 7        5, 7        5, 7        5, 7         5, 7         5, 7
Leakage cut at SS               32.16%      --          --          --           --           34.17%
Spare reach, used spares        --          --          23.2 um     23.2 um, 34  --           22.8 um
Reset run, timing models        pass, pass  pass, pass  pass, pass  pass, pass   pass, pass   pass, pass
==============================  ==========  ==========  ==========  ===========  ===========  ===========

3 Continuous integration
========================

``.ci/run`` was run in a fresh clone of the release commit ``0da00a4``
with an empty ``HOME``, before this run and with no other run going. It
passed 19 of 19 steps in four lines; the steps ended after 478 s and the
whole script took 480 s (README, section 8).

4 Release bars
==============

``signoff run --release`` was then run on the configurations of the same
build, one at a time, in the clone beside the locked files, the compact
revision first. It runs every check as well as the release bars, and
planted the faults of each configuration in a copy. The lines of the lock,
the rebuilt views, the faults and the record, and the verdicts, were the
following:

.. code-block:: text

   spur_canceller_compact (compact revision, release 1.6), 17 minutes
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 17 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_compact: 31 passed; not applicable: frozen, antenna, levels

Both planted faults of the compact revision, the clock-to-output arc of
``rx_tready`` in the SS func model and that of ``scan_out[0]`` in the SS
shift model each made 10% slower, were caught by the timing model check.
The release run copied the project without its 325 built files of over
1 MB, as the sign-off command notes for a project of over 3 GB.

The release bars of the following configurations passed next, in this
order:

.. code-block:: text

   spur_canceller_hold_edit (hold edit, release 1.5), 17 minutes
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 313 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold_edit: 32 passed; not applicable: antenna, levels

   spur_canceller_spares (spare cells, release 1.4), 18 minutes
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 312 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_spares: 32 passed; not applicable: antenna, levels

   spur_canceller_hold (lane hold, release 1.3), 17 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 271 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold: 32 passed; not applicable: antenna, levels

   spur_canceller_eco (leakage ECO, release 1.1), 18 minutes
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       24 of 24 items passed, 322 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna, levels

Every planted fault of these configurations was caught, and nothing was
open.

The release bars of the seven-lane derivative and the six-lane base, whose
layouts are bit for bit those that passed them in run r13, had not been run
on this build when this record was written.

The release leaves open what the README lists: for the compact revision,
the global route's two gcell edges one track over the adjusted capacity
(the target of no overflow is not met), setup of +10.8 ps against the goal
of +10 ps, the later clock and slower outputs of its timing models, and a
trial fix that needs connections of up to 69.7 um; the items that releases
1.1 to 1.5 left open; and the estimates that rest on the typical-only SRAM
views.
