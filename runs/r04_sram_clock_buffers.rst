.. ==========================================================================
.. r04_sram_clock_buffers.rst -- SRAM clock buffers and the passing sign-off
.. ==========================================================================

============================================
Run r04: SRAM clock buffers and sign-off
============================================

Run r03 failed the clock slew limit at one leaf and a crossing entry that
matched nothing. Both were mended outside the RTL, the tree, routing and
final stages were run again over commit ``d559c52``, and the whole
sign-off was run a second time with ``--record`` on 2026-12-22. Paths into
and out of the SRAMs, the power and the IR drop rest on the typical-only
SRAM views and are estimates.

1 Changes
=========

Each SRAM now gets a ``BUFx12f`` of its own beside its clock pins, fed from
the net that drives the nearest leaf buffer of its branch. The SRAMs are
then clocked one stage down from that net, in step with the leaf's
registers, and no leaf carries the 25 fF of an SRAM clock pin at the end of
a long wire. The shift-mode crossing entry for ``rst_n`` was removed from
the sign-off configuration, since that mode is not searched.

The hold buffers added after the tree fell from 3,527 to 2,459, because the
SRAMs no longer sit at the end of a leaf wire. Repair on the global routes
added 1,347. The routed design holds 2,822, of which 2,021 lie on scan
paths from one flop to the next in its chain.

2 Sign-off
==========

Every check passed. The record check wrote its figures to
``runs/signoff.csv`` and was not compared in this run.

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 684 s
   PASS  slack        36 of 36 items passed, 268 s
           note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  crossings    3 of 3 items passed, 147 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spur_canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of both runs are compared in the following table.

==========================  =================  =================
Figure                      r03                r04
==========================  =================  =================
Setup slack (func, SS)      +26.9 ps           +19.3 ps
Setup slack (shift, SS)     +105.0 ps          +105.5 ps
Hold slack (FF)             +7.9 ps            +8.9 ps
Clock latency (mean, SS)    277 ps             277 ps
Clock skew                  36.4 ps            24.1 ps
Port skew                   11.9 ps            10.3 ps
Clock slew at TT            74.7 ps            31.9 ps
Hold buffers (routed)       2,924              2,822
Cell area                   13,115 um2         13,028 um2
Utilization                 51.7%              51.5%
Wire                        643,620 um         648,957 um
Router violations, DRC      0, 0               0, 0
Power                       114.6 mW           114.4 mW
IR drop                     1.37%              1.37%
==========================  =================  =================

3 Worst paths
=============

Setup is met by 19 ps, under 2% of the period. The worst paths lie in the
lanes, from the update operands (``update_qi_b``, ``update_iq_b``) to the
update product registers (``delta_q_c``, ``delta_i_c``). Each runs through
some 17 full-adder cells in series, 35 to 45 ps each at SS. Next come the
filter sums (``real_high_d``, ``real_low_d``), whose select from
``steal_c`` drives 27 loads ahead of a ripple carry, and the error unit's
``scaled_i_high_4``. Hold is met by 9 ps at FF on scan paths.

4 Not checked
=============

The IR drop is fed over every M9 pin shape, as the top's bump positions
are not known. The drc deck ran on 88 of the 437 windows. Figures will
move once the SRAM views exist at SS and FF.

The layout picture ``r04_routed.png`` was drawn from
``6_final.def`` with OpenROAD's ``save_image`` at 800 pixels wide, with the
supply nets hidden, and reduced to 64 colours.

.. image:: r04_routed.png
