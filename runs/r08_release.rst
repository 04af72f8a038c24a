.. ==========================================================================
.. r08_release.rst -- load and readback fixes, release 1.0.1
.. ==========================================================================

==========================================================
Run r08: load and readback fixes, release 1.0.1
==========================================================

Run r08 is the release run of version 1.0.1. A fresh clone of commit
``8760b3f`` was built with ``make signoff`` from an empty ``build/`` at 8
threads: synthesis, layout, views, the whole sign-off run and the project's
own checks, in 22 minutes. Against run r07 the hand-off views
time both modes, the testbench checks the load timing to the cycle and the
review rows S2 and S4, and the RTL changed in three commits whose reasons
are failing bench checks. The layout was rebuilt from synthesis.

1 Changes
=========

The timing models are written for each mode and corner
(``spur_canceller_{func,shift}_{slow,fast}.lib``), each from its mode's
sign-off constraints without the input driving cell. The shift models leave
``scan_en`` free, so they carry the setup and hold of ``scan_en`` and
``scan_in`` and the clock-to-output of ``scan_out`` at the shift clock. The
timing model check covers both modes and compares every port, where it had
compared the worst of each interface. A 10% slower arc of ``scan_out[0]``
had moved the ``scan_out`` worst by 0.9 ps only. A second planted fault,
``slow_scan_arc``, slows that arc in the SS shift model, and the check must
fail on it. On this layout the flat side of the check, still at the router
timer's default for inputs that carry one signal, read the hold of one
``rx_`` port 9.8 ps worse than the model. Both sides now use the setting of
the model sessions, as sign-off times, and agree within 3.3 ps.

The testbench now checks ``ref_tready`` after every LOAD to the cycle,
checks a LOAD that replaces an update (review row S2) and a SET_GAIN during
the readback of an inactive state (row S4, one frame of credit), and reads
back from the first filter frame after a gap. These checks found five misses
against the interface datasheet, listed in the following table with the
RTL commits that fixed them. Each commit names its failing check as the
reason.

====  =============================================================  ==========
Miss  Behaviour before the fix (interface section)                   Fixed in
====  =============================================================  ==========
1     a load into a closed lane at one frame phase was written one   ``c90b7b9``
      frame late, because the lane gate opened a cycle after the
      application (4.4, 4.6)
2     ``ref_tready`` was high in the application cycle of a LOAD,     ``c90b7b9``
      so a READBACK taken then returned the old word 0 (7)
3     a readback of an inactive state in traffic that started just   ``c90b7b9``
      after the update of slot 0 missed the two-frame start-up (4.5)
4     a readback whose first read slot was the first filter frame    ``d5fe12f``
      after a gap returned word 0 a frame late when the lane's
      bypass did not hold coefficient 0 of the active state (4.5)
5     a load waiting in an empty frame before a filter frame          ``08f2bcb``
      stopped the bypass refill and delayed the next readback word
      a frame (4.5)
====  =============================================================  ==========

Miss 3 was exposed by the fix of miss 2, which moved every READBACK that
follows a LOAD to the phase of the write slot. The fixes open the lane gate
from the application cycle, lower the ready register when the last beat of
a LOAD is taken, keep coefficient 0 of the next sample in the lane's bypass
register between readbacks, and refill the bypass after a readback read
whether or not a load waits. The bank access and adaptation loop latencies
are unchanged.

2 Before and after
==================

The figures of both runs are listed in the following table.

=====================================  ===============  ===============
Figure                                 r07              r08
=====================================  ===============  ===============
Synthesized cells                      65,047           65,771
Flops                                  16,441           16,435
Setup slack, func, SS                  +19.2 ps         +23.6 ps
Setup slack, shift, SS                 +129.9 ps        +135.5 ps
Hold slack, func and shift, SS         +20.9 ps         +24.9 ps
Hold slack, func and shift, FF         +8.9 ps          +9.6 ps
Clock skew, sign-off                   28.1 ps          31.1 ps
Port skew, sign-off                    10.2 ps          7.4 ps
Clock slew, TT                         30.6 ps          31.9 ps
Wire length                            685,527 um       692,564 um
Standard-cell area (sign-off)          12,906 um2       13,003 um2
Utilization after routing              51.2%            51.4%
Power, workload at TT                  114.33 mW        113.97 mW
IR drop, VDD and VSS (estimate)        1.11%, 1.37%     1.11%, 1.37%
Idle-to-full power ratio (own)         5.57%            6.16%
Port-register skew, SS and FF (own)    17.3, 14.9 ps    15.6, 9.9 ps
SLVT share (own)                       10.37%           11.42%
Timing models against flat timing      3.3 ps (func)    3.3 ps (both modes)
Mutants caught, all and control        27/30, 19/20     28/30, 19/20
Lines and branches covered             822/822,         830/830,
                                       370/371          376/376
=====================================  ===============  ===============

The idle power rose from 1.777 to 1.921 mW and the full-load cell power
fell from 31.916 to 31.162 mW, both on the layout as placed anew. The idle
window of run 1 starts at 30,552 ns in place of 30,438 ns, since the
prologue's loads and readbacks follow the new ready timing. The setup
margin is 23.6 ps, 2.3% of the period.

3 Worst paths
=============

The five worst paths of each check were taken by ``make worst-paths`` with
the router's timer on the final netlist and the flow's SPEF. Sign-off gives
+23.6 ps for the same worst setup path and +9.6 ps for the same worst hold
path.

.. code-block:: text

   worst setup paths, mode func, corner SS
   1 +15.9  g_lane[5].u_lane/update_e_a[9]  -> update_qq_b[22]/D     917 ps  24 cells  6 x FAx1 24%, 6 x MAJx2 20%
   2 +17.1  g_lane[5].u_lane/steal_c        -> imag_high_d[21]/D     922 ps  22 cells  5 x FAx1 33%, 2 x MAJx2 8%
   3 +17.5  g_lane[4].u_lane/steal_c        -> imag_high_d[21]/D     924 ps  26 cells  5 x FAx1 27%, 2 x OR2x2 11%
   4 +17.7  g_lane[5].u_lane/steal_c        -> imag_high_d[23]/D     924 ps  24 cells  7 x FAx1 34%, 2 x AO332x1 9%
   5 +17.9  g_lane[5].u_lane/steal_c        -> imag_high_d[19]/D     921 ps  22 cells  5 x FAx1 34%, 2 x MAJx2 8%

   worst hold paths, modes func and shift, corner FF (the same in both)
   1  +9.8  u_crossbar/lane_data[233]       -> lane_data[234]/SI      26 ps   1 cell   SDFHx1 100%
   2 +10.0  g_lane[4].u_lane/coef_word[31]  -> coef_word[30]/SI       26 ps   1 cell   SDFHx1 100%
   3 +10.1  g_lane[3].u_lane/coef_word[59]  -> coef_word[57]/SI       26 ps   1 cell   SDFHx1 100%
   4 +10.1  g_lane[3].u_lane/slot_e[1]      -> imag_e[1]/SI           24 ps   1 cell   SDFHx1 100%
   5 +10.1  g_lane[1].u_lane/slot_e[0]      -> imag_e[0]/SI           25 ps   1 cell   SDFHx1 100%

The setup paths are still the lane update products and the filter sums. The
hold paths are scan hops held at the flow's 10 ps margin.

4 Sign-off
==========

Before the candidate commit, the same layout, built in the working tree
from ``08f2bcb``, was signed off with ``--record``. It gave SIGNOFF PASS
(30 checks) and renewed ``signoff.csv``, which commit ``504526b`` holds.
The clean build of ``8760b3f`` then gave the same layout (its
``6_final.def`` has the same SHA-256) and the following verdict:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  faults       1 of 1 items passed, 8 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=65771 die_area_um2=41008 cell_area_um2=13003
            wire_length_um=6.9256e+05 power_mw=113.97
            setup_slack_ns=0.023581 hold_slack_ns=0.0096
   SIGNOFF PASS spur_canceller: 31 passed; not applicable: frozen, antenna,
            levels

The outline goal read 41,008 um2, the eight committed views equalled the
rebuilt ones, and the fault ``stale_case`` was caught. Setup is +23.6 ps
at SS in func and +135.5 ps in shift, hold +24.9 ps at SS and +9.6 ps at FF
in both modes, the skew 31.1 ps, the port skew 7.4 ps and the clock slew
31.9 ps. The mutant check caught 28 of 30 and 19 of 20, and the runs
covered 830 of 830 lines and 376 of 376 branches.

The release bars were then run on the same build, in the checkout of
``8760b3f``. Nothing is open, and the three planted faults were caught:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 15 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spur_canceller: 31 passed; not applicable: frozen, antenna,
            levels

The fault items read "printed 'order.expect: differs from a fresh run'"
for ``stale_case``, "printed 'FAULT rx output'" for ``slow_model_arc`` and
"printed 'FAULT scan_out output'" for ``slow_scan_arc``.

5 Own checks
============

The project's own checks (``make own``) gave the following on the same
layout.

=============================  =======  ===========================================================
Check                          Verdict  Figures
=============================  =======  ===========================================================
Scan shift, 64 chains, 10 ns   pass     0 bit errors, chains of 256 and 257 flops
Timing figures at SS and FF    pass     SLVT 11.42% of cells, port-register skew 15.6 ps at SS and
                                        9.9 ps at FF, utilization 51.00%
Idle-to-full power ratio (TT)  pass     6.16% (1.921 mW idle, 31.162 mW full load)
Fixed latencies                pass     bank access 5 cycles, adaptation loop 7 cycles
Floorplan and scan targets     pass     every rule on the placed design
Four-state reset               pass     four start states
Timing model                   pass     every port within 3.3 ps of flat timing, both modes, SS
                                        and FF
Worst paths                    pass     section 3
=============================  =======  ===========================================================

6 Intermediate layouts
======================

Two layouts of intermediate RTL were signed off in the working tree, each
after a full rebuild from synthesis. Run r08a, the RTL of ``c90b7b9`` with
the bench of that commit, passed every check but the record:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
           fail bench_idle_end_ns: 33807, recorded as 32473 (within 649)
           fail bench_idle_start_ns: 31773, recorded as 30438 (within 609)
           fail wire_length_um: 6.7125e+05, recorded as 6.8553e+05 (within 1.37e+04)
   SIGNOFF FAIL spur_canceller (not signed off): 30 passed; failed: record

Setup was +29.2 ps and hold +9.6 ps. The S2 self-test inside the workload
run had moved its idle window by 1.3 us and its fixed full-load window, and
the own idle power check read 8.11% (23.1 mW full load). The self-test was
then left out of the workload run (commit ``2370f77``). Run r08b, the RTL of
``d5fe12f``, gave SIGNOFF PASS with 31 checks and the record of r07 within
2% (setup +26.1 ps, hold +5.9 ps at FF, wire 674,670 um, power 113.92 mW,
idle ratio 6.23%), and its bench found the fifth miss, so its layout was
not kept.

7 Not covered
=============

Paths, power and IR drop that involve the SRAMs rest on typical-only views
and are estimates. The IR drop feeds each supply over all 20 of its M9 pin
shapes, since the modem top's bumps are not known. The DRC deck ran on 88
of the die's 437 windows, and the markers in rules that stock blocks also
break were not judged. Mutants 11, 17 and 108 survive and are listed in the
test plan as not visible at any port. The readbacks that start in the first
filter frame after a gap reach that frame only at the frame phase of this
RTL, and the runs with stalls do not check the readback pace. The power
simulation has no cell delays, so glitch power is left out. No flipped copy
of the block was checked.

The picture ``r08_routed.png`` was drawn from the run's ``6_final.def`` by
``scripts/layout_picture.tcl`` at 0.25 um a pixel with the supply nets
hidden, and reduced to 560 pixels wide and 64 colours with ImageMagick.

.. image:: r08_routed.png
