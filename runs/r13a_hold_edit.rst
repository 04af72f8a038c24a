.. ==========================================================================
.. r13a_hold_edit.rst -- hold edit in metal on the spare layout
.. ==========================================================================

===================================================
Runs r13a to r13c: hold edit on the spare layout
===================================================

Runs r13a to r13c are the attempts at the hold edit of release 1.5, a
metal-only fix on the spare layout of release 1.4 (run r12,
``6_final.def`` ``8f031dbc...``), made in the working tree at 8 threads
with ``make hold-edit-map`` and ``make hold-edit``. Each mapping was proven
equal to the synthesis of the twice-patched RTL before its layout. A layout
attempt takes about a minute. Paths through the SRAMs, the power and the IR
drop rest on the typical-only SRAM views and are estimates.

1 Attempts
==========

The three mappings of the following table each decided a rule of the
mapping or of the layout step (Spur canceller constraints and layout flow,
section 12.5). The timing figures of the stage are those of the flow's own
timer, whose setup reads about 8 ps under sign-off, against the stage's
margin of +5 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 46

   * - Run
     - Mapping and result
     - Cause and fix
   * - r13a
     - 32 gates, ``next0`` on all four pins of ``spare_22_ao``. The routing session stopped at a pin that it could not reach.
     - The pins B1 and B2 of ``spare_22_ao`` lie under three M2 tracks, two of which carry the held wires of ``net4240`` and ``u_ref_ingress/hold_eco_net30``, and two nets on the third would end 26 nm apart against the end-to-end rule of 31 nm. A pin swap, a new route of the tie net and M1 access all failed. Opening M5 and V4 would not help, since the blocking wires are on M2.
   * - r13b
     - r13a with the roles of ``spare_22_ao`` and ``spare_25_ao`` exchanged, 66 nets rerouted (34 + 32).
     - Routed clean and signed off (section 2), but the stubs of the tapped nets ``_0816_`` and ``hold_eco_net37`` ran 9.5 and 13.2 um from their anchors against the 5 um bound of the plan (review row H2). Not taken.
   * - r13c
     - 34 gates on 34 spares, 27 in the ingress, every closed input kept on its tie. Routed clean, 68 nets rerouted (34 + 34).
     - The access probe (``make hold-edit-access``) closes eight spare inputs, and the mapper keeps them tied. Three trial routes inside the mapping stage then closed the taps of ``_0781_`` and ``_0782_`` at two anchors and the input B2 of ``spare_25_ao``, whose cut left a via pad under the minimum area of M2, and the third trial routed clean. Signed off (section 2).

The stage's own checks of r13c gave the following lines:

.. code-block:: text

   hold edit map: 34 gates on 34 spares, 26 taps, 34 new nets, 34 existing
     nets touched, bound 30 um, stub 5 um, 8 closed inputs avoided
   check_wires: 68 nets changed, 1,013 elements added, 173 cut, nothing on
     V4 or above
   routing check: 0 wiring faults, 40 dead ends passed on 5 listed nets,
     0 violations
   ECO timing func  SS: setup    +5.33 ps, hold   +25.54 ps, 0 limit violations
   ECO timing func  FF: setup  +249.91 ps, hold    +9.83 ps, 0 limit violations
   ECO timing shift SS: setup  +137.15 ps, hold   +25.54 ps, 0 limit violations
   ECO timing shift FF: setup  +274.09 ps, hold    +9.83 ps, 0 limit violations

The five dead ends are the old next states of hold bits 0, 1, 2, 4 and 5
(``u_ref_ingress/hold_eco_net37`` to ``47``). Each lost its register's data
pin to the fix, and the wire that led there runs on M5, which the fix may
not change, so it stays from the driver to its last held via. Two rebuilds
of r13c from empty stamps gave the same change file, ``6_final.def``
(``75008738...``) and ``6_final.v`` (``076d8dd3...``).

2 Sign-off
==========

The variant of r13b was signed off whole under a copy of the fix's
configuration without views, and passed every check but the record, for
which the copy had no row. r13c was then signed off under
``signoff/spur_canceller_hold_edit.toml`` with its views, once with
``--record``:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  frozen       16 of 16 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  routing      6 of 6 items passed, 678 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1226 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS spur_canceller_hold_edit: 30 passed; not applicable:
            antenna, levels, faults, record

The own checks passed on the layout of r13c (``make LAYOUT=hold_edit
own``): 64 chains of at most 278 flops without a bit error, SLVT 3.86%,
port-register skew 14.4 ps at SS, idle over full load 6.12% at TT (31.142
against 1.906 mW), bank access 5 and adaptation loop 7 cycles, the reset
run, the timing models and the spare map with a reach of 23.2 um and 34
used spare cells.

3 Against release 1.4
=====================

The figures of r13c are given against release 1.4 (run r12) in the
following table.

=============================  ================  ================
Figure                         Release 1.4       r13c
=============================  ================  ================
Setup at SS, mode func         +13.6 ps          +13.6 ps
Hold at FF, both modes         +9.4 ps           +9.4 ps
Hold at SS, both modes         +24.6 ps          +24.6 ps
Worst clock slew at TT         49.027 ps         49.027 ps
Power of the workload at TT    113.934 mW        113.935 mW
Cell area                      13,178.7 um2      13,178.7 um2
Wire length                    698,301 um        698,900 um
Static IR drop, worst rail     1.37% ``VSS``     1.37% ``VSS``
Idle over full load            6.12%             6.12%
Cells added, removed, moved    --                0, 0, 0
Nets rerouted                  --                68 (goal 68)
=============================  ================  ================

The timing models keep every pin and arc of release 1.4. Their values
move by at most 1.16 ps in mode func at SS (the clock-to-output of
``ref_tready``) and 1.35 ps in mode shift at SS (the setup of
``scan_en``). The abstract keeps the size and the 303 pins, and its
obstructions change on M3 (54 rectangles new, 86 gone) and M4 (27 new, 33
gone) of about 70,600.

4 Routed nets and paths through the fix
=======================================

The wire check of run r13's rebuild of r13c (``reports/wires.txt`` of
``make hold-edit``) gives the wire that the fix added by layer. It adds no
wire on M1, and the eight tie nets that lose pins gain no wire.

=========================  =========  =========  =========  =====  =====  =====
Nets                       M2 (um)    M3 (um)    M4 (um)    V1     V2     V3
=========================  =========  =========  =========  =====  =====  =====
34 new nets                40.8       291.4      185.9      74     152    151
26 tapped existing nets    28.9       57.6       21.2       42     63     40
=========================  =========  =========  =========  =====  =====  =====

``scripts/worst_paths.tcl``, the own check's path listing, timed the
routed layout of run r13 (its netlist and extracted SPEF, clocks
propagated) in the timer of the views and own checks, which reads about
8 ps of setup under sign-off, and listed the five worst paths through the
34 new nets (``THROUGH_NETS`` set to ``hold_edit_*``) and through the 26
tapped nets (the existing nets to which ``reports/wires.txt`` adds wire).
The worst of each is given in the following table.

=====================  ==========  ==========  ====================================================
Check                  New nets    Tapped      Worst path through the new nets
=====================  ==========  ==========  ====================================================
Setup, func, SS        +44.0 ps    +6.4 ps     ``beat_data[17]`` to ``hold[3]``, through
                                               ``spare_22_xor``, ``spare_00_aoi``, ``spare_23_inv_fast``
Hold, func, FF         +80.0 ps    +32.2 ps    ``beat_data[1]`` to ``hold[1]``
Hold, shift, FF        +80.0 ps    --          as in mode func
=====================  ==========  ==========  ====================================================

The worst setup path through a tapped net is the lane hold's path from the
ingress's beat register into the receive alignment (``beat_data[17]`` to
``u_rx_align/beats[0][14]``). The block's worst setup path in this
timer, +5.3 ps from ``beat_data[22]`` to the same register, runs through
no tapped net, so the taps do not set the block's worst path. The hold paths through the tapped nets end at the ingress's
packet registers. Paths through the tapped nets were not listed in mode
shift. The script was run once for each check, corner and set of nets, as
``make worst-paths`` runs it, with ``THROUGH_NETS`` and ``THROUGH_NAME``
added. On release 1.4's netlist, which has no net of the fix, it fails with
``worst paths: FAIL: no net hold_edit_* in the design``. Without
``THROUGH_NETS`` it gives the own check's table of run r13 line for line.

5 Not checked
=============

No check holds the 5 um stub bound on the drawn metal. The mapping
measures a stub to the net's nearest wire, while the layout joins it at
the nearest pin, and the drawn stub of ``u_ref_ingress/hold_eco_net39`` is
5.2 um. The added delay of each tap is the mapping's estimate before
routing, and was not measured tap by tap on the routed layout; section 4
gives the worst paths through the tapped nets as routed.

.. figure:: r13c_hold_edit.png
   :width: 420

   Used spares and new nets of the hold edit in the ingress, run r13c.
