.. ==========================================================================
.. flow.rst -- constraints, synthesis and layout flow of the block
.. ==========================================================================

==============================================
Spur canceller constraints and layout flow
==============================================

1 Flow
======

The block is built from its RTL to GDS by the top Makefile. Synthesis
writes one netlist at the slow corner, and the layout flow
(OpenROAD-flow-scripts with the router in place of OpenROAD) takes it
through floorplan, placement, clock tree, routing and the final stage. Each
stage starts from the saved database of the one before. A stage is redone
only when the hash of its inputs (sources, constraints, settings, hooks and
the stamp of the stage before) differs from the one kept in its stamp under
``build/flow/stamps``. The tools behind each step and their versions are
listed in the tools folder. A leakage ECO then changes cell flavours on the
routed layout without touching the flow's own result (section 7). The
seven-lane derivative is built from the same files with ``make LANES=7``
(section 9).

The make targets are listed in the following table.

========================  ==============================================================
Target                    Result
========================  ==============================================================
``synth``                 ``build/flow/synth/synth.v``, stages for equivalence, reports
``floorplan``             outline, macros, pins, power grid, taps and scan flops
``place``                 global placement, scan stitching, repair, detailed placement
``placed``                placement checks, ``placed.def`` and the placed netlist
``equivalence``           placed netlist against the RTL
``early``                 sign-off of constraints and taps on ``placed.def``
``cts``                   clock tree, then timing repair on the built tree
``route``                 global and detailed routing
``final``                 ``6_final.def``, ``6_final.gds`` and the final netlist
``eco``                   the leakage ECO on the final layout, into ``build/eco``
                          (section 7)
``views``                 GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off from
                          the ECO's layout, then
                          ``check-views`` (section 6.5)
``check-views``           the large views against ``views/SHA256SUMS``
``timing-model``          the timing models against flat timing (section 6.5)
``worst-paths``           the five worst setup and hold paths for the run records
``integration-tables``    the layout tables of the integration notes (``RUN=``)
``vt-maps``               pictures of the placed cells by flavour, base and ECO
``bench``                 the testbench through the sign-off command
``sim``                   one testbench case in the four-state simulator
``signoff``               every sign-off check of the base layout and of the ECO's,
                          after ``final``, ``eco`` and ``views``, then ``own``
``own``                   the project's own checks (section 6.4)
``test``                  the checks of every landing (section 6.2)
``landing-checks``        the sign-off checks of every landing
``check-tools``           the installed tools and the flow's platform are present
``cases``                 test vectors from the reference model
``check-cases``           the committed test vectors against a fresh generation
========================  ==============================================================

2 Constraints
=============

2.1 Modes
---------

The block has one clock, ``clk``, and is signed off in two modes. A third
constraint file is used by the layout flow for repair. Times are in ps and
loads in fF. The files are listed in the following table.

===================================  =======  ===========  ====================
File                                 Period   ``scan_en``  Used by
===================================  =======  ===========  ====================
``spur_canceller.func.sdc``          1017.25  0            sign-off, mode func
``spur_canceller.shift.sdc``         10000    1            sign-off, mode shift
``spur_canceller.flow.sdc``          1017.25  free         synthesis and layout
===================================  =======  ===========  ====================

All three set the clock uncertainty to 30 ps for setup and 8 ps for hold,
derate cells and nets by 5% early and late, drive every input from
``BUFx4_ASAP7_75t_L`` and load every output. ``common.tcl`` holds the
derates and the drive, and ``interfaces.tcl`` the functional port budgets.
The SRAM views (``fakeram_256x64``, ``fakeregfile_64x64``) exist at the
typical corner only, so their cell delays are derated by 10% instead of 5%.
Figures that rest on these views are estimates.

The flow file and the shift mode leave ``scan_en`` free. A constant of 1 on
it reaches the test enable of every clock gate, and the timer then disables
the gate's clock arc and leaves every register behind the gate without a
clock: the shift paths would get no hold repair in the flow and no check in
sign-off. With ``scan_en`` free, the flow also times the scan inputs and
outputs at the functional budget, which is stricter than shift. Setup from
``scan_en`` itself is cut in the flow file only (section 2.2).

2.2 Exceptions
--------------

No false or multicycle path lies inside ``clk``. The sign-off modes hold
seven exceptions, and the flow file adds one. They are listed with their
reasons in the following table.

==========  ==========================================  ==========================================
Modes       Exception                                   Reason
==========  ==========================================  ==========================================
func        ``set_case_analysis 0 scan_en``             shift is off, so every scan flop takes its
                                                        functional input and every clock gate its
                                                        own enable
func        false path from ``scan_in``, to             the chains carry no data in func, and
            ``scan_out``                                these ports are timed in shift
all         ``set_max_delay -ignore_clock_latency``     ``rst_n`` is asynchronous and feeds only
            1017.25 from ``rst_n``                      the first synchronizer stage, so its path
                                                        is bounded rather than timed to ``clk``
all         ``set_false_path -hold`` from ``rst_n``     the pin has no timing relation to ``clk``
flow        ``set_false_path -setup`` from ``scan_en``  ``scan_en`` changes only in shift, which
                                                        mode shift signs off at 10 ns, and mode
                                                        func holds it at 0 by case analysis
==========  ==========================================  ==========================================

The last exception keeps repair from buffering the enable tree for setup
paths at the functional period that never occur. Hold from ``scan_en``
stays timed and repaired in the flow. Mode shift holds no case analysis:
``scan_en`` is an input with the shift budget of section 2.3, and sign-off
times its setup and hold to the scan enable pin of every scan flop and
clock gate, and every register on its clock, gated or not. The functional
data paths are timed in mode shift as well, at the shift period.

2.3 Port budgets
----------------

Port delays count from the mean clock arrival at the registers. The sign-off
procedure ``at_mean_arrival`` gives ``-clock clk`` before the clock tree and
adds the register nearest the mean as ``-reference_pin`` once the tree is
built, so the layout flow reads the flow file again after the tree and
before timing repair. Every minimum delay is 0, so each port keeps a hold
check.

The share of the cycle left inside the block is the period less the outside
delay and the setup uncertainty. The budgets and the shares that follow
from them are listed in the following table.

==================================================  =======  ==============
Ports                                               Outside  Inside (func)
==================================================  =======  ==============
``rx_tdata``, ``rx_tvalid``, ``rx_tready``          360      627
``clean_t*`` outputs, ``clean_tready``              360      627
``ref_t*`` inputs, ``ref_tready``                   550      437
``scan_en``, ``scan_in``, ``scan_out``              550      437
``rst_n`` (bound 1017.25, no hold)                  550      467
every port in shift                                 3000     6970
==================================================  =======  ==============

Each share is then reduced by the 5% derate on the cells and wires of the
path. Inputs are driven by ``BUFx4_ASAP7_75t_L``. Outputs carry 5 fF in
func and 10 fF in shift.

2.4 Margins
-----------

The usable stage time at the slow corner is derived in the Spur canceller
block specification, section 9. A register-to-register path keeps about
887 ps of cell and wire delay after the uncertainty, the derates and the
skew of the built tree. Hold is checked at the slow and the fast corner with
8 ps of uncertainty. The layout flow repairs hold to a further 10 ps
(``HOLD_SLACK_MARGIN``) and setup to 0, because its estimates before routing
differ from extraction at the fast corner.

3 Synthesis
===========

Synthesis reads the slow-corner (SS, 0.63 V, 100 C) libraries of LVT, SLVT
and RVT cells, LVT first, then the macro views. It uses the flow file with
``scan_en`` free, so that the inferred clock gates are timed. The settings
are listed in the following table.

====================================  ==============================================
Setting                               Reason
====================================  ==============================================
registers kept by name                the sign-off RTL check pairs registers by name
constant and equal registers kept     the same check cannot follow merged registers
same polarity                         a stored complement fails the name pairing
clock gates on ``ICGx1`` LVT          banks of 16 bits or more, about 760 gates in
                                      place of 1,880 at the default size
modules kept, optimized across        cells carry their instance path, for floorplan
                                      regions and reports, at the cell count of a
                                      flat build
barred cells                          ``DFFHQx4`` and the asynchronous flops, which
                                      have no scan twin, the scan flops, and every
                                      clock gate but ``ICGx1`` LVT
====================================  ==============================================

The inferred clock gates leave synthesis with their test enable tied low.
The scan insertion after the floorplan moves it to ``scan_en``, like the
root gates of the RTL.

4 Layout settings
=================

4.1 Settings by stage
---------------------

The flow configuration is ``flow/config.mk``. Its settings by stage are
listed in the following table.

============  ================================================================
Stage         Settings
============  ================================================================
libraries     ``ASAP7_USE_VT`` LVT, SLVT, RVT; corners ``slow`` (SS) and
              ``fast`` (FF), each with both macro views; ``CORNER`` WC
floorplan     outline from the synthesized area (``floorplan.tcl``, run
              ahead of the floorplan), scan flops (``scan_swap.tcl``), pins
              (``pins.tcl``), macros (``macros.tcl``), power grid and taps
              (``pdn.tcl``), macro row halo 2 um, 64 scan chains as in the
              RTL
placement     ``placement.tcl`` before global placement, scan stitching by
              location (``scan_stitch.tcl``) after it
clock tree    ``cts.tcl`` before the tree, ``post_cts.tcl`` after it with the
              chains formed again along the tree (``scan_order.tcl``), tree of
              ``BUFx12f`` alone with sink clustering, the flow's own repair
              at this stage skipped (``SKIP_CTS_REPAIR_TIMING``)
repair        hold margin 10 ps, setup margin 0
routing       ``route.tcl`` before global routing, signals on M2 to M7,
              clock on M4 to M7
fill          ``fill.tcl`` before detailed routing, decap and filler cells
              of all three flavours
final         ``final.tcl`` before the final report, both SRAMs merged as
              empty cells (``GDS_ALLOW_EMPTY``)
============  ================================================================

The platform bars the scan flops and the clock gates from repair, and its
value overrides a plain assignment. The configuration overrides it so that
repair can size scan flops and clock gates. ``DFFHQx4`` and the flops with
asynchronous set and reset stay barred.

4.2 Clock tree
--------------

The tree is built of ``BUFx12f`` alone, with a skew bound of 30 ps that the
make include of the tools folder passes to the tree builder. The platform
estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7, so
``cts.tcl`` takes the clock wire estimate from M5. Without that the tree is
built deeper than it needs to be.

Before the tree, ``cts.tcl`` moves the nine root clock gates to the centre
of the clocked cells, where the tree first splits, so that each gated
branch starts where the free branch does. It then takes the 20 SRAM clock
pins off the clock. Left on it, the tree builder gives the SRAMs a macro
tree of their own, which clocks them well before their neighbouring flops
and costs hold buffers on every SRAM input.

After the tree, ``post_cts.tcl`` gives each SRAM a ``BUFx12f`` beside its
clock pins and feeds it from the net that drives the nearest leaf buffer of
its branch. The SRAM is then clocked one stage down from that net, with the
registers of that leaf, and no leaf carries the 25 fF of an SRAM clock pin
at the end of a long wire. The script then sets ``::clock_tree_built``,
reads the flow SDC again so that the port budgets count from the mean clock
arrival, and repairs timing on the built tree.

4.3 Routing and fill
--------------------

``route.tcl`` reduces the global routing capacity by 0.35 on M2, 0.30 on M3
and 0.20 on M4 to M7. M2 and M3 carry the pin access to the M1 cell pins and
are kept freer than the upper layers for the detailed router. With 0.40 on
M2 one edge was left one track over, and at 0.35 the global route has no
overflow.

The rows are filled ahead of detailed routing, because decap cells carry M1
inside them and the router must keep clear of it. Each flavour needs its own
decap and filler cells, since a gap takes the implant of its neighbours. The
flow's own fill step after routing then finds no gap left.

4.4 Final stage
---------------

The platform gives M8 and M9 no resistance, and the drop analysis of the
final stage stops on the mesh without it. ``final.tcl`` sets the resistance
of the extraction rules (8.4e-3 and 8.9e-3 kohm/um). Neither SRAM view ships
a layout, so the GDS merge takes both as empty cells.

5 Outline
=========

The outline is a rectangle 1.2 times as wide as tall at 48% utilization of
cells and macros. Flops are counted at the area of their scan twin, since
the swap follows the floorplan. From the synthesized netlist of run r04, the
floorplan script found 11,825.4 um2 of cells (16,441 flops) and 7,022.4 um2
of macros. This gives a core of 217.080 by 180.900 um and a die of 221.400
by 185.220 um, with a margin of 2.16 um. The derivation is given in the Spur
canceller block specification, section 7, and the outline is fixed with the
RTL.

6 Checks
========

6.1 Placed design
-----------------

``flow/placed.tcl`` reads the placed database and fails on any of the
following:

- a query of the committed flow SDC that matches nothing,
- an endpoint that no constraint reaches, a register or macro pin or an
  output port,
- a macro that is not fixed, lies outside the core or overlaps another,
- a supply pin without a net, or a supply grid whose shapes are not joined,
- an illegal placement.

It writes ``placed.def`` for the early sign-off and the floorplan check, and
a netlist without scan outputs and without tap, fill and decap cells for
the equivalence check.

``scripts/mode_clocks.tcl`` then times the placed netlist under each
sign-off mode's constraints, func and shift, in OpenROAD's timer, which
stops a clock at a disabled clock arc as sign-off does. It fails on a
register clock pin that no clock reaches, on every cell whose clock arc is
disabled, by a constant or otherwise, and on every register behind such a
cell through buffers and inverters, and on any line of either report that
it cannot read.

``make placed-faults`` plants two faults in a copy of the constraints and
fails unless each is caught: ``tests/faults/unbudgeted_port.patch`` takes
the output delays off ``rx_tready``, which the placed-design check must
report as an unconstrained endpoint, and ``tests/faults/shift_case.patch``
holds ``scan_en`` at 1 in mode shift, which the clock check must report
(16,262 of the 16,449 registers of the six-lane layout lie behind the 769
clock gates). It is not part of ``make test``.

6.2 Continuous integration
--------------------------

``make test`` runs the checks of every landing, each of them whatever the
one before gave. They are the comparison of the committed test vectors with
a fresh run of the reference model, the sign-off checks ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants``, the flow through
placement with the checks above, the equivalence of the placed netlist with
the RTL (``scan_en`` held at 0, scan outputs removed), the early sign-off on
``placed.def`` and the floorplan and scan check. The checks that read the
placed design fail at once when the placement fails. The steps then run
again on the seven-lane derivative, without coverage and mutants
(section 9.5). ``hold-landing-checks`` validates the lane hold's
configuration and runs its checks ``lock``, ``design`` and ``bench`` on the
patched copies of the sources. ``spares-landing-checks`` validates the
spare configuration and runs its ``lock`` and ``design``. The spare
configuration's bench is the lane hold's, which ``hold-landing-checks``
already runs, so CI does not run it twice. The target ends with the count of
passed and failed checks.

The continuous-integration script ``.ci/run`` installs the Debian packages
behind the plain commands that the targets use when they are missing, fails
when an installed tool or the flow's platform is missing (``make
check-tools``), and then runs ``make test``.

6.3 Sign-off
------------

Four configurations are signed off for the six-lane block, and a fifth for
the seven-lane derivative (section 9.4). ``signoff/spur_canceller.toml``
judges the base layout of the flow, ``signoff/spur_canceller_eco.toml`` the
leakage ECO's (section 7.3), ``signoff/spur_canceller_hold.toml`` the lane
hold's (section 10.5) and ``signoff/spur_canceller_spares.toml`` the spare
layout (section 11.5). All four include the same locked limits.
``signoff/spur_canceller.toml`` names the two modes, the macros with their
simulation models, and the scan ports as inserted at layout with ``scan_en``
held at 0. It lists ``rst_n`` as a crossing into the two-flop synchronizer
in both modes: in mode shift, where ``scan_en`` is free, sign-off finds the
same crossing and checks the synchronizer's structure there too, with
``scan_en`` taken as 0, so that paths along the chains are not searched.
The power figure comes from the workload run of the testbench, from
1,000 ns to the start of its idle gap.

6.4 Own checks
--------------

``make own`` runs the checks that the sign-off command does not make, on the
ECO's layout when it exists, then on the final base layout, and on the
placed design otherwise. They are the scan shift simulation through every
chain, the SLVT share, utilization and port register clocks at both
corners, the clock check by mode of section 6.1 on the final netlist with
the setup slack from ``scan_en`` at SS and its hold slack at FF in mode
shift, the idle-to-full power ratio of the standard cells, the ECO's
leakage and power against the base layout (section 7.3), the two fixed
latencies, the floorplan and scan check, the
four-state reset runs, the timing model check and the worst-path excerpts.
Every check runs whatever the one before gave, and the target fails when
any of them fails. The timing scripts read the final netlist with its SPEF
and fail when more than 1% of the drivers have no parasitics.

``make LANES=7 own`` runs the same checks on the seven-lane derivative into
``build/7lanes/own``. The derivative has no ECO, so its checks read its final
base layout and leave out the ECO's leakage and power check. The
simulations take the defines of its design description. The latency and
reset benches get the RTL's lane count, and the power windows of the final
netlist also the testbench's case folder. The floorplan check reads the
derivative's settings with the common ones that they include.

6.5 Hand-off views
------------------

``make views`` writes the views from the ECO's database. It writes the
timing models in one session a corner and mode,
after the SPEF of that corner has been read back, because the extraction
reaches the timer only through it. The func session of a corner extracts
and writes the SPEF, and the shift session reads it. Each model is written
from its mode's sign-off constraints without the input driving cell. The
shift model, like its mode, leaves ``scan_en`` free, so it carries the
enable's setup and hold, which the top needs. The
constraints of each mode are written from the mode's file on the views
netlist and the slow SPEF. The LEF, the four Liberty models and both mode
constraints are committed in ``views/``, each with a banner that ``make
views`` writes, and the sign-off command compares them with the rebuilt
ones (``[[rebuilt]]``). The GDS, the netlist and both SPEFs are only built.
Their checksums are committed in ``views/SHA256SUMS``, and ``check-views``
fails when the rebuilt ones differ. The merge writes the current time into
the GDS, so its date records are cleared when it is copied into the views.
After an intended layout change, the small views and ``SHA256SUMS`` of
``build/views`` are copied into ``views/`` and committed.

``make timing-model`` checks the models against the layout. For each mode
and corner, one session times the final netlist with its SPEF under the
mode's constraints, and another times the model in a wrapper with one
instance of the block under the same constraints. The worst setup and hold
slack and the clock-to-output of every port must agree within 10 ps, 1% of
the functional period. Both sides are timed with the timer settings of the
sessions that write the models, which time the inputs of a gate one by one,
as sign-off does. The bound on ``rst_n``, which no Liberty arc can
carry, is left out on both sides. The func mode's cut scan ports
must have no path on either side. The check fails on a larger difference,
a path on one side only, a missing port or an unparsed figure, and prints
the worst of each interface (``clean``, ``ref``, ``rst``, ``rx``,
``scan_en``, ``scan_in`` and ``scan_out``). Two faults of the sign-off
configuration, planted at a release, must make it fail: ``slow_model_arc``
slows the ``rx_tready`` arcs of the SS func model by 10%, and
``slow_scan_arc`` those of ``scan_out[0]`` in the SS shift model.

``make LANES=7 views`` writes the derivative's views from its final base
layout into ``build/7lanes/views``, and ``views/7lanes/`` keeps their
committed copies and checksums. Their file and library names begin with
``spur_canceller_7lanes`` (``spur_canceller_7lanes.lef``,
``spur_canceller_7lanes_func_slow.lib`` and so on), while the cell inside
stays ``spur_canceller``. ``signoff/spur_canceller_7lanes.toml`` compares
them in ``[[rebuilt]]`` and plants the same two faults in them, and
``make LANES=7 timing-model`` checks them against flat timing.

7 Leakage ECO
=============

7.1 Start and scope
-------------------

The ECO recovers leakage on the routed database of release 1.0.1, which the
flow still writes byte for byte (``6_final.odb`` of the final stage). The
handset's standby budget is its reason, and leakage is counted at SS
(0.63 V, 100 C), the hot corner of the specification, where it is about
seven times that at TT. The ECO may change the master of a combinational
cell between the flavours of one footprint (SLVT, LVT, RVT) and the flavour
of a filler or decap cell. It must not change a register, a clock gate, a
cell on a clock net, a cell on a port net, a cell's place, a wire, a pin or
a scan connection. The ASAP7 cells of one function have the same size, pins
and metal in every flavour and differ only in their Vt layers, so no cell
moves and no net is routed again.

The scripts are in ``eco/``. ``make eco`` runs them in the order of the
following table into ``build/eco``, and reruns them only when the base
database or a file of ``eco/`` changes in content. After a change to a
script, ``make eco`` redoes the ECO from the base, and ``make views`` and
``make signoff`` then follow from its result.

=================  ================================================================
Script             Step
=================  ================================================================
``extract.tcl``    parasitics of the base layout, which hold for every round
``vt_round.tcl``   round 1, SLVT to LVT, then round 2, LVT to RVT
``check.tcl``      after each round, setup and hold in both modes at SS and FF
                   in four sessions side by side, and the slew, capacitance
                   and fanout limits
``finish.tcl``     fill flavours, then the database, DEF and netlist
flow ``do-gds``    the GDS merge of the ECO's DEF
=================  ================================================================

7.2 Method
----------

Each round times the layout at SS in mode func with the sign-off
constraints (5% derates, 30 ps of setup uncertainty) and the ECO's
extracted parasitics. The candidates are taken in order of their leakage,
largest first. A candidate is swapped one flavour up and kept only if the
worst setup slack stays at or above 11 ps at its outputs, at the drivers of
its inputs (whose other loads see the new input capacitance) and at the
outputs of its loads (whose slew is the worst of all their inputs).
Otherwise it goes back. Slew can carry a change beyond those pins, so the
swap keeps 1 ps over the margin of 10 ps. Where a path still falls under
10 ps, the swapped cells on it and beside it go back, the slowest stage
first. A swapped cell that drives a pin over a slew, capacitance or fanout
limit also goes back. The round fails when the worst setup slack ends under
10 ps or a limit is still broken, and each round's timing check fails on
setup under 10 ps in func at SS, on negative setup elsewhere, on negative
hold and on any limit violation.

The margin of 10 ps is 1% of the period. The ECO's timer read the worst
setup path of release 1.0.1 7.3 ps under sign-off (+16.2 against +23.6 ps),
so 10 ps in the ECO leaves sign-off above its own goal of +10 ps. A slower
cell only delays its paths, which helps hold. Hold is still timed after
every round, because a changed input capacitance also changes the delay of
the driving cell.

The fillers and decaps then take the flavour of the nearest logic cell to
their left in the row, as the flow's filler placement gave them, so that a
gap carries the implant of its neighbours. Only the master of a fill cell
changes, and its name and place stay, since the frozen check counts a
removed cell. No cell is resized and no hold buffer is removed, because
either would need placement and routing again, and the swap alone met the
leakage target (section 7.4).

7.3 Sign-off and own checks
---------------------------

``signoff/spur_canceller_eco.toml`` signs the ECO's DEF and GDS off against
the same locked limits. Its ``[frozen]`` table starts from the base DEF and
keeps the ports, pins, pin order, outline, logic, clock tree and placement,
and every wire and via on M1 to M9. It needs no exception, because no cell
moves. Its goals are the ECO's targets that the sign-off command measures:
setup at SS in mode func of at least +10 ps, hold of at least 0, the power
of the workload not above the 113.973 mW of release 1.0.1 and the cell area
not above its 13,003.5 um2. The leakage at TT is recorded as a figure
without a bound, because it includes the SRAMs.

The own check ``own-recovery`` covers the targets that the command does not
measure. It sums the leakage of the standard cells by flavour at SS, TT and
FF on the base layout and on the ECO's, and simulates both netlists for
their cell power at full load and idle at TT. It fails when the leakage at
SS is cut by less than 30%, when the full-load or idle cell power exceeds
the base's, when the idle ratio exceeds 15% or when the SLVT share exceeds
the base's.

7.4 Result
----------

The ECO's figures against release 1.0.1 are given in the run record of
run r09, whose layout is release 1.1. The leakage at SS fell by 32.2%, from
820.3 to 556.5 uW.

8 Results
=========

Every run that decided something has a record in the run folder, and the
run index holds their figures. The results of the first four runs are
listed in the following table. The later runs are given in the run index.

===  ==============  =======================================================
Run  Stage reached   Result
===  ==============  =======================================================
r01  synthesis       65,061 cells, 16,441 flops, six lanes kept, 64 chains
r02  placement       setup +27.3 ps at SS with ideal clocks, 48.0% at the
                     floorplan
r03  sign-off        FAIL on clock slew at one leaf (74.7 ps at TT) and a
                     crossing entry for mode shift that matched nothing
r04  sign-off        SIGNOFF PASS, setup +19.3 ps at SS, hold +8.9 ps at FF
===  ==============  =======================================================

Paths into and out of the SRAMs, the power and the IR drop rest on the
typical-only SRAM views and are estimates. The IR drop was computed with
every M9 pin shape as an ideal supply, and the drc deck ran on 88 of the 437
windows of the die.

9 Seven-lane derivative
=======================

9.1 Build
---------

The seven-lane derivative is built from the same RTL, constraints and
scripts as the six-lane block with ``make LANES=7`` and a target of
section 1. ``LANES`` takes 6, the default, or 7. The files and folders that
select the derivative are listed in the following table.

======================  ========================================  ================================================
Item                    Six lanes                                 Seven lanes
======================  ========================================  ================================================
Design description      ``design.json``                           ``designs/spur_canceller_7lanes.json``
Flow settings           ``flow/config.mk``                        ``flow/spur_canceller_7lanes.mk``, which
                                                                  includes ``flow/config.mk``
Sign-off configuration  ``signoff/spur_canceller.toml``           ``signoff/spur_canceller_7lanes.toml``
Locked limits           ``signoff/spur_canceller.limits.toml``    ``signoff/spur_canceller_7lanes.limits.toml``
Build folder            ``build``                                 ``build/7lanes``
Test vectors            ``tests/cases``                           ``tests/cases/seven_lanes``
Committed views         ``views``                                 ``views/7lanes``
======================  ========================================  ================================================

The design description sets the define ``SPUR_LANES`` to 7, from which the
top module takes its lane count (6 when the define is not set), and gives
the testbench the define ``SPUR_CASE_DIR`` for its case folder. Synthesis,
the reference netlist of the equivalence check and the simulations take
these defines from the description, so the six-lane netlist is unchanged.
``make cases`` writes both case sets from the reference model.

Every target of section 1 builds the derivative except ``eco`` and
``vt-maps``, which serve the leakage ECO of the six-lane block.
``integration-tables`` writes the derivative's tables to
``doc/integration_tables_7lanes.rst``. The derivative has no ECO, so its views and the project's checks read
its final base layout (sections 6.4 and 6.5). A plain ``make`` and ``make
signoff`` on the six-lane block go on to the derivative after the six-lane
block, and ``make signoff`` fails when either design fails.

9.2 Settings
------------

The seven-lane flow settings include the common ones and set only the
values in the following table. The stage stamps read both files, so a
seven-lane setting redoes only the stage that it belongs to.

===================  =========  ===============  ===============  ==========================================
Setting              Stage      Six lanes        Seven lanes      Reason
===================  =========  ===============  ===============  ==========================================
``FIXED_CORE_UM``    floorplan  217.080 180.900  228.150 190.080  the outline from the first seven-lane
                                                                  synthesis (run r10a), fixed from then on
``BANK_CENTRE_GAP``  floorplan  10.8             12.96            a seventh crossbar output at the junction
                                                                  of the centre gap and the row gap
``BANK_ROW_GAP``     floorplan  10.8             12.96            as for the centre gap
===================  =========  ===============  ===============  ==========================================

With an empty ``FIXED_CORE_UM`` the floorplan script derives the core from
the netlist by the rule of section 5, which is how the seven-lane outline
was first found. The derivation and the reason for the wider gaps are given
in the Spur canceller floorplan, sections 10.2 and 10.4.

9.3 Scripts that follow the lane count
--------------------------------------

No script holds a lane count. ``macros.tcl`` finds the coefficient
macros by query, puts the first half of the lanes (rounded up) in the west
column and the rest in the east column, and spaces the macros of a column
over the core height. A macro must stand flush with the north or south core
edge or at least 14 um from it (the tap rule). Where macros centred in
equal shares of the height would break that rule, as four macros in the
west column do, the outer two are set at least 14 um from those edges, on
the row grid, and the inner ones evenly between them. The three east macros
are centred in thirds, as with six lanes.

``cts.tcl`` counts the banks and coefficient macros before it moves the root
clock gates. It expects one root gate for each lane and three for the
units, and one SRAM clock pin for each bank and two (``rclk`` and ``wclk``)
for each coefficient macro, and it stops the flow on any other count. The
derivative therefore has ten root gates and 22 SRAM clock pins, against
nine and 20 with six lanes. In run r10a the ten root gates stood at the
split point (114.156, 100.742 um) over 18,613 clocked cells, and the 22 SRAM
clock pins were taken off the tree and hung on the register tree by
``post_cts.tcl`` as in section 4.2. The pin script finds the free spans of
each edge beside the macros by query, and the scan scripts take the 64
chains of ``SCAN_CHAINS``.

9.4 Sign-off configuration
--------------------------

``signoff/spur_canceller_7lanes.toml`` signs the derivative off from its
build folder. It names the same modes, macro models, inserted scan ports,
``rst_n`` crossing and power workload as the six-lane configuration of
section 6.3, with the seven-lane design description. Its locked limits hold
the same targets as the six-lane ones except the outline and the cell
ceiling. The ceiling is 115,000 synthesized cells, twice 57,500 (the planned
51,000 cells and one more lane of 6,500), and the size check allows no
margin over it. The die area, 45,191.7 to 45,192.7 um2, is held by the
seven-lane locked limits. The
views and the faults planted in them at a release are described in section
6.5.

9.5 Continuous integration
--------------------------

``make test`` runs the steps of section 6.2 on the six-lane block and then
the following steps on the derivative, each named with the prefix
``7lanes-``:

- the validation of the seven-lane sign-off configuration and its checks
  ``lock``, ``design`` and ``bench`` (``7lanes-landing-checks``),
- the flow through placement with the checks of section 6.1
  (``7lanes-placed``),
- the equivalence of the placed netlist with the RTL
  (``7lanes-equivalence``),
- the early sign-off on its ``placed.def`` (``7lanes-early``),
- the floorplan and scan check with the seven-lane settings
  (``7lanes-own-floorplan``).

A failed placement of one design fails the later placed-design steps of
that design only. Coverage and mutants of the derivative run outside CI.

9.6 Results
-----------

Run r10a took the derivative through synthesis, floorplan, placement, the
clock tree and global routing, and run r10b routed it. The sign-off command
was first run on the routed layout with ``--only timing,layout`` and then
with every check of the seven-lane configuration, which gave SIGNOFF PASS.
The release bars (``--release``), which plant the faults and check the
record, passed on the derivative in runs r10 and r11. The project's own checks
(``make LANES=7 own``) passed on the same layout. The figures are listed in
the following table.

===========================  ==========================================  =====
Figure                       Value                                       Run
===========================  ==========================================  =====
Synthesized cells            75,828 (12.8% SLVT), 18,598 flops           r10a
Utilization                  48.0% at the floorplan, 49.4% placed        r10a
Global route                 no overflow, tightest spot 103%             r10a
Detailed route               0 violations, 768,411 um of wire            r10b
Placed cells, cell area      86,192, 14,850.6 um2                        r10b
Size check                   75,698 cells (buffers and ties aside),      r10b
                             at most 115,000
Setup, SS                    +22.9 ps func, +133.9 ps shift (the bound   r10b
                             on ``rst_n``)
Hold                         +25.5 ps at SS, +8.2 ps at FF, both modes   r10b
Clock tree                   skew 25.9 ps, slew 33.8 ps at TT,           r10b
                             insertion 256 ps at SS
Port register skew           9.2 ps (sign-off), 17.0 ps at SS (own)      r10b
SLVT share                   10.62% (own)                                r10b
Power, workload at TT        123.9 mW, leakage 2.07 mW (estimates)       r10b
Static IR drop               1.10% ``VDD``, 1.36% ``VSS`` (estimate)     r10b
Idle power                   7.86% of full load at TT (own)              r10b
Scan                         64 chains of at most 291 flops, shift       r10b
                             simulation without error (own)
Fixed latencies              bank access 5 cycles, adaptation loop 7     r10b
                             (own)
Mutants                      28 of 30 caught, control logic 19 of 20     r10b
Coverage                     830 of 830 lines, 376 of 376 branches       r10b
DRC                          no class of error beyond a stock block's,   r10b
                             on 96 of the 480 windows of the die
===========================  ==========================================  =====

Paths through the SRAMs, the power and the IR drop rest on the typical-only
SRAM views and are estimates. The IR drop was computed with every M9 pin
shape as an ideal supply. The kit has no LVS deck, so LVS traced the metal
of the GDS to the cell pins and extracted no device.

10 Lane hold ECO
================

10.1 Start and scope
--------------------

Release 1.3 adds the lane hold mask (interface description, sections 3.4
and 6.7) to the six-lane block as an ECO on the routed layout of release
1.1, the leakage ECO's final database, which the modem top has already
placed. The RTL change is a patch on a copy of the RTL, so ``rtl/``, the
flow and the leakage ECO still build releases 1.0.1 and 1.1 byte for byte.

The ECO adds cells and wires and keeps placement. Every cell of the start
layout keeps its name, master and place, and the ports, pins, outline,
power grid and clock tree cells stay. New cells take free sites, the
fill under them is taken out and gaps beside them are filled again, and
only the nets whose pins change are routed. The layout has no spare cells,
and the change needs 42 registers, so a metal-only ECO was not possible.
Base layers change only where new cells stand.

10.2 Steps
----------

``make hold`` runs the following steps into ``build/hold`` and reruns them
only when the content of their inputs changes: the leakage ECO's result,
the patched RTL and synthesis settings, the scripts of ``eco/hold`` and the
constraints. After a change to one of them, ``make hold`` redoes the ECO
from the layout of release 1.1, and ``make LAYOUT=hold views``, ``signoff
run signoff/spur_canceller_hold.toml`` and ``make LAYOUT=hold own``
follow from its result.

=====================  ==================================================================
Script                 Step
=====================  ==================================================================
``rtl.patch``          the hold mask on a copy of the RTL (``make hold-sources``)
(synthesis)            the patched copy with the block's synthesis script
                       (``make hold-synth``), the equivalence reference of the ECO
``flatten.tcl``        the patched netlist linked flat, with the path names of the
                       layout
``slack.tcl``          setup slack and arrival of every net and input pin of the
                       start layout, at SS in mode func
``derive.py``          the netlist change, written as Tcl lists
``edit.tcl``           new cells and nets, reconnections, clock leaves, scan
                       stitching, placement and fill
``route.tcl``          global route, then the detailed route of the nets without
                       wires
``finish.tcl``         parasitics, database, DEF and netlist
flow ``do-gds``        the GDS merge
``check.tcl``          setup and hold in both modes at SS and FF, and the limits
=====================  ==================================================================

10.3 Netlist change
-------------------

No tool computes a functional patch, so ``derive.py`` finds the change by
comparing the patched synthesis with the start layout's netlist. Registers
keep their names in both, and random values on every register, port and
macro output give each net of both netlists a signature of 2,048 bits. A
patched net is taken from the layout where the layout has a net of the same
signature, or its complement, that depends on the same registers, ports and
macro outputs. The rest is new logic. The registers that only the patched
netlist has are new, and their cones are copied up to signals that the
layout has. Registers, macro inputs and outputs of the layout whose
signature now differs show where old logic must change. For each of them
the first gate of the layout whose output the patched netlist lacks gets a
new signal on one input, a new net of the patched netlist or the input's
own signal gated by a new register, and of the gate's inputs the one with
the most setup slack takes the extra delay. The change must give the
patched signature at every register, macro input and output on a second
set of random values.

Random values seldom reach a term behind a decoded opcode, so a net that
holds one (under 1 in 64 of the values either way) looks like a twin that
lacks it. The first derivation took the hold register's enable from the
decoder of another configuration register, and the sign-off equivalence
check refuted the six hold registers (run r11a). Logic in front of a new
register therefore matches no such net and copies its cone back to the
registers. The equivalence checker then proves the layout's netlist with
the change equal to the patched synthesis, and the stage fails without that
proof. The sign-off command's own equivalence check follows on the routed
layout.

Logic in front of a new register only loads the nets it taps, so it reads a
gate output that has less than 100 ps of setup slack from the registers
behind it, and a net with less than 150 ps through a buffer of its own
beside the net's driver. A register's output is read from a buffer of it
where one exists. Where a signal has buffered copies, a new cell takes the
copy that arrives first with a wire delay of 0.25 ps a micron.

10.4 Placement, clock and scan
------------------------------

A new cell is placed at the centre of what it connects to, the gate of a
reconnection beside the pin it drives and a buffer at the driver of the net
it taps. Fillers and decaps are taken out, every start cell is locked, the
new cells are legalized, and the fill is put back wherever no new cell
stands, with new fill in the gaps beside them in the flavour of the nearest
logic cell.

A new register joins the clock as the patched synthesis has it, on the root
tree or below a clock gate of the same enable, on an existing leaf net. Of
the leaf nets that serve registers within 40 um, it takes the one whose
registers start the paths with the most setup slack, because a new sink
slows its leaf a little. It is stitched into the chain of the nearest
register on its own leaf net, right in front of that register, in a chain
that stays at 300 flops or fewer. Registers that gate a reconnection are
SDFHx2 LVT, the others SDFHx1 RVT.

Nets that lose a pin lose their wires and are routed anew. Nets that only
gain a pin keep their wires, which the detailed router extends.

10.5 Sign-off configuration
---------------------------

``signoff/spur_canceller_hold.toml`` includes the six-lane locked limits,
reads the lane hold's DEF and GDS, and takes the synthesis of the patched
copy as the equivalence reference and the patched RTL and testbench in its
design description (``designs/spur_canceller_hold.json``). Its frozen table
starts from the leakage ECO's DEF and keeps the ports, pins, pin order,
outline, placement and clock tree. The 42 new registers are excepted from
the clock tree item, because they join it as sinks. Its goals are the
ECO's targets: setup in func at SS of at least +10 ps, hold of at least 0,
at most the 186 cells that the derivation predicted before the layout was
made, no cell removed, and the power and cell area stated against release
1.1. ``make LAYOUT=hold views`` writes the views of release 1.3 into
``build/hold/views``, which the configuration compares with ``views/hold``,
and two timing model faults are planted in them at a release.

``make LAYOUT=hold own`` runs the project's own checks on the lane hold
layout: the scan shift through every chain, the timing figures, the idle
power, both fixed latencies and the reset run on the patched RTL, the timing
model check and the worst paths. The floorplan check reads the placed
design, which no ECO moves.

10.6 Result
-----------

Run r11a gave SIGNOFF PASS on the lane hold layout with setup +14.5 ps in
func at SS and hold +9.5 ps at FF, against +15.5 and +9.5 ps for release
1.1. Its record lists the sixteen attempts of the stage and their causes.

11 Spare cells
==============

11.1 Start and scope
--------------------

Release 1.4 adds 85 spare modules, 1,275 cells in all, to the routed layout
of release 1.3, so that a later functional fix can be made in metal only.
The stage starts from the lane hold's final database and parasitics
(``build/hold/6_final.odb`` and ``6_final.spef``). The function is that of
release 1.3, and the count, keep-outs, places, clocks and chains of the
modules are derived in the Spur canceller floorplan, section 11.

The stage may change the following:

- new cells in free sites, with the fill taken out only under them and new
  fill put in the gaps beside them, in the flavour of the nearest logic cell
  of the row,
- new tie nets, one for each tie cell,
- the clock, scan enable and chain links of the spare flops,
- the routing of the nets that these changes touch.

It must not change the name, master or place of any cell of release 1.3, the
ports, pins, outline or power grid, or the cells and places of the clock
tree. The spare flops are the only new sinks of the tree.

11.2 Steps
----------

``make spares`` runs the steps of the following table into ``build/spares``,
after the lane hold stage. It reruns them only when the content of their
inputs changes: the lane hold's stamp, the scripts of ``eco/spares``, the
lane hold's ``route.tcl`` and ``finish.tcl`` and the ECO's ``check.tcl`` and
``design.tcl``, which the stage shares, the constraints, the tools include
and the Makefile's list of the lane hold's registers. A rerun starts again
from the layout of release 1.3 and clears ``build/spares``, its views and
own checks included. After a change, ``make LAYOUT=spares views``,
``signoff run signoff/spur_canceller_spares.toml``, ``make LAYOUT=spares
own`` and ``make spares-trial`` follow from its result, in that order.

========================  ==================================================================
Script                    Step
========================  ==================================================================
``survey.tcl``            rows, cells, clock leaves with the launch slack of their
                          registers, scan chains and port registers of the start layout,
                          at SS in mode func
``slew.tcl``              worst clock slew of each leaf at TT, beside the survey
``plan.py``               places, masters, clock leaves and chain links of every spare,
                          written as Tcl lists, with the planned spare map and a report
``edit.tcl``              new cells, tie nets, clock and scan links, fill
hold ``route.tcl``        global route, then the detailed route of the nets without
                          wires
hold ``finish.tcl``       parasitics, database, DEF and netlist
flow ``do-gds``           the GDS merge
``check.tcl``             setup and hold in both modes at SS and FF, and the limits
========================  ==================================================================

The stage fails under +5 ps of setup in func at SS in the flow's timer,
as the lane hold stage does. That timer read the lane hold layout 8.4 ps
under sign-off, and the spare layout of run r12a 7.8 ps under (+5.85
against +13.6 ps), so +5 ps keeps the sign-off goal of +10 ps.

11.3 Plan
---------

``plan.py`` reads the survey files and nothing else of the layout, so every
place, leaf and link is fixed before a cell is added. The free sites are the
spans of the fill and decap cells of the routed layout, less the keep-outs
of the floorplan (section 11.2). Each region's modules, the pin channel
modules and the modules for reach are placed as the floorplan describes
(section 11.3). A gate takes the free site nearest its module's place, and a
flop the one nearest the sink of its leaf that lies nearest the module,
within 15 um where a site is free there. The plan fails when a sample point
stays out of reach, when a flop finds no leaf or chain register, or when a
cell finds no free site within 60 um.

The plan writes three files into ``build/spares/plan``: ``plan.tcl``, the
lists of cells and chain links that the edit reads, ``spare_map.txt``, the
planned map, and ``report.txt``. The report of run r12a gives 85 modules,
1,275 cells, no sample point out of reach, a launch floor of 8.2 ps, 115
leaves with one or two spare flops each, and a longest chain of 278 flops
against 273 before.

11.4 Placement, clock and scan
------------------------------

``edit.tcl`` creates each cell at its planned site. Each tie cell drives a
net of its own (``spare_NN_tiehi_one`` and ``spare_NN_tielo_zero``). The
tie-high net holds the inputs of the NOR and the OR, and the tie-low net
every other gate input and the data input of both flops. Every output is
left open. The gates and tie cells are marked don't-touch so that no later
repair uses or removes them. The flops are not marked, because the tree
builder stops on a marked flop.

A spare flop is connected to its planned leaf net and to the scan enable of
the register that it stands in front of. It takes that register's scan input
net, and its output drives a new net to that register's scan input. The scan
hop into the register is thus between two sinks of one leaf.

The fill and decap cells under a new cell are taken out, every other cell is
locked, and the new cells are legalized. A new cell that moves more than
1 um from its planned site fails the stage. New fill then goes into the gaps
beside the new cells and takes the flavour of the nearest logic cell in its
row, to its left where there is one, as the leakage ECO set the old fill. A
net that loses a pin (the old scan link into each register behind a spare
flop) loses its wires and is routed anew. A net that only gains pins (a leaf
net or a scan enable) keeps its wires, which the detailed router extends.
The edit's figures of run r12a are listed in the following table.

=====================================  ==========
Figure                                 Run r12a
=====================================  ==========
Cells added                            1,275
Inputs tied                            2,040
Spare flops linked into the chains     170
New cells moved by the legalizer       0
Fill cells taken out                   1,277
New fill cells                         1,520
Nets whose wires were taken away       170
Nets whose wires were kept             255
Nets routed by the detailed router     510
=====================================  ==========

The 510 nets routed in full are the 170 cut scan links, the 170 new links
out of the spare flops and the 170 tie nets. The sign-off command counts 872
nets whose wires differ from release 1.3: the 340 new nets, 424 of the 425
existing nets that the edit touched, and 108 nets that it did not touch,
whose wires the detailed router moved while it routed the others.

11.5 Sign-off configuration
---------------------------

``signoff/spur_canceller_spares.toml`` includes the six-lane locked limits
and reads the spare layout's DEF and GDS. The spares change no function, so
its design description is the lane hold's
(``designs/spur_canceller_hold.json``, the patched RTL and testbench), and
the synthesis of the patched copy stays the equivalence reference. Its
frozen table starts from the lane hold's DEF and keeps the ports, pins, pin
order, outline, placement and clock tree. The spares are excepted by name
(``spare_*``), since they are new cells and the flops join the tree as
sinks.

Logic is left out of the frozen table. That check counts the scan input of
each of the 170 registers that a spare flop now stands in front of as a
changed input (run r12a), although ``scan_en`` holds every such pin out of
the function. The equivalence check against the patched synthesis carries
the function instead.

Its goals are the targets of the stage that the sign-off command measures,
listed in the following table.

=========================  ===========================  ==========================================
Figure                     Goal                         Reason
=========================  ===========================  ==========================================
setup, func at SS          at least +10 ps              1% of the period beyond the uncertainty,
                                                        as for the earlier ECOs
hold, func and shift,      at least 0                   the spare flops are in the chains from
SS and FF                                               this release on
clock slew at TT           at most 49.049 ps            release 1.3's figure as the block plan
                                                        gives it, 49.0 ps, to its 0.1 ps
cells added                at most 1,275                the count fixed before the layout run
cells removed              0                            no cell of release 1.3 goes
power, cell area           recorded, no bound           compared with release 1.3
=========================  ===========================  ==========================================

``make LAYOUT=spares views`` writes the views of release 1.4 and the spare
map into ``build/spares/views``, which the configuration compares with
``views/spares``, and two timing model faults are planted in them at a
release, as in section 6.5.

``make LAYOUT=spares own`` runs the own checks of the lane hold layout
(section 10.5) on the spare layout, and adds the spare map check
(``own-spares``). ``scripts/spare_map.py`` reads the final DEF and writes
the map. It fails when a planned cell is missing or has another master or
Vt, when an input is off its module's tie net, when an output other than a
tie or a flop's scan link drives a net, when a flop's clock is not its
planned leaf or hangs below an enable gate, when a flop's output drives
anything but the scan input of its planned register on the same leaf and
scan enable, or when a standard-cell site outside the gap junction lies more
than 25 um (Manhattan) from the centre of a spare cell.

11.6 Metal-only fix with a spare
--------------------------------

A later functional fix that fits the spares changes metal and via layers
only: signal wires on M1 to M7, with M8 and M9 untouched. Every cell, place
and fill cell of release 1.4 stays, so the fix's sign-off configuration
freezes ``base_layers`` against the DEF of release 1.4, with the ports,
pins, pin order and outline. The spare map of the views gives each spare's
place, tie net, clock and chain, from which the fix is planned.

A gate is brought into use by taking its input pins off the module's tie net
and putting them on the fix's nets. The tie cell stays, and the tie net is
routed again without those pins. The gate's open output then drives the
fix's load.

A spare flop already hangs on its leaf and sits in its chain in front of a
register of that leaf. A fix rewires only its data input, off the tie net,
and adds functional loads to its output net, which stays the scan link to
the register behind it. The scan order and the shift hold therefore stay as
signed off in release 1.4. A spare flop has no enable and no spare clock
gate exists, so a fix register that needs an enable takes it from spare
gates, for example an AND-OR gate and an inverter that feed the flop's own
output back while the enable is low.

``make spares-trial`` maps the SET_HOLD decoder and hold register of the
lane hold onto the spares as such a fix would take them. It decomposes every
gate of the lane hold's derived change into the spare types, gives each the
nearest free spare of its type and each register a spare flop on a
free-running leaf, and estimates the setup slack from the spare layout's
timing at SS. A gate's delay is read from the SS Liberty tables at 20 ps
input slew and 1 fF, and a wire adds 0.25 ps a micron, so every figure of
the trial is an estimate. It writes ``build/spares/trial/trial.txt``.

11.7 Result
-----------

Run r12a made the spare layout in three attempts of ``make spares``. In the
first, before the launch floor, a spare flop pair on a free leaf of four
sinks (``clknet_leaf_27_clk``) delayed the worst path, from the ingress to
the receive alignment, by 1.7 ps. The flow's timer read +4.47 ps against the
stage's +5 ps, and the stage failed. Leaves whose registers launch with less
than the start layout's worst launch slack plus 2 ps have been skipped
since.

The second attempt gave SIGNOFF FAIL on four checks. The frozen logic
counted 170 changes, the scan inputs of the registers behind the spare
flops, so logic was left out of the frozen table (section 11.5). The worst
clock slew at TT read 49.027 ps against the goal of 49.025 ps, and the
rebuilt views and the record row did not exist yet. A leaf's slew margin was
then made to count the leaves below its clock gates, and the fast pair of a
module became SLVT in the regions whose SLVT share is at least the block's
(4.0%).

The third attempt gave SIGNOFF FAIL on the clock slew goal alone, with the
same 49.027 ps at the same pin (``u_ref_ingress/entry_hold[0][1]``, on a
leaf below an ingress clock gate). Every other check passed or had nothing
to judge. That clock gate hangs on a free-running leaf that drives only
clock gates, so it takes no spare flop, and the extracted capacitance of
both nets rose by 0.0005 to 0.0006 fF against release 1.3. The rise
therefore comes from new wires beside the two nets, which the leaf choice
does not see. Release 1.3's own figure, 49.025 ps, is the one that the
block plan gives as 49.0 ps, so the goal now holds 49.0 ps to that figure's
0.1 ps (at most 49.049 ps), and the third attempt passes every check under
it. The figures of the third attempt are listed against release 1.3 (run
r11a) in the following table.

===================================  ====================  ====================
Figure                               Release 1.3 (r11a)    Release 1.4 (r12a)
===================================  ====================  ====================
Sign-off                             SIGNOFF PASS          every check but a
                                                           slew goal of
                                                           49.025 ps
Setup, func at SS                    +14.5 ps              +13.6 ps
Setup, func at SS, flow's timer      +6.19 ps              +5.85 ps
Setup, shift at SS                   +136.0 ps             +134.1 ps
Hold at FF, both modes               +9.5 ps               +9.4 ps
Hold at SS, both modes               +24.6 ps              +24.6 ps
Clock slew at TT, worst pin          49.025 ps             49.027 ps
Cells added, removed                 186, 0                1,275, 0
Nets routed again                    311                   872
Cell area                            13,031.3 um2          13,178.7 um2
Power of the workload at TT          113.701 mW            113.934 mW
Static IR drop, worst rail           1.37% ``VSS``         1.37% ``VSS``
Longest scan chain (own)             273                   278
SLVT share (own)                     3.77%                 3.86%
===================================  ====================  ====================

Cells added and nets routed again count against each release's own start,
release 1.1 for release 1.3 and release 1.3 for release 1.4. The power and
the IR drop rest on the typical-only SRAM views and are estimates. DRC found
no class of error beyond a stock block's on 88 of the 437 windows of the
die, and the equivalence check proved the spare layout equal to the patched
synthesis.

The own checks on the spare layout passed: the scan shift through all 64
chains without a bit error, both fixed latencies (5 and 7 cycles) and the
reset run on the patched RTL, the timing figures at SS and FF, the timing
models within 3.3 ps of flat timing at every port, and the spare map with a
reach of 23.2 um. A copy of the DEF without the four modules of the
north-east corner fails the spare map check at 64.7 um, and a copy with one
tied input moved to a functional net fails it too. The idle power is 6.12%
of full load at TT (release 1.3: 6.09%), with the cell power at 31.140 mW
at full load and 1.906 mW in idle.

``make spares-trial`` carried every cell of the SET_HOLD decoder and hold
register (6 registers and 70 gates, 35 of them buffers and inverters, which
decompose into 93 spare gates and 6 flops) on 27 modules, 50 spares from the
8 ingress modules. The ingress modules alone are short of 19 AND2, 3 OR2, 7
AO22 and 5 inverters. The largest distance is 67.5 um and the extra wire
4,111 um. The estimated setup slack is +159.5 ps on the paths to the hold
register's data inputs and +3.9 ps on the own paths of one tapped fan-in net
(``_0752_``). The trial's PASS ignores distance, so a map without the
ingress modules would pass too, and it decomposes AND trees into AND2 gates
while the NAND2 and AOI22 spares stay unused. Every figure of the trial is
an estimate.

The stage departs from the block plan in three points. Only 16 of the 85
modules have a flop on a free-running leaf, against one in each module. The
free clock has 13 leaves with registers, all in the centre column. The lane
hold loaded four, one launches below the floor, and the other eight take two
spare flops each, the most that a leaf may take. Seven of the eight ingress
modules have one. A module holds 15 cells, as the plan's own list of the mix
gives, where the plan states 16. The logic kind is left out of the frozen
table.

12 Hold edit, a metal-only fix
==============================

12.1 Start and scope
--------------------

Release 1.5 adds the packet HOLD_EDIT to the six-lane block in metal only,
on the spare layout of release 1.4. The stage starts from that layout's
database and DEF (``build/spares/6_final.odb`` and ``6_final.def``) and
from the change file of the mapping (``build/hold_edit/map/change.txt``),
which names the fix's new nets and every pin that moves. A line of the
change file is either ``net NAME``, a new net of the fix (named
``hold_edit_*``), or ``connect INSTANCE PIN NET``, which puts the pin on
``NET`` and takes it off the net that it was on. The function and its
mapping onto the spares are given in the Spur canceller block plan,
section 14.

The stage may change the following:

- the connections of the pins that the change file names,
- the new nets of the fix, routed on M2 to M4 with vias V1 to V3,
- stubs on M2 to M4 with vias V1 to V3 that join a new pin of an existing
  net to that net,
- the segments and vias on M1 to M4 and V1 to V3 that led only to a pin
  that its net loses.

It must not add, remove, move, resize or change the flavour of any cell,
fill cell included, and it must not change the ports, pins, outline, power
grid or clock tree. Every other wire and via of every existing net stays as
it is, on every layer, and nothing on V4 to M9 changes. The spares stay
marked don't-touch, and a used spare's unused inputs stay on its module's
tie net.

12.2 Steps
----------

The fix is built in three stages, which make runs in this order from a
clean checkout: the probe of the spare inputs (``make hold-edit-access``,
section 12.5), the mapping (``make hold-edit-map``, which reads the probe's
list) and the layout (``make hold-edit``, which reads the mapping's change
file). Each stage reruns only when the content of its inputs changes.

``make hold-edit`` runs the steps of the following table into
``build/hold_edit``. Its inputs are the spare stage's stamp, the change
file, the probe's list of closed pins, the scripts of the stage, the lane
hold's ``finish.tcl``, the ECO's ``check.tcl`` and ``design.tcl``, the
constraints and the tools files that it uses. The intermediate files are
kept in ``build/hold_edit/layout``.

========================  ==================================================================
Script                    Step
========================  ==================================================================
``plan.py``               checks the change file against the start DEF, lists the cuts,
                          chooses each stub's anchor and writes the routing session's DEF
``route.tcl``             holds every other net as fixed metal and routes the new nets
                          and the stubs on M2 to M4
``splice.py``             adds the routes to the touched nets' start wiring less the cuts,
                          checks that every such net joins all its pins, and writes the
                          edit file
``splice.tcl``            moves the pins and encodes the touched nets' wiring anew in
                          the database of release 1.4
hold ``finish.tcl``       parasitics, database, DEF and netlist
flow ``do-gds``           the GDS merge
``check_wires.py``        every net of the result against the start DEF
``routing_check.tcl``     the router's own wiring and rule checks (tools folder)
``check.tcl``             setup and hold in both modes at SS and FF, and the limits
========================  ==================================================================

``layout.py`` holds what the three Python scripts share: the DEF and LEF
readers, the wire elements and their shapes, and the walk that finds the
wire leading to a pin.

The stage fails under +5 ps of setup in func at SS in the flow's timer, as
the spare stage does, and its four timing sessions share the stage's cores.

12.3 Ties and cuts
------------------

A spare input is taken off its tie net by the ``connect`` line that puts it
on a net of the fix. The tie net then loses that pin, and with it the wire
that led only there. ``plan.py`` reads each touched net of the start DEF as
wire elements (one segment, via or patch for each ``NEW`` of the DEF), with
points at the ends of segments and on both metals of each via. The
elements whose metal touches a lost pin go first. Wire is then taken away
from the loose ends inwards, edge by edge, while an end lies on no pin that
the net keeps. A segment goes once all its edges have gone, and a patch
goes with the last edge at its point. Elements that were loose in the start
layout already are not counted as leading to the lost pin, and stay.

The walk stops at every element on V4 or above and at every edge that ends
on one, so that the held layers never change and no held via loses its
landing. A net that loses a pin whose wire runs on M5 (such as the data net
of a hold register that the fix takes over) therefore keeps that wire from
its driver to the last held via, as a dead end, and the plan lists it for
the router's wiring check. A net that keeps a single pin and has no held
wire loses all its wire, because a lone via on its driver would break the
minimum area of M2.

12.4 Stubs
----------

A pin that joins an existing net must reach that net's wiring on M1 to M4
without touching the rest. The router joins pins only: it takes the fixed
metal of a net as an obstacle, even for that net, and it moves the ordinary
wire of any net that it routes. Each new pin of an existing net is
therefore given an anchor, the net's nearest pin that it keeps (by the
Manhattan distance between pin centres). In the routing session the anchor
and its new pins form a stub net of their own (``hold_edit_stub_N_M``).
Only the vias and patches that touch the anchor pin, and those stacked on
such a via, are lent to the stub, so that every other wire of the net stays
in the way of the other new nets. A held M2 pad over the anchor pin would
keep the stub off the pin's own track and push it into a neighbour's line
end, as it did at ``u_ref_ingress/clockgate$_1`` ENA.
Lending the whole branch to the anchor let other new nets run where it had
been, and the branch shorted them once it was put back. The splice adds the
stub's route to the net's whole start wiring, lent vias included, and fails
when another net's new wire lies within the layer's spacing of a lent via.
A stub segment that runs along a segment of the net on the same track is
cut to the part that is new metal, because the router's wiring check counts
the overlap as a fault.

12.5 Pin access
---------------

Held wire can close a spare pin in. A tie net often runs on one M2 track
across all the inputs of its cell, and where the other tracks over a pin
carry neighbours' wires, the router finds no way into that pin once it
leaves the tie net. ``spare_22_ao`` is such a cell. Its pins B1 and B2 lie
under three M2 tracks, of which y = 146.421 and 146.457 um carry
``net4240`` and ``u_ref_ingress/hold_eco_net30``, so both must use the
third (y = 146.493 um, the tie net's own), where the ends of two different
nets lie 26 nm apart against an end-to-end rule of 31 nm. Held wire can
also crowd the pin where a stub leaves its anchor, and the cut of a tie
net's wire can leave too little metal on the input that keeps the tie.
Three steps keep the fix off such places, in the order in which make runs
them.

``make hold-edit-access`` probes every gate input of the ingress, basis and
sequencer modules, taking one input of each gate off its tie net at a time
onto a net with the gate's own output, and lists the inputs that the router
cannot reach in ``build/hold_edit/access/closed_pins.txt``. It reads only
the spare layout, the spare map, the layout scripts and the tools include,
so it is a stage of its own that reruns only when one of them changes. A
probe that stops for another reason fails the stage. On the spare layout
it closes eight inputs: A and B of ``spare_01_or``, B1 and B2 of
``spare_22_ao``, A2 and B2 of ``spare_23_ao``, A2 of ``spare_26_ao`` and B
of ``spare_29_nand``.

The mapping (``map.py --closed-pins``) puts no signal on a closed input,
which stays on its tie. A gate with a closed input is used only where the
tie value leaves it a function that the cone needs: an AO22 or AOI22 as
the AND or NAND of its other pair, and an XOR2 as a buffer through its
other input. A two-input gate with a closed input is not used. The
equivalent pins of a gate (A and B, A1 and A2, B1 and B2, and the A pair
and the B pair) are all open to the mapper, so a signal moves off a closed
pin where its gate allows.

The mapping stage then routes each mapping once on trial, with
``plan.py`` and ``route.tcl`` as the layout stage runs them, into
``build/hold_edit/map/trial``. Two faults of the trial send the cone back
to the mapper. A stub that the router leaves in violation of a held wire
closes the tap at its anchor (``closed_taps.txt``, one ``NET INSTANCE PIN``
a line), and the mapper then takes no new pin whose anchor on that net
would be that pin. A violation on a tie net closes the input nearest to it
of those that the change takes off that net (``closed_ties.txt``), because
the cut of that input's wire left the violation. The stage maps at most six
times, and fails when a stub stays in violation. The trial runs at four
threads and the layout at ``NUM_CORES``, and both routed this mapping
without a violation.

The layout stage starts its list of blocked pins (``blocked.txt``) with
the probe's list. Where its routing session still stops at a pin, the stage
adds that pin and plans again, trading it for a symmetric pin of the same
cell that is not blocked, or else routing anew the tie net that the pin
leaves, with all its old elements listed as cuts. Such a tie net must hold
no wire above M4, and it counts among the touched nets, so the frozen
layers and the count of rerouted nets hold. The stage tries at most five
rounds and fails when a pin stays closed in.

The mapping was made three times. The attempts are given in the following
table.

=========================  ===========================================  ==============================================
Mapping                    Spares                                       Result
=========================  ===========================================  ==============================================
first                      32 gates, ``next0`` on all four pins of      routing stopped, no way into B1 and B2 of
                           ``spare_22_ao``                              ``spare_22_ao``, and no symmetric pin was free
variant of the first       roles of ``spare_22_ao`` and                 routed and passed sign-off (nets rerouted
                           ``spare_25_ao`` exchanged                    66 = 34 + 32), but two tapped nets took stubs
                                                                        of 9.5 and 13.2 um against the 5 um bound
closed pins avoided        34 gates (floorplan document, section 12.4)  first trial: stubs of ``u_ref_ingress/_0781_``
                                                                        and ``u_ref_ingress/_0786_`` in end-of-line
                                                                        violation of ``net6928`` and ``net5988``
=========================  ===========================================  ==============================================

The violation at ``u_ref_ingress/_0786_`` came from a held M2 pad stacked
on the anchor pin's lent via, and is mended by lending the stack with the
via (section 12.4). Its anchor, ``u_ref_ingress/clockgate$_1`` ENA, is the
only pin of the net within 5 um of ``spare_22_ao`` A1, and with that tap
closed the mapper finds no mapping at all. The third mapping then took three trial
routes. The first closed the tap of ``u_ref_ingress/_0781_`` at
``u_ref_ingress/_2662_`` B1 and the input B2 of ``spare_25_ao``, whose cut
left a bare via pad on A2 of the same cell under the minimum area of M2.
The second closed the tap of ``u_ref_ingress/_0782_`` at
``u_ref_ingress/_2658_`` B1, and the third routed clean. The layout of that
mapping passes every check of the stage (section 12.7).

12.6 Routing and splice
-----------------------

``route.tcl`` reads the routing session's DEF into a scratch database. Every
net that is not routed is made special, with each shape of its wire as a
special box, because the router treats special wiring as fixed metal and
moves the wires of ordinary nets to make way for new ones, whatever their
wire type or don't-touch flag. The new nets, the stubs and any rerouted tie
net stay ordinary and have no wire. They are routed globally and in detail
between M2 and M4, with M1 for pin access only. The held boxes are then
dropped and the routes written as a DEF. A violation of a routed net fails
the stage. A violation between held nets alone, which a lent via can leave
in the scratch database, is left to the router's check of the result.

``splice.py`` builds each touched net's wiring from the start DEF less its
cuts, plus the routes of its stubs, and each new net's wiring from its
route. It fails when a route uses a layer above M4 or when a net's metal
does not join all its pins. ``splice.tcl`` then reads the database of
release 1.4, moves the pins (lifting a spare's don't-touch mark for the
move and setting it again), and encodes each touched net's wiring anew,
element by element, with the start layout's elements first and in their
order. Every other net keeps the wire of release 1.4 as it is.

12.7 Checks
-----------

``check_wires.py`` compares the DEF of the result with the start DEF. It
fails when a net of the start is missing, when a wire or via of an existing
net is missing or moved and is not a listed cut, when a net gains wire
without gaining a pin, when new wire lies on V4 or above, when a listed cut
lies there, or when the components, pins, special nets, vias, non-default
rules or regions differ. It checks that the metal of every changed net joins
all its pins, and it lists the routed nets by layer and every element added
and cut (``build/hold_edit/reports/wires.txt``). A listed cut that a net's
own stub lays again is noted, not failed. A copy of the result's DEF with
one segment of M5 moved by one track and one via of M2 to M3 replaced by a
segment fails it on both nets, which it also finds open.

The router's own checks then run on the result's database
(``routing_check.tcl`` in the tools folder). Its wiring check must find no
open, ring or overlap, and no dead end except on a net of under two pins or
on a net that the plan lists (section 12.3), and its rule check must count
no other violation. The timing sessions follow as for the spare stage. The
sign-off configuration ``signoff/spur_canceller_hold_edit.toml`` freezes
``base_layers`` and the layers V4 to M9 against the start DEF, with the
ports, pins, pin order, outline and clock tree.

12.8 Rerunning the fix
----------------------

A new change file is taken by ``make hold-edit``, and
``HOLD_EDIT_CHANGE=FILE`` gives another path. With the same inputs and
``NUM_CORES`` the stage repeats its database, DEF, netlist and SPEF bit for
bit. The merged GDS carries the dates of the merge, and equals the earlier
one once ``scripts/clear_gds_dates.py`` has cleared them, as the views do.

After the stage, ``make LAYOUT=hold_edit views`` writes the views of release
1.5 into ``build/hold_edit/views``, with the spare map of the fixed layout,
and ``make LAYOUT=hold_edit own`` runs the own checks of the spare layout on
the fix, with the twice-patched RTL for the reset run and the latencies.
That spare map adds two columns, ``use`` (free or used) and ``fix_nets``
(each pin of a used spare that is off its tie net or drives a net, with
that net), and ends with the free spares by region and master, tie cells
left out. A copy of the result's DEF with an unused input of a used spare
taken off its tie net fails the map check.

12.9 Result
-----------

The mapping of the floorplan document (section 12.4) was built with
``make hold-edit`` at ``NUM_CORES=8``, after the probe and the mapping
stage, and the stage's own checks pass. The plan made no pin trade, and the
routing session left no violation. The sign-off command then ran its
frozen, routing and slack checks alone on the layout of run r13c, and each
gave ``PASS``. The figures are given in the following table.

=================================  ===========================================  ======
Check                              Figure                                       Result
=================================  ===========================================  ======
``check_wires.py``                 68 nets changed, 1,013 elements added,       pass
                                   173 cut, nothing on V4 or above
router's wiring and rule check     0 wiring faults, 40 dead ends passed         pass
                                   (old next states), 0 violations
flow's timer, func SS              setup +5.33 ps, hold +25.54 ps               pass
flow's timer, func FF              setup +249.91 ps, hold +9.83 ps              pass
flow's timer, shift SS             setup +137.15 ps, hold +25.54 ps             pass
flow's timer, shift FF             setup +274.09 ps, hold +9.83 ps              pass
sign-off ``frozen``                16 of 16 items, cells added, removed,        PASS
                                   moved and resized 0, nets rerouted 68
sign-off ``routing``               6 of 6 items, 0 opens, 0 shorts,             PASS
                                   0 rule violations
sign-off ``slack``                 36 of 36 items, setup func SS +13.6 ps,      PASS
                                   hold func FF +9.4 ps, hold SS +24.6 ps
=================================  ===========================================  ======

The 68 nets rerouted are the 34 existing nets that the fix touches and its
34 new nets, as counted before the run (floorplan document, section 12.5).
The sign-off command marks the paths through the SRAMs as estimates,
because their timing views are typical only.

The three stages were built a second time from empty stamps into another
folder, with the same inputs and ``NUM_CORES``. The probe closed the same
eight inputs, the mapping took the same three trial routes to the same
change file, and the layout repeated ``6_final.def`` (SHA-256
``75008738...``) and ``6_final.v`` (``076d8dd3...``) bit for bit.

The whole sign-off configuration then passed on this layout, with its
views and own checks (run r13c, run record ``runs/r13a_hold_edit.rst``).
The drawn stub of ``u_ref_ingress/hold_eco_net39`` is 5.20 um against the
bound of 5 um, and no check holds that bound on drawn metal (floorplan
document, section 12.4).

13 Compact revision
===================

13.1 Build
----------

The compact revision of release 1.6 is built with ``make REVISION=compact``
and a target of section 1, in ``build/compact``. ``REVISION`` takes base,
the default, or compact, and compact goes with six lanes only. The files
that select it are listed in the following table.

======================  ==============================================================
Item                    Compact revision
======================  ==============================================================
Design description      ``designs/spur_canceller_hold_edit.json``, the twice-patched
                        RTL and testbench in ``build/hold_edit/src`` with every case
Flow settings           ``flow/spur_canceller_compact.mk``, which includes
                        ``flow/config.mk``
Sign-off configuration  ``signoff/spur_canceller_compact.toml``
Locked limits           ``signoff/spur_canceller_compact.limits.toml``
Build folder            ``build/compact``
Committed views         ``views/compact``
======================  ==============================================================

The synthesis stage first makes the twice-patched copy of the sources (the
one that release 1.5's equivalence reference comes from) and synthesizes
it as the released block was. The floorplan, placement, clock tree and
routing stages are those of the six-lane block with the revision's
settings, the leakage recovery of section 7 follows as ``make
REVISION=compact eco``, and the views and own checks read its result. A
plain ``make`` and ``make signoff`` go on to the revision after the
seven-lane derivative, and ``make signoff`` fails when any layout fails.

13.2 Settings
-------------

The revision's settings are given in the following table. The floorplan,
macro and pin scripts of the six-lane block find the macros and ports by
query and take every figure below from the settings, so no script is
copied. The derivation of each figure is given in the Spur canceller
floorplan, section 13.

=================================  =========  ===============  ===============  ==========================================
Setting                            Stage      Six lanes        Compact          Reason
=================================  =========  ===============  ===============  ==========================================
``FIXED_CORE_UM``                  floorplan  217.080 180.900  193.428 161.190  80% of the six-lane die, in whole rows
``BANK_NORTH_SHARE``               floorplan  0.6              0.633            release 1.5's band cells
``BANK_LOWER_ROW_FLIPPED``         floorplan  0                1                read-data pins of every bank at the row
                                                                                gap (run r14a)
``BANK_PIN_CHANNEL``               floorplan  10.8             12.96            lower banks' write data and addresses
                                                                                down the channels (run r14a)
``FLOORPLAN_UTILIZATION_BAND``     floorplan  45 51            58 64            the outline's own band around 61%
``FLOORPLAN_REGION_LIMIT``         floorplan  60               66               release 1.5's routed north band
``PLACE_DENSITY``                  placement  0.60             0.63             the lane columns at 61%
``POST_GLOBAL_PLACE_TCL``          placement  scan stitching   spares, then     spare modules fixed before detailed
                                                               scan stitching   placement
``DONT_USE_CELLS``                 all        as listed        also SLVT clock  recovery cannot raise a clock gate
                                                               gates            (run r14b)
=================================  =========  ===============  ===============  ==========================================

13.3 Spares in the flow
-----------------------

``flow/spares.tcl`` runs after global placement. It writes a survey of the
rows, macros, regions, fixed cells, cells, registers, port registers and
root clock gates to ``build/compact/flow/spares``, runs
``flow/spare_plan.py``, and creates the cells of the plan: every input tied
to its module's tie cell, the flops' data tied low, their scan enable on
the net of the nearest register's, the first flop's clock on the clock
port's net and the second's on the output of the root idle gate of the
unit around it. The cells are fixed, and the gates and tie cells marked
don't-touch, before the hook goes on to the scan stitching, so the chains
hold the spare flops. The planner fails when a module cannot be placed, a
region's count cannot be kept or a site outside the gap junction stays out
of reach, and the hook then stops the placement stage.

The clock tree builder takes the spare flops as sinks, and the scan reorder
of the clock tree stage keeps them in the chains. Detailed placement
legalizes the other cells around them.

13.4 Leakage recovery and spare flavours
----------------------------------------

The recovery stage of section 7 runs unchanged on the routed layout, in
``build/compact/eco``: the rounds from SLVT to LVT and from LVT to RVT, each
keeping +10 ps of setup in mode func at SS and timed in both modes at SS
and FF. The spares are don't-touch and keep their flavour through the
rounds. ``eco/compact/spare_vt.tcl`` then sets the fast pair of each module
by the SLVT share of its region, writes the spare plan with those masters,
and the stage's finish step puts the fill in its neighbours' flavours. A
survey of the built clock tree (``eco/spares/survey.tcl``) gives the leaf
kinds with which ``scripts/spare_map.py`` checks every spare flop's clock.

The rounds' four timing sessions fail the stage when a setup, hold, slew,
capacitance or fanout violation is left. None was left in run r14d, with
setup at +10.66 ps and hold at +9.34 ps in the flow's timer, so no further
ECO step for last violations runs in the compact flow.

13.5 Judging a floorplan
------------------------

``make REVISION=compact global-route`` runs the placement and clock tree
and the global route alone, and prints the congestion report and the edges
over the adjusted capacity, so a floorplan is judged before detailed
routing. ``scripts/region_routing.py`` reads a routed DEF and lists the
track use by region, and ``scripts/region_forecast.py`` the densities that
one layout's region cells give at another outline.

The floorplan check with a region limit of 55% in place of 66% fails the
north and south bands of run r14d's placement (60.2% and 58.4%), and it
refuses a band given high before low. ``region_routing.py``,
``region_forecast.py`` and ``scripts/compare_models.py`` fail on a missing
or empty input.
