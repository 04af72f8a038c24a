.. ==========================================================================
.. integration.rst -- placing the spur canceller in the modem top
.. ==========================================================================

=======================================
Spur canceller integration notes
=======================================

1 Design
========

``spur_canceller`` is a hardened ASAP7 block that removes clock-coupling
spurs from two receive chains. The modem has four receive chains and
therefore carries two copies, one per pair of chains. Each copy takes the
receive samples of its pair from the decimation filter, a reference stream
from the baseband, and returns cleaned samples to the channel filter. Its
ports, stream rules and packet formats are specified in the document
Spur canceller interface.

The two copies share no logic, memory, state or port. Each has its own
streams, reset, scan chains and supply pins, and each is configured, reset
and restarted on its own. Their ``clk`` pins are driven from the top's clock
tree. A baseband that feeds both reference streams from one source must
honour both ``ref_tready`` outputs and send each copy its own packets,
including its own RESTART.

2 Hand-off views
================

``make views`` builds every view from a clean checkout, running synthesis and
layout first where their results are out of date. The views are written to
``build/views`` with the names in the following table. ``make signoff``
builds them as well and then runs the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File
     - Content
   * - layout
     - ``spur_canceller.gds``
     - merged GDS of the routed block, with the cells and macros
   * - abstract
     - ``spur_canceller.lef``
     - outline, pins and obstructions
   * - timing model, slow
     - ``spur_canceller_slow.lib``
     - Liberty model at the slow corner
   * - timing model, fast
     - ``spur_canceller_fast.lib``
     - Liberty model at the fast corner
   * - netlist
     - ``spur_canceller.v``
     - routed netlist with scan chains and clock tree
   * - parasitics
     - ``spur_canceller_slow.spef``, ``spur_canceller_fast.spef``
     - extracted parasitics of the routed block, one file per corner
   * - constraints
     - ``spur_canceller.func.sdc``, ``spur_canceller.shift.sdc``
     - sign-off constraints of the functional and scan shift modes,
       written flat

The SRAM models of the kit are characterized at the typical corner only, so
every timing, power and IR drop figure that involves the macros is an
estimate.

3 Outline and pins
==================

The block is a rectangle of 221.400 by 185.220 um (41,007.7 um2), with a
core of 217.080 by 180.900 um that lies 2.16 um inside the die edge. The
outline is fixed with the RTL. Signals route on M2 to M7, and M8 and M9 carry the block's power
grid. Pins sit on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Their sides follow the data flow of the top, as
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - Position
   * - ``rx_*``
     - west
     - lower third, towards the decimation filter
   * - ``clean_*``
     - east
     - lower third, towards the channel filter
   * - ``clk``, ``rst_n``
     - north
     - centre
   * - ``ref_*``
     - north
     - middle half, either side of ``clk`` and ``rst_n``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - each chain's input and output side by side, ``scan_en`` in the middle

Pins keep 3 um clear of a macro that stands at the core edge.

4 Clocking and port timing
==========================

``clk`` is the only clock, at 983.04 MHz (1017.25 ps) in operation and
100 MHz in scan shift. The block has no generated clock. Its root clock gates
and the gates inferred by synthesis are ICG cells behind the clock pin. The clock
uncertainty is 30 ps for setup and 8 ps for hold, and on-chip variation is a
derate of 5% (10% on the SRAM macros).

The insertion delay of the block's clock tree is the mean clock arrival at
its registers in run r04, given in the following table. The top balances the
registers that talk to the block against it. The skew between the block's
registers is 24.1 ps, and the registers on port paths lie within 10.3 ps of
the mean at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - clock insertion delay, slow corner
     - 277 ps
   * - clock insertion delay, typical corner
     - 205 ps
   * - clock insertion delay, fast corner
     - 166 ps

The block meets the port budgets in the following table. Each budget is the
delay outside the block, measured from the mean clock arrival at the
block's registers, so the top owns the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Mode
     - Budget outside the block
   * - ``rx_*``
     - func
     - 360 ps in and out
   * - ``clean_*``
     - func
     - 360 ps in and out
   * - ``ref_*``
     - func
     - 550 ps in and out
   * - ``rst_n``
     - func
     - 550 ps in, within a bound of one cycle (1017.25 ps) from the pin to
       the first synchronizer stage. No hold check.
   * - ``scan_en``
     - func
     - held low. ``scan_in`` and ``scan_out`` are not timed.
   * - every port
     - shift
     - 3.0 ns in and out

5 Reset and restart
===================

The baseband must bring the block up in the following sequence, with
``clk`` running throughout.

1. Stop both input streams. A beat transferred in the first two cycles of
   reset is lost.
2. Hold ``rst_n`` low for at least 8 cycles, then release it.
3. Wait until ``rx_tready`` and ``ref_tready`` are high. The block then
   accepts and discards samples until it is restarted.
4. Send the configuration packets that the application needs, such as the
   tap delays of each lane, the step, the power floor, the gain state,
   coefficient loads and adaptation on. They are applied although the
   block is not yet synchronized.
5. With the receive stream still idle, send a RESTART packet.
6. Start both streams with the same sample. The first receive beat is
   offered no earlier than the cycle after the RESTART's last beat is
   transferred.

A DRX gap ends in the same way, with steps 4 to 6. During the gap the receive
stream is idle and the reference source offers no reference sample.
Coefficients and configuration are held over the gap, and the samples
already in flight finish on their own. A change of LNA gain state is sent as
a SET_GAIN packet ahead of the first reference sample taken at the new gain.

6 Scan
======

The block has 64 scan chains of at most 300 flops each, stitched by location.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the routed netlist
gives the order of its flops. ``scan_en`` high selects the scan input of every
flop and forces every clock gate open, and shift runs at 100 MHz. The flops
have no asynchronous reset. In the RTL ``scan_out`` is tied low, so a top
simulated with the block's RTL sees zeros there.

7 Power
=======

The block has one supply, with the pins ``VDD`` and ``VSS`` on M9 straps
1.6 um wide at a pitch of 10.8 um for each net, with ``VDD`` and ``VSS``
alternating. The top connects its grid to these straps
over their length.

The static IR drop limit is 3% of the supply on each rail, counted from the
top's supply to the cells. The block's drop and the top's drop add, so the
limit is shared between them. The block's own drop in run r04, with every
macro carrying its Liberty power plus 3 mW for each 256x64 bank and 2 mW for
each 64x64 coefficient macro, and the share left to the top are given in the
following table. The top may use the rest of the 3% on each rail. The
block's power at full load is 114.4 mW, of which 85.5 mW are in the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Block's own drop
     - Left for the top
   * - ``VDD``
     - 1.11% (7.75 mV)
     - 1.89% (13.2 mV)
   * - ``VSS``
     - 1.37% (9.57 mV)
     - 1.63% (11.4 mV)

The drop was computed with every M9 pin shape fed as an ideal supply. The
top's bump positions are not known yet, and the block's drop will rise once
they are given. The SRAM power in the drop and in the total is an estimate,
because the SRAM views are typical-only.

In a DRX gap the block closes the clocks of its processing units. The idle
power of its standard cells, as a share of their power at full load, is given
in the following table against the target of 15%. The ratio is measured by
the project's own idle power check (``make own``), which simulates the
netlist on the sustained workload, whose end is a gap, and takes the power of
a full-load window and of an idle window.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - standard-cell power at full load (TT, run r05)
     - 27.76 mW
   * - standard-cell power in the DRX gap (TT, run r05)
     - 1.58 mW
   * - idle power over full-load power (run r05)
     - 5.70%

8 Timing models
===============

The timing models cover the functional mode at the corners in the following
table. Each corner is written in a session of its own with only that
corner's libraries loaded, because with several corners loaded every model
takes the slow corner's clock-to-output delay, which would hide hold
problems at the top. The models are written from the functional
constraints without an input driving cell, so that no arc counts the drive
of the clock port, and the top applies its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Corner
     - Conditions
     - Used for
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold
   * - fast
     - FF, 0.77 V, 0 C
     - hold

The models time paths to and from the ports and leave out paths inside the
block, which the block's own sign-off covers. Scan shift paths are closed at
the block's ports against the shift budget of section 4.
