.. ==========================================================================
.. floorplan.rst -- outline, macros, pins, power grid and scan of the block
.. ==========================================================================

=======================================
Spur canceller floorplan
=======================================

1 Floorplan
===========

The floorplan follows the data flow of the block. The eight delay-line banks
stand in two rows of four at the centre, with the crossbar between the two
bank pairs. The lanes take two columns, lanes 0 to 2 on the west and lanes 3
to 5 on the east, each with its coefficient macro at the core edge. The
reference ingress, basis generator and tap sequencer lie north of the banks,
and the error and step unit lies south of them, between the receive
alignment buffer on the west and the output buffer on the east. Each stream
enters at the edge nearest its unit.

::

                     north: ref_*   clk  rst_n   ref_*
    +----------------------------------------------------------------+
    |       ref ingress      basis generator      sequencer          |
    |C0>            +--------------------------------+            <C3|
    |    lane 0     | B0 >| |< B1  xbar  B4 >| |< B5 |   lane 3      |
    |C1>            |       row gap: crossbar        |            <C4|
    |    lane 1     | B2 >| |< B3  xbar  B6 >| |< B7 |   lane 4      |
    |               +--------------------------------+               |
    |C2> lane 2       error and step unit                lane 5   <C5|
    |    rx align                                     clean egress   |
    +----------------------------------------------------------------+
     west: rx_* (lower third)   south: scan_*   east: clean_* (lower third)

In the sketch, Bn is bank n and Cn the coefficient macro of lane n. An arrow
points from a macro towards the edge that holds its signal pins.

The scripts that build the floorplan find every object by query, so the
figures below follow from the netlist and the settings in the scripts. The
outline and the macro positions are those of the routed design of run r04.

2 Outline
=========

The core is a rectangle 1.2 times as wide as tall, sized for 48% utilization
of cells and macros. Flops are counted at the area of their scan twin,
because the scan flops replace them after the floorplan. The core is rounded
to the site width (0.054 um) and the row height (0.27 um), and a margin of
2.16 um (eight rows) separates it from the die edge. The derivation is given
in the following table.

=====================================  ================
Item                                   Value
=====================================  ================
Standard cells, flops as scan flops    11,825.4 um2
Flops                                  16,441
Macros (8 x 702.24 + 6 x 234.08)       7,022.4 um2
Core area at 48%                       39,266 um2
Core                                   217.080 x 180.900 um
Die                                    221.400 x 185.220 um
Utilization at the floorplan           48.0%
=====================================  ================

The core is 17 um wider and 14 um taller than the plan's estimate of 200 by
167 um, because the netlist holds 11,800 um2 of cells against the 8,600 um2
estimated. The RTL is frozen, and the outline of the table is fixed with it
(Spur canceller block specification, section 12).

3 Macros
========

3.1 Delay-line banks
--------------------

Each ``fakeram_256x64`` is 16.72 by 42.0 um and has every signal pin on its
left edge (M4). The banks left of a pin channel are mirrored (MY), so that
the pins of four banks face each vertical channel. The channel holds the
address and read-data registers of those four banks, which keeps the SRAM
read and the stages around it within one cycle each, as the five-cycle bank
access requires (Spur canceller block specification, section 5). The
crossbar lies in the centre gap and the row gap, equally far from all eight
banks. The bank block is centred across the core, and 60% of the height left
over from it lies north, where the ingress, basis generator and sequencer
are placed.
The crossbar output registers of lanes 0 to 2 are held in a strip 10.8 um
wide along the west side of the bank block, and those of lanes 3 to 5 in one
along its east side. A register belongs to the lane that its output reaches.
The strips are inclusive placement regions, so other cells may share them.
Left to itself, the placer put these registers inside the bank block,
around the pin channels and the centre gap.

The bank positions (lower left corner, um) are listed in the following
table.

======  ======  ========  ========  ===========
Bank    Orient  x         y         Pins face
======  ======  ========  ========  ===========
0       MY      61.074    89.664    east
1       R0      88.594    89.664    west
4       MY      116.114   89.664    east
5       R0      143.634   89.664    west
2       MY      61.074    36.720    east
3       R0      88.594    36.720    west
6       MY      116.114   36.720    east
7       R0      143.634   36.720    west
======  ======  ========  ========  ===========

3.2 Coefficient macros
----------------------

Each ``fakeregfile_64x64`` is 8.36 by 28.0 um with its pins on the left edge.
A coefficient macro stands flush with the core edge at the outer side of its
lane, turned so that its pins face the lane logic, and centred in its lane's
third of the core height. The positions are listed in the following table.

======  ======  ========  ========  ===========
Lane    Orient  x         y         Pins face
======  ======  ========  ========  ===========
0       MY      2.160     138.816   east
1       MY      2.160     78.576    east
2       MY      2.160     18.384    east
3       R0      210.880   138.816   west
4       R0      210.880   78.576    west
5       R0      210.880   18.384    west
======  ======  ========  ========  ===========

3.3 Halos and edges
-------------------

Every macro has a halo of 2.0 um on each side, equal to the distance at which
the rows are cut around it. A macro must stand flush with the core edge or
at least 14 um from it, because the tap step leaves rows shorter than that
beside a macro without a tap. The coefficient macros are flush with the
core edge, and the bank block stands 58.9 um clear of the west and east
edges. Every macro is placed with its pins on the routing tracks and is
then locked.

4 Channels and regions
======================

The gaps of the bank block are listed in the following table.

==================  =========  ==============================================
Gap                 Width      Holds
==================  =========  ==============================================
Pin channel (x2)    10.8 um    address and read-data registers of four banks
Centre gap          10.8 um    crossbar
Row gap             10.944 um  crossbar, and wires between the bank rows
==================  =========  ==============================================

A 10.8 um gap leaves 6.75 um of rows between the halos. Its rows are shorter
than 14 um, so they are checked for taps (section 7). The four banks of one
pin channel have about 330 flops of address and read-data registers, about
120 um2 as scan flops, which is an eighth of the channel. The rest is left
for the hold buffers that the SRAM inputs need and for the wires to some
550 pins.

The lane columns are 58.9 um wide from the core edge to the bank block, or
46.5 um beside the coefficient macros and their halos. The north band is
51.4 um high and the south band 34.6 um.

Placement density is judged per region, from the cells that lie in each
region over its area less macros and halos. No region may exceed 60% at the
legalized placement, which is the density that the global placement aims
for. The densities after placement of the first full netlist are listed in
the following table.

==================  =========  =========  =========
Region              Free um2   Cells um2  Density
==================  =========  =========  =========
West lanes          9,946      3,922      39.4%
East lanes          9,950      3,560      35.8%
North band          5,103      2,289      44.9%
South band          3,431      1,465      42.7%
West pin channel    1,025      306        29.8%
Centre gap          1,025      311        30.3%
East pin channel    1,025      364        35.5%
Row gap             1,087      357        32.9%
==================  =========  =========  =========

No density limit is set inside the pin channels. A partial placement
blockage there held the channels at 8 to 15% whether its limit was 10% or
40%, and moved half of the bank registers out of them, so it was dropped.
Global routing of the placement without it found no overflow. Its fullest
spot, where the centre gap meets the row gap, reached the capacity of the
detailed router there.

5 Pins
======

Pins stand on the die edge, on M4 on the west and east edges and on M5 on the
north and south edges. They are spread evenly over their span, in the order
of their bit index, and stay 3 um clear of any macro that stands at the same
edge. The sides are listed in the following table.

============================  =====  =============================================
Ports                         Edge   Span
============================  =====  =============================================
``rx_*`` (66)                 west   lower third of the core, beside the lane 2
                                     macro left free (2.16 to 15.38 um and
                                     49.38 to 62.46 um)
``clean_*`` (68)              east   as ``rx_*``
``ref_*`` (36)                north  middle half of the core width, split by the
                                     clock and reset
``clk``, ``rst_n``            north  within 2 um of the centre
``scan_in``, ``scan_out``,    south  full core width, ``scan_in[i]`` beside
``scan_en`` (97)                     ``scan_out[i]`` in ascending order,
                                     ``scan_en`` in the middle
============================  =====  =============================================

6 Power grid
============

6.1 Layers
----------

The grid runs from rails on M1 and M2 up to a mesh on M8 and M9. The M9
straps are the block's ``VDD`` and ``VSS`` pins, so the top joins the block
along every M9 strap. The layers are listed in the following table.

=====  ==========  =========  ========  ==========================================
Layer  Direction   Width um   Pitch um  Use
=====  ==========  =========  ========  ==========================================
M1     horizontal  0.018      0.54      rails along the rows
M2     horizontal  0.018      0.54      rails along the rows
M5     vertical    0.12       5.4       straps over the rows
M6     horizontal  0.288      5.4       straps
M7     vertical    0.544      10.8      straps, 10% of the M7 tracks
M8     horizontal  1.6        10.8      mesh
M9     vertical    1.6        10.8      mesh and supply pins
=====  ==========  =========  ========  ==========================================

The pitch is that of one net; ``VDD`` and ``VSS`` straps alternate at half
of it. The macros' supply pins are M4 stripes across their width. A macro
grid over each macro adds M5 straps at a pitch of 1.08 um, which join the M4
stripes to the core grid's M6 straps. Its halo is half of the macro halo, so
the core straps still reach the last rail beside a macro.

The vias between M6 and M7 are laid at a cut pitch of 0.078 um and those
between M8 and M9 at 0.114 um. The default via arrays there break the cut
spacing rules of V6 and V8. The platform gives M8 and M9
no resistance, so a drop analysis in the flow needs ``set_layer_rc`` with the
extraction rules' 8.4e-3 and 8.9e-3 kohm per um first.

6.2 IR drop budget
------------------

The limit is 3% of the 0.7 V supply on each rail, 21 mV, split between the
block and the top. The block's power is taken as its cells' power plus each
macro's Liberty power at full rate and the specification's allowance, as
listed in the following table.

=====================================  =========
Load                                   Power
=====================================  =========
Cells (placement, default activity)    37 mW
8 banks x (2.8 + 3.0 mW)               46.4 mW
6 coefficient macros x (5.4 + 2.0 mW)  44.4 mW
Total                                  128 mW
=====================================  =========

The cells draw about 1.35 uA per um2 at 0.7 V. A strap of one level collects
the current of its share of the core and is fed by the level above at both
ends of a span, so its drop is the current per um times the resistance per
um times the span squared over eight. The drop per level over the standard
cells is listed in the following table.

=========  ===========  =========  ===============  ========
Level      Resistance   Span       Current per um   Drop
=========  ===========  =========  ===============  ========
M1 + M2    27.9 ohm/um  5.4 um     0.73 uA          0.07 mV
M5         3.9 ohm/um   5.4 um     7.3 uA           0.10 mV
M6         1.3 ohm/um   10.8 um    7.3 uA           0.14 mV
M7         0.74 ohm/um  10.8 um    14.6 uA          0.16 mV
M8         0.21 ohm/um  10.8 um    14.6 uA          0.05 mV
=========  ===========  =========  ===============  ========

Over the cells the grid drops well under 1 mV, so the budget is spent at the
macros. A coefficient macro draws 10.6 mA from an area of 8.4 by 28 um, and
its drop is set by the number of straps that reach it. The grid analysis of
the placed design (estimate, typical-only SRAM views) is listed in the
following table.

===================================================  =========  =========
Grid                                                 VDD        VSS
===================================================  =========  =========
M8 and M9 at 21.6 um, macro straps at 2.16 um        2.50%      3.45%
M8 and M9 at 10.8 um, macro straps at 1.08 um        1.58%      1.66%
===================================================  =========  =========

The worst drop lies at the coefficient macros in both cases. With the grid
of the table in section 6.1 and the activity of the sign-off workload, run
r08 gave 7.74 mV (1.11%) on ``VDD`` and 9.57 mV (1.37%) on ``VSS``, which
leaves 11.4 mV to the top on the worse rail. The figure rests on the
typical-only SRAM views and is an estimate.

7 Taps
======

The tap step places an end cap at both ends of every row and taps 50 um apart
along it, offset by 25 um from one row to the next. The power grid script
then finds every row that holds no tap, such as the short rows in the gaps
between the banks, and places one at its centre. On the first full netlist
the tap step had already reached every row, so none was added.

8 Scan
======

8.1 Scan flops
--------------

After the floorplan, every flop is replaced by its scan twin of the same
drive and threshold voltage (``DFFHQNx*`` by ``SDFHx*``, ``DFFLQNx*`` by
``SDFLx*``). The scan flops have only a QN output. A flop with a Q output
keeps its polarity through an inverter on QN, so the registers hold the
values of the RTL. A flop without a scan twin stops the flow. The test
enable of every scan flop and of every clock gate goes to ``scan_en``. The
flow's repair builds its buffer tree during placement (no net of it drove
more than 37 pins on the first full netlist).

8.2 Chains
----------

The chains are stitched after global placement. The flops are sorted from
west to east and cut into as many strips of equal count as there are
``scan_in`` ports. Chain i takes strip i, runs north through the western half
of the strip and back south through its eastern half, and so starts and ends
near its ports on the south edge. Each chain has a buffer at its input and
its output port. No chain may end on the first stage of the reset
synchronizer, because its output would then reach a port, and such a chain
is reordered. No chain may hold more than 300 flops.

The netlist has 16,441 flops, and the 64 chains hold 256 or 257 flops each.

After the clock tree is built, the chains are formed again along the tree
(``flow/scan_order.tcl``). A hop between two flops fails hold in shift mode
mostly where their clock paths split high in the tree, since the 5% OCV
derates act on the part of the two paths that is not shared. The tree is
walked from the root, each branch whole and the branch with the latest mean
arrival first, and the flops in that order are cut into 64 runs of equal
count, which are dealt to the chains from west to east. Each chain keeps its
first and last flop, so its ports, port buffers and the rule on the reset
synchronizer stay as stitched. Hops between leaves fell from 4,345 to 1,180
and hold buffers on scan hops from 873 to 151 (run r07).

9 Floorplan check
=================

``scripts/check_floorplan.py`` reads the legalized placement as DEF and the
flow settings, and fails on any of the rules in the following table.

========================  =====================================================
Check                     Rule
========================  =====================================================
Utilization               cells (taps and fill aside) and macros over the core
                          within 45% to 51%
Keep-outs                 no cell within a macro's halo, every macro has one
Macro edges               flush with the core side or at least 14 um from it
Bank pairs                pins facing across a pin channel of 9 to 14 um,
                          banks 0, 1, 4, 5 above 2, 3, 6, 7 in the same columns
Coefficient macros        flush with the core edge of their lane's side,
                          pins towards the lane
Pins                      on the edges of section 5, ``clk`` and ``rst_n``
                          within a tenth of the die width of the centre, none
                          beside a macro at the same edge
Scan                      64 chains, each from ``scan_in[i]`` to
                          ``scan_out[i]``, at most 300 flops, every scan flop
                          on one chain, none ending on the reset synchronizer
Layers                    signals on M1 to M7, supply grid on M8 and M9,
                          supply pins on M9 only
Regions                   no region of section 4 over 60%
========================  =====================================================

The utilization band holds the 48% of the outline and the cells that port
buffers, scan port buffers and repair add during placement (1.5 points on
the first full netlist). A utilization over 51% points to an outline
computed without the scan flops, and one under 45% to an outline that no
longer fits the netlist.
