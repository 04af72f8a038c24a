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
The seven-lane derivative keeps this floorplan with a fourth lane in the
west column, and section 10 gives its figures.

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
flow settings, and fails on any of the rules in the following table. The
settings are read with every file that they include, so the seven-lane
settings give the common values and their own.

========================  =====================================================
Check                     Rule
========================  =====================================================
Outline                   core equal to ``FIXED_CORE_UM``
Utilization               cells (taps and fill aside) and macros over the core
                          within 45% to 51%, or the outline's own band
                          (``FLOORPLAN_UTILIZATION_BAND``)
Keep-outs                 no cell within a macro's halo, every macro has one
Macro edges               flush with each of the four core edges or at least
                          14 um from it
Bank pairs                pins facing across a pin channel of 9 to 14 um,
                          banks 0, 1, 4, 5 above 2, 3, 6, 7 in the same columns
Bank gaps                 centre gap and row gap at least ``BANK_CENTRE_GAP``
                          and ``BANK_ROW_GAP`` and less than one row wider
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
Regions                   no region of section 4 over 60%, nor the junction
                          of the centre gap and the row gap, or over the
                          outline's own limit (``FLOORPLAN_REGION_LIMIT``)
========================  =====================================================

The utilization band holds the 48% of the outline and the cells that port
buffers, scan port buffers and repair add during placement (1.5 points on
the first full netlist). A utilization over 51% points to an outline
computed without the scan flops, and one under 45% to an outline that no
longer fits the netlist.

The densities of the regions are printed as figures, and ``make own`` lists
those of the west lane column and of the gap junction. On the placement of
the seven-lane derivative (run r10a) they are listed in the following table.

==================  =========  =========  =========
Region              Free um2   Cells um2  Density
==================  =========  =========  =========
West lanes          11,104     4,473      40.3%
East lanes          11,343     4,113      36.3%
North band          5,653      2,616      46.3%
South band          3,783      1,495      39.5%
West pin channel    1,048      338        32.2%
Centre gap          1,258      456        36.3%
East pin channel    1,048      378        36.1%
Row gap             1,324      518        39.1%
Gap junction        169        90         53.0%
==================  =========  =========  =========

The junction is counted over its whole area. Only its corners lie inside
the bank halos.

10 Seven-lane derivative
========================

10.1 Plan
---------

The seven-lane derivative (``LANES`` = 7) is built from the same RTL and
scripts as the six-lane block, with a seventh lane and its coefficient
macro. The bank block stays at the centre between the north and south
bands, and the crossbar gets a seventh output. Lanes 0 to 3 take the west
column and lanes 4 to 6 the east column, each with its coefficient macro
flush with the core edge and its pins towards the lane. The crossbar output
registers of lanes 0 to 3 are held in the west strip of the bank block and
those of lanes 4 to 6 in the east strip. The error unit stays south of the
banks.

::

                      north: ref_*   clk  rst_n   ref_*
    +------------------------------------------------------------------+
    |C0>  lane 0     ref ingress   basis generator   sequencer      <C4|
    |                +--------------------------------+                |
    |C1>  lane 1     | B0 >| |< B1  xbar  B4 >| |< B5 |    lane 4      |
    |                |       row gap: crossbar        |             <C5|
    |C2>  lane 2     | B2 >| |< B3  xbar  B6 >| |< B7 |    lane 5      |
    |                +--------------------------------+                |
    |C3>  lane 3       error and step unit                lane 6    <C6|
    |     rx align                                      clean egress   |
    +------------------------------------------------------------------+
     west: rx_* (lower third)   south: scan_*   east: clean_* (lower third)

The figures below are those of the first seven-lane placement (run r10a)
and of its routed layout (run r10b).

10.2 Outline
------------

The outline follows the rule of section 2, applied to the seven-lane
netlist of run r10a (75,828 cells). The derivation is given in the
following table.

=============================================  ==========================
Item                                           Value
=============================================  ==========================
Standard cells, 18,598 flops at scan twin      13,561.8 um2
Macros (8 x 702.24 + 7 x 234.08)               7,256.5 um2
Core area for 48%                              43,371 um2
Core height, sqrt(area / 1.2) in whole rows    190.080 um (704 rows)
Core width, 1.2 x 190.113 um in whole sites    228.150 um (4,225 sites)
Core                                           228.150 x 190.080 um
Core area                                      43,366.8 um2
Margin to the die edge                         2.16 um
Die                                            232.470 x 194.400 um
Die area                                       45,192.2 um2
Utilization at the floorplan                   48.0%
Utilization after placement (run r10a)         49.4%
Utilization after routing (run r10b)           51.4%
=============================================  ==========================

The width is taken from the exact height (190.113 um) before it is rounded
to rows, so the core is 1.2003 times as wide as tall. The core size was
fixed in the seven-lane flow settings after this synthesis, and the
seven-lane locked limits hold the die area to 45,191.7 to 45,192.7 um2.

10.3 Macros
-----------

The banks keep the arrangement of section 3.1. The bank block is
101.44 um wide (four banks, two pin channels and the centre gap) and
97.056 um tall, centred across the core and 63.3 um clear of the west and
east core edges. The north band above it is 55.7 um high and the south band
37.3 um, so 60% of the height left over from the block lies north, as in
the six-lane block. The bank positions (lower left corner, um) are listed
in the following table.

======  ======  ========  ========  ===========
Bank    Orient  x         y         Pins face
======  ======  ========  ========  ===========
0       MY      65.502    94.512    east
1       R0      93.022    94.512    west
4       MY      122.702   94.512    east
5       R0      150.222   94.512    west
2       MY      65.502    39.456    east
3       R0      93.022    39.456    west
6       MY      122.702   39.456    east
7       R0      150.222   39.456    west
======  ======  ========  ========  ===========

The three east coefficient macros are centred in thirds of the core height
as in the six-lane block, and stand 17.6 um from the north and south core
edges. Four west macros centred in quarters of the height would leave
lanes 0 and 3 9.76 um from those edges, inside the 14 um of section 3.3.
The outer two therefore keep at least 14 um from the north and south edges
(14.10 um for lane 0 and 14.06 um for lane 3, on the row and track grid),
and lanes 1 and 2 are spaced evenly between them, 44.5 to 44.8 um apart.
The positions are listed in the following table.

======  ======  ========  ========  ===========
Lane    Orient  x         y         Pins face
======  ======  ========  ========  ===========
0       MY      2.160     150.144   east
1       MY      2.160     105.600   east
2       MY      2.160     60.768    east
3       MY      2.160     16.224    east
4       R0      221.950   146.640   west
5       R0      221.950   83.184    west
6       R0      221.950   19.728    west
======  ======  ========  ========  ===========

10.4 Gaps and regions
---------------------

The gaps of the bank block are listed in the following table.

==================  =========  ==============================================
Gap                 Width      Holds
==================  =========  ==============================================
Pin channel (x2)    10.8 um    address and read-data registers of four banks
Centre gap          12.96 um   crossbar
Row gap             13.056 um  crossbar, and wires between the bank rows
==================  =========  ==============================================

The row gap is set to 12.96 um like the centre gap, and the upper bank row
is then moved up onto the row grid. With six lanes the fullest spot of the
global route, where the centre gap meets the row gap, reached the capacity
of the detailed router (section 4). A seventh output adds a sixth to the
multiplexer inputs at that junction and takes 256 wires to the west strip
in place of 192, so both gaps are widened to 12.96 um. The global route of
run r10a, with the clock tree, found no overflow on any layer. Its tightest
spot reached 103% of what the detailed router can fill, at (103.7, 71.8) to
(106.0, 74.1) um over the north-east corner of bank 3, beside the junction,
and the detailed route of run r10b ended with no violation.

The lane columns are 63.3 um wide from the core edge to the bank block, or
51.0 um beside the coefficient macros and their halos. The densities of the
regions at the placement of run r10a are listed in section 9, as the
floorplan check read them. The west column carries a third more logic than
the east one and was estimated at about 46%. It reached 40.3%, well under
the 60% region limit, and the bank access and adaptation loop paths met
timing at placement, so lane 3 stays in the west column. Had the west
column passed 60%, lane 3 would have moved to the south band with its macro
on the south edge, and the bank block north by at least 12 um to leave a
south band of about 50 um.

10.5 Pins
---------

The pins follow the rules of section 5 on the larger die. Positions
are pin centres in um from the lower left corner of the die, along the edge
(y on the west and east edges, x on the north and south edges). They are
listed in the following table.

=====================================  =====  =====  ======================
Ports                                  Edge   Layer  Position um
=====================================  =====  =====  ======================
``rx_tready``, ``rx_tvalid``,          west   M4     2.316 to 13.116
``rx_tdata[31:0]``
``rx_tdata[63:32]``                    west   M4     47.436 to 57.612
``clean_tlast``, ``clean_tready``,     east   M4     2.364 to 16.620
``clean_tuser``, ``clean_tvalid``,
``clean_tdata[29:0]``
``clean_tdata[63:30]``                 east   M4     51.036 to 65.292
``ref_tlast``, ``ref_tready``,         north  M5     60.732 to 112.716
``ref_tuser``, ``ref_tvalid``,
``ref_tdata[13:0]``
``clk``, ``rst_n``                     north  M5     115.212, 117.228
``ref_tdata[31:14]``                   north  M5     119.772 to 171.756
``scan_in[31:0]``, ``scan_out[31:0]``  south  M5     3.036 to 114.444
``scan_en``                            south  M5     116.220
``scan_in[63:32]``,                    south  M5     117.996 to 229.404
``scan_out[63:32]``
=====================================  =====  =====  ======================

The receive pins take the free spans of the lower third of the west edge (y
2.16 to 65.52 um). The lane 3 macro (16.224 to 44.224 um) and the foot of
the lane 2 macro (from 60.768 um), each with its 3 um of clearance, leave
the spans 2.16 to 13.224 um and 47.224 to 57.768 um. The cleaned pins take
the lower third of the east edge less the lane 6 macro (19.728 to 47.728
um), which leaves 2.16 to 16.728 um and 50.728 to 65.52 um. The 36 reference
pins take the middle half of the north edge, with ``clk`` and ``rst_n``
within 2 um of the centre (116.235 um), and the 129 scan pins the whole
south edge.

10.6 Power grid
---------------

The grid is that of section 6.1, with the same layers, widths and pitches
over the larger core. Each net has 21 M9 straps, 1.6 um wide at a pitch of
10.8 um, which run from y 2.151 to 192.249 um and are its supply pins. The
sign-off IR check of run r10b gave the figures in the following table, with
the power of the sustained workload at TT. Each macro carries its Liberty
power plus the specification's 3 mW for each bank and 2 mW for each
coefficient macro, 38 mW in all, and each rail was fed as an ideal supply
over its 21 M9 pin shapes. The macro power rests on typical-only views, so
all figures of the table are estimates.

=================================  ==========================================
Figure                             Run r10b
=================================  ==========================================
Power at full load                 123.9 mW
of which the SRAMs                 91.6 mW
Static drop, ``VDD``               1.10% (7.68 mV), at the lane 0
                                   coefficient macro
Static drop, ``VSS``               1.36% (9.50 mV), at the lane 4
                                   coefficient macro
=================================  ==========================================

The worse rail leaves 11.5 mV of the 21 mV to the top.

10.7 Scan
---------

The 18,598 flops are swapped for their scan twins and stitched as in
section 8 into 64 chains of 290 or 291 flops, under the limit of 300, and
the chains are formed again along the clock tree. They run between the 129
scan pins of section 10.5, and the scan shift simulation through all 64
chains of run r10b found no error. The floorplan check of section 9 holds the
seven-lane placement to the same rules with the seven-lane flow settings
(``make LANES=7 own-floorplan``).

11 Spare cells, release 1.4
===========================

11.1 Rule
---------

Release 1.4 adds spare modules to the routed layout of release 1.3, so that
a later functional fix can be made in metal only. The modules take free
sites, which held fill, and no start cell moves (Spur canceller constraints
and layout flow, section 11). Their count, places and clocks follow from the
placed design by the rule of this section, and ``eco/spares/plan.py`` fixes
them from a survey of the start layout before the layout run.

A module holds the cells of the following table, 15 in all, in 1.74 um2.
The block plan counts 16 cells to a module, but its own list of the mix
gives 15, and the list is built.

==================  ============================  ==========================================
Cell                Master                        Use
==================  ============================  ==========================================
2 scan flops        ``SDFHx1`` RVT                a register of the fix, on the chains from
                                                  this release on
NAND, NOR           ``NAND2xp5``, ``NOR2xp33``    two-input logic, the NAND the fast gate
AND, OR             ``AND2x2``, ``OR2x2``         two-input logic with drive
AND-OR              ``AO22x1``                    a multiplexer with an inverter
AND-OR-invert       ``AOI22xp5``                  a multiplexer or an AND-OR
XOR                 ``XOR2xp5``                   compare and parity
2 inverters         ``INVx1``, ``INVx2``          ``INVx1`` is the fast one
2 buffers           ``BUFx2``, ``BUFx4``          drive 2 and 4 for long wires
tie-high, tie-low   ``TIEHIx1``, ``TIELOx1``      hold every spare input
==================  ============================  ==========================================

Every gate is RVT, the base flavour after the leakage ECO, except the fast
NAND and inverter. These are LVT, or SLVT in a region whose SLVT share is
at least the block's own (4.0%), because the leakage ECO left SLVT only on
paths that need it and a metal fix cannot change a flavour. The lanes, the
error unit, the crossbar and the pin channels qualify, so 55 modules have an
SLVT pair and 30 an LVT pair: 1,105 RVT, 60 LVT and 110 SLVT cells.

11.2 Keep-outs
--------------

No spare cell stands in the places of the following table, which are wire
bound or must stay free.

======================  ========================================================
Keep-out                Box
======================  ========================================================
Macro halos             every macro grown by 2.0 um on each side
Crossbar strips         10.8 um west and east of the bank block, over its
                        height (the placement regions ``crossbar_west`` and
                        ``crossbar_east``)
Gap junction            the centre gap across the row gap, (105.314, 78.720)
                        to (116.114, 89.664) um
Port registers          2 um around each of the registers within two cells of
                        a port, 66 in all
======================  ========================================================

11.3 Count and places
---------------------

Each region of the block plan gets its modules first. The unit of a cell
follows from its instance path, and a region's modules are placed at the
centres of a k-means split of its cells: the reference ingress (its packet
and configuration registers and their decoders), the tap sequencer, the
basis generator, the core control (``u_canceller_core`` outside its units,
the frame and activity control), the error unit, the receive alignment,
the clean egress and the readback registers (``rb_*``). A lane's two
modules stand among its update registers. Each bank pin channel gets one
module in each bank row, midway along the channel, away from the junction.

The modules for reach follow. Sample points on every fourth site row, a
micron apart, cover every row of the core outside the junction. A module is
added where it reaches the most points that no module reaches yet, within
23.5 um of its place, which leaves 1.5 um for the spread of its cells, and
a module so added is dropped again when the others reach all of its
points. The region of such a module is the unit with the most cells within
10 um of it. The count by region is given in the following table.

==============================  =========  ===========  =======
Region                          Minimum    For reach    Modules
==============================  =========  ===========  =======
Reference ingress and decoder   8          0            8
Tap sequencer                   4          0            4
Basis generator                 2          0            2
Core control                    2          6            8
Crossbar select                 0          3            3
Lane 0                          2          7            9
Lane 1                          2          5            7
Lane 2                          2          3            5
Lane 3                          2          5            7
Lane 4                          2          5            7
Lane 5                          2          5            7
Error and step unit             3          3            6
Receive alignment               2          1            3
Clean egress                    2          1            3
Readback                        2          0            2
Bank pin channels               4          0            4
Total                           41         44           85
==============================  =========  ===========  =======

The 85 modules hold 1,275 cells (1.96% of the 65,236 synthesized cells of
release 1.3) and 147.5 um2. This count was fixed before the layout run and
is the goal on ``cells_added`` of the spare configuration. Measured on the
routed layout of run r12a by ``scripts/spare_map.py``, every site outside
the junction lies within 23.2 um of a spare cell, the farthest in the east
crossbar strip at (162.4, 113.8) um, and the junction's own sites within
13.7 um.

.. figure:: ../runs/r12a_spares.png
   :width: 420

   Placed cells of run r12a with the 1,275 spare cells marked, metal and
   supply hidden.

11.4 Clocks and chains
----------------------

A spare flop hangs on an existing leaf net of the clock tree, beside the
sink of that leaf nearest its module, and never below an enable clock gate.
A leaf takes at most two spare flops and is used only where its worst clock
slew at TT, and that of every leaf below its clock gates, is at most 40 ps,
where its registers launch with at least the start layout's worst launch
slack plus 2 ps (8.2 ps in the flow's timer), and where no register of the
lane hold hangs. Among the leaves that qualify within 15 um, then 25 um, of
the module, the one with the most launch slack is taken.

A module's first flop goes on a free-running leaf with registers and its
second on its region's idle-gated branch (the lane, basis, sequencer or
error root gate, and the nearest idle-gated leaf for the units on the free
clock). The free clock has 13 leaves that serve registers, all in the
centre column. The lane hold loaded four of them, one launches below the
floor, and the other eight take two spare flops each, so only 16 modules
have one. Seven of them are ingress modules, beside the
configuration registers, where a fix that must run through an idle gap is
made. The other 69 modules have two flops on idle-gated leaves of different
nets. The block plan asks for a free-running flop in every module, and that
is not met (Spur canceller plan review findings, row P2).

Each spare flop is stitched into the chain of a register of its own leaf,
right in front of that register, so that the scan hop has no more skew than
the registers of one leaf. The longest chain grows from 273 to 278 flops.

12 Hold edit mapping, release 1.5
=================================

12.1 Cone
---------

The hold edit changes only the next state of the six hold registers
(``u_ref_ingress/hold[k]``), which are ``SDFHx1`` flops with only an
inverted output. Bit k takes the following value, where E is the accepted
second beat of a HOLD_EDIT packet with reset low, b is ``beat_data[k]``, c
is ``beat_data[16+k]`` and D is the next state that the lane hold's logic
already gives on the flop's data pin::

    next = E & b | D & ~(E & c)

E is the AND of twelve register outputs: ``beat_valid``, ``beat_user``,
``beat_last``, ``in_packet``, ``header_marker``, ``header_opcode`` equal
to 11, ``beats_seen`` equal to 1, and the reset low. One existing net, the
output of ``u_ref_ingress/_1960_``, already holds five of these terms, so
the decode takes eight leaves. Every other operand is taken at a register's
QN net or at a buffer or inverter on it. ``make hold-edit-map`` writes the
mapping, the change file and the report before the layout run, and the
figures of this section are its own.

12.2 Length bound
-----------------

A new connection is held to 30 um, Manhattan from pin to pin, by the
spacing of the ingress modules. Seven of the eight stand 8.1 to 13.1 um
from their nearest neighbour, and their spanning tree has the links of the
following table. A connection must be able to pass over one module whose
spares are taken, so the bound is twice the longest link (2 x 14.6 um),
rounded up to 30 um. Module ``spare_24`` stands 34.3 um from its nearest
neighbour, more than twice the median spacing of 11.7 um, so it stands
apart and takes no part in the fix.

============  ============  ==========
Module        Module        Link (um)
============  ============  ==========
spare_22      spare_23      9.2
spare_23      spare_25      8.1
spare_25      spare_29      11.1
spare_29      spare_27      14.6
spare_27      spare_28      12.2
spare_28      spare_26      13.1
============  ============  ==========

The stub from an existing net to its first spare is bounded on its own to
5 um from the driver pin or from an M1 to M4 shape of the net in release
1.4's DEF, because a 30 um stub on an ``SDFHx1`` output adds about 38 ps at
SS. A buffer's output may take a stub up to the connection bound. A net
that loses its pin to the fix keeps none of its wire for the new one, so
its stub is measured from the driver pin alone.

12.3 Usable spares
------------------

A module is usable when one of its gates lies within the bound of a
beat-2 flop (``beat_data[5:0]`` or ``beat_data[21:16]``), of a header or
packet flop and of a hold flop. The ingress, basis and sequencer modules
are counted in the following table, with the length from the nearest gate
input to the nearest flop of each group.

==========  ==========  ==========  ===========  =========  ======
Region      Module      Beat 2      Header (um)  Hold (um)  Usable
                        (um)
==========  ==========  ==========  ===========  =========  ======
ingress     spare_22    16.6        9.6          1.3        yes
ingress     spare_23    9.1         3.1          9.1        yes
ingress     spare_24    35.6        53.5         69.2       no
ingress     spare_25    3.1         2.5          16.6       yes
ingress     spare_26    3.2         33.2         50.1       no
ingress     spare_27    11.4        14.6         31.5       no
ingress     spare_28    7.1         26.9         43.8       no
ingress     spare_29    7.6         13.2         28.0       yes
basis       spare_00    23.4        17.8         20.5       yes
basis       spare_01    3.3         24.2         35.8       no
sequencer   spare_81    54.7        45.8         30.9       no
sequencer   spare_82    26.0        16.5         4.0        yes
sequencer   spare_83    27.7        44.5         38.1       no
sequencer   spare_84    16.5        19.5         29.0       yes
==========  ==========  ==========  ===========  =========  ======

Four ingress modules are usable, with 44 gates: 4 each of NAND2, NOR2,
AND2, OR2, AO22, AOI22 and XOR2, and 8 inverters and 8 buffers. The
fallback adds the basis module ``spare_00`` and the sequencer modules
``spare_82`` and ``spare_84``, 33 gates of the same mix. A module that
fails this count may still hold a gate that reaches no hold flop, and the
mapping takes one such gate of ``spare_01``. Only ``spare_22`` lies within
5 um of the drivers of the old next states, so each bit's old next state
enters the fix at a gate of that module.

Nine spare inputs are closed, and each stays on its tie. The router cannot
reach eight of them once they leave their tie net, and the cut of the
ninth's tie wire would leave too little metal on the input beside it (flow
document, section 12.5). They are given in the following table with the
use that is left to their gate.

=================  ====  ============  ====================
Spare              Pin   Found by      Use left to the gate
=================  ====  ============  ====================
``spare_01_or``    A     access probe  none
``spare_01_or``    B     access probe  none
``spare_22_ao``    B1    access probe  AND of A1 and A2
``spare_22_ao``    B2    access probe  AND of A1 and A2
``spare_23_ao``    A2    access probe  none
``spare_23_ao``    B2    access probe  none
``spare_25_ao``    B2    trial route   AND of A1 and A2
``spare_26_ao``    A2    access probe  AND of B1 and B2
``spare_29_nand``  B     access probe  none
=================  ====  ============  ====================

Both closed pins of ``spare_23_ao`` lie in different pairs, so that gate
can give only a constant. The AO22 of ``spare_22`` can no longer take
four nets, so no bit takes the two-gate form in which that AO22 reads the
old next state, and every bit takes three to six gates.

12.4 Gates
----------

The mapping takes 34 spare gates, 27 in the ingress modules and 7 in the
fallback modules ``spare_00``, ``spare_01`` and ``spare_82``, in the
following table. The fan-in lengths follow the order of the function's
inputs. A tap's length is its stub, and every other length is the new
connection, pin to pin. A relay is a buffer (an XOR with its other input on
the tie-low net is one) beside a tap, where the gate that needs the value
stands beyond the stub bound. D0 to D5 are the old next states.

============  ======================================  =================  ========  ===  ====================  ==============================
Gate          Function                                Spare              Master    Vt   Fan-in (um)           Fan-out (um)
============  ======================================  =================  ========  ===  ====================  ==============================
E             AND(decode5, decode6)                   spare_25_and       AND2x2    RVT  8.5 0.7               0.4 22.2 7.4 17.6 23.8 24.5
                                                                                                              23.3 23.8 23.5 11.9 22.8 12.2
decode1       AND(opcode[3], ~opcode[2])              spare_25_ao        AO22x1    RVT  4.7 4.1               9.6
decode2       NAND(opcode[1], opcode[0])              spare_25_aoi       AOI22xp5  RVT  4.8 2.5               0.5
decode3       AND(_1960_, beat_last)                  spare_22_ao        AO22x1    RVT  0.0 11.4              5.9
decode4       OR(~header_marker, reset)               spare_25_or        OR2x2     RVT  4.6 3.5               0.4
decode5       AND(decode1, decode3)                   spare_23_and       AND2x2    RVT  9.6 5.9               8.5
decode6       NOR(decode2, decode4)                   spare_25_nor       NOR2xp33  RVT  0.5 0.4               0.7
keep0         NAND(E, beat_data[16])                  spare_25_nand      NAND2xp5  LVT  0.4 2.5               22.6
relay0        BUF(D0)                                 spare_23_xor       XOR2xp5   RVT  4.9                   15.4
next0         AO22(E, beat_data[0], relay0, keep0)    spare_82_ao        AO22x1    RVT  22.2 3.9 15.4 22.6    4.1
relay_clear1  BUF(beat_data[17])                      spare_25_buf4      BUFx4     RVT  2.2                   7.8
keep1         NAND(E, relay_clear1)                   spare_23_nand      NAND2xp5  LVT  7.4 7.8               12.0
sum1          AOI22(E, beat_data[1], D1, keep1)       spare_22_aoi       AOI22xp5  RVT  17.6 2.4 4.6 12.0     4.3
next1         INV(sum1)                               spare_22_inv_fast  INVx1     LVT  4.3                   3.9
relay_clear2  BUF(beat_data[18])                      spare_25_xor       XOR2xp5   RVT  2.3                   25.4
keep2         NAND(E, relay_clear2)                   spare_00_nand      NAND2xp5  LVT  23.8 25.4             0.8
relay_set2    BUF(beat_data[2])                       spare_23_buf4      BUFx4     RVT  3.1                   17.6
relay2        BUF(D2)                                 spare_22_buf2      BUFx2     RVT  4.2                   19.0
next2         AO22(E, relay_set2, relay2, keep2)      spare_00_ao        AO22x1    RVT  24.5 17.6 19.0 0.8    26.8
relay_clear3  INV(~beat_data[19])                     spare_25_inv_fast  INVx1     LVT  3.8                   23.2
keep3         NAND(E, relay_clear3)                   spare_01_aoi       AOI22xp5  RVT  23.3 23.2             25.5
relay_set3    BUF(beat_data[3])                       spare_23_buf2      BUFx2     RVT  3.0                   17.2
relay3        BUF(D3)                                 spare_22_xor       XOR2xp5   RVT  4.6                   22.7
sum3          AOI22(E, relay_set3, relay3, keep3)     spare_00_aoi       AOI22xp5  RVT  23.8 17.2 22.7 25.5   17.6
next3         INV(sum3)                               spare_23_inv_fast  INVx1     LVT  17.6                  8.9
relay_clear4  BUF(beat_data[20])                      spare_25_buf2      BUFx2     RVT  1.6                   23.1
keep4         NAND(E, relay_clear4)                   spare_82_aoi       AOI22xp5  RVT  23.5 23.1             5.1
kept4         AND(D4, keep4)                          spare_22_and       AND2x2    RVT  4.4 5.1               30.0 29.9
next4         AO22(E, beat_data[4], kept4, kept4)     spare_29_ao        AO22x1    RVT  11.9 0.7 30.0 29.9    29.7
relay_clear5  BUF(beat_data[21])                      spare_22_buf4      BUFx4     RVT  3.3                   10.5
keep5         NAND(E, relay_clear5)                   spare_82_nand      NAND2xp5  LVT  22.8 10.5             5.5
kept5         NAND(D5, keep5)                         spare_22_nand      NAND2xp5  LVT  4.7 5.5               11.5
set5          NAND(E, beat_data[5])                   spare_29_aoi       AOI22xp5  RVT  12.2 0.0              19.1
next5         NAND(kept5, set5)                       spare_23_aoi       AOI22xp5  RVT  11.5 19.1             11.2
============  ======================================  =================  ========  ===  ====================  ==============================

An AO22 used as an AND and an AOI22 used as a NAND take one pair and keep
the other on the tie-low net. ``decode2`` and ``set5`` take the B pair and
the other five take the A pair. An XOR used as a buffer keeps its other
input on the tie-low net. The longest new connection is 30.0 um (``kept4``
to ``next4``).

The taps and their stubs are given in the following table. The stub is the
mapping's length from the new pin to the driver pin or the nearest M1 to M4
shape of the net. The anchor is the pin of the net that the layout joins
the new pin to (flow document, section 12.4), and the routed length is the
wire that the layout adds to the net. The added delay is the mapping's
estimate at SS. A buffer's output takes the connection bound of 30 um.

============================  ========  ==================  =====  ======  ======  =====
Net                           Driver    New load            Stub   Anchor  Routed  Added
                                                            (um)   (um)    (um)    (ps)
============================  ========  ==================  =====  ======  ======  =====
_0018_                        SDFHx1    spare_25_inv_fast   3.8    4.33    4.38    +9.7
_0078_                        SDFHx1    spare_25_or A       4.6    4.51    4.64    +9.4
_0770_                        INVx1     spare_25_ao A1      4.7    4.62    4.54    +9.8
_0787_                        INVx2     spare_25_buf4       2.2    2.21    2.20    +3.8
_0822_                        INVx2     spare_25_nand B     2.5    4.71    4.73    +3.8
hold_eco_net41                INVx1     spare_25_ao A2      4.1    4.15    4.19    +6.6
hold_eco_net68                BUFx2     spare_22_ao A2      11.4   11.41   11.95   +9.3
net6751                       BUFx4     spare_25_or B       3.5    3.66    3.56    +2.4
u_ref_ingress/_0780_          INVx1     spare_22_buf4       3.3    3.34    3.31    +7.9
u_ref_ingress/_0781_          INVx1     spare_25_buf2       1.6    4.13    4.12    +5.4
u_ref_ingress/_0782_          INVx1     spare_25_xor A      2.3    4.31    4.07    +9.1
u_ref_ingress/_0786_          AND4x1    spare_22_ao A1      0.0    4.39    4.45    +2.5
u_ref_ingress/_0816_          INVx2     spare_82_ao B1      3.9    4.01    3.91    +4.7
u_ref_ingress/_0818_          INVx2     spare_22_aoi A2     2.4    2.44    2.36    +4.0
u_ref_ingress/_0820_          INVx2     spare_23_buf4       3.1    3.18    3.11    +4.6
u_ref_ingress/_0822_          INVx2     spare_23_buf2       3.0    3.12    3.01    +4.2
u_ref_ingress/_0824_          INVx2     spare_29_ao A2      0.7    2.32    2.25    +2.0
u_ref_ingress/_0826_          INVx2     spare_29_aoi B2     0.0    1.53    1.69    +2.1
u_ref_ingress/hold_eco_net37  AO32x1    spare_23_xor B      4.9    4.88    4.81    +2.3
u_ref_ingress/hold_eco_net39  AO32x1    spare_22_aoi B1     4.6    4.58    5.20    -3.3
u_ref_ingress/hold_eco_net41  AO32x1    spare_22_buf2       4.2    4.21    4.21    -1.4
u_ref_ingress/hold_eco_net43  AO32x1    spare_22_xor B      4.6    4.62    4.45    +2.9
u_ref_ingress/hold_eco_net45  AO32x1    spare_22_and A      4.4    4.39    4.70    -0.2
u_ref_ingress/hold_eco_net47  AO32x1    spare_22_nand B     4.7    4.72    4.88    +0.9
u_ref_ingress/hold_eco_net79  INVx1     spare_25_aoi B1     4.8    4.75    4.64    +12.0
u_ref_ingress/hold_eco_net81  INVx1     spare_25_aoi B2     2.5    2.49    2.41    +8.3
============================  ========  ==================  =====  ======  ======  =====

Every stub and every anchor lies within 5 um except the buffer's. The
routed wire of ``u_ref_ingress/hold_eco_net39`` (the old next state D1) is
5.20 um, so that net keeps the bound in the mapping and at the anchor but
not in drawn metal. The net loses the hold register's data pin, and the
estimate gives its driver 3.3 ps less delay than before.

12.5 Nets touched and ties broken
---------------------------------

The fix touches 34 existing nets of release 1.4 and adds 34 nets, so it
touches 68 nets in all, which is the goal on nets rerouted. The existing
nets are 20 tapped nets, the six old next states and eight tie nets. Their
layers in release 1.4's DEF are given in the following table. The tapped
nets gain a pin, the old next states lose the hold register's data pin and
gain a spare's, and the tie nets lose the spare inputs that the fix takes.

============================  ==========  ==============================
Net                           Role        Layers
============================  ==========  ==============================
_0018_                        tap         M1 to M3, V1 and V2
_0078_                        tap         M1 to M4, V1 to V3
_0770_                        tap         M1 to M3, V1 and V2
_0787_                        tap         M1 to M6, V1 to V5
_0822_                        tap         M1 to M6, V1 to V5
hold_eco_net41                tap         M1 to M6, V1 to V5
hold_eco_net68                tap         M1 to M4, V1 to V3
net6751                       tap         M1 to M5, V1 to V4
u_ref_ingress/_0780_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0781_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0782_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0786_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0816_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0818_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0820_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0822_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0824_          tap         M1 to M5, V1 to V4
u_ref_ingress/_0826_          tap         M1 to M5, V1 to V4
u_ref_ingress/hold_eco_net79  tap         M1 to M3, V1 and V2
u_ref_ingress/hold_eco_net81  tap         M1 to M4, V1 to V3
u_ref_ingress/hold_eco_net37  old D0      M1 to M5, V1 to V4
u_ref_ingress/hold_eco_net39  old D1      M1 to M5, V1 to V4
u_ref_ingress/hold_eco_net41  old D2      M1 to M5, V1 to V4
u_ref_ingress/hold_eco_net43  old D3      M1 to M4, V1 to V3
u_ref_ingress/hold_eco_net45  old D4      M1 to M5, V1 to V4
u_ref_ingress/hold_eco_net47  old D5      M1 to M4, V1 to V3
spare_00_tielo_zero           tie         M1 to M5, V1 to V4
spare_01_tielo_zero           tie         M1 to M5, V1 to V4
spare_22_tielo_zero           tie         M1 to M4, V1 to V3
spare_23_tielo_zero           tie         M1 to M5, V1 to V4
spare_25_tiehi_one            tie         M1 to M3, V1 and V2
spare_25_tielo_zero           tie         M1 to M5, V1 to V4
spare_29_tielo_zero           tie         M1 to M5, V1 to V4
spare_82_tielo_zero           tie         M1 to M4, V1 to V3
============================  ==========  ==============================

Four of the old next states (bits 0, 1, 2 and 4) reach their hold register
over V4 and M5, and a cut of the wire that led only to the data pin would
change those layers, which the fix must keep. Every input that the fix
uses leaves its module's tie net, 66 pins in all: the NOR2 and OR2 inputs
leave the tie-high net and all others the tie-low net. The fix takes both
the NOR2 and the OR2 of ``spare_25``, so ``spare_25_tiehi_one`` keeps its
tie cell and no load. Spares are marked don't-touch, which forbids every
connection in the database, so the edit lifts the mark while it connects a
pin and sets it again.

12.6 Proof and timing before layout
-----------------------------------

The change applied to a copy of the spare layout's database is proven
equal to the synthesis of the twice-patched RTL, register by register,
with the scan outputs tied low as synthesis has them (exit status 0). The
same proof of the unchanged spare layout, and of the change with the set
input of bit 0 moved to ``beat_data[1]``, ends without a proof (exit status
2), and the stage fails on any status but 0. The checker's list of
differing registers then names lane registers, not the hold registers, so
it does not locate such a fault.

The edited netlist is timed at SS in mode func with release 1.4's
parasitics on every net that the fix leaves alone. The new nets and the
old next states take the Manhattan spanning tree of their pins, the tapped
nets keep their own networks with each stub hung from the nearest existing
pin, and wires take the highest resistance and capacitance per um of M2 to
M4 in the platform's extraction settings (46.2 ohm and 0.189 fF). The
release's own routes in the ingress are 0.99 times their Manhattan length
(median of 635 two-pin nets), so no detour is added. The results are
given in the following table, in the flow's timer, which read the spare
layout 8 ps under sign-off.

=====================================================  ========
Figure                                                 Value
=====================================================  ========
Worst setup slack of the block, release 1.4            +5.8 ps
Worst setup slack of the block, with the fix           +5.8 ps
Worst slack of a path through a new net (``hold[3]``)  +43.0 ps
Worst slack through a tapped net (``_0787_``)          +7.0 ps
Added delay of a tap, lowest to highest                -3.3 to +12.0 ps
=====================================================  ========

The tap on ``_0787_`` (the true value of ``beat_data[17]``) binds, because
its own paths held only 10.5 ps, and the mapping reaches it through a
``BUFx4`` 2.2 um away. The mapping keeps 25 ps on the fix's paths and 5 ps
on a tapped net's own paths in its own delay model, and the stage fails
when the estimate leaves less than 5 ps through the fix.

``make hold-edit-map-without-ingress`` maps the cone without the ingress
modules and passes only when the mapping fails. It fails because no spare
of the basis or sequencer modules lies within 5 um of an old next state's
driver, and it names the bits and operands that have none.

12.7 Used spares
----------------

The following picture shows the ingress window of the fixed layout of run
r13c (x 66 to 104 um, y 136 to 178 um) with the cells only. The 34 spare
gates of the fix are marked, and the 34 new nets of the fix are drawn in
yellow. The stubs on existing nets are short and lie beside the marked
cells. ``scripts/layout_picture.tcl`` draws it from
``build/hold_edit/6_final.def`` with ``MARK`` set to the used spares,
``MARK_NETS`` to ``hold_edit_*`` and ``AREA`` to the window.

.. figure:: ../runs/r13c_hold_edit.png
   :width: 420

   Used spares and new nets of the hold edit, run r13c.

The fixed layout's spare map (``views/hold_edit``) marks each used spare
with its nets and counts the free spares by region and master. The fix
leaves 77 free spare cells in the ingress, 22 in the basis generator and
49 in the tap sequencer, tie cells left out.

13 Compact revision, release 1.6
================================

13.1 Outline
------------

The compact revision (``REVISION`` = compact) is the six-lane block with the
function of release 1.5 in a die of 80% of the six-lane die's area
(specification, section 17). Its outline was fixed before its first
synthesis and is derived in the following table.

=============================================  ==========================
Item                                           Value
=============================================  ==========================
Six-lane die                                   41,007.7 um2
80% of it                                      32,806.2 um2
Rows, the most whose 1.2:1 die fits            597
Core                                           193.428 x 161.190 um
Core area                                      31,178.6 um2
Margin to the die edge                         2.16 um
Die                                            197.748 x 165.510 um
Die area                                       32,729.3 um2
Cells at scan twins, first synthesis           11,843.6 um2
Macros                                         7,022.4 um2
Utilization at the floorplan                   60.5%
Utilization after placement, spares included   62.5%
=============================================  ==========================

The floorplan check holds this outline's own band of 58 to 64%
(``FLOORPLAN_UTILIZATION_BAND``), three points either side of the 61% at
the start, as the band of section 9 lies around 48%.

13.2 Region limit
-----------------

The region limit was fixed at 66% at legalized placement before the first
compact placement, from the routed layout of release 1.5, which routed
without overflow. ``scripts/region_routing.py`` reads that layout's DEF and
gives, for each region of section 4, the density of its 5.4 um tiles and the
share of each signal layer's usable tracks (the supply less the capacity
adjustment of the routing script) that its wires take in the busiest 5% of
those tiles. The densest region of release 1.5 with more than a few tiles
is the north band, listed with the others in the following table.

==================  ========  ==============  ======================
Region              Density   Busiest layer   Usable share, p95
==================  ========  ==============  ======================
West lanes          43.6%     M4              53.2%
East lanes          43.0%     M3              53.0%
North band          45.4%     M4              61.6%
South band          38.8%     M4              62.1%
Pin channels        34-38%    M5, M6          57.0-59.5%
Centre gap          34.6%     M5              65.7%
Row gap             44.1%     M6              77.1%
==================  ========  ==============  ======================

If the wiring of the north band grew in step with its cells, its busiest
tiles would fill M4's usable tracks at 43.4% / 0.616 = 70.5% (the check's
density of the band). Its cells grew by 6.9% from legalized placement to
the final layout (40.6% to 43.4%), so the limit at placement is
70.5% / 1.069 = 66%. M2, which carries most of the pin access, took 34% in
those tiles, so pin access does not bind first. The pin channels and gaps
carry the bank block's through wiring and reach their bound sooner, at 53 to
57% routed, so they are kept at the six-lane widths or wider.

13.3 Bank block and target density
----------------------------------

The bank block, its gaps and the placer's target density follow from the
cells of release 1.5's regions. ``scripts/region_forecast.py`` takes the
cells of each region of release 1.5's final layout over the free area of
the same region at this outline. The band cells stand 63% north of the
bank block (2,216 against 1,283 um2), so 63.3% of the free height lies north
of it (``BANK_NORTH_SHARE``). The lane columns, 47 um wide in place of
59 um, are then the densest regions at 61% with the six-lane gaps, so the
target density is 0.63.

The first global route (run r14a) overflowed by three tracks at the foot of
the lower banks, where their read-data pins leave into the thinner south
band, and at the foot of the centre gap. The lower bank row is therefore
turned over (``BANK_LOWER_ROW_FLIPPED``), so that the read-data pins of
every bank face the row gap and the crossbar, and the pin channels are
widened to 12.96 um (``BANK_PIN_CHANNEL``) for the write data and addresses
that now run down them to the foot of the lower banks. The six-lane values
of the three settings are 0.6, not flipped and 10.8 um.

13.4 Macros
-----------

The macros stand as listed in the following table. The banks keep the
arrangement of section 3 with the lower row turned over, and the
coefficient macros stand flush with the west and east core edges, the outer
ones at least 14 um from the north and south edges and the middle ones
evenly between.

==============  ======  ========  ========================  ==========
Macro           Orient  x         y                         Pins face
==============  ======  ========  ========================  ==========
Bank 0          MY      47.088    79.392                    east
Bank 1          R0      76.768    79.392                    west
Bank 2          R180    47.088    26.472                    east
Bank 3          MX      76.768    26.472                    west
Bank 4          MY      104.288   79.392                    east
Bank 5          R0      133.968   79.392                    west
Bank 6          R180    104.288   26.472                    east
Bank 7          MX      133.968   26.472                    west
Lanes 0 to 2    MY      2.160     121.248, 68.880, 16.224   east
Lanes 3 to 5    R0      187.228   121.248, 68.880, 16.224   west
==============  ======  ========  ========================  ==========

The outer coefficient macros stand 14.06 um from the south edge and 14.10 um
from the north edge, against 12.87 um had they been centred in their third.

13.5 Regions
------------

The floorplan check reads the densities of the following table from the
legalized placement of run r14d, spares included. Every region lies under
the limit of 66%.

==================  =========  =========  =========
Region              Free um2   Cells um2  Density
==================  =========  =========  =========
West lanes          6,540      3,325      50.9%
East lanes          6,535      3,297      50.5%
North band          4,347      2,618      60.2%
South band          2,519      1,471      58.4%
West pin channel    1,230      525        42.7%
Centre gap          1,025      412        40.2%
East pin channel    1,230      529        43.0%
Row gap             1,131      492        43.5%
Gap junction        118        62         52.5%
==================  =========  =========  =========

The placer spreads the lane cells into the bands under and over the bank
block, so the bands are the densest regions, and lanes 2 and 5 hold most of
the south band's cells.

13.6 Pins
---------

The pins keep the edges and order of section 5. The receive and cleaned
pins take the free spans of the lower third beside the lowest coefficient
macro, kept 3 um clear of it: 2.16 to 13.22 um and 47.22 to 55.89 um from
the die's foot, 19.7 um in all for 66 receive and 68 cleaned pins. The
reference, clock and reset pins lie on the north edge and the 129 scan pins
on the south edge.

13.7 Power grid, taps and scan
------------------------------

The power grid of section 6 is built by pitch from the core's corner, so it
serves this outline unchanged, with 18 M9 straps of each net in place of
20. The block draws about the same current as release 1.5
from a fifth less area and through fewer M9 pins, so the static IR drop
rises from 1.37% to 1.84% of the supply (run r14d), within the budget of 3%. The
tap rule of section 7 holds. The 16,647 scan flops, spares included, form 64
chains of 260 or 261 flops.

13.8 Spares
-----------

The spare modules are those of section 11, placed by the flow rather than
by an ECO (Spur canceller constraints and layout flow, section 13).
``flow/spares.tcl`` surveys the globally placed design and
``flow/spare_plan.py`` anchors release 1.4's 85 modules by the rule of
section 11 among the globally placed cells of their region: 41 by the
region's own rule (beside the ingress packet and configuration drivers,
among each lane's update registers, in each pin channel), 35 spread over
their region's cells and 9 moved until every site outside the gap junction
lies within 25 um of a module (22.84 um at the farthest, run r14d). The cells are
fixed before detailed placement, and the gates and tie cells are marked
don't-touch. The flops are fixed but not don't-touch, because the scan
reorder must rewire their scan inputs.

Every module's first flop is clocked from the free-running clock and its
second from the root idle gate of the unit around it: the lane gates take
54, the sequencer's gate 18 (sequencer, crossbar and pin channels), the
error unit's 8 and the basis generator's 5. Units without a gate of their
own take the root gate with the most registers within 15 um of the module.
After leakage recovery, the fast pair of a module is SLVT in a region whose
SLVT share is at least the block's 3.43% (run r14d), and LVT elsewhere: the
six lanes, the crossbar and the pin channels take SLVT, so 49 modules have
an SLVT pair and 36 an LVT pair (1,105 RVT, 72 LVT and 98 SLVT cells).
