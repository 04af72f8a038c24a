.. ==========================================================================
.. r14a_compact_floorplan.rst -- first compact placements and global routes
.. ==========================================================================

======================================================
Run r14a: floorplans of the compact revision
======================================================

Run r14a is the first synthesis, placement and global routing of the
compact revision (release 1.6), with ``make REVISION=compact`` in its own
build folder at 8 threads, and the five floorplan changes that followed.
It was made in the working tree between commits ``696e2db`` and
``b34e763``; the settings of attempt E are those of ``b34e763``. The
spare modules were not yet in the flow, and their 150 um2 entered at run
r14b. Each attempt took about 90 seconds from floorplan to global route
with ``make global-route``.

1 Synthesis and outline
=======================

The twice-patched RTL copy synthesized to the netlist of release 1.5's
reference. The floorplan script read it at the fixed outline:

.. code-block:: text

   Floorplan: cells 11843.6 um2 (16477 flops at scan twin area), macros 7022.4 um2
   Floorplan: core 193.428 x 161.190 um, die 197.748 x 165.510 um, utilization 60.5%

The region limit of 66% at legalized placement had been fixed before this
placement from release 1.5's routed layout (Spur canceller floorplan,
section 13.2).

2 First placement
=================

Attempt A keeps the six-lane arrangement with the bank block 63.3% of the
free height up and a target density of 0.63. The floorplan check passed,
with the utilization at 62.1% and the region densities of the following
table.

==================  =========  =========  =========
Region              Free um2   Cells um2  Density
==================  =========  =========  =========
West lanes          6,888      3,504      50.9%
East lanes          6,883      3,504      50.9%
North band          4,166      2,468      59.3%
South band          2,416      1,389      57.5%
West pin channel    1,025      402        39.2%
Centre gap          1,025      400        39.1%
East pin channel    1,025      400        39.0%
Row gap             1,082      456        42.2%
Gap junction        118        63         53.2%
==================  =========  =========  =========

The lane columns are 47 um wide in place of 59 um, and the placer spread
lanes 2 and 5 under the bank block (1,115 of the south band's 1,389 um2) and
lanes 0 and 3 over it. The placement picture shows the cells with metal
hidden.

.. image:: r14a_placement.png

3 First global route
====================

The global route of attempt A with its clock tree ended three tracks over
the adjusted capacity, two after repair:

.. code-block:: text

   Total          3875752       1161758           29.98%             2 /  0 /  3
   [INFO GRT-9011] Tightest area (95.8, 27.4) (98.0, 29.6) um: 106% of what
                   detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks;
                   all have free tracks.

The edges lie at the foot of the bank block: the foot of the centre gap,
the pin edge of bank 6 4.3 um above its foot (capacity 7, usage 8) and the
south band below bank 7. The detailed route of A ended with no violation
and 663,752 um of wire, and ``scripts/region_routing.py`` on its routed
layout found the south band's busiest tiles using 119% of M6's usable
tracks and 85% of M4's, against 61% in the north band. The horizontal wires
there are the lane 2 and 5 cells under the block and the crossbar's wires
from the read-data pins, which sit at the foot of each bank, so in the lower
row at the edge of the 24.3 um south band. The congestion map of OpenROAD's
global router on the same placement (``scripts/congestion_picture.tcl``)
shows the hot rows above and below the bank block.

.. image:: r14a_congestion.png

4 Floorplan changes
===================

Each change of the following table was judged at the global route. A
count is of gcell edges over the adjusted capacity, by one track each, at
the first global route and after repair.

=======  ============================================  ===========  ==============================
Attempt  Floorplan                                     Overflow     Tightest area
=======  ============================================  ===========  ==============================
A        six-lane gaps, north share 0.633              3, then 2    106%, foot of the centre gap
B        A with north share 0.568, the band heights    16, then 10  107%, gap junction
         by their horizontal wire in A
C        A with centre and row gaps of 12.96 um        6, then 4    106%, pin edge of bank 3
D        A with the lower bank row turned over         2, then 1    104%, pin edge of bank 1
E        D with pin channels of 12.96 um               1, then 1    104%, gap junction
F        E with a row gap of 12.96 um                  9, then 6    108%, gap junction
=======  ============================================  ===========  ==============================

Moving the bank block north (B) gave the south band room but moved the
crowding into the row gap and the junction. Wider gaps (C) left the read-data
pins at the foot of the lower banks, and the pin edge of bank 3 overflowed
there. Turning the lower row over (D) put the
read-data pins of all eight banks beside the row gap and the crossbar and
cut the global-route wire from 836,607 to 804,364 um. The write data and
addresses of the lower banks then run down the pin channels, which E
widens by 2.16 um. A wider row gap (F) took height from the bands and made
it worse. Attempt E was kept, with one edge over the adjusted capacity by
one track in the gap junction (capacity 14, usage 15), where
the error unit's broadcast crosses the centre gap.

Attempt E routed with no violation and 633,789 um of wire. Before leakage
recovery its worst setup path at SS in mode func read +23.1 ps and its
worst hold path at FF +5.3 ps in the views' timer (``make worst-paths``),
from a crossbar output register of lane 5 into its operand power register.

5 Decision
==========

The floorplan of attempt E is the compact floorplan. The target of no
global-route overflow is not met by any of the six: each left between one
and ten gcell edges one track over the adjusted capacity, all with free
tracks of the raw capacity, and the detailed routes of A and E ended
without violation. The spare modules of run r14b add two more such edges
(section 1 of its record).
