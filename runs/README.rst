.. ==========================================================================
.. README.rst -- index of the implementation runs of the block
.. ==========================================================================

=====================
Implementation runs
=====================

Each run that decided something has a record in this folder, with its
failing paths or report lines, the diagnosis and the fix. Timing is taken
at the slow corner for setup and at the fast corner for hold. Figures that
involve the SRAMs rest on their typical-only views and are estimates.
``signoff.csv`` holds the figures that the sign-off record check compares
against.

The runs are listed in the following table. Area counts cells and macros,
without taps and fill.

====  ==============  ========  =====  ========  ========  =====  ==========  ==========  ==========
Run   Stage reached   WNS ps    TNS    Hold ps   Overflow  DRC    Area um2    Date        Commit
====  ==============  ========  =====  ========  ========  =====  ==========  ==========  ==========
r01   synthesis       -799 (1)  --     --        --        --     17,507      2026-12-22  ``32bce7e``
r02   placement       +27.3     0      -10.9     --        --     19,531      2026-12-22  ``be16498``
r03   sign-off, FAIL  +26.9     0      +7.9      0         0      20,137      2026-12-22  ``1ca768b``
r04   sign-off, PASS  +19.3     0      +8.9      0         0      20,051      2026-12-22  ``d559c52``
r05   sign-off, PASS  +19.3     0      +8.9      0         0      20,051      2026-12-23  ``af5025d``
r06   sign-off, PASS  +21.4     0      +9.0      0         0      19,975      2026-12-23  ``23a208e``
r07   sign-off, PASS  +19.2     0      +8.9      0         0      19,928      2026-12-23  ``ef4c100``
r08a  sign-off, FAIL  +29.2     0      +9.6      0         0      19,952      2026-12-23  ``c90b7b9``
r08b  sign-off, PASS  +26.1     0      +5.9      0         0      19,997      2026-12-23  ``d5fe12f``
r08   sign-off, PASS  +23.6     0      +9.6      0         0      20,026      2026-12-23  ``8760b3f``
r09a  ECO, FAIL       +8.4 (2)  --     +25.7     --        --     20,026      2026-12-23  ``e61a4a2``
r09b  ECO, FAIL       +9.6 (2)  --     +25.5     --        --     20,026      2026-12-23  ``e61a4a2``
r09   sign-off, PASS  +15.5     0      +9.5      0         0      20,026      2026-12-23  ``e4a7d3c``
r10a  placement (3)   -11.5     --     -10.9     0         --     21,418      2026-12-23  ``e6c6a4d``
r10b  sign-off, PASS  +22.9     0      +8.2      0         0      22,107      2026-12-23  ``e6c6a4d``
r10   sign-off, PASS  +22.9     0      +8.2      0         0      22,107      2026-12-23  ``89affd6`` (4)
r11a  sign-off, PASS  +14.5     0      +9.5      0         0      20,054      2026-12-24  ``99038ef`` (5)
r11   sign-off, PASS  +14.5     0      +9.5      0         0      20,054      2026-12-24  ``c1b1fd9`` (6)
r12a  sign-off, FAIL  +13.6     0      +9.4      0         0      20,201      2026-12-24  ``86e468d`` (7)
r12   sign-off, PASS  +13.6     0      +9.4      0         0      20,201      2026-12-24  ``54ccda7`` (8)
r13a  route, FAIL     --        --     --        --        --     20,201      2026-12-24  ``5e1e1ea`` (9)
r13b  sign-off, PASS  +13.6     0      +9.4      0         0      20,201      2026-12-24  ``58dacd9`` (9)
r13c  sign-off, PASS  +13.6     0      +9.4      0         0      20,201      2026-12-24  ``63c342c`` (9)
r13   sign-off, PASS  +13.6     0      +9.4      0         0      20,201      2026-12-25  ``e22f045`` (10)
r14a  route           +23.1     --     +5.3      1 (11)    0      --          2026-12-25  ``b34e763`` (12)
r14b  sign-off, FAIL  +15.3     0      +7.5      2 (11)    0      19,978      2026-12-25  ``b34e763`` (12)
r14c  sign-off, FAIL  +12.2     0      +8.7      1 (11)    0      20,180      2026-12-25  ``b34e763`` (12)
r14d  sign-off, PASS  +10.8     0      +8.6      2 (11)    0      19,908      2026-12-25  ``241e776`` (12)
r14   sign-off, PASS  +10.8     0      +8.6      2 (11)    0      19,908      2026-12-25  ``0da00a4`` (13)
r15a  sign-off, FAIL  +23.6     0      +9.6      0         0      20,026      2026-12-25  ``90b724b`` (14)
r15   sign-off, PASS  +10.8     0      +8.6      2 (11)    0      19,908      2026-12-26  ``37e5860`` (15)
====  ==============  ========  =====  ========  ========  =====  ==========  ==========  ==========

(1) The synthesis estimate, with ideal clocks and wires by fan-out. The
hold figure of r02 is before hold repair. Runs r03 and r04 were made with
the flow scripts of their record on top of the listed commit. The first
sign-off of r07 failed only the record check on the wire length, and the
run was repeated with ``--record`` on the same layout. Runs r08a and r08b
are the layouts of two intermediate RTL fixes, built in the working tree and
recorded in the r08 record, section 6. Run r09 is the leakage ECO on the
layout of r08, and its figures are those of the ECO's layout. Hold is at
FF, the worse of FF and SS, in both modes.

(2) The ECO's own timer at SS in mode func, against its margin of 10 ps,
with hold at SS. Runs r09a and r09b are two earlier versions of the ECO's
round script, run in the working tree on the layout of r08 and recorded in
the r09 record, section 1. Each failed its round and decided a check of
the final script.

(3) Runs r10a and r10b are the seven-lane derivative. The setup figure of
r10a  is the worst-path excerpt at placement with ideal clocks (the
placement's own report reads +58.5 ps), its hold figure is before repair,
and its overflow that of the global route. Run r10b was first judged group
by group and then signed off whole on the same layout, once the
seven-lane cases had landed.

(4) Run r10 rebuilt all three layouts from a clean checkout. The row gives
the derivative's figures; the six-lane base and ECO repeat r08 and r09.

(5) Run r11a is the lane hold ECO on the layout of r09, made in sixteen
attempts of ``make hold`` whose figures in the flow's own timer are given
in its record. The row gives the sign-off figures of the last attempt.

(6) Run r11 rebuilt all four layouts from a clean checkout. The row gives
the lane hold's figures; the other layouts repeat r09 and r10.

(7) Run r12a is the spare-cell ECO on the layout of r11, made in four
attempts of ``make spares`` in the working tree. The row gives the sign-off
of the last attempt, which failed only the clock slew goal as it then
stood (49.027 against 49.025 ps), since set to release 1.3's 49.0 ps to
its 0.1 ps.

(8) Run r12 rebuilt all five layouts from a clean checkout. The row gives
the spare layout's figures; the other layouts repeat r09, r10 and r11.
(9) Runs r13a to r13c are the hold edit in metal on the layout of r12,
made in the working tree. The routing session of r13a stopped at two
spare inputs that it could not reach. The layout of r13b was signed off
under a copy of the fix's configuration without views and failed only the
record check, for which the copy had no row, but it broke the 5 um stub
bound and was not taken. r13c was signed off with ``--record``, so its
record check was not compared.

(10) Run r13 rebuilt all six layouts from a clean checkout. The row gives
the hold edit's figures, as in r13c; the other layouts repeat r09 to r12.

(11) Gcell edges over the adjusted capacity after repair at the compact
revision's global route, each by one track and within the raw track
supply. The detailed routes ended with no violation. The compact rows give
the figures of the compact revision, a die of 32,729 um2; r14a gives the
kept floorplan (attempt E) before leakage recovery, timed in the views'
timer.

(12) Runs r14a to r14d were made in the working tree on top of the listed
commit. Run r14c had the SLVT clock gates barred in its settings, and r14d
the settings of the listed commit, which bars the DC clock gates too.

(13) Run r14 rebuilt all seven layouts from a clean checkout. The row gives
the compact revision's figures, as in r14d; the other layouts repeat r09 to
r13.

(14) Run r15a is the first sign-off with ``scan_en`` free in mode shift,
on the base layout of r08, stopped after the base configuration failed
its crossings and record checks.

(15) Run r15 signed all seven layouts off again under the constraints of
the listed commit. The row gives the compact revision's figures, which
repeat r14d; every layout's figures repeat its earlier run.

The records are the following:

- ``r01_trial_synthesis.rst``, first full-size synthesis and the lane count
- ``r02_first_placement.rst``, first placement on the floorplan
- ``r03_first_routed.rst``, clock tree, routing and the first sign-off
- ``r04_sram_clock_buffers.rst``, SRAM clock buffers and the passing sign-off
- ``r05_release_rebuild.rst``, whole rebuild and sign-off from a clean checkout, with the own checks
- ``r06_scan_order.rst``, scan chains ordered by clock leaf after the tree
- ``r07_release.rst``, chains formed along the clock tree, spread pins, and release 1.0
- ``r08_release.rst``, load and readback fixes, models for both modes, and release 1.0.1
- ``r09_eco.rst``, leakage ECO by Vt swap on the layout of r08, and release 1.1
- ``r10a_seven_lane_placement.rst``, first seven-lane synthesis, outline, placement and global route
- ``r10b_seven_lane_routed.rst``, first routed seven-lane layout and its sign-off
- ``r10_release.rst``, both designs from a clean checkout, and release 1.2
- ``r11a_lane_hold_eco.rst``, lane hold ECO on the layout of release 1.1
- ``r11_release.rst``, four layouts from a clean checkout, and release 1.3
- ``r12a_spare_cells.rst``, spare cells on the layout of release 1.3
- ``r12_release.rst``, five layouts from a clean checkout, and release 1.4
- ``r13a_hold_edit.rst``, the hold edit in metal on the spare layout (runs r13a to r13c)
- ``r13_release.rst``, six layouts from a clean checkout, and release 1.5
- ``r14a_compact_floorplan.rst``, compact revision's first placement, global routes and floorplan changes
- ``r14b_compact_routed.rst``, compact layouts with spares and leakage recovery (runs r14b to r14d)
- ``r14_release.rst``, seven layouts from a clean checkout, and release 1.6
- ``r15_release.rst``, mode shift with every register clocked, seven layouts signed off again (runs r15a and r15)
