Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who worked concrete cases through it. A second review of the plan added cases 14 to 19. The table keeps each failing case, its severity, the fix that is now in the specification, and the run that covers it. Bench runs are named as in ``design.json``, and model checks as in ``model/check_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - g(0) = round(0.75 x 1001) and g(1) = round(0.75 x 333) give P'(0,1) and P'(1,0) different rounded terms (250,083 against 250,250). The difference is divided by lambda every pass and never removed.
     - high
     - Below the diagonal the lane uses u(i) g(j), so both halves receive the same rounded term and Q stays exactly symmetric.
     - model symmetry check at k = 6 and 12; bench runs ``symmetry_k6`` and ``background_k12`` read the whole matrix back
   * - 2
     - The recursion D(t) = (D(t) - s c^2) / lambda has no feedback, so rounding grows by 1/lambda every pixel, and a target written while pixels flow keeps the old D(t).
     - high
     - Each pass reseeds one target's D from the entries it writes, and a newly written target has no hits until its first reseed.
     - model denominator bound; bench run ``target_midstream``
   * - 3
     - With ``res_tready`` registered at the pin, a ready seen one cycle late repeats a taken beat or drops one.
     - high
     - ``res_tready`` enables the result register directly, with 7.6 ns for one gate level.
     - bench run ``tready_random``
   * - 4
     - An entry-interleaved five-lane map puts lanes on five columns and two rows at once, which breaks the column broadcast.
     - medium
     - Five lanes would need contiguous runs of 205 entries. The first synthesis at four lanes is already above 36,000 cells, so four lanes are kept and the five-lane map is not built.
     - trial synthesis record in runs/
   * - 5
     - After a block scale step u', d and c(t) double, but s and c^2/D do not follow.
     - medium
     - The scale is carried in tau, nu and D, which are scaled by 2^sh in the pass that applies the step.
     - bench run ``scale_steps``
   * - 6
     - Under clipped bands r' rounds to zero, P grows by 1/lambda every pass, and the first textured pixel collapses lambda + d.
     - high
     - e is clamped at zero, a pixel with d below lambda 2^-16 skips the forgetting, and the dither keeps every band's variance at least 1.
     - model clipped check; bench run ``clipped_texture``
   * - 7
     - 24-bit means with 8 fraction bits stop moving at k = 12 for errors under 8 counts.
     - medium
     - Means have 16 integer and 14 fraction bits.
     - bench run ``background_k12``
   * - 8
     - A core reset after beat 7 makes the FIFO take beat 8 as word 0, and every later pixel mixes two pixels' bands.
     - medium
     - The FIFO counts beats, releases only framed pixels, rewinds on an error and drops to the next ``pix_tlast`` after a reset.
     - bench run ``framing``
   * - 9
     - The band between the bank rows would hold the lanes, arrays and pass control at 78 to 86% density against 44% overall.
     - high
     - No region may exceed 60% of netlist cell area at global placement. Lanes spread beside their banks, with arrays and pass control at their centre.
     - density map of the trial placement
   * - 10
     - The FIFO RAM and two banks need 1,643 um plus four channels, which fits the strip revision only at a cell area of about 0.46 mm2 or more.
     - medium
     - Channels are sized by global route, and the FIFO RAM turned R90 into the west column is tried at global route.
     - trial floorplan records in runs/
   * - 11
     - With g formed centrally and copied into each lane, the turnaround is 15 cycles.
     - medium
     - The g multipliers of rows 0 to 3 drive the lane registers directly, and the table counts every register.
     - ``FIGURE turnaround_cycles`` of run ``workload``, held at 14 by the limits
   * - 12
     - The target RAM at R0 puts its read pins 540 to 740 um from detect, on a half-cycle path.
     - medium
     - The target RAM is mirrored (MX), with detect's capture flops at the read pins.
     - floorplan check of macro orientation
   * - 13
     - No driver 400 um from an SRAM address or mask pin meets its 0.04 ns transition limit at the slow corner.
     - high
     - Channels admit buffers, and a strong driver sits at each such pin. Pins that still miss are listed with their measured slew.
     - slew report at the slow corner on the routed design
   * - 14
     - A glint (k = 6, r(0) = 20,010 on P(0,0) = 10^9) cancels P'(0,0) below the 16-bit rounding of g u, making it about -7,900 where +2,700 is exact. The entry then only grows more negative.
     - high
     - s = 1 / (max(tau, e/1024) + e), which leaves P'(i,i) at least P(i,i)/1025.
     - model glint check; bench run ``clipped_texture``
   * - 15
     - A dead band keeps r(7) = 0 while the others vary, so P(7,7) doubles every 44 pixels, and the block scale erases every other entry after about 1,320 pixels.
     - high
     - A dither of +1 or -1 from an LFSR on every sample keeps each band's variance at least 1.
     - model dead-band check; bench run ``clipped_texture``
   * - 16
     - No fixed 16-bit format for u holds both a 20,000-count single-band excess and a 3,795-count rise in every band. The second rounds to zero and scores 0.
     - high
     - u and g carry a 16-bit mantissa and an exponent per element.
     - model anomaly check; bench run ``anomalies``
   * - 17
     - A reseed from entries rounded to 16 bits gives D = -384 for a flat target where the exact value is 10.
     - high
     - w(i) is accumulated exactly from the 32-bit entries, and t^T w is summed exactly.
     - model flat-target check; bench run ``anomalies``
   * - 18
     - A target written during the pass that reseeds it is marked valid by that reseed, with the old target's denominator.
     - high
     - A reseed marks a target valid only if its buffer load began after the last write to that target.
     - model write-during-reseed check; bench run ``target_midstream``
   * - 19
     - A pixel with ``pix_tlast`` on beat 9 sends the FIFO into the drop state, which then also drops the next correct pixel.
     - medium
     - An early ``pix_tlast`` discards the partial pixel and the next beat starts a new one. Only a beat 15 without ``pix_tlast``, or a reset, enters the drop state.
     - bench run ``framing``
