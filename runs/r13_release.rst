.. ==========================================================================
.. r13_release.rst -- six layouts from a clean checkout, release 1.5
.. ==========================================================================

======================================================
Run r13: six layouts from a clean checkout, 1.5
======================================================

Run r13 is the release run of version 1.5. A fresh clone of commit
``e22f045``, standing beside the locked limits, was built with
``make signoff`` from an empty ``build/`` at 8 threads, with no other run
on the machine: the six-lane base, its leakage ECO, the lane hold on the
ECO's layout, the spare cells on the lane hold's layout, the hold edit in
metal on the spare layout and the views of the four ECOs, the sign-off of
the five six-lane configurations and the own checks on the four ECOs'
layouts, then the seven-lane derivative's synthesis, layout, views,
sign-off and own checks. The release bars were then run on all six
configurations of the same build, one at a time. Paths through the SRAMs,
the power and the IR drop rest on the typical-only SRAM views and are
estimates.

1 Layouts
=========

Each layout equals the one it was meant to repeat, as the SHA-256 of each
``6_final.def`` shows in the following table.

=============================  ======================  =====================
Layout                         SHA-256 of 6_final.def  Same as
=============================  ======================  =====================
Six-lane base (1.0.1)          ``c0dcbec2...``         r08 to r12
Leakage ECO (1.1)              ``e599c352...``         r09 to r12
Lane hold (1.3)                ``2685a7f9...``         r11a, r11 and r12
Spare cells (1.4)              ``8f031dbc...``         r12a and r12
Hold edit (1.5)                ``75008738...``         r13c
Seven-lane derivative          ``493c917b...``         r10b and r10 to r12
=============================  ======================  =====================

The five six-lane layouts were built within the first 25 minutes of the
run. The views of the four ECOs and the derivative equal their committed
checksums (``views/SHA256SUMS`` and the ``SHA256SUMS`` of ``views/hold``,
``views/spares``, ``views/hold_edit`` and ``views/7lanes``).

2 Sign-off
==========

``make signoff`` ran for 151 minutes (9,032 s) and ended with exit status
0. Every configuration gave SIGNOFF PASS with the lock and the record
compared, and the own checks passed on the leakage ECO's, the lane hold's,
the spare, the hold edit's and the derivative's layouts. The planted
faults are left to the release bars (section 3).

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold_edit: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_7lanes: 30 passed; not applicable: frozen, antenna, levels, faults

The hold edit's record check, which run r13c wrote with ``--record`` and
so did not compare, was compared here and passed 18 of 18 items. The hold
edit configuration's lines in ``make signoff`` were the following:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 321 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  rtl          7 of 7 items passed, 1107 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Its goals read as in run r13c: setup in func at SS +13.625 ps (at least
+10), hold +24.607 ps at SS and +9.355 ps at FF in both modes, no cell
added, removed, moved or resized, 68 nets rerouted (at most 68), a clock
slew of 49.027 ps (at most 49.027), 113.94 mW and 13,179 um2 of cells. The
frozen check found no change on ports, pins, pin order, outline, base
layers, clock tree or any of the layers V4 to M9.

The own checks gave the figures of the following table.

==============================  ==========  ==========  ==========  ===========  ===========
Figure                          ECO (1.1)   Lane hold   Spares      Hold edit    Seven lanes
==============================  ==========  ==========  ==========  ===========  ===========
Longest scan chain, bit errors  257, 0      273, 0      278, 0      278, 0       291, 0
SLVT share                      3.76%       3.77%       3.86%       3.86%        10.62%
Port register skew at SS        15.6 ps     15.5 ps     14.4 ps     14.4 ps      17.0 ps
Idle over full load at TT       5.97%       6.09%       6.12%       6.12%        7.86%
Bank access, adaptation loop    5, 7        5, 7        5, 7        5, 7         5, 7
Leakage cut at SS               32.16%      --          --          --           --
Spare reach, used spares        --          --          23.2 um     23.2 um, 34  --
Reset run, timing models        pass, pass  pass, pass  pass, pass  pass, pass   pass, pass
==============================  ==========  ==========  ==========  ===========  ===========

3 Release bars
==============

``signoff run --release`` was then run on each configuration of the same
build, one at a time, in the clone beside the locked files, the hold edit
first. It runs every check as well as the release bars, and planted the
faults of each configuration in a copy. Nothing was open, and every
planted fault was caught. The lines of the lock, the rebuilt views, the
frozen check, the faults and the record, and the verdicts, were the
following:

.. code-block:: text

   spur_canceller_hold_edit (hold edit, release 1.5), 19 minutes
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 330 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold_edit: 32 passed; not applicable: antenna, levels

   spur_canceller_spares (spare cells, release 1.4), 20 minutes
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 285 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_spares: 32 passed; not applicable: antenna, levels

   spur_canceller_hold (lane hold, release 1.3), 18 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 263 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold: 32 passed; not applicable: antenna, levels

   spur_canceller_eco (leakage ECO, release 1.1), 15 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       24 of 24 items passed, 296 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_eco: 32 passed; not applicable: antenna, levels

   spur_canceller_7lanes (seven-lane derivative), 16 minutes
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller_7lanes: 31 passed; not applicable: frozen, antenna, levels

   spur_canceller (six-lane base), 15 minutes
   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hold edit's two planted faults, the clock-to-output arc of
``rx_tready`` in the SS func model and that of ``scan_out[0]`` in the SS
shift model each made 10% slower, were each reported by the timing model
check (``FAULT rx output`` and ``FAULT scan_out output``). Each release run
copied the project without its 238 built files of over 1 MB, as the
sign-off command notes for a project of over 3 GB.

4 Continuous integration
========================

``.ci/run`` was run in a fresh clone of the release commit ``e22f045``
with an empty ``HOME``, after the release bars and with no other run
going. It passed 14 of 14 steps; the steps ended after 343 s and the whole
script took 344 s:

.. code-block:: text

   ==== check-cases: pass (4 s) ====
   ==== landing-checks: pass (249 s) ====
   ==== 7lanes-landing-checks: pass (20 s) ====
   ==== hold-landing-checks: pass (14 s) ====
   ==== spares-landing-checks: pass (6 s) ====
   ==== hold-edit-landing-checks: pass (14 s) ====
   ==== placed: pass (59 s) ====
   ==== equivalence: pass (32 s) ====
   ==== early: pass (246 s) ====
   ==== own-floorplan: pass (5 s) ====
   ==== 7lanes-placed: pass (63 s) ====
   ==== 7lanes-equivalence: pass (34 s) ====
   ==== 7lanes-early: pass (228 s) ====
   ==== 7lanes-own-floorplan: pass (6 s) ====
   14 passed, 0 failed
   CI: pass

The commits after ``e22f045`` add the records of this run and give
``scripts/worst_paths.tcl`` the optional ``THROUGH_NETS``, which lists
paths through named nets; without it, the script's table on the r13 build
equals the own check's of this run line for line. No input of a layout,
view or sign-off configuration changed.

5 What stays open
=================

The release leaves open what the README lists: for the hold edit, the
drawn stub of ``u_ref_ingress/hold_eco_net39`` (5.2 um against the bound of
about 5 um, with no check on drawn metal), the five old next-state nets
that keep their M5 wire as a dead end, and the taps' added delays, which
are the mapping's estimates before routing; the surviving mutants 11, 17
and 108 of the sign-off command's draw; the written mutants of the hold
edit, which run in a two-state build; and the estimates that rest on the
typical-only SRAM views.
