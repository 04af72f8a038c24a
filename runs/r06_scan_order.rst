.. ==========================================================================
.. r06_scan_order.rst -- scan chains ordered by clock leaf
.. ==========================================================================

=============================================
Run r06: scan chains ordered by clock leaf
=============================================

Run r05 left 2,822 hold buffers in the routed design, most of them on hops
from a flop's output to the scan input of the next flop in its chain where
the two flops hang on different clock leaves. The chains had been stitched
by location after global placement, before the tree existed, so a chain
crossed a leaf boundary at 10,470 of its hops. The fix keeps every chain's
members and both of its ends and stitches it again after the tree, leaf by
leaf (``flow/scan_order.tcl``, sourced by the post-tree hook before timing
is repaired). Leaves are visited nearest first, and flops within a leaf
nearest first.

The run was built from an empty ``build/`` in a clean clone of commit
``dd90442`` with the change applied (commit ``23a208e``), through the whole
sign-off and the project's own checks.

The following table compares the two runs.

================================  ==============  ==============
Figure                            r05             r06
================================  ==============  ==============
Cross-leaf scan hops              10,470          4,345
Hold buffers, final netlist       2,822           1,946
Standard-cell area (sign-off)     13,028 um2      12,953 um2
Setup slack at SS                 +19.3 ps        +21.4 ps
Hold slack at FF                  +8.9 ps         +9.0 ps
Wire length                       648,960 um      670,520 um
Power (workload)                  114.43 mW       114.41 mW
Idle power ratio (own check)      5.70%           5.67%
SLVT share (own check)            9.89%           9.86%
Port-register skew (own check)    13.2 ps         14.7 ps
================================  ==============  ==============

The first sign-off run failed only the record check, since the wire
length moved 3.3% from the recorded figure, which the change explains:

.. code-block:: text

   fail wire_length_um: 6.7052e+05, recorded as 6.4896e+05 (within 1.3e+04)
   SIGNOFF FAIL spur_canceller (not signed off): 28 passed; failed: record

Every other check passed. The run was repeated with ``--record`` on the
same layout, which renewed ``signoff.csv``:

.. code-block:: text

   figures: synth_cells=65047 die_area_um2=41008 cell_area_um2=12953
            wire_length_um=6.7052e+05 power_mw=114.41
            setup_slack_ns=0.021379 hold_slack_ns=0.00903
   SIGNOFF PASS spur_canceller: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The own checks all passed on this layout: scan shift through the 64
chains with no bit in error, SLVT 9.86%, idle power 5.67% of full load,
bank access 5 and adaptation loop 7 cycles, the floorplan check and the
four-state reset bench. Of the hold buffers left, 621 strings still end
on a cross-leaf scan input, because a chain runs through a thin strip and
spans about 68 leaves. Ordering leaves by clock arrival as well cut the
hold buffers further in a trial of the tree stage alone, which was not
routed or signed off.

The picture ``r06_routed.png`` was drawn from the run's ``6_final.def`` by
``scripts/layout_picture.tcl`` at 0.25 um a pixel with the supply nets
hidden, and reduced with ImageMagick as for run r05.

.. image:: r06_routed.png
