.. ==========================================================================
.. r02_first_placement.rst -- first placement on the designed floorplan
.. ==========================================================================

===============================================
Run r02: first placement on the floorplan
===============================================

The netlist of run r01 was floorplanned, scan-swapped, placed and stitched
(``make place`` and ``make placed`` at commit ``be16498``), with the slow
corner, 5% OCV derates, 30 ps of setup uncertainty and ideal clocks.

The following table gives the figures of the placed design.

================================  ==============================
Figure                            Value
================================  ==============================
Core                              217.026 x 180.900 um
Die                               221.346 x 185.220 um
Utilization at floorplan          48.0% (cells and macros)
Utilization after placement       49.8%
Setup WNS at SS                   +27.3 ps
Setup TNS at SS                   0
Hold WNS before repair            -10.9 ps
Scan chains                       64, of 256 to 257 flops
Constraint and supply faults      none
================================  ==============================

The worst setup paths run inside lanes 3 and 5, from the update
pipeline's operand register through the 8 x 16 update product into the
delta register (27 to 49 ps of slack). A trial placement before this run,
with the scan chains unstitched and no repair, had shown the restart
signal from the reference ingress to the receive buffer's ready register
missing by 153 ps across the die and the operand power path in lane 5 by
56 ps. The placement's own repair closed both, so no RTL change was made
for them. They stay the first candidates for a pipeline stage if the
clock tree eats the margin.

A first try of ``make placed`` failed its own supply check on the 128
scan port buffers, which the stitch created after the power connection.
The stitch now connects their supplies.

The placement picture shows the banks in two rows at the centre, the
coefficient macros flush with the east and west edges, and the logic
spread around them with the densest areas in the lane columns. Density
per region stays under 45% except the lane columns, and global routing
of an earlier placement of the same floorplan had no overflow.

The picture ``r02_placement.png`` was drawn from ``placed.def`` by
``scripts/layout_picture.tcl`` at 0.25 um a pixel with the metal hidden,
and reduced to 560 pixels wide with ImageMagick.

.. image:: r02_placement.png
