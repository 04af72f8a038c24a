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
the work on the specification itself.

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
     - Each lane counts its slots five cycles behind the sequencer (specification, section 7).
     - Bench case ``taps``: delays 0 and 1023, both taps in one bank pair, on every lane and at every sample phase mod 4.
   * - R2
     - serious
     - A single error register per chain is overwritten by e(n+1) while the update of sample n still needs e(n).
     - The lanes hold the error of sample n until the filter frame of n + 2, and keep four operand sets (section 8).
     - Bench case ``workload`` (convergence, bit exact); unit bench of the adaptation loop.
   * - R3
     - serious
     - An empty frame runs an extra update, so results depend on stall length.
     - Updates are defined per sample: the update of n - 2 applies when n is filtered (sections 4.1 and 5.5).
     - Bench runs of ``workload`` and ``gains`` with random stalls and backpressure, which must equal the stall-free results.
   * - R4
     - serious
     - A reference beat offered at the start of a DRX gap pairs with the first receive beat after it, and taps read pre-gap samples.
     - The reference buffer holds unpaired samples, RESTART discards them and zeroes the fill count, taps past it read zero (section 4.4).
     - Bench case ``drx``.
   * - R5
     - serious
     - Readback of an inactive state finds no free read slot, overruns the output buffer under backpressure, or finds the lane gated.
     - Readback word per frame through the bypass register, separate readback buffer, a pending load or readback opens its lane gate (sections 4.5, 4.6, 4.8, 8).
     - Bench case ``gains``, with readback during traffic, in a gap and under backpressure.
   * - R6
     - serious
     - A quiet bus drives the power average to zero and the step factor divides by zero.
     - The step is divided by operand power plus the floor plus one (section 5.3).
     - Bench case ``burst``.
   * - R7
     - serious
     - A beat offered while the synchronous reset clears the buffers is accepted and lost.
     - Every ``tready`` and ``tvalid`` is gated by the synchronized reset; the two-cycle entry is specified (section 2.2).
     - Bench case ``reset``; reset bench from a random start state.
   * - R8
     - serious
     - After a reset inside a three-beat load, the Marker, opcode and exact length are data beats are decoded as a header.
     - Bench case ``packets``. checked at the last beat; any other packet is dropped whole (section 4.3).
     - 
   * - R9
     - serious
     - A 125 um bank block leaves lane columns of 37.6 um at about 70% density.
     - Bank gaps of about 10 um with scripted taps; ingress, basis generator and sequencer north of the banks.
     - Placement run, density per region.
   * - R10
     - serious
     - Case analysis on ``scan_en`` in the flow stops the clock at every ICG and hides shift-mode hold.
     - The flow's constraints leave ``scan_en`` free; only the sign-off mode files set it.
     - Sign-off run of mode ``shift``, hold at FF.
   * - R11
     - minor
     - The stated macro power is below the macros' Liberty power, and the tree has 20 macro clock pins, not 14.
     - No change; the stated power is added to Liberty, which makes the drop case conservative.
     - Sign-off IR drop run.
   * - C1
     - serious
     - The last sample before a gap is never filtered, since stages advance only with a successor, so the root gates never close.
     - Every admitted sample completes its four frames at a fixed pace, empty or not; the arithmetic stays defined per sample (section 4.1).
     - Bench case ``drx`` (last sample before the gap is checked) and ``workload`` (idle window at the end).
   * - C2
     - serious
     - Readback of an inactive state never completes during continuous reception, since all 16 read slots are used.
     - The lane filters from a bypass register holding the newest value of the next active coefficient, freeing that read slot (sections 4.5 and 8).
     - Bench case ``gains`` (readback during continuous traffic).
   * - C3
     - serious
     - The step is normalised by the power of new terms, not of the delayed operands, so the loop gain reaches about 20 after a burst.
     - The divisor is the power of the operands that the lanes hold for the sample itself (sections 5.2 and 5.3).
     - Bench cases ``workload`` and ``burst``, bit exact against the model.
   * - C4
     - serious
     - A reset during idle does not reach the units behind closed root gates.
     - Reset forces every root gate open; the minimum reset length is 8 cycles (section 2.2).
     - Reset bench from idle with the gates closed.
   * - C5
     - serious
     - Configuration packets overtake buffered reference samples, so the first sample of a new setting depends on timing.
     - Each reference sample takes a copy of the configuration in force when it is accepted (section 4.2).
     - Bench case ``order``.
   * - C6
     - serious
     - A restart after a block-only reset can leave the streams paired two samples apart.
     - After reset the block discards traffic until a RESTART, which the baseband sends while the receive stream is idle (section 4.4).
     - Bench case ``reset``.
   * - S1
     - serious
     - With two unpaired reference samples held, a two-entry buffer stops ``ref_tready`` and the RESTART behind them never arrives.
     - The reference buffer holds three samples, and the source keeps at most two ahead (section 4.2).
     - Bench case ``drx``.
   * - S2
     - minor
     - A coefficient load finds the write port busy in every slot of a filter frame.
     - The load replaces that slot's update, which is lost once (section 4.6).
     - Bench case ``gains``.
   * - S3
     - minor
     - The kit's coefficient macro model has ports that differ from its LEF and Liberty.
     - The project's own model follows the macro's LEF and Liberty.
     - Sign-off check ``macros``.
   * - S4
     - minor
     - A gain switch during the readback of a state that is inactive before and after it costs one frame, against the promise of one word per frame.
     - None in the design. The interface datasheet states the one-frame delay after a gain switch or a load to the next index.
     - Not covered by a committed case. The bench's readback pace check applies to runs without such a switch.
