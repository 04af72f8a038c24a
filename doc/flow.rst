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
listed in the tools folder.

The make targets are listed in the following table.

===============  ==============================================================
Target           Result
===============  ==============================================================
``synth``        ``build/flow/synth/synth.v``, stages for equivalence, reports
``floorplan``    outline, macros, pins, power grid, taps and scan flops
``place``        global placement, scan stitching, repair, detailed placement
``placed``       placement checks, ``placed.def`` and the placed netlist
``equivalence``  placed netlist against the RTL
``early``        sign-off of constraints and taps on ``placed.def``
``cts``          clock tree, then timing repair on the built tree
``route``        global and detailed routing
``final``        ``6_final.def``, ``6_final.gds`` and the final netlist
``views``        GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off
``bench``        the testbench through the sign-off command
``sim``          one testbench case in the four-state simulator
``signoff``      every sign-off check after ``final`` and ``views``
``ci``           the checks of every landing
``model``        the protocol models, outside CI
``cases``        test vectors from the reference model
===============  ==============================================================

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

The flow file leaves ``scan_en`` free. A constant on it stops the clock at
every clock gate in the timer, which would leave the shift paths without
hold repair. With ``scan_en`` free, the scan inputs and outputs are also
timed at the functional budget, which is stricter than shift.

2.2 Exceptions
--------------

No false or multicycle path lies inside ``clk``. The exceptions and their
reasons are listed in the following table.

==========  ==========================================  ==========================================
Modes       Exception                                   Reason
==========  ==========================================  ==========================================
func        ``set_case_analysis 0 scan_en``             shift is off, so every scan flop takes its
                                                        functional input and every clock gate its
                                                        own enable
shift       ``set_case_analysis 1 scan_en``             every scan flop takes its scan input and
                                                        every clock gate is forced open
func        false path from ``scan_in``, to             the chains carry no data in func, and
            ``scan_out``                                these ports are timed in shift
all         ``set_max_delay -ignore_clock_latency``     ``rst_n`` is asynchronous and feeds only
            1017.25 from ``rst_n``                      the first synchronizer stage, so its path
                                                        is bounded rather than timed to ``clk``
all         ``set_false_path -hold`` from ``rst_n``     the pin has no timing relation to ``clk``
==========  ==========================================  ==========================================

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

A register-to-register path has the period less 30 ps of uncertainty and
the derate. With a data path of about 900 ps and a clock tree of about
300 ps, of which the part after the common branch point is derated on both
sides, the derate costs about 50 ps, which leaves about 935 ps for logic.
Hold is checked at the slow and the fast corner with 8 ps of uncertainty.
The layout flow repairs hold to a further 10 ps (``HOLD_SLACK_MARGIN``),
since its estimates before routing differ from extraction at the fast
corner.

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
              (``pdn.tcl``), macro row halo 2 um, scan chains as in the RTL
placement     ``placement.tcl`` before global placement, scan stitching by
              location (``scan_stitch.tcl``) after it
clock tree    ``cts.tcl`` before the tree; ``post_cts.tcl`` after it reads
              the SDC again and repairs timing (the flow's own repair at
              this step is skipped)
repair        hold margin 10 ps, setup margin 0
routing       signals on M2 to M7
final         the fakeregfile has no GDS and is merged as an empty cell
============  ================================================================

The platform bars the scan flops and the clock gates from repair, and its
value overrides a plain assignment. The configuration overrides it so that
repair can size scan flops and clock gates. ``DFFHQx4`` and the flops with
asynchronous set and reset stay barred.

5 Outline
=========

The outline is a rectangle 1.2 times as wide as tall at 48% utilization of
cells and macros. Flops are counted at the area of their scan twin, since
the swap follows the floorplan. From the first synthesis of the full RTL,
the floorplan script found 11,822 um2 of cells (16,441 flops) and
7,022 um2 of macros. This gives a core of 217.08 by 180.90 um and a die of
221.40 by 185.22 um, with a margin of 2.16 um. The outline is fixed at RTL
freeze.

6 Checks
========

6.1 Placed design
-----------------

``flow/placed.tcl`` reads the placed database and fails on any of the
following:

- a query of the committed flow SDC that matches nothing,
- an endpoint that no constraint reaches,
- a macro that is not fixed, lies outside the core or overlaps another,
- a supply pin without a net, or a supply grid whose shapes are not joined,
- an illegal placement.

It writes ``placed.def`` for the early sign-off and the floorplan check, and
a netlist without scan outputs and without tap, fill and decap cells for
the equivalence check.

6.2 Continuous integration
--------------------------

``.ci/run`` runs the sign-off checks ``lock``, ``design`` and ``bench``, the
flow through placement with the checks above, the equivalence of the placed
netlist with the RTL (``scan_en`` held at 0, scan outputs removed), the
early sign-off on ``placed.def`` and the floorplan and scan check. The
mutant check is added to the first group once the testbench passes.

6.3 Sign-off
------------

``signoff/spur_canceller.toml`` names the two modes, the macros with their
simulation models, the scan ports as inserted after synthesis with
``scan_en`` held at 0, and ``rst_n`` as a synchronized crossing in func. In
shift, ``rst_n`` reaches no register and is listed on its reason alone. The
power figure comes from the workload run of the testbench.

7 Results
=========

7.1 Synthesis
-------------

The first synthesis of the full RTL gave 65,031 cells, of which 16,441 are
flops, and 17,502 um2 including the macro views. By the estimate of
synthesis the clock was missed by 13 ps, and 11.7% of the cells are SLVT.
The cells by unit are listed in the following table, with the six lanes
given once.

===================================  ==========  =========  ===========
Unit                                 Instances   Cells      Plan
===================================  ==========  =========  ===========
``lane`` with its ``coef_ram``       6           8,105      6,500
``error_unit``                       1           3,674      2,000
``ref_ingress``                      1           2,240      1,500
``basis_generator``                  1           2,099      3,000
``crossbar``                         1           2,022      3,000
``tap_sequencer``                    1           1,517      2,000
``canceller_core`` glue logic        1           1,463      --
``clean_egress``                     1           1,408      700
``delay_line`` with its banks        1           1,260      1,200
``rx_align``                         1           416        300
top, clock gates, frame and reset    --          302        300
===================================  ==========  =========  ===========

A lane is about 25% over its plan, so a seventh lane would take the block
further from the planned 51,000 cells, and six lanes are kept. The 16,441
scan flops need at least 55 chains of 300, while the RTL declares 48.

7.2 Placement
-------------

The flow ran through global and detailed placement with the scan flops in
place but the chains unstitched, since stitching stops on the chain count
above. The figures at placement, with ideal clocks at the slow corner, are
listed in the following table.

=============================  ==========
Figure                         Value
=============================  ==========
Worst setup slack              +33.3 ps
Total negative setup slack     0
Worst hold slack (no repair)   -13.9 ps
Design area                    19,564 um2
SLVT share of cells            11.4%
=============================  ==========

The worst paths run inside the lanes, from the NLMS update registers
through the 16-bit products (``steal_c`` to ``real_low_d``), and inside the
basis generator's activity powers (``operand_y`` to ``partial_high``). The
early sign-off on that placement passed its tap, SDC and constraint checks.
It failed only on the two scan false paths of the func mode, which match no
path while the chains are unstitched.

7.3 Not run
-----------

The clock tree, routing, final stage, views and the full sign-off have not
been run, because the flow stops at scan stitching. The equivalence check
was proved on a small test netlist only. On the full design it refused the
unstitched scan inputs, as expected.

