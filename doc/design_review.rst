.. ==========================================================================
.. design_review.rst -- faults found in the block plan and their cover
.. ==========================================================================

=====================
Plan review findings
=====================

1 Scope
=======

The block plan was reviewed against the requirements by readers who had no
part in it. Each finding below was shown on a concrete case. The table gives
the case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Findings R1 to R11 come from the
first review, C1 to C6 from a second reading of the plan, and S1 onwards from
the work on the specification itself. Findings D1 to D6 come from the review
of the seven-lane derivative's plan, E1 to E3 from the review of the lane
hold of release 1.3, P1 to P7 from the review of the spare cells of
release 1.4, and H1 to H4 from the review of the hold edit of release 1.5.
The review of the compact revision of release 1.6 numbered its findings C1
to C5 afresh, so they are listed in a table of their own (section 3) and
cited as compact rows C1 to C5.

A section cited as "interface" is one of the Spur canceller interface
datasheet, one cited as "specification" is one of the Spur canceller block
specification, one cited as "floorplan" is one of the Spur canceller
floorplan, and one cited as "layout flow" is one of the Spur canceller
constraints and layout flow. Bench runs are numbered as in the Spur
canceller verification plan, section 4, and runs r01 to r10 are the
implementation runs. Runs r10a and r10b are the first placement and the first routed
layout of the seven-lane derivative, and run r11a is the lane hold ECO on
the routed layout of release 1.1. Lane hold runs are numbered as in the
verification plan, section 4.10. Run r12a is the spare cell ECO on the
routed layout of release 1.3, and r12 the release run of release 1.4.
Runs r13a to r13c are the attempts at the hold edit on the spare layout,
and r13 the release run of release 1.5. Runs r14a to r14d are the
floorplans and layouts of the compact revision, and r14 the release run of
release 1.6.

2 Findings
==========

The following table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A read addressed in sequencer slots 11 to 15 reaches the lane after the coefficients it needed were used (lane 5, delay 0).
     - Each lane counts its slots five cycles behind the sequencer (specification, section 5).
     - Bench case ``taps`` (run 12), with delays 0 and 1023, both taps in one bank pair, on every lane and at every sample phase mod 4. Bank access unit bench (5 cycles).
   * - R2
     - serious
     - A single error register per chain is overwritten by e(n+1) while the update of sample n still needs e(n).
     - The lanes hold the error of sample n until the filter frame of n + 2, and keep four operand sets (specification, section 6).
     - Bench case ``workload`` (runs 1 to 3), bit exact. Adaptation loop unit bench (7 cycles).
   * - R3
     - serious
     - An empty frame runs an extra update, so results depend on stall length.
     - Updates are defined per sample, and the update of n - 2 applies when n is filtered (interface, sections 4.1 and 6.6).
     - Bench runs 2, 3 and 5 (``workload`` and ``gains`` with random stalls and backpressure), checked against the expect files of the runs without stalls.
   * - R4
     - serious
     - A reference beat offered at the start of a DRX gap pairs with the first receive beat after it, and taps read pre-gap samples.
     - The reference buffer holds unpaired samples, RESTART discards them and zeroes the fill count, and taps past it read zero (interface, section 4.3).
     - Bench case ``drx`` (run 8).
   * - R5
     - serious
     - Readback of an inactive state finds no free read slot, overruns the output buffer under backpressure, or finds the lane gated.
     - One readback word per frame through the bypass register, a separate readback buffer, and a pending load or readback opens its lane gate (interface, sections 4.4 to 4.6, specification, section 6).
     - Bench cases ``gains`` (runs 4 and 5, run 5 with backpressure) and ``readback`` (run 6, loads and readback with the lane gates closed, readback pace check).
   * - R6
     - serious
     - A quiet bus drives the power average to zero and the step factor divides by zero.
     - The step is divided by operand power plus the floor plus one (interface, section 6.4).
     - Bench case ``burst`` (run 7).
   * - R7
     - serious
     - A beat offered while the synchronous reset clears the buffers is accepted and lost.
     - Every ``tready`` and ``tvalid`` is gated by the synchronized reset, and the two-cycle entry is specified (interface, section 5).
     - Bench case ``reset`` (run 11). Reset bench from four start states.
   * - R8
     - serious
     - After a reset inside a three-beat load, the data beats are decoded as a header.
     - Marker, opcode and exact length are checked at the last beat, and any other packet is dropped whole (interface, section 3.4).
     - Bench case ``packets`` (run 10), with LOAD packets cut by resets of 8 and 11 cycles.
   * - R9
     - serious
     - A 125 um bank block leaves lane columns of 37.6 um at about 70% density.
     - Bank gaps of about 10 um with scripted taps, and ingress, basis generator and sequencer north of the banks (specification, section 7).
     - Run r02, density per region below the limit of 60%. Floorplan check in CI.
   * - R10
     - serious
     - Case analysis on ``scan_en`` in the flow stops the clock at every ICG and hides shift-mode hold.
     - The flow's constraints and the sign-off mode shift leave ``scan_en`` free, and only mode func holds it, at 0. The clock check by mode fails on a register without a clock in either mode, in CI on the placed designs and among the own checks on the final layouts that they read.
     - Run r15, mode shift with every register clocked, on all seven layouts (figures in the run record); ``make placed-faults`` shows the check failing on the earlier shift file.
   * - R11
     - minor
     - The stated macro power is below the macros' Liberty power, and the tree has 20 macro clock pins, not 14.
     - No change. The stated power is added to Liberty, which makes the drop case conservative.
     - Run r08, static drop 1.11% on ``VDD`` and 1.37% on ``VSS`` with the allowance added, and the 20 SRAM clock pins on the register tree.
   * - C1
     - serious
     - The last sample before a gap is never filtered, since stages advance only with a successor, so the root gates never close.
     - Every admitted sample completes its four frames at a fixed pace, empty or not, and the arithmetic stays defined per sample (interface, section 4.1).
     - Bench cases ``drx`` (run 8, last sample before the gap) and ``workload`` (run 1, idle window at the end).
   * - C2
     - serious
     - Readback of an inactive state never completes during continuous reception, since all 16 read slots are used.
     - The lane filters from a bypass register holding the newest value of the next active coefficient, freeing that read slot (interface, section 4.5, specification, section 6).
     - Bench cases ``gains`` (run 4) and ``readback`` (run 6, readback pace check during continuous traffic).
   * - C3
     - serious
     - The step is normalised by the power of new terms, not of the delayed operands, so the loop gain reaches about 20 after a burst.
     - The divisor is the power of the operands that the lanes hold for the sample itself (interface, sections 6.3 and 6.4).
     - Bench cases ``workload`` and ``burst`` (runs 1 and 7), bit exact against the model.
   * - C4
     - serious
     - A reset during idle does not reach the units behind closed root gates.
     - Reset forces every root gate open, and the minimum reset length is 8 cycles (specification, section 2.2, interface, section 5).
     - Reset bench, reset from idle with the gates closed, from four start states.
   * - C5
     - serious
     - Configuration packets overtake buffered reference samples, so the first sample of a new setting depends on timing.
     - Each reference sample takes a copy of the configuration in force when it is accepted (interface, section 3.5).
     - Bench case ``order`` (run 9).
   * - C6
     - serious
     - A restart after a block-only reset can leave the streams paired two samples apart.
     - After reset the block discards traffic until a RESTART, which the baseband sends while the receive stream is idle (interface, sections 3.2 and 4.3).
     - Bench case ``reset`` (run 11).
   * - S1
     - serious
     - With two unpaired reference samples held, a two-entry buffer stops ``ref_tready`` and the RESTART behind them never arrives.
     - The reference buffer holds three samples, and the source keeps at most two ahead (interface, sections 3.2 and 4.1).
     - Bench cases ``order`` (run 9, packets behind two waiting reference samples) and ``drx`` (run 8).
   * - S2
     - minor
     - A coefficient load finds the write port busy in every slot of a filter frame.
     - The load replaces that slot's update, which is lost once (interface, section 4.4).
     - Testbench self-test in every run without stalls other than the workload run (verification plan, section 4.3). A load of coefficient 0 of lane 0 lands in a filter frame during adaptation with a constant update step. The frame comes from the ``ref_tready`` timing check, and a readback after adaptation stops shows the loaded value with the later updates and without the update of that frame.
   * - S3
     - minor
     - The kit's coefficient macro model has ports that differ from its LEF and Liberty.
     - The project's own model follows the macro's LEF and Liberty.
     - Run r04, sign-off check ``macros``.
   * - S4
     - minor
     - A gain switch during the readback of a state that is inactive before and after it costs one frame, against the promise of one word per frame.
     - None in the design. The interface datasheet states the one-frame delay after a gain switch or a load to the next index.
     - Bench case ``readback`` (run 6), a switch from state 0 to state 1 while lane 4 returns state 3. The readback pace check allows one frame once after such a switch and no other delay (verification plan, section 4.1).
   * - S5
     - minor
     - The locked limits set 102,000 cells, twice the first estimate of 51,000, and the specification gave no size of its own, so the sign-off size check with its default margin of 1.5 had no stated bound to follow.
     - The specification states the size: about 65,000 cells with six lanes, and a ceiling of 102,000 synthesized cells, because the synthesis settings alone move the count by about half (specification, section 4). The sign-off configuration sets the size margin to 1.0, so the size check holds that ceiling.
     - Sign-off check ``size`` on the synthesized netlist of run r08 (65,771 cells, at most 102,000).
   * - D1
     - serious
     - A seventh crossbar output adds a sixth of the multiplexer inputs and a third more wires to the west strip at the junction of the centre gap and the row gap, which had already reached the detailed router's capacity with six lanes.
     - In the seven-lane floorplan the centre gap and the row gap are 12.96 um wide (13.056 um between the bank rows once snapped to the rows), against 10.8 and 10.944 um with six lanes (floorplan, section 10.4).
     - Run r10a: the global route of the first seven-lane placement has no overflow, and its tightest spot (103%) lies beside the junction, as with six lanes (104%). Run r10b: the detailed route ends with no violation. The floorplan and scan check holds both gaps to their settings and reads the junction at 53.0% dense.
   * - D2
     - serious
     - The fallback that moves lane 3 to the south band would fill that band to 81%, over the region limit of 60%.
     - The fallback also raises the bank block by at least 12 um. It is taken only if the west column passes 60% or a fixed latency fails at placement.
     - Run r10a: density per region at the first placement, west column 40.3% against 60%, and both latencies met, so lane 3 stays west and the fallback was not taken.
   * - D3
     - serious (not upheld)
     - A step divided by one sample's basis power would give seven lanes 7/6 of the six-lane loop gain.
     - None in the design. The operand power sums every lane's eight operands, 56 with seven lanes, which stays below 2^21 with the floor added (interface, section 6.3).
     - The twelve seven-lane bench runs against the seven-lane model, bit exact, the convergence cases included (verification plan, section 4.7).
   * - D4
     - minor
     - Four coefficient macros centred in quarters of the west edge stand 9.6 um from the north and south core edges, inside the 14 um that the tap rule needs.
     - The outer two keep 14 um from those edges and the inner two are spaced evenly between (floorplan, sections 10.3 and 10.5). The receive pins take the free spans beside lane 3's macro.
     - Floorplan and scan check on run r10a: every macro flush or at least 14 um clear on all four sides, nearest 14.06 um (lane 3, south edge). It fails on a placement with lane 0's macro 9.6 um from the north edge.
   * - D5
     - minor
     - A ceiling read as twice 51,000 plus 6,500 (108,500) lies below what a 50% synthesis spread on 73,800 cells can reach.
     - The ceiling is twice 57,500, the locked 115,000 synthesized cells, held with no further margin.
     - Sign-off check ``size`` on the seven-lane netlist of run r10b: 75,813 cells, at most 115,000.
   * - D6
     - minor
     - 48 chains for about 18,400 flops would hold 383 flops each, and the seven-lane case folder was not named.
     - 64 chains with 129 scan pins, and the cases in ``tests/cases/seven_lanes``.
     - Floorplan and scan check: 64 chains of 290 to 291 flops. Own scan shift simulation through every chain of the seven-lane layout, no bit error.
   * - E1
     - serious
     - With the hold mask in argument bits 13:8 of SET_ADAPT, the valid SET_ADAPT ``c553fff1`` of the ``packets`` case, whose ignored bits are all ones, would freeze all six lanes, and a locked run would fail.
     - The mask has a packet of its own, SET_HOLD (opcode 10), with the mask in argument bits 5:0. SET_ADAPT and every other packet keep their meaning, and opcodes 0, 9 and 11 to 15 stay unknown (interface, sections 3.4 and 3.5).
     - The twelve locked runs under the lane hold's testbench on the patched RTL, every locked case unchanged and passing, ``packets`` in run 10. The lane hold case ``lanes`` sends SET_HOLD with its lane field and bits 15:6 set, bit 6 included. A copy of the RTL that takes the mask from SET_ADAPT fails run 10 at cleaned sample 95, just after ``c553fff1`` (verification plan, section 4.13).
   * - E2
     - serious
     - SET_HOLD of a lane followed at once by a LOAD into its active gain state: samples accepted before the hold, up to two buffered and those in the sample and operand stages, are filtered after the load's write with the hold off, and add their updates to the loaded value.
     - An update is also dropped when the lane is held in the hold register at the start of the sample's filter frame, so the hold stops updates from the first filter frame after the packet, and a LOAD behind it keeps its value (interface, section 6.7).
     - The lane hold case ``loads`` (runs 3 and 12): SET_HOLD and LOADs back to back into the active state, with no sample and with two samples buffered, every readback word exact. A copy of the RTL that takes the mask only from the sample's copy fails it at readback word 32 (verification plan, section 4.13).
   * - E3
     - medium
     - With the hold gating the coefficient write, coefficients 12 to 15 of a frame's update, written in slots 0 to 3 of the next frame, would follow the next sample's setting, and whether a hold splits an update would depend on a one-frame stall.
     - The hold gates the update at the issue of its operands, where the adaptation flag does, and the decision travels with the update through its write lag. The write slot that a LOAD takes over is never gated (specification, section 6).
     - The lane hold case ``release`` at each sample phase, without stalls (run 12) and with the stalls of seeds 1 and 3 (runs 2 and 5), exact against the stall-free model. The lane hold unit bench sets and releases the hold in each of the 16 slots of a frame: 277 frames applied whole, 469 dropped whole, none split. A copy that gates the write splits 80 frames, and the release case fails on it at cleaned sample 56 (verification plan, sections 4.9 and 4.13).
   * - P1
     - serious
     - Without spares in the bank block, its pin channels and the crossbar strips, the sites of the pin channels and the centre gap between y 59.7 and 108.7 um lie beyond the 25 um reach, and the centre of the gap junction lies 49.5 um from a spare site. A fix to a bank register or an SRAM hold buffer on the five-cycle bank path would then add up to 100 um of wire, about 25 ps.
     - Each bank pin channel holds one module in each bank row, away from the gap junction, and the reach is measured over every standard-cell site outside the junction (floorplan, sections 11.2 and 11.3).
     - Spare map check on the layout of run r12a (``make LAYOUT=spares own``): four pin channel modules, every site outside the junction within 23.2 um of a spare cell against 25 um, the farthest at (162.4, 113.8) um, and no site of the junction farther than that. A copy of the DEF without the four north-east modules fails the check at 64.7 um.
   * - P2
     - serious
     - With every spare flop on an idle-gated leaf, a fix that adds a configuration bit beside the decoder finds only flops that stop in a DRX gap, and a packet applied in the gap is lost. A flop below an enable gate loads only while that enable is high, and the fix's equivalence fails. The preference saves little, since a spare flop on a free leaf costs about 1.3 uW at TT.
     - Each module has one flop on a free-running leaf and one on its region's idle-gated branch, none below an enable gate, and the spare map records each flop's clock (floorplan, section 11.4). The fix is not met in full: only 16 of the 85 modules have a free-running flop, seven of them in the ingress. The free clock has 13 leaves with registers, all in the centre column, of which the lane hold loaded four, one launches below the slack floor of P3 and eight take the two spare flops that a leaf may carry. The other 69 modules have two flops on different idle-gated leaves.
     - Spare map of run r12a: 16 flops on free-running leaves, 154 on idle-gated leaves, none below an enable gate. Idle power 6.12% of full load at TT on the spare layout against 6.09% for release 1.3 (own check). The sign-off workload power at TT is 113.934 mW against 113.701 mW for release 1.3, with a clock power of 8.121 against 8.076 mW (estimates).
   * - P3
     - serious
     - Two spare flops a leaf, chosen by nearness, add 120 to 180 sinks to leaves whose margin the lane hold has used. Its 42 sinks raised the worst clock slew at TT from 31.9 to 49.0 ps and left setup 4.5 ps above its goal of +10 ps, and the choice of leaf alone moved the flow timer's worst setup by 1.9 ps.
     - Leaves are chosen by the launch slack of their registers and their slew margin, the lane hold's leaves are skipped, a leaf takes at most two spare flops, each beside the leaf's sinks, and the worst clock slew at TT must stay at release 1.3's figure, which the plan gives as 49.0 ps (floorplan, section 11.4).
     - Run r12a. A flop pair on the four-sink free leaf ``clknet_leaf_27_clk`` delayed the worst path by 1.7 ps and stopped the stage at +4.47 ps in the flow's timer, so leaves launching within 2 ps of the start layout's worst launch slack are skipped. Sign-off on the final layout reads setup of +13.6 ps in func at SS (release 1.3: +14.5 ps) and a worst clock slew at TT of 49.027 ps against release 1.3's 49.025 ps, on a leaf below a clock gate whose own leaf took no spare flop. New wires beside both nets added 0.0006 fF to each. The goal holds the plan's 49.0 ps to its 0.1 ps (at most 49.049 ps) and passes, while the figure itself is 0.002 ps above release 1.3's (layout flow, section 11.7).
   * - P4
     - serious, in part
     - The lane hold's decoder and hold register alone would not fit in four ingress modules, which hold 8 flops, 28 gates and 12 buffers and inverters, and a spare buffer placed 25 um from a driver with little slack costs about 6 ps.
     - At least 8 modules in the ingress and decoder, beside the drivers of the packet and configuration registers, each with two buffers. The array is sized for a fix of about half the lane hold's ingress share, and a change the size of the whole lane hold stays an all-layer ECO, so the 15 ingress modules that would carry it were not taken.
     - Floorplan, section 11.3: 8 ingress modules. Spare trial of run r12a (``make spares-trial``), all figures estimates: the SET_HOLD decoder and hold register as derived for the lane hold (6 registers, 70 gates, 35 of them buffers and inverters) decompose into 93 spare gates and 6 flops, and every cell is carried over 27 modules, 50 spares from the 8 ingress modules, which alone are short of 19 AND2, 3 OR2, 7 AO22 and 5 inverters. Largest distance 67.5 um, 4,111 um of extra wire, setup slack +159.5 ps to the hold register and +3.9 ps on the own paths of the tapped net ``_0752_``. The trial's PASS ignores distance and maps AND trees onto AND2 gates while the NAND2 and AOI22 spares stay unused.
   * - P5
     - serious
     - A used spare flop that a metal fix stitches into the nearest chain can stand behind a flop of another clock branch. In the lane hold such a hop gave 36 ps of skew and -10.0 ps of shift hold, and a metal fix has little room to add delay.
     - The spare flops are stitched into the chains in release 1.4, each right in front of a register of its own leaf whose scan enable it shares, so that shift hold is signed off now. A later fix rewires only a flop's data input and output loads (layout flow, section 11.6).
     - Run r12a: hold in mode shift +24.6 ps at SS and +9.4 ps at FF, the worst hop at FF ending at a spare flop's scan input. Scan shift simulation through all 64 chains without a bit error, longest chain 278 flops against 273 for release 1.3 and about 276 in the plan. The spare map check finds each spare flop's output on the scan input of its planned register alone.
   * - P6
     - minor
     - At 14 to 16 cells a module, 60 to 90 modules come to 1.3 to 2.2% of the block's cells rather than the 1 to 1.5% stated, and a goal on the cells added cannot be set without a count fixed before the run.
     - 1,000 to 1,400 cells, the count fixed from the placed design before the layout run and held by a goal on cells added. The module built has 15 cells: the plan states 16, but its own list of the mix gives 15 (floorplan, section 11.1).
     - Run r12a: 85 modules and 1,275 cells (1.96% of the 65,236 synthesized cells), fixed by the plan before the layout run. Sign-off goals: 1,275 cells added against at most 1,275, none removed.
   * - P7
     - minor
     - After the leakage ECO the base flavour is RVT (59,171 RVT cells against 12,678 LVT), and an LVT cell leaks about 6.5 times as much at SS, so LVT spares would add leakage for cells that may never be used.
     - Spare gates are RVT. The NAND and one inverter of each module are LVT, or SLVT in a region whose SLVT share is at least the block's (floorplan, section 11.1).
     - Run r12a: 1,105 RVT, 60 LVT and 110 SLVT spare cells. SLVT share 3.86% of the standard cells against 3.77% for release 1.3 (own timing figures). Leakage at TT in the sign-off power check 1.878 mW against 1.877 mW, the SRAMs included (estimates). The leakage by flavour at SS has not been measured on the spare layout.
   * - H1
     - serious
     - A touched net routed anew inside M1 to M4 loses the V4 via or the M5 to M7 segment that release 1.4 gave it. The hold mask and packet nets run 30 to 80 um from the ingress to the lanes, so the frozen check on V4 to M9 would fail for such a net.
     - Every existing net keeps its wiring on every layer. The fix adds stubs on M2 to M4 from each new pin to an existing pin of the net, cuts only the wire that led to a pin the net loses, and never cuts an element on V4 or above. Every other wire is held as fixed metal while the stubs are routed, and the routes are spliced into release 1.4's database (layout flow, sections 12.3 to 12.6).
     - Run r13c: the 34 touched nets and their layers are listed from release 1.4's DEF before the run (floorplan, section 12.5). The frozen check passes 16 of 16 items, with V4 to M9, the base layers and the clock tree unchanged and 68 nets rerouted against the goal of 68. The wire check finds 1,013 elements added and 173 cut, none on V4 or above. Five old next-state nets of the hold register keep their M5 wire as a dead end, which the router's wiring check passes by name. A DEF copy with one M5 segment moved fails the wire check.
   * - H2
     - serious
     - A 30 um stub to a spare on an ``SDFHx1`` output adds about 6 fF and 38 ps at SS, so a path of +30 ps from a beat-2, header or hold flop ends near -8 ps, and no cell may be resized in metal.
     - The stub from a tapped net to its first spare is held to 5 um from the driver or an existing shape of the net, a buffer's output may take a stub up to the 30 um connection bound, and the edited netlist is timed with estimated wires before routing, with each tap's added delay listed (floorplan, sections 12.2 and 12.4).
     - Run r13c: 26 taps, mapped stubs up to 4.9 um, and 11.4 um on the output of a buffer. Estimated added delay per tap -3.3 to +12.0 ps, the binding tap ``_0787_`` leaving its own paths +7.0 ps in the flow's timer. Sign-off setup in func at SS +13.6 ps against the goal of +10 ps, hold at FF +9.4 ps. The drawn stub of ``u_ref_ingress/hold_eco_net39`` is 5.2 um, since the layout joins a stub at the nearest pin while the mapping measures to the nearest wire, and no check holds the bound on drawn metal. Run r13b, which exchanged two AO22 roles, drew stubs of 9.5 and 13.2 um and was not taken.
   * - H3
     - minor
     - The eight ingress modules were counted as 88 spare gates, but 40 are inverters, buffers and XOR gates, one module stands about 35 um from the others, and the inverted-output flops need about one AO22 and one OR2 per mask bit, so the count overstated what the mask can use.
     - Usable spares are counted by type within the length bound of the actual beat-2, header and hold flops before the mapping, with the nearest basis and sequencer modules as the fallback (floorplan, section 12.3).
     - Run r13c: four ingress modules are usable (44 gates), with ``spare_00``, ``spare_82`` and ``spare_84`` as fallback. The access probe closes nine spare inputs, which stay tied. The mapping takes 34 gates, 27 in the ingress and 7 in the fallback, the longest connection 30.0 um against the 30 um bound. Without the ingress modules the mapping fails, as ``make hold-edit-map-without-ingress`` shows.
   * - H4
     - minor
     - Equivalence compares the layout with the synthesis of the patched RTL, so a fault of the patch passes it. A decode that ignores one opcode bit would apply a two-beat opcode 3, 9 or 15 as HOLD_EDIT, and a beat counter that wraps at four would apply a six-beat packet.
     - The cases add two-beat packets of opcodes 3, 9, 10 and 15 with beat 2 set to 0x0000003f and opcode-11 packets of one and of three to six beats, and written mutants of the patched ingress run the hold edit cases (specification, section 16.3).
     - Hold edit case ``malformed``, run behind bench runs 3 and 10 under the fix's configuration (bench 15 of 15 items in run r13c). ``make hold-edit-mutants`` kills all 16 written mutants, among them each of the four opcode-bit decodes and a beat counter that wraps at four, and the unchanged copy passes (verification plan, section 4.17).

3 Compact revision
==================

The findings of the review of the compact revision (specification, section
17) are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious, in part
     - The cells at scan twins and the macros fill 60.5% of the compact core at the start (61% with spares), against the specification's 48% and the floorplan check's band of 45 to 51%. A region limit derived from the compact placement's own densities could not fail, since the logic regions already average 59% at placement.
     - Not upheld as to the outline: the released block keeps and meets the 48% outline, and the compact revision is a derivative whose outline is set by area, with its own band of 58 to 64% in its settings (specification, section 17.1). Upheld as to the region limit: 66% at legalized placement, fixed from release 1.5's routed north band before the first compact placement, and the first global route judges the floorplan (floorplan, sections 13.1 to 13.3).
     - Run r14a: the limit and band in the settings before the first placement (commit ``b34e763`` and its record), the first placement at 62.1% with every region under 66%, and six floorplans judged at the global route, the first three tracks over the adjusted capacity, the kept one one track. Run r14d: utilization 62.5% at placement, the densest region the north band at 60.2%, floorplan check passed. The target of no global-route overflow is not met: with the spares, three gcell edges end one track over the adjusted capacity at the first global route and two after repair, all within the raw track supply, and the detailed route ends with no violation.
   * - C2
     - serious
     - Spare modules fixed before global placement cannot stand beside the ingress drivers, within a lane's update registers or clear of port registers, because no unit has a place yet, and a gated flop on one lane's branch surrounded by another lane stays stopped when only that lane's gate opens.
     - The modules are planned from the globally placed cells by the rule of section 15 and fixed before detailed placement. Each module's second flop takes the root idle gate of the unit around it, and the clock tree and chains are built with both flops of every module (layout flow, section 13.3).
     - Run r14d: 85 modules (41 by the region rule, 35 spread, 9 moved for reach), reach 22.842 um on the final layout, 85 flops on free-running leaves and 85 on idle-gated ones (lane gates 54, sequencer 18, error 8, basis 5), every module with a free-running flop, 64 chains of 260 or 261 flops (spare map in ``views/compact``). Trial (``make REVISION=compact spares-trial``): the lane hold's SET_HOLD decoder and hold register, restated on the compact netlist, map onto 27 modules with the six registers on free-running spare flops, the longest connection 69.7 um and an estimated +8.3 ps on the own paths of a tapped net. With a bound of 30 um, as the hold edit used, 29 cells are not carried and the trial fails, so a fix of that size in the compact revision needs connections of up to 70 um, as in release 1.4 (67.5 um).
   * - C3
     - minor
     - A third of the new core is 53.73 um, so a 28 um coefficient macro centred in it stands 12.87 um from the north or south edge, against the rule of flush or at least 14 um.
     - The outer coefficient macros stand at least 14 um from the edges and the middle one between them, and the receive and cleaned pins take the free spans of the lower third beside the lowest macro (floorplan, sections 13.4 and 13.6).
     - Floorplan check of runs r14a to r14d: nearest macro edge 14.06 um (lane 2, south), no port beside a macro, 66 receive and 68 cleaned pins in the lower third. The check fails a macro 1e-3 to 14 um from an edge.
   * - C4
     - minor
     - The die-area window of 32,600 to 32,806.2 um2 also accepts a 596-row die (32,622.3 um2), so it does not hold the fixed outline.
     - The locked limits hold the die area between 32,728.8 and 32,729.8 um2.
     - Sign-off goal ``die_area_um2`` of ``spur_canceller_compact``: 32,729.3 um2 in runs r14b to r14d.
   * - C5
     - minor
     - The spare gates' flavour follows the SLVT share of the module's region after leakage recovery, which is known only after routing, while the spares are fixed and don't-touch from placement on.
     - The recovery stage sets each module's fast pair to SLVT where its region's share is at least the block's and to LVT elsewhere, and the spare map records it (layout flow, section 13.4).
     - Run r14d: block SLVT share after recovery 3.43% of 67,497 logic cells. The lanes (3.65 to 4.10%), the crossbar and the pin channels (4.94%) reach it, so 49 modules have an SLVT pair and 36 an LVT pair, 98 cells changed flavour, and the spare map lists 1,105 RVT, 72 LVT and 98 SLVT spare cells. The ingress (0.34%) and the sequencer (0.06%) take LVT.

