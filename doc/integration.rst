.. ==========================================================================
.. integration.rst -- placing the spur canceller in the modem top
.. ==========================================================================

=======================================
Spur canceller integration notes
=======================================

.. include:: integration_tables.rst
   :start-after: .. run-begin
   :end-before: .. run-end

1 Design
========

``spur_canceller`` is a hardened ASAP7 block that removes clock-coupling
spurs from two receive chains. The modem has four receive chains and
therefore carries two copies, one per pair of chains. Each copy takes the
receive samples of its pair from the decimation filter and a reference
stream from the baseband, and returns cleaned samples to the channel filter.
Its ports, stream rules and packet formats are specified in the Spur
canceller interface datasheet.

The two copies share no logic, memory, state or port. Each has its own
streams, reset, scan chains and supply pins, and each is configured, reset
and restarted on its own. A baseband that feeds both reference streams from
one source must honour both ``ref_tready`` outputs and send each copy its
own packets, including its own RESTART.

The tables of sections 3, 5 and 8 that describe the layout are generated
from the final layout of run |layout_run| and its views by
``scripts/integration_tables.py`` (``make integration-tables RUN=...``) into
``doc/integration_tables.rst``, which this document includes. Every other
figure names its run.

The seven-lane derivative of the block has separate views, and section 11
gives them with the figures in which it differs.

2 Hand-off views
================

The views describe release 1.1, the layout of the leakage ECO. Its cells,
places and wires are those of release 1.0.1, and only the threshold-voltage
flavour of some combinational cells and of the fill cells differs, so the
metal of the abstract is unchanged. The views are listed in the following
table. The abstract, the timing
models and the constraints are committed under ``views/``. The layout, the
netlist and the parasitics are only built, into ``build/views``, and their
checksums are committed in ``views/SHA256SUMS``.

==================================  ===========  ======================  ==============================================
File                                Kept in      Make target             Content
==================================  ===========  ======================  ==============================================
``spur_canceller.lef``              views/       ``views``               abstract: outline, pins and obstructions
``spur_canceller_func_slow.lib``    views/       ``views``               timing model of mode func at SS, 0.63 V, 100 C
``spur_canceller_func_fast.lib``    views/       ``views``               timing model of mode func at FF, 0.77 V, 0 C
``spur_canceller_shift_slow.lib``   views/       ``views``               timing model of mode shift at SS
``spur_canceller_shift_fast.lib``   views/       ``views``               timing model of mode shift at FF
``spur_canceller.func.sdc``         views/       ``views``               functional sign-off constraints, flat
``spur_canceller.shift.sdc``        views/       ``views``               scan shift sign-off constraints, flat
``spur_canceller.gds``              build/views  ``views``               merged GDS with the cells and macros
``spur_canceller.v``                build/views  ``views``               routed netlist with scan chains and clock tree
``spur_canceller_slow.spef``        build/views  ``views``               extracted parasitics at SS
``spur_canceller_fast.spef``        build/views  ``views``               extracted parasitics at FF
``integration_tables.rst``          doc/         ``integration-tables``  layout tables of this document
``integration_tables_7lanes.rst``   doc/         ``integration-tables``  the derivative's tables (``LANES=7``)
==================================  ===========  ======================  ==============================================

``make views`` runs synthesis and layout first where their results are out
of date. The SRAM models of the kit are characterized at the typical corner
only, which section 10 takes up.

3 Outline, pins and layers
==========================

The block is a rectangle fixed with the RTL, and its core of 217.080 by
180.900 um lies 2.16 um inside the die edge. The abstract is summarized in
the following table.

.. include:: integration_tables.rst
   :start-after: .. abstract-begin
   :end-before: .. abstract-end

Every signal pin stands on the die edge, on M4 on the west and east edges
and on M5 on the north and south edges, and reaches into the block by the
depth of its shape. Positions are pin centres in um from the block's lower
left corner, along the edge (y on the west and east edges, x on the north
and south edges). The pins are listed in the following table, with a row for
each stretch of an edge that a group of pins takes.

.. include:: integration_tables.rst
   :start-after: .. pins-begin
   :end-before: .. pins-end

Pins keep 3 um clear of a macro that stands at the same edge, so the west
and east pins are split around the lane 2 and lane 5 coefficient macros.

Signals route inside the block on M1 to M7 (M1 for pin access only), and
M8 and M9 carry its supply grid. The abstract's obstructions on M1 to M7
follow the block's own shapes and leave gaps, so the top must put a routing
blockage on M1 to M7 over the whole outline, to avoid wires that the
block's extraction and sign-off never saw. On M8 and M9 the top may route
signals over the block in the gaps between the block's straps, which are
listed in the following table with the pitch between neighbouring straps of
either net. The top's M9 supply straps land on the block's M9 pins
(section 8.1). Its M8 straps must stop at the outline, because the block's
M8 mesh is internal and takes the same tracks.

.. include:: integration_tables.rst
   :start-after: .. upper-layers-begin
   :end-before: .. upper-layers-end

The block needs no keep-out inside its outline beyond the abstract. Its
outer 2.16 um hold no cells, and its rows carry their own taps and end caps.
A placement halo of 2 um around the block, as the block keeps around its own
macros, leaves the top's router room to reach the M4 and M5 pins.

4 Placement of the two copies
=============================

Both copies are placed unmirrored (R0). The abstract declares no symmetry,
so a placer that honours it will not flip the block, and no flipped copy has
been checked for DRC, LVS or timing. The effect of each flip is listed in the
following table, for a top that needs one.

======  =========================================  =======================================
Orient  Pins                                       M9 supply straps
======  =========================================  =======================================
R0      as in section 3                            first centres as in the "First from
                                                   west" column of section 8.1
MX      north pins (``ref_*``, ``clk``,            unchanged in x, so one top grid serves
        ``rst_n``) move to the south edge and      both copies
        the scan pins to the north edge. West
        and east pins keep their edge at
        185.220 um less their position, so
        ``rx_*`` and ``clean_*`` sit in the upper
        third
MY      ``rx_*`` move to the east edge and         first centres as in the "First from
        ``clean_*`` to the west edge, against the  east" column of section 8.1, so the top
        data flow. North and south pins stand at   grid must be shifted for the flipped
        221.400 um less their position             copy
======  =========================================  =======================================

MX is therefore the flip to ask for. A flip keeps every length inside the
block, so the timing models and parasitics hold for the flipped copy, but it
needs ``SYMMETRY X`` in the abstract and a DRC and timing run of the flipped
copy at the top.

5 Clock
=======

``clk`` is the only clock, at 983.04 MHz (1017.25 ps) in operation and
100 MHz in scan shift. The block has no generated clock. Its root clock gates
and the gates inferred by synthesis are ICG cells behind the clock pin. The
clock uncertainty is 30 ps for setup and 8 ps for hold, and on-chip variation
is a derate of 5% (10% on the SRAM macros).

The clock pin's capacitance and the insertion delay of the block's clock
tree at SS and FF are given in the following table. The capacitance is the
timing model's. The insertion delay is the late arrival of the rising edge
at each flop and SRAM clock pin, with propagated clocks, the functional
constraints and the final parasitics. It therefore includes the
constraints' 5% late derate and the ``BUFx4_ASAP7_75t_L`` that they put
ahead of ``clk``. The arrival at the root clock buffer is almost all that
driver's delay, so the insertion from the pin is close to each figure less
that row.

.. include:: integration_tables.rst
   :start-after: .. clock-begin
   :end-before: .. clock-end

The top balances the registers that exchange data with the block against
the mean insertion delay to the flops, from which the port budgets of
section 6 count. The timing models already hold the block's tree in their
arcs, so the top adds no latency of its own for the block when it times
with them.

6 Port budgets
==============

The block was signed off with the specification's port budgets, driver and
loads in the following table. Each delay is the part of the cycle outside
the block, which the top owns, counted from the mean clock arrival at the
block's flops (section 5). An input's maximum is the latest time after that
edge at which its data may reach the pin, and its minimum the earliest time
at which the data may change. An output's maximum is the time that the top
needs from the pin to its capturing register, setup included, and its
minimum is the top's hold requirement at the pin. Every input, ``clk``
included, is driven by a ``BUFx4_ASAP7_75t_L`` in the sign-off constraints.
The top must drive each input at least as strongly and load each output
with no more than the table's capacitance, or time the boundary flat.

==============================================  ===========  ============  ============  ========
Ports                                           Mode         Input ps      Output ps     Output
                                                             (min, max)    (min, max)    load fF
==============================================  ===========  ============  ============  ========
``rx_tdata``, ``rx_tvalid``, ``rx_tready``      func         0, 360        0, 360        5
``clean_t*``                                    func         0, 360        0, 360        5
``ref_t*``                                      func         0, 550        0, 550        5
``rst_n``                                       func, shift  0, 550        n/a           n/a
``scan_en``                                     func         held at 0     n/a           n/a
``scan_in``, ``scan_out``                       func         not timed     not timed     n/a
every port but ``clk`` and ``rst_n``            shift        0, 3000       0, 3000       10
==============================================  ===========  ============  ============  ========

``rst_n`` is asynchronous at the pin. Its path from the pin to the first
stage of the reset synchronizer is bounded to one functional cycle
(1017.25 ps) without clock latency, and it has no hold check, in both
modes. The shift mode times every port at 100 MHz with ``scan_en`` free, as an
input with the shift budget, so that the scan enable paths and every register
behind a clock gate are timed there. The exceptions and their reasons are listed in the Spur canceller
constraints and layout flow document, section 2.

7 Reset, restart and DRX
========================

The baseband brings a copy up in the order of the following table, with
``clk`` running throughout. The rules behind each step are given in the Spur
canceller interface datasheet, sections 3.2, 4.3, 4.6 and 5.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Stop both input streams. A beat transferred in the first two cycles of
      reset is lost.
2     Hold ``rst_n`` low for at least 8 cycles of ``clk``, then release it.
3     Wait until ``rx_tready`` and ``ref_tready`` are high, at the earliest
      67 cycles after ``rst_n`` rises. The block accepts and discards samples
      until it is restarted.
4     Send the configuration packets that the application needs.
5     With the receive stream still idle, send a RESTART packet.
6     Start both streams with the same sample, the first receive beat no
      earlier than the cycle after the RESTART's last beat is transferred.
====  ==========================================================================

A DRX gap holds ``rx_tvalid`` low and offers no reference sample, and it ends
with steps 4 to 6. Coefficients and configuration are held over the gap.

8 Power
=======

8.1 Supply pins
---------------

The block has one supply. Its ``VDD`` and ``VSS`` pins are vertical M9
straps that run the height of the core, listed in the following table with
the centre of the first strap from each edge.

.. include:: integration_tables.rst
   :start-after: .. supply-begin
   :end-before: .. supply-end

Inside the block the grid runs from rails on M1 and M2 through straps on M5,
M6 and M7 to a mesh on M8 and M9, as the Spur canceller floorplan document
gives in section 6.1. The top joins its grid to every M9 strap.

8.2 IR drop
-----------

The specification's static IR drop limit is 3% of the 0.7 V supply on each
rail (21 mV), from the top's supply to the cells, and the drops of the block
and the top add. The block is signed off against the whole 3% in the
specification's locked limits, so no smaller share was set aside for it. The
share left to the top is therefore the 3% less the block's own drop, as
given in the following table.

=====================================  ================  ================
Share of the 3% budget                 ``VDD``           ``VSS``
=====================================  ================  ================
Block's own drop (r09, estimate)       1.11% (7.74 mV)   1.37% (9.57 mV)
Left for the top                       1.89% (13.26 mV)  1.63% (11.43 mV)
=====================================  ================  ================

The block's drop was computed by the sign-off command's IR check on the
layout of run r09, at the sustained workload's power of 113.7 mW, of which
85.3 mW are in the SRAMs with the specification's allowance of 3 mW for each
256x64 bank and 2 mW for each 64x64 coefficient macro. The worst drop lies at
the coefficient macros. The figure assumes no bump pitch. Each rail was fed
as an ideal supply along the full length of every one of its M9 straps
(section 8.1), because the top's bumps are not known yet. The block's drop
will rise once the supply enters at bumps, and the top's share then shrinks
by as much, so the top's drop analysis must include the block's grid with
the real bump positions.

8.3 Idle power
--------------

In a DRX gap the block closes the clocks of its processing units. The ratio
of the standard cells' power in the gap to their power at full load is given
in the following table with the conditions of the measurement, against the
specification's limit of 15%. It is measured by the project's own idle power
check (``make own``), which simulates the final netlist and weights the
activity of each window with the timing libraries.

=====================  =========================================================
Item                   Value
=====================  =========================================================
Idle over full load    5.97% (run r09)
Full load              30.83 mW (run r09)
Idle                   1.84 mW (run r09)
Corner                 TT, standard cells only, SRAM macros left out
Loads                  pin capacitance and the extracted wires of the final
                       SPEF, read with the routed netlist
Workload               the testbench's sustained workload case at full rate,
                       which ends in a DRX gap
Full-load window       512 cycles from 10,000 ns
Idle window            the DRX gap, 2,000 cycles from the point where the
                       pipeline has drained, before the RESTART
Gating state in idle   the nine root clock gates closed by the activity
                       control. The stream buffers, configuration registers,
                       frame counter and activity control stay on the free
                       clock
=====================  =========================================================

8.4 Leakage
-----------

In a DRX gap the clocks are gated, and the leakage of the cells is a large
part of what remains. The leakage of the standard cells of release 1.1 is
given in the following table by flavour and corner, against release 1.0.1.
It is summed from the timing libraries by the project's own recovery check
(``make own``) and excludes the SRAM macros. At SS (0.63 V, 100 C) it is
about seven times that at TT.

==========  ===========  ==============  ==============  ==============
Flavour     Cells        SS (uW)         TT (uW)         FF (uW)
==========  ===========  ==============  ==============  ==============
SLVT        2,810        280.8 (531.4)   46.6 (87.7)     30.0 (56.3)
LVT         12,678       160.5 (182.7)   16.5 (18.8)     8.9 (10.2)
RVT         59,171       115.2 (106.2)   8.3 (7.7)       5.9 (5.4)
Total       74,659       556.5 (820.3)   71.4 (114.1)    44.9 (71.8)
==========  ===========  ==============  ==============  ==============

The figures are those of run r09, with those of release 1.0.1 (run r08) in
parentheses. The ECO moved 5,718 cells from SLVT to LVT and then 8,511
cells from LVT to RVT, and the leakage at SS fell by 32.2%.

9 Scan
======

The block has 64 scan chains of at most 300 flops each. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and the routed netlist gives the order of
its flops. ``scan_en`` high selects the scan input of every flop and forces
every clock gate open, and shift runs at 100 MHz. The flops have no
asynchronous reset. In the RTL ``scan_out`` is tied low, so a top simulated
with the block's RTL sees zeros there.

10 Timing models and estimates
==============================

The timing models cover both modes at the corners in the following table.
Each model is written in a session of its own with only that corner's
libraries loaded, because with several corners loaded every model takes the
slow corner's clock-to-output delay, which would hide hold problems at the
top. The models are written from the mode's sign-off constraints of section
2 without an input driving cell, so that no arc counts the drive of the
clock port, and the top applies its own drivers.

======  ===================  ===============
Corner  Conditions           Used for
======  ===================  ===============
slow    SS, 0.63 V, 100 C    setup and hold
fast    FF, 0.77 V, 0 C      hold
======  ===================  ===============

The models time paths to and from the ports and leave out paths inside the
block, which the block's own sign-off covers. They are written after the
final SPEF of their corner has been read, so every arc holds the block's
wires and clock tree. The two modes differ in the scan ports, as the
following table shows.

=============  ===============================  ===========================================
Port           func models                      shift models
=============  ===============================  ===========================================
``scan_en``    no arc, held at 0                setup and hold to ``clk``
``scan_in``    no arc, cut by the constraints   setup and hold to ``clk``
``scan_out``   clock-to-output, unused in func  clock-to-output
other ports    setup, hold and clock-to-output  as in func
=============  ===============================  ===========================================

The shift models, like the shift constraints, leave ``scan_en`` free, so that
the top can time the enable itself against the shift clock. The other ports keep their functional arcs in the shift models.
While the flops take their scan input these checks do not apply, so the
top sees them as pessimistic bounds.

The project's timing model check compares every port's worst setup and hold
slack and clock-to-output of each model, placed in a one-instance wrapper,
with flat timing of the routed netlist and its SPEF under the same mode's
constraints, and requires agreement within 10 ps at each port. On the views
of run r09 the largest difference over both modes and corners was 3.3 ps.

The SRAM views of the kit exist at the typical corner only. The figures that
rest on them are estimates, as listed in the following table.

=====================================  =========================================
Figure                                 Reason
=====================================  =========================================
Paths into and out of the SRAMs        typical delays at every corner, with a
                                       derate of 10%
Insertion delay to the SRAM clock      typical pin capacitance on the last
pins                                   clock buffer
Power at full load                     Liberty power at typical plus the
                                       specification's allowance
IR drop and the top's share            the power above, and ideal supplies
                                       at the M9 pins
=====================================  =========================================

11 Seven-lane derivative
========================

11.1 Hand-off views
-------------------

The seven-lane derivative is a second hardened block built from the same
RTL with seven lanes in place of six (Spur canceller block specification,
section 13). Its ports, port budgets, clock, reset sequence and scan are
those of sections 5 to 7 and 9, and it is placed like the six-lane block
(section 4). Its views are written by ``make LANES=7 views`` from the final
layout of run r10b, which has no ECO and gave SIGNOFF PASS under the
seven-lane sign-off configuration (Spur canceller constraints and layout
flow, section 9.6). The views are listed in the following table.

========================================  ==================  ==============================================
File                                      Kept in             Content
========================================  ==================  ==============================================
``spur_canceller_7lanes.lef``             views/7lanes        abstract: outline, pins and obstructions
``spur_canceller_7lanes_func_slow.lib``   views/7lanes        timing model of mode func at SS, 0.63 V, 100 C
``spur_canceller_7lanes_func_fast.lib``   views/7lanes        timing model of mode func at FF, 0.77 V, 0 C
``spur_canceller_7lanes_shift_slow.lib``  views/7lanes        timing model of mode shift at SS
``spur_canceller_7lanes_shift_fast.lib``  views/7lanes        timing model of mode shift at FF
``spur_canceller_7lanes.func.sdc``        views/7lanes        functional sign-off constraints, flat
``spur_canceller_7lanes.shift.sdc``       views/7lanes        scan shift sign-off constraints, flat
``spur_canceller_7lanes.gds``             build/7lanes/views  merged GDS with the cells and macros
``spur_canceller_7lanes.v``               build/7lanes/views  routed netlist with scan chains and clock tree
``spur_canceller_7lanes_slow.spef``       build/7lanes/views  extracted parasitics at SS
``spur_canceller_7lanes_fast.spef``       build/7lanes/views  extracted parasitics at FF
========================================  ==================  ==============================================

The checksums of the GDS, the netlist and both SPEF files are kept in
``views/7lanes/SHA256SUMS``. Every file name begins with
``spur_canceller_7lanes``, and so do the library names of the timing models
(``spur_canceller_7lanes_func_slow`` and so on). The cell inside the
abstract, the timing models, the netlist and the GDS is still named
``spur_canceller``, as in the six-lane views, so one library, LEF set or
netlist cannot hold both blocks. A modem top takes the views of one design
for both copies. A top that is to carry one copy of each needs the cell of
one design renamed and its views written again, which has not been done.
On the views of run r10b the project's timing model check found the models
within 2.7 ps of flat timing at each port, over both modes at SS and FF.

11.2 Outline, pins and supply
-----------------------------

The die is 232.470 x 194.400 um (45,192.2 um2), and its core of 228.150 x
190.080 um lies 2.16 um inside the die edge. The abstract declares no
symmetry and holds 301 signal pins and 2 supply pins, with obstructions on
M1 to M9. The signal pins take the edges, layers and shapes of section 3,
and their positions are listed in the Spur canceller floorplan, section
10.5. The west and east pins are split around the lane 3 and lane 6
coefficient macros, and the receive pins also stop 3 um short of the lane 2
macro. For the flips of section 4, the west and east pins of a copy
mirrored in x stand at 194.400 um less their position, and the north and
south pins of a copy mirrored in y at 232.470 um less theirs.

The grid and its supply pins follow section 8.1. The M9 straps that form the
``VDD`` and ``VSS`` pins are listed in the following table, with the centre
of the first strap from each edge.

=======  ======  =====  ======  ========  ========  ================  ==================  ==================
Net      Use     Layer  Straps  Width um  Pitch um  Span in y um      First from west um  First from east um
=======  ======  =====  ======  ========  ========  ================  ==================  ==================
``VDD``  power   M9     21      1.600     10.800    2.151 to 192.249  9.560               6.910
``VSS``  ground  M9     21      1.600     10.800    2.151 to 192.249  4.160               12.310
=======  ======  =====  ======  ========  ========  ================  ==================  ==================

The derivative's pins are listed in the following table, generated from
its layout (run r10b) by the script of section 1 into
``doc/integration_tables_7lanes.rst``, with the conventions of section 3.

.. include:: integration_tables_7lanes.rst
   :start-after: .. pins-begin
   :end-before: .. pins-end

The rules of section 3 for routing over the block hold as they stand, and
the free gap between neighbouring M9 straps is 3.8 um as in the six-lane
block. The insertion delay of the clock tree, as the sign-off command
measures it on the layout of run r10b, is 256 ps at SS and 157 ps at FF, with
25.9 ps of skew.

11.3 Power
----------

The IR check of the sign-off command on the layout of run r10b gave the
drops in the following table, at the power of the sustained workload, 123.9
mW at TT, of which 91.6 mW are in the SRAMs with the specification's
allowance of 38 mW (3 mW for each of the 8 banks and 2 mW for each of the 7
coefficient macros). Each rail was fed as an ideal supply over its 21 M9
straps, as in section 8.2, and the figures rest on the typical-only SRAM
views.

=====================================  ================  ================
Share of the 3% budget                 ``VDD``           ``VSS``
=====================================  ================  ================
Block's own drop (r10b, estimate)      1.10% (7.68 mV)   1.36% (9.50 mV)
Left for the top                       1.90% (13.32 mV)  1.64% (11.50 mV)
=====================================  ================  ================

The worst ``VDD`` drop lies at the lane 0 coefficient macro and the worst
``VSS`` drop at the lane 4 coefficient macro.

The idle power of the standard cells of the derivative was measured by the
project's idle power check under the conditions of section 8.3, on the
final netlist and SPEF of run r10b, with its ten root clock gates closed in
the gap. The figures are given in the following table.

=====================  =========================================================
Item                   Value
=====================  =========================================================
Idle over full load    7.86% (run r10b), against the limit of 15%
Full load              28.26 mW (run r10b)
Idle                   2.22 mW (run r10b)
Full-load window       512 cycles from 10,000 ns of the seven-lane workload case
Idle window            2,000 cycles from 31,268 ns, the drained DRX gap
=====================  =========================================================

The leakage by flavour of section 8.4 belongs to the ECO of release 1.1 and
has not been measured for the derivative.

12 Lane hold, release 1.3
=========================

12.1 What changed
-----------------

Release 1.3 of the six-lane block adds the lane hold mask: a one-beat
packet SET_HOLD (opcode 10) whose argument bits 5:0 keep the coefficients of
chosen lanes while the others adapt (Spur canceller interface datasheet,
sections 3.4, 3.5 and 6.7). Firmware that never sends SET_HOLD sees the
behaviour of release 1.1. The seven-lane derivative keeps the function of
release 1.2, in which opcode 10 is unknown.

The change is an ECO on the routed layout of release 1.1, which the modem
top has placed (Spur canceller block specification, section 14). The outline, the pins
and their order, the supply pins and the power grid are those of release
1.1, so the placement, the flips and the pin tables of sections 3 and 4
hold unchanged. Every cell of release 1.1 keeps its name, master and place,
186 cells are added, and the port budgets, the reset sequence and the scan
ports of sections 6, 7 and 9 are unchanged.

12.2 Hand-off views
-------------------

``make LAYOUT=hold views`` writes the views of release 1.3 from the layout
of run r11a into ``build/hold/views``. They are kept in ``views/hold``, with
the checksums of the large views in ``views/hold/SHA256SUMS``. Every file
and library name begins with ``spur_canceller_hold``, so that the views
cannot be mistaken for those of release 1.1. The cell inside them is still
``spur_canceller``, so a top takes either release's views for both copies,
never a mix.

The abstract's size, pins, pin shapes and pin layers equal those of release
1.1 exactly. Only its obstructions differ, on M2 to M7 and the Vt layers,
where the new cells and wires stand: 589 rectangles are new and 487 gone of
about 69,500. The timing models keep every port, arc and mode of release
1.1. Their values move with the clock tree, whose insertion to the flops
grew by at most 2.6 ps at SS (290.5 against 287.9 ps), and the clock pin
capacitance by 0.003 fF. The layout figures of the release 1.3 views are
generated into the lane hold's integration tables
(``make LAYOUT=hold integration-tables``).

12.3 Power and timing
---------------------

The lane hold adds 42 registers, of which 18 stay on the free clock in a
DRX gap and 24 sit behind the clock gates of the ingress entries and the
sample copy, which close in the gap. The figures of run r11a are given in
the following table against release 1.1 (run r09).

=============================  ================  ================
Figure                         Release 1.1       Release 1.3
=============================  ================  ================
Power of the workload at TT    113.655 mW        113.701 mW
Cells at full load, TT         30.834 mW         30.881 mW
Cells in a DRX gap, TT         1.841 mW          1.880 mW
Idle over full load            5.97%             6.09%
Setup at SS, mode func         +15.5 ps          +14.5 ps
Hold at FF, both modes         +9.5 ps           +9.5 ps
Clock slew at TT, worst pin    31.9 ps           49.0 ps
Static IR drop, worst rail     1.37% ``VSS``     1.37% ``VSS``
=============================  ================  ================

The cell powers and the idle ratio come from the project's idle power check
under the conditions of section 8.3. The power and the IR drop rest on the
typical-only SRAM views and are estimates.

13 Spare cells, release 1.4
===========================

13.1 What changed
-----------------

Release 1.4 of the six-lane block adds 85 spare modules, 1,275 cells in
all, to the layout of release 1.3, so that a later functional fix can be
made in metal only (Spur canceller floorplan, section 11). The function is
that of release 1.3, the lane hold included. Every cell of release 1.3
keeps its name, master and place, and the outline, the pins and their
order, the supply pins and the power grid are those of releases 1.1 and
1.3, so the placement, the flips and the pin tables of sections 3 and 4
hold unchanged. The port budgets, the reset sequence and the scan ports of
sections 6, 7 and 9 are unchanged. Every spare input is tied and every
spare output is open. The 170 spare flops hang on existing leaves of the
clock tree and are stitched into the 64 chains, whose longest grows from
273 to 278 flops. The seven-lane derivative keeps the layout of release
1.2.

13.2 Hand-off views
-------------------

``make LAYOUT=spares views`` writes the views of release 1.4 from the
layout of run r12a into ``build/spares/views``, together with the spare map
(section 13.3). They are kept in ``views/spares``, with the checksums of the
large views in ``views/spares/SHA256SUMS``. Every file and library name
begins with ``spur_canceller_spares``, while the cell inside them is still
``spur_canceller``, so a top takes one release's views for both copies,
never a mix.

The ``SIZE`` and ``PIN`` statements of ``spur_canceller_spares.lef`` were
compared with those of ``views/spur_canceller.lef`` (release 1.1) and
``views/hold/spur_canceller_hold.lef`` (release 1.3). The size (221.4 by
185.22 um) and the 303 pins, in the same order and with the same
directions, uses, shapes and layers, equal those of both releases exactly.
Only the obstructions differ, on M2 to M7 and the Vt layers, where the
spare cells and their wires stand. Against release 1.3, 3,129 rectangles
are new and 2,022 gone of about 70,600, and the obstructions on M1, M8 and
M9 are unchanged.

The timing models keep every pin and timing arc of release 1.3 in both
modes. Their values move with the clock tree, whose mean insertion to the
flops grew by 0.1 ps at SS and FF (270.4 against 270.3 ps at SS, by the
project's timing figures), while the capacitance of the ``clk`` pin is
unchanged (9.930 fF at SS, 10.387 fF at FF). On the views of run r12a the
project's timing model check found the models within 3.3 ps of flat timing
at every port, over both modes at SS and FF. The layout figures of the
release 1.4 views are generated into the spare layout's integration tables
(``make LAYOUT=spares integration-tables``, into
``doc/integration_tables_spares.rst``).

13.3 Spare map
--------------

``views/spares/spur_canceller_spares_map.txt`` lists every spare cell of
release 1.4 with its place, tie net, clock and chain, from which a later
metal fix is planned. ``scripts/spare_map.py`` writes it from the final DEF
and checks it against the plan. It holds a comment line, a header line and
one line for each of the 1,275 spare cells, with the columns of the
following table.

==============  ==================================================================
Column          Content
==============  ==================================================================
``instance``    cell name, ``spare_NN_ROLE``, where ``spare_NN`` is the module
``master``      library cell
``vt``          ``RVT``, ``LVT`` or ``SLVT``
``x_um``        placement origin of the cell in x, in um from the block's lower
                left corner
``y_um``        the same in y
``orient``      orientation of the row (``N`` or ``FS``)
``region``      unit or channel that the module serves (``ingress``,
                ``sequencer``, ``basis``, ``core``, ``crossbar``, ``error``,
                ``rx_align``, ``clean_egress``, ``readback``, ``lane0`` to
                ``lane5``, ``pin_channel``)
``module``      module name, ``spare_00`` to ``spare_84``
``tie_net``     net that holds the cell's inputs, or that a tie cell drives
``clock_net``   leaf net of a spare flop's clock, ``-`` for other cells
``clock_kind``  ``free`` for a free-running leaf, ``idle:GATE`` for a leaf below
                the root clock gate ``GATE``, which closes in a DRX gap
``chain``       scan input port of a spare flop's chain
``ahead_of``    register whose scan input the spare flop's output drives
==============  ==================================================================

Of the 170 spare flops, 16 hang on free-running leaves and stay clocked in
a DRX gap, seven of them in the ingress modules, and 154 sit on leaves
below root clock gates. No spare flop hangs below an enable clock gate.

13.4 Power and timing
---------------------

The figures of run r12a are given in the following table against release
1.3 (run r11a).

=============================  ================  ================
Figure                         Release 1.3       Release 1.4
=============================  ================  ================
Power of the workload at TT    113.701 mW        113.934 mW
Clock power at TT, workload    8.076 mW          8.121 mW
Leakage at TT, SRAMs included  1.877 mW          1.878 mW
Idle over full load            6.09%             6.12%
Setup at SS, mode func         +14.5 ps          +13.6 ps
Hold at FF, both modes         +9.5 ps           +9.4 ps
Clock slew at TT, worst pin    49.025 ps         49.027 ps
Static IR drop, worst rail     1.37% ``VSS``     1.37% ``VSS``
=============================  ================  ================

The power figures and the IR drop come from the sign-off command and rest
on the typical-only SRAM views, so they are estimates. The idle ratio is
the project's own figure at TT (cell power 31.140 mW at full load and
1.906 mW in idle). The worst clock slew is 0.002 ps above release 1.3's
figure, and within the ECO's goal of release 1.3's 49.0 ps held to 0.1 ps
(Spur canceller constraints and layout flow, section 11.7).

14 Hold edit, release 1.5
=========================

14.1 What changed
-----------------

Release 1.5 of the six-lane block adds the packet HOLD_EDIT (opcode 11),
which sets and clears chosen bits of the hold mask (interface, sections 3.4
and 6.7). It is a metal-only fix on the layout of release 1.4. Every cell,
master, place and filler of release 1.4 stays, and the fix uses 34 of the
spare gates, which now carry the new logic, with the other inputs of a used
spare still tied. The ports, pins, pin order, outline, supply pins, power
grid and clock tree are those of release 1.4, so every table of sections 3
to 9 holds unchanged. The seven-lane derivative keeps the layout and
function of release 1.2.

Only the masks of M1 to M4 and V1 to V3 change. Every layer from V4 up, the
signal layers M5 to M7 and the M8 and M9 grid included, and every base
layer are those of release 1.4, as the sign-off command's frozen check
shows. A top that has taken release 1.4 therefore takes new masks for M1
to M4 and V1 to V3 alone.

14.2 Hand-off views
-------------------

``make LAYOUT=hold_edit views`` writes the views of release 1.5 from the
layout of run r13c into ``build/hold_edit/views``. They are kept in
``views/hold_edit``, with the checksums of the large views in
``views/hold_edit/SHA256SUMS``. Every file and library name begins with
``spur_canceller_hold_edit``, while the cell inside them is still
``spur_canceller``.

The ``SIZE`` and ``PIN`` statements of ``spur_canceller_hold_edit.lef``
equal those of release 1.4's abstract exactly: 221.4 by 185.22 um and the
303 pins in the same order, with the same directions, uses, shapes and
layers. Only the obstructions differ, on M3 (54 rectangles new and 86
gone) and M4 (27 new and 33 gone) of about 70,600.

The timing models keep every pin and timing arc of release 1.4 in both
modes, and no table changes its size. Their values move by at most 1.16 ps
in mode func at SS, on the clock-to-output of ``ref_tready``, by at most
0.52 ps at FF, and by at most 1.35 ps in mode shift at SS, on the setup of
``scan_en``. The layout figures of these views are generated into
``doc/integration_tables_hold_edit.rst``
(``make LAYOUT=hold_edit integration-tables``).

14.3 Spare map
--------------

``views/hold_edit/spur_canceller_hold_edit_map.txt`` keeps the columns of
section 13.3 and adds two. ``use`` is ``free`` or ``used``, and
``fix_nets`` gives each pin of a used spare that has left its tie net with
its net. The map ends with the free spares by region and master, tie cells
left out. The next fix is planned from it. The hold edit used 27 gates of
the ingress modules ``spare_22``, ``spare_23``, ``spare_25`` and
``spare_29``, and 7 of ``spare_00``, ``spare_01`` and ``spare_82``. No
spare flop is used.

14.4 Power and timing
---------------------

The figures of run r13c are given in the following table against release
1.4 (run r12).

=============================  ================  ================
Figure                         Release 1.4       Release 1.5
=============================  ================  ================
Power of the workload at TT    113.934 mW        113.935 mW
Idle over full load            6.12%             6.12%
Cell power at TT, full load    31.140 mW         31.142 mW
Cell power at TT, idle         1.906 mW          1.906 mW
Setup at SS, mode func         +13.6 ps          +13.6 ps
Hold at FF, both modes         +9.4 ps           +9.4 ps
Clock slew at TT, worst pin    49.027 ps         49.027 ps
Static IR drop, worst rail     1.37% ``VSS``     1.37% ``VSS``
=============================  ================  ================

The power figures and the IR drop come from the sign-off command and rest
on the typical-only SRAM views, so they are estimates. The idle ratio and
the cell power are the project's own figures at TT.

15 Compact revision, release 1.6
================================

15.1 What changes
-----------------

Release 1.6 is the six-lane block with release 1.5's function, rebuilt from
RTL in a die of 80% of the area (specification, section 17). Its ports,
pin names, pin order, directions, layers and pin shapes equal those of
releases 1.1 to 1.5, and the stream rules, packets and port budgets are
unchanged. The modem top places a smaller abstract with the pins in new
positions, and takes new timing models, power and IR figures. The layout
tables of this release are generated into
``doc/integration_tables_compact.rst`` from run r14d (``make
REVISION=compact integration-tables``).

15.2 Abstract and pins
----------------------

The abstract ``spur_canceller_compact.lef`` is 197.748 by 165.510 um
against 221.4 by 185.22 um, with the same 303 pins in the same order. The
edges and spans of the pin groups are given in the following table against
release 1.1 (positions along the edge from the die's west or south side).

======================  =====  ========================  ========================
Pins                    Edge   Release 1.1 (um)          Release 1.6 (um)
======================  =====  ========================  ========================
``ref_*``, ``clk``,     north  57.900 to 163.500         51.804 to 145.932
``rst_n``
``clk``                 north  109.692                   97.884
``rst_n``               north  111.708                   99.852
``rx_*``                west   2.364 to 15.132 and       2.316 to 13.068 and
                               49.500 to 62.268          47.388 to 55.740
``clean_*``             east   2.364 to 15.132 and       2.316 to 13.020 and
                               49.500 to 62.268          47.340 to 55.740
``scan_*``              south  2.988 to 218.412          2.892 to 194.844
``VDD``, ``VSS``        M9     20 straps each, 10.8 um   18 straps each, 10.8 um
======================  =====  ========================  ========================

The receive and cleaned pins keep the lower third of their edges, in the
spans free of the lowest coefficient macro, which now stands 14.06 um above
the core's foot, so each group keeps two spans, the lower 2.3 to 13.1 um and
the upper 47.3 to 55.7 um.

15.3 Timing models
------------------

The timing models of ``views/compact`` keep every pin and timing arc of
release 1.5 in both modes (``scripts/compare_models.py``), but their
values move. The clock reaches the flops 48 ps later at SS (mean insertion
318.2 against 270.4 ps), and leakage recovery slowed the paths to the
ports down to its margin, so the clock-to-output arcs grow most: by up to
233 ps in mode func at SS, on ``rx_tready``, and up to 107 ps at FF. Every
output still meets the port budgets of section 6, as the sign-off timing
and the own model check show under those budgets, so a top that meets the
budgets with release 1.5 needs no change, but one that relied on the
earlier margin of an output must time it again with these models.

15.4 Power and timing
---------------------

The figures of run r14d are given in the following table against release
1.5 (run r13c).

=============================  ================  ================
Figure                         Release 1.5       Release 1.6
=============================  ================  ================
Power of the workload at TT    113.935 mW        113.108 mW
Clock power at TT              8.122 mW          7.499 mW
Leakage at TT                  1.878 mW          1.866 mW
Leakage at SS, own check       562.4 uW          486.7 uW
Idle over full load            6.12%             7.66%
Cell power at TT, full load    31.142 mW         30.164 mW
Cell power at TT, idle         1.906 mW          2.311 mW
Setup at SS, mode func         +13.6 ps          +10.8 ps
Hold at FF, both modes         +9.4 ps           +8.6 ps
Clock slew at TT, worst pin    49.027 ps         31.548 ps
Static IR drop, worst rail     1.37% ``VSS``     1.84% ``VSS``
Port register skew at SS       14.4 ps           20.5 ps
=============================  ================  ================

The power figures and the IR drop come from the sign-off command and rest
on the typical-only SRAM views, so they are estimates. The idle ratio and
the cell power are the project's own figures at TT. The IR drop rises
because the same current leaves through 18 in place of 20 M9 straps of each
net, over a shorter die.

15.5 Spare map
--------------

``views/compact/spur_canceller_compact_map.txt`` has the columns of section
13.3. The 85 modules keep the regions and cells of release 1.4, placed by
the flow among the globally placed cells, and every module has one flop on
a free-running leaf and one on an idle-gated leaf of the unit around it.
The fast pairs are SLVT in 49 modules and LVT in 36.
