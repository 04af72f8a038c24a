.. ==========================================================================
.. r10b_seven_lane_routed.rst -- first routed seven-lane layout
.. ==========================================================================

============================================
Run r10b: first routed seven-lane layout
============================================

The placement of run r10a was taken through the clock tree, routing, fill
and GDS (``make LANES=7 cts route final``) at commit ``e6c6a4d``, 8 threads,
and the layout was judged with the sign-off command group by group while
the seven-lane cases were still being written: ``--only timing,layout`` and
``--only logic,decks,size,goals``. Paths into and out of the SRAMs, the
power and the IR drop rest on the typical-only SRAM views and are
estimates.

1 Clock tree and routing
========================

The ten root clock gates (seven lanes and three units) stand at the split
point (114.156, 100.742 um), over 18,613 clocked cells. The 22 SRAM clock
pins were taken off before the tree and hung on the register tree after
it. Repair after the tree ended at +18.4 ps of setup and +10.0 ps of hold
with the flow's 10 ps margin. The global route had no overflow (run r10a),
and the detailed route ended its passes with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

The flow from synthesis to GDS took about 3 minutes. The routed layout is
shown below with the supply nets hidden.

.. image:: r10b_routed.png

2 Sign-off by group
===================

Every group that was run passed. The goals failed only because the die
area and the throughput are measured by groups that this run left out.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  macros       11 of 11 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  corners      11 of 11 items passed, 322 s
   PASS  routing      6 of 6 items passed, 674 s
   PASS  power        3 of 3 items passed, 749 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  exceptions   3 of 3 items passed, 925 s
   PASS  clocks       10 of 10 items passed, 925 s
   PASS  constrained  19 of 19 items passed, 925 s
   PASS  sdc          20 of 20 items passed, 926 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  crossings    3 of 3 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 706 s
   PASS  drc          3 of 3 items passed, 722 s

The main figures are given in the following table, beside those of the
six-lane base layout of release 1.0.1 (run r08).

================================  ==================  ==================
Figure                            r08 (six lanes)     r10b (seven lanes)
================================  ==================  ==================
Die                               41,007.7 um2        45,192.2 um2
Synthesized cells                 65,771              75,813
Placed cells                      74,659              86,192
Setup, func, SS                   +23.6 ps            +22.9 ps
Setup, shift, SS                  +135.5 ps           +133.9 ps
Hold, SS                          +24.9 ps            +25.5 ps
Hold, FF                          +9.6 ps             +8.2 ps
Clock skew                        31.1 ps             25.9 ps
Port-register skew                7.4 ps              9.2 ps
Clock slew at TT                  31.9 ps             33.8 ps
Power, workload at TT             113.97 mW           123.92 mW
Static IR drop, VDD / VSS         1.11% / 1.37%       1.10% / 1.36%
Wire length                       692,564 um          768,411 um
================================  ==================  ==================

3 Paths
=======

The worst setup path at SS in mode func, after the bound on ``rst_n``
(+133.9 ps), runs in lane 1 from the bypass flag of the coefficient read
into the high half of the filter product:

.. code-block:: text

   Startpoint: u_canceller_core/g_lane[1].u_lane/steal_c$_DFF_P_
   Endpoint: u_canceller_core/g_lane[1].u_lane/real_high_d[24]$_DFF_P_
                                           0.0229   slack (MET)

The worst hold path at FF runs in lane 2 from the update product into the
coefficient write data, +8.2 ps. The stages of the two fixed latencies
keep the following worst setup slack at SS in mode func, taken from the
sign-off timing's table of endpoints. The first multiplication by the step
factor is the tightest stage of the adaptation loop, and the extra lane
sum in the reduction left that stage at +159.4 ps.

==============================================  ==========
Stage (endpoint registers)                      Slack ps
==============================================  ==========
Sequencer port address (``addr0``, ``addr1``)   +160.8
Bank address register (``bank_addr``)           +265.0
SRAM address pins (``addr_in``)                 +623.9
Bank read-data register (``bank_data``)         +671.4
Crossbar output register (``lane_data``)        +188.9
Lane operand register (``value``)               +470.3
Error unit input register (``lane_i_1``)        +642.5
Reduction (``save_q_2``, ``carry_q_2``)         +159.4
Final sum and subtraction (``error_i_3``)       +81.5
Step multiplication, first stage                +44.6
Step multiplication, second stage               +107.4
Rounding and saturation (``error_value``)       +604.7
Lane update register (``error_hold``)           +375.6
==============================================  ==========

4 Whole sign-off
================

Once the seven-lane cases, the testbench defines and the derivative's
views had landed (commit ``6e86ad3``), the whole sign-off was run on the
same layout with ``--record``, which wrote the derivative's rows of
``runs/signoff.csv`` (committed as ``89affd6``). It gave SIGNOFF PASS in 17
minutes. The planted faults run only at a release, and the record is not
compared while it is written.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  crossings    3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  corners      11 of 11 items passed, 305 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  rtl          7 of 7 items passed, 762 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  power        3 of 3 items passed, 852 s
   PASS  exceptions   3 of 3 items passed, 974 s
   PASS  constrained  19 of 19 items passed, 974 s
   PASS  clocks       10 of 10 items passed, 974 s
   PASS  sdc          20 of 20 items passed, 975 s
   PASS  ir           2 of 2 items passed, 1007 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spur_canceller_7lanes: 29 passed; not applicable: frozen, antenna, levels, faults, record
