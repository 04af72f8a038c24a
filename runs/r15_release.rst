.. ==========================================================================
.. r15_release.rst -- mode shift with every register clocked, seven layouts
.. ==========================================================================

====================================================================
Runs r15a and r15: mode shift with every register clocked
====================================================================

Runs r15a and r15 signed the seven layouts of release 1.6 off again after
the constraints of mode shift changed. Up to commit ``3360bad``,
``constraints/spur_canceller.shift.sdc`` held ``scan_en`` at 1 by case
analysis. Commit ``90b724b`` leaves it free, as an input with the shift
budget. No layout changed: every ``6_final.def`` is the one of run r14, so
the pictures of run r14d (``runs/r14d_routed.png``,
``runs/r14d_spares.png``) and of the earlier release records stand. Paths
through the SRAMs, the power and the IR drop rest on the typical-only SRAM
views and are estimates.

1 The fault
===========

Under the case analysis, OpenROAD's timer (OpenSTA) disables the clock arc
CLK to GCLK of every ``ICGx1_ASAP7_75t_L`` whose test enable SE the
constant reaches, and the registers behind the gate have no clock in mode
shift. Mode func holds ``scan_en`` at 0, so the paths from ``scan_en`` to
the SE pins of the scan flops and clock gates were timed in neither mode.

The clock check by mode (``scripts/mode_clocks.tcl``, which reads
``report_disabled_edges`` and ``check_setup -no_clock``) gave the following
lines on the six-lane base's placed netlist at SS, with the shift file of
commit ``3360bad`` (``make placed-faults``, fault ``shift_case``) and with
the file of commit ``90b724b``:

.. code-block:: text

   with scan_en held at 1
   mode clocks: 0 register clock pins without a clock
   mode clocks: 173182 disabled cell arcs and 18591 wire edges read, 1538 clock arcs disabled on 769 cells, 16262 registers behind them
   mode clocks: shift, 17031 faults

   with scan_en free
   mode clocks: 0 register clock pins without a clock
   mode clocks: 1048 disabled cell arcs and 412 wire edges read, 0 clock arcs disabled on 0 cells, 0 registers behind them
   mode clocks: shift, no faults

So 16,262 of the 16,449 registers lay behind one of the 769 clock gates and
were untimed in mode shift. The lines above are those of the check as it
stands, which counts a fault for each of those registers and one for each
gate, so that a gate with no register behind it through buffers and
inverters fails as well; the first version, used in runs r15a and r15,
counted the registers alone (16,262 faults). Both give the same verdict
wherever no clock arc is disabled, as on every layout of run r15. ``check_setup -no_clock`` lists none of them,
because the clock still reaches their clock pins in the clock network;
only the disabled arcs show them. In a session of OpenSTA at FF on the
same netlist with the earlier file, ``report_checks`` to the data pin of
the gated register ``u_canceller_core/g_lane[0].u_lane/bypass_valid`` found
no path and ``check_setup -verbose`` counted 31,391 unconstrained
endpoints; with the new file the path met with 9,655 ps and no endpoint
was unconstrained. The layout tool's timer, with the earlier file, listed
the same arcs as disabled but still timed that register's data pin
(9,295 ps in both files), which is why the clock check runs in OpenROAD
(tools document, table of steps).

The placed-design check had a second gap: it kept a line of
``check_setup -unconstrained_endpoints`` only when the name was a pin, so
an output port without a budget passed. With the output delays of
``rx_tready`` removed (``tests/faults/unbudgeted_port.patch``) the check
of commit ``3360bad`` printed ``rx_tready`` and ended with
``placed design: no faults``; the check of commit ``4e9ef4b`` ends with
``FAULT: unconstrained endpoint: rx_tready`` and fails.

2 Run r15a: first sign-off with scan_en free
============================================

``make signoff`` ran in a fresh clone of commit ``90b724b`` from an empty
``build/`` at 8 threads. It rebuilt the five six-lane layouts bit for bit
(``c0dcbec2...``, ``e599c352...``, ``2685a7f9...``, ``8f031dbc...``,
``75008738...``) and signed the base off:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 246 s
   PASS  slack        36 of 36 items passed, 332 s
   FAIL  record       16 of 18 items passed, 0 s
           fail exceptions: 7, recorded as 8 (within 0.02)
           fail timed_endpoints: 86684, recorded as 69480 (within 1.39e+03)
   SIGNOFF FAIL spur_canceller (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels

The slack check passed in both modes. In mode shift the worst setup path
is the bound on ``rst_n`` (+135.5 ps at SS), and the worst hold path a
chain hop between two registers behind a clock gate,
``u_canceller_core/u_crossbar/lane_data[233]`` to ``lane_data[234]``
(+9.6 ps at FF, +24.9 ps at SS). The flow had already repaired these paths,
since its own constraints leave ``scan_en`` free.

- Crossings: with ``scan_en`` free, sign-off finds the crossing from
  ``rst_n`` into ``u_reset_sync.rst_n_meta`` in mode shift too, where the
  configuration named it for mode func only (``UNLISTED``). The
  synchronizer's flops are scan cells on a chain, and the first stage also
  drives the next scan input (``u_ref_ingress/beat_data[16]``). Commit
  ``37e5860`` therefore took the crossing in mode shift as ``other``, on
  its reason alone, on the assumption that the synchronizer scheme could
  not hold there. That assumption was not tested before run r15, and it
  was wrong: a crossings-only run with the synchronizer entry naming both
  modes passed 5 of 5 on the base layout, because sign-off takes
  ``scan_en`` as 0 for the search and does not follow the chain. Commit
  ``b1a15b2`` names the synchronizer for both modes in every
  configuration (section 3).
- Record: the case analysis was one of the eight exceptions, and mode
  shift now times 17,204 more endpoints.
- The eco configuration's run then failed the rebuilt views: the views'
  shift constraints are written from the shift file and lost the case
  analysis. The Liberty models, the LEF, the GDS, the netlist and the SPEFs
  are unchanged, and so are the views of the other layouts but for the
  same file.

The run was stopped there. ``signoff run --only constrained,exceptions,record``
and ``--only slack,record`` on the built layouts gave the new endpoint
counts (eco 86,684, seven lanes 97,950, compact 87,407) and showed that no
configuration's worst setup or hold changed; the counts of the lane hold,
spare and hold edit layouts were set from their earlier counts plus the
base's 17,204 and replaced by the counts of run r15 (section 3). Commit
``37e5860`` adds the crossing entries, the rebuilt shift constraints of
all seven views and the new figures of ``runs/signoff.csv``.

3 Run r15: sign-off of the seven layouts
========================================

Commit ``37e5860`` was pulled into the clone of run r15a, and
``make signoff`` ran there at 8 threads on its ``build/``. Every layout
stage ran again, because ``tools/tools.mk``, an input of each, had changed,
and every layout came out bit for bit as in run r14:

=============================  ======================
Layout                         SHA-256 of 6_final.def
=============================  ======================
Six-lane base (1.0.1)          ``c0dcbec2...``
Leakage ECO (1.1)              ``e599c352...``
Lane hold (1.3)                ``2685a7f9...``
Spare cells (1.4)              ``8f031dbc...``
Hold edit (1.5)                ``75008738...``
Seven-lane derivative          ``493c917b...``
Compact revision (1.6)         ``81495448...``
=============================  ======================

``make signoff`` built the six-lane layouts and views and signed the five
six-lane configurations off from 23:40 to 01:45. It was then stopped in the
own checks, and its remaining steps ran in two lines side by side to save
time: the own checks of the four ECO layouts (``make own`` and
``make LAYOUT=... own``, 1,484 s), and ``make LANES=7 signoff`` followed by
``make REVISION=compact signoff``. The seven-lane and compact layouts had
been built beforehand in the same build at the same commit. The verdicts
were the following:

.. code-block:: text

   SIGNOFF PASS spur_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS spur_canceller_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_hold_edit: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS spur_canceller_7lanes: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spur_canceller_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The six runs up to the seven-lane one read the crossing entries of commit
``37e5860``, with the reset crossing of mode shift taken as ``other``.
Commit ``b1a15b2``, which names the synchronizer for both modes, was pulled
before the compact revision's run, and the crossings check of the six
others was run again at that commit on the same build
(``signoff run ... --only crossings``): each passed 5 of 5 items, with the
synchronizer found in both modes, as in the compact revision's run. No other check reads the crossing
entries.

The worst slack of each mode in the sign-off reports was the following
(ps). Mode shift gives the same hold figures as mode func, and the figures
that the README's tables and review row R10 give are unchanged.

=========================  ===========  ===========  ==========  ==========  ==========
Layout                     func setup   shift setup  hold, SS    hold, FF    scan_en
                           SS           SS           both modes  both modes  setup SS, hold FF
=========================  ===========  ===========  ==========  ==========  ==========
Six-lane base              +23.6        +135.5       +24.9       +9.6        --
Leakage ECO                +15.5        +135.5       +24.6       +9.5        +5,282, +49.4
Lane hold                  +14.5        +136.0       +24.6       +9.5        +5,271, +49.2
Spare cells                +13.6        +134.1       +24.6       +9.4        +5,262, +50.1
Hold edit                  +13.6        +136.4       +24.6       +9.4        +5,261, +48.8
Seven lanes                +22.9        +133.9       +25.5       +8.2        +4,924, +29.9
Compact                    +10.8        +93.7        +22.2       +8.6        +4,883, +25.5
=========================  ===========  ===========  ==========  ==========  ==========

The last column comes from the own check ``clocks`` on the final netlist
with the flow's SPEF (the base's own checks read the leakage ECO's layout,
as ``make own`` does when it exists). On every layout that check read
``report_disabled_edges`` and ``check_setup -no_clock`` in both modes and
found no disabled clock arc and no register without a clock. In mode shift
it read 1,048 disabled cell arcs on the base, leakage ECO and lane hold
layouts, 6,688 to 6,998 on the four layouts with spare modules, whose
inputs are tied, and 1,216 on the seven-lane one. ``scan_en`` keeps the
least hold on the compact layout (+25.5 ps at FF). The other own checks
passed on every layout with the figures of run r14 (run record
``runs/r14_release.rst``, section 2).

4 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ``37e5860``, with an empty ``HOME``
and beside run r15, failed 3 of 19 steps: ``equivalence``,
``7lanes-equivalence`` and ``compact-equivalence`` found no stamp of the
placed stage (``cat: .../stamps/placed: No such file or directory``),
because the stage ended with ``exit`` after the clock check and so never
wrote it. Commit ``a08678b`` ends the stage with the check's status as a
test. ``.ci/run`` at that commit, in the same clone, passed 19 of 19 steps
in 485 s; its first run had built part of the stages, so that time is not
comparable with earlier ones. At commit ``95bd260``, in a fresh clone with
an empty ``HOME`` and with nothing else running, it passed 19 of 19 steps;
the steps ended after 676 s and the script took 678 s (README, section 8).

5 Not run
=========

``signoff run --release`` was not run on any configuration under the
present constraints; the release bars last ran on the r14 build (run record
``runs/r14_release.rst``, section 4). ``make placed-faults`` ran on the
six-lane placement only.
