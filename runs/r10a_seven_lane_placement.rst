.. ==========================================================================
.. r10a_seven_lane_placement.rst -- first seven-lane synthesis and placement
.. ==========================================================================

=====================================================
Run r10a: first seven-lane synthesis and placement
=====================================================

The seven-lane derivative was synthesized, floorplanned, placed and taken
through the clock tree and global routing with ``make LANES=7`` in its own
build folder (``build/7lanes``), at 8 threads, at commit ``e6c6a4d``. The
synthesis and the first floorplan, which derived the outline, ran at
``bb96506``, before the core size was fixed. Its RTL, constraints and scripts are those of the six-lane
block, and the lane count comes from the design description's define. The
run decided the outline, and whether lane 3 stays in the west column.

1 Synthesis and outline
=======================

Synthesis gave 75,828 cells (12.8% SLVT) against about 73,800 planned and
the ceiling of 115,000. The floorplan script, with no fixed core size,
derived the outline by the six-lane rule:

.. code-block:: text

   Floorplan: cells 13561.8 um2 (18598 flops at scan twin area), macros 7256.5 um2
   Floorplan: core 228.150 x 190.080 um, die 232.470 x 194.400 um, utilization 48.0%

The core size was then fixed in the derivative's flow settings, and the die
of 45,192.2 um2 is held by a goal of the sign-off configuration.

2 Placement
===========

The banks stand at the centre with a centre gap and a row gap of 12.96 um.
Lanes 0 to 3 lie west and 4 to 6 east. The four west coefficient macros
keep 14.06 um (lane 3, south edge) and 14.10 um (lane 0, north edge) from
the core edges, and the inner two are spaced evenly between. The placement
picture below (cells only) shows the banks at the centre, the crossbar
strips beside them and the macros at the east and west edges.

.. image:: r10a_placement.png

The floorplan and scan check read the following density per region from
the placed DEF. The west column, with a third more logic than the east one,
stays at 40.3%, well under the region limit of 60%.

==================  ==========  ==========  ========
Region              Free um2    Cells um2   Density
==================  ==========  ==========  ========
West lanes          11,104      4,473       40.3%
East lanes          11,343      4,113       36.3%
North band          5,653       2,616       46.3%
South band          3,783       1,495       39.5%
West pin channel    1,048       338         32.2%
Centre gap          1,258       456         36.3%
East pin channel    1,048       378         36.1%
Row gap             1,324       518         39.1%
==================  ==========  ==========  ========

Utilization after placement is 49.4% of the core. The 18,598 flops form 64
chains of 290 to 291 flops. The worst setup paths at placement (SS, mode
func, ideal clocks, placement estimate, from ``make worst-paths`` on the
placed DEF) run from a crossbar output register into the operand power
register of lanes 4 and 5:

.. code-block:: text

   rank slack_ps  start point                                           end pin
   1       -11.5  u_canceller_core/u_crossbar/lane_data[344]$_DFFE_PP_  u_canceller_core/g_lane[5].u_lane/power[18]$_DFF_P_/D
   2        -8.3  u_canceller_core/u_crossbar/lane_data[300]$_DFFE_PP_  u_canceller_core/g_lane[4].u_lane/power[16]$_DFF_P_/D

The placement's own timing report reads +58.5 ps of setup, and repair after
the clock tree reached +18.4 ps, so no RTL or floorplan change was needed
for these paths. The bank access stages and the adaptation loop were not
among the worst paths.

3 Global route
==============

The global route of the placement with the clock tree (the flow's layer
adjustments of 0.35 on M2, 0.30 on M3 and 0.20 above) ended with no
overflow on any layer:

.. code-block:: text

   Total          5605060       1341880           23.94%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (103.7, 71.8) (106.0, 74.1) um: 103% of what detailed
                   routing can fill; 0.1% of the die is above 100%.

The tightest spot lies over the north-east corner of bank 3, beside the
junction of the centre gap and the row gap. The six-lane layout of run r08
has its tightest spot at 104% over the north-west corner of bank 6, on the
other side of the same junction. The
detailed route that followed (run r10b) ended with no violation, so the
wider gaps serve the seventh crossbar output.

The congestion picture was drawn from the same placement by OpenROAD's
global router with the flow's layer settings
(``scripts/congestion_picture.tcl``), which also read no overflow. It shows
the usage of each routing cell against its adjusted capacity, and the bank
macros appear full because their area is blocked on M1 to M4.

.. image:: r10a_congestion.png

4 Decisions
===========

The west column passed its density limit and the bank access and loop
paths met timing at placement, so lane 3 stays in the west column and the
bank block keeps the height that the six-lane rule gives it. The outline is
fixed at core 228.150 x 190.080 um and die 232.470 x 194.400 um.
