Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who worked concrete cases through it. A second review of the plan added cases 14 to 19. The plan was then revised (forgetting kept in scalars, per-element exponents, the extreme-pixel cap, dither, exact reseed, new framing and pass rules), and the revised plan got the same review, which added cases 20 to 29. The table keeps each failing case, its severity, the fix that is now in the specification, and the run that covers it. Bench runs are named as in ``design.json``, and model checks as in ``model/check_model.py``.

The change that turns the sample, product and target arrays by one column per entry, in place of their 32-way column selects, was reviewed against the specification by a reviewer who had no part in it. The cases worked through it were a launch at the minimum spacing of 270 cycles (the host and the FIFO cannot launch sooner, and a core reset returns the count and entry to 255), a pass that takes no pixel, both sample arrays ready, a fill of one sample array while the other turns, a target written during a pass, a core reset in the middle of a pass, the clock gate's window against the 256 turns of a pass, the row scalar operand at the launch and at counts 0, 31, 32 and 255, each lane's own row at every group boundary, detect's read of u three cycles behind the entry, scan enable on the arrays' clock gate, and the flop and area figures. The indexed arrays of the parent commit were run beside the rotating ones in all twelve bench runs at commit 815925c, and every output matched in every cycle from the first launch after each reset, over 1,525,135 cycles, except in case 30. The change adds 133 flops (132 ``dfxtp_1`` and one ``dfrtp_1``), and its scan-inserted netlist is 1.685% below the area at which the outline was frozen, which ``make utilization`` accepts. The turns raise the toggles of the arrays' flops in bench run ``workload`` from 2.6 to 560 a cycle, and no power run has been made on the new netlist. Only cases 30 and 31 failed, both in the text of the specification, which has since been corrected.

The change that also sets ``FAULT`` on a sum of the written entries of zero or less and on a negative e sum (22ccdee, reworked for area in de235ba and merged by cc4b374) was reviewed against the specification and the interface document at commit a7b86a1, independently of its writing. The cases worked through it were a pass that writes every entry against one that writes none, the cycle at which the sum is complete against its test at pos 263 and the e sum's test at pos 267, the sign and width of the 42-bit sum at the largest and smallest entries of the format and at an exact zero, the e sum's test in prime, update and drain passes, a core reset in the middle of a pass, the flag's stickiness and its clearing by a start and by a core reset, scan enable on the lanes' clock gates, the interplay with the diagonal flags, and the texts of the specification, the interface document, the integration notes and the run record against the RTL. Every pass writes all 256 entries of each lane, the initialization, prime and drain passes included, so no pass writes none. The bench was run with ``taskset -c 0,1 signoff run signoff/htd.toml --only bench --out /tmp/rf-so-bench`` (16 of 16 items, 12 of 12 runs, 30 s). The Verilator and make commands of that folder's ``bench/build.log.cmd`` and ``bench/compile.log.cmd`` then built the same bench with a scratch monitor bound into ``htd_tb`` (``--Mdir /tmp/rf-probe/obj``, not in the project), and each of the twelve runs was started as ``/tmp/rf-probe/obj/bench +verilator+seed+1 +run=NAME +period_ns=13.333``. At pos 263 of every pass but the initialization pass the monitor compared the 42-bit sum with the sum of the four banks' words in the SRAM models. It also counted the write cycles and their positions, compared the four lanes' write enables in every cycle, and logged each change of ``st_fault`` and each result beat taken. Over 5,086 passes the register equalled the banks' sum in every pass, each pass wrote in 256 cycles between pos 6 and pos 261, and the lanes' enables never differed, so the sum is complete from pos 262, one cycle before its test. The sums lay between -28,104 (``limits``) and 37,852,305,564 (``clipped_texture``). The two core resets of ``resets`` that land in a pass came at pos 28 of an update pass after 22 writes and left 5,622,994,921 and 4,912,751,001 in the register. The first write of the next initialization pass cleared it, that pass is not tested, and every later pass matched. In ``limits`` ``FAULT`` rose at pos 267 by the e sum (at result 37 of the two-component scene, both times) and at pos 263 by an entry sum of -2,000 with no diagonal flag, and it fell at both starts and at the core reset. The width was checked on ``htd_pass`` alone by a scratch bench that drives its write ports for twelve passes, built with ``verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb --Mdir /tmp/rf-width/obj rtl/htd_booth.sv rtl/htd_csa_tree.sv rtl/htd_bitlen.sv rtl/htd_pass.sv /tmp/rf-width/tb.sv -j 2 --build-jobs 2`` and run as ``/tmp/rf-width/obj/Vtb``. Passes of 1,024 entries of 0x7FFFFFFF and of 0x80000000 gave 2^41 - 1,024 and -2^41 exactly, the second with bit 41 set, and an exact zero, a sum of -512 and eight random passes were summed and flagged as the rule asks. Two scratch copies of ``rtl/``, each with one edit to ``htd_pass.sv``, were built with the same commands and run. With the diagonal flags left out of the test at pos 263, all twelve runs pass. With the e sum's test left out, ``limits`` fails at result 221 (result 37 of the scene) with 10 errors. The prime pass (g = 0, so Q is only scaled), the drain pass (``take`` low and r' = 0), scan enable (the lanes' gates open under ``scan_en``, and the sum register has no reset and is read only after a first write has cleared it), the model and the documents were read. Cases 32 to 35 failed. Case 32 is a gap in the bench that the change opened, and the other three are in the text of the interface document, the integration notes and the run record. The texts of cases 33 to 35 have since been corrected, and the scene of case 32 has since been added to ``limits``.

That review did not check the following.

- The timing of the new path, from the lanes' write data registers on their gated clocks through the five-row tree into the sum register on ``clk``, after the clock tree and routing. The synthesis, scan, four-state, area and placement figures of the run record were read and not repeated.
- ``make model`` was not run, so the pass of ``startup_step`` and the failure of ``startup_gain`` were read only. Gate-level runs, coverage and mutants were not run.
- No run sets ``FAULT`` first by the entry sum in a prime or a drain pass or by a negative e sum in a prime pass, and no core reset comes in the middle of a pass while ``FAULT`` is set. These paths were read only, the asynchronous clear of ``st_fault`` included.
- Scan shift with ``scan_en`` high was not simulated.
- Whether a scene with a diagonal entry as the first cause exists under the formats was not searched for in the model.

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
     - ``make sram-pins`` on the placement and ``make sram-pins-final`` on the final layout (driver within 20 um, slow-corner slew of each pin)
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
   * - 20
     - A background with three correlated components (std 1,500 counts) and 64 counts of noise spreads the covariance eigenvalues by about 2^13. The 16-bit rounding of u and g then makes Q indefinite at pass 11, with a negative diagonal at pass 35 and saturated entries after.
     - high
     - A prior of 2^-16 I, a programmable dither amplitude that acts as diagonal loading, a sticky ``FAULT`` on any non-positive diagonal written, on a non-positive sum of the entries a pass writes and on a negative e sum before its clamp, and the supported eigenvalue spread stated as a limit of the formats. The 16-bit rounding itself is the requirements' and stays.
     - model correlated-scene check; bench run ``clipped_texture``
   * - 21
     - One dead band with 31 bands of std 1,000 at k = 12 biases RX high by 28%, because the live bands' diagonal decrements round to zero.
     - medium
     - The same diagonal loading through ``DITHER``. The bias at a = 0 is a stated limit.
     - model dead-band check
   * - 22
     - Scores scaled by 2^(k+4) assume a pixel weight of 2^k. After a start at k = 12 every score saturates for hundreds of pixels, and a change of k from 6 to 12 multiplies RX by 35.
     - medium
     - Pass control keeps the weight W' = lambda W + 1, the scores are multiplied by W, and hits wait until W reaches 2^(k-1).
     - bench runs ``limits`` and ``workload``
   * - 23
     - The g step of the turnaround needs about 13.3 ns at the slow corner in one cycle.
     - medium
     - The turnaround is re-cut inside its 14 cycles, with the partial products of g started in the reciprocal's last cycle.
     - placed timing of the turnaround stages at the slow corner
   * - 24
     - A stop with the next pixel's samples already formed left that pixel held with no result, or formed with old means after a restart.
     - medium
     - Clearing ``RUN`` stops the mean tracker from taking pixels, and the detector updates and drains every pixel that it has taken.
     - bench run ``limits``
   * - 25
     - A register-port reset during a long ``MATRIX_DATA`` read lets the old acknowledge answer the next request.
     - medium
     - The core abandons a request whose level falls before the access is made, and the register side waits for the acknowledge level to fall after its reset.
     - bench run ``resets``
   * - 26
     - A pixel darker than the background along a target scores as high as a brighter one, and hits.
     - medium
     - A target scores only when its correlation is positive, and a target is defined as the difference from the background.
     - bench run ``anomalies``
   * - 27
     - The plan stated a normal level of 32 for every score, where a target score is about 1 for a background pixel.
     - low
     - Both normal levels are stated.
     - none needed
   * - 28
     - Five lanes with a row map take 238 cycles per pixel where the requirements allow 219.
     - low-medium
     - None: five lanes are not built, since four lanes already exceed the cell estimate.
     - trial synthesis record
   * - 29
     - The plan gave no floorplan or utilization definition, so area and pins could not be checked.
     - low
     - The specification defines utilization and the floorplan document gives the outline from the measured area.
     - floorplan check in CI
   * - 30
     - A core reset in the middle of a pass is followed by an initialization pass. In cycle 1 of that pass the own-row outputs of all four lanes (``own_u_m``, ``own_u_x``) still hold columns of the interrupted phase, as do the broadcast of u and t and the row scalar operand (bench run ``resets``, at both of its mid-pass resets). The section "Arrays" names only the broadcast registers and the row scalar operand.
     - low
     - Add the own-row registers to that sentence, and give the reason that nothing reads them, which is that the lanes stream from cycle 3 and detect reads from cycle 5.
     - bench run ``resets`` checks the results after both resets. The specification's text is corrected.
   * - 31
     - The specification says that detect's read of band j issues in cycle j + 5. The target RAM read of band j is enabled in cycle j + 4 (``p1_en`` with ``p1_addr`` = j), and its word arrives in cycle j + 6. Read with the wrappers' rule that a read enabled in cycle c returns in cycle c + 2, the sentence puts the word one cycle after u(j).
     - low
     - State that the read of band j is enabled in cycle j + 4, and that detect registers u(j) in cycle j + 5 beside the word that arrives in cycle j + 6.
     - bench run ``workload``, which fails with u(j) one cycle early. The specification's text is corrected.
   * - 32
     - Since the change, no bench run sets ``FAULT`` first by a diagonal entry. The two-component scene of ``limits`` now sets it at result 37 by the e sum, ten results before its diagonal, and the diagonal flags of that run rise in 10 passes, all after ``FAULT`` is set. With the diagonal flags left out of the test at pos 263 (a scratch copy of ``htd_pass.sv``), all twelve runs pass, so the bench no longer sees the rule of case 20 that a diagonal entry written as zero or less sets ``FAULT``.
     - medium
     - A scene in ``limits`` (``dead_band_scene`` in ``model/cases.py``) whose first cause is a diagonal entry written as zero or less, with a positive entry sum and no negative e sum up to that pass. The generator finds the causes with ``FaultCauses``, which applies the three rules of ``FaultWatch``, and stops with an error unless the diagonal alone is the first cause, as it does for the two other causes.
     - Bench run ``limits``. Its last start holds band 7 on its mean with the dither cancelled, so that the band's entry keeps the block scale near 2^30, while the other 31 bands swing 30,000 counts either side of 32,768. The other entries shrink by lambda a pass, and in the pass that takes pixel 350 of the start Q(25,25) is written as 0, with an entry sum of 1,073,390,106 and no negative e sum in that pass or before it, so ``FAULT`` is set from result 992 of the run (result 350 of the start). On a scratch copy of ``rtl/`` with the diagonal flags left out of the test at pos 263, built with the commands of the bench folder's ``build.log.cmd`` and ``compile.log.cmd``, ``limits`` fails with 10 errors. They are the ``fault`` bit read as 0 in results 992 to 1,001, and the bench stops there at its limit of ten errors. The other eleven runs pass on that copy.
   * - 33
     - The interface document gives the result's bit 29 as set when the estimate fault flag "has been set since the start", and ``STATUS`` bit 2 as ``FAULT`` "as in the result beat". ``st_fault`` rises at pos 263 or 267 of the pass that finds the cause, but the beat of the pixel that this pass updates carries the flag as it stood at the pass's start and leaves after the rise. In bench run ``limits`` beats 36 (both times) and 342 of a start were taken 28 to 32 cycles after ``st_fault`` rose, with ``fault`` 0. The section "Estimate fault" states the rule exactly, and the diagonal flag behaved in the same way before the change.
     - low
     - Give bit 29 as set when ``FAULT`` was set by the pass that took this pixel or by an earlier pass since the start. Say for ``STATUS`` that bit 2 rises at the end of the pass that sets ``FAULT``, one beat ahead of the first beat with the ``fault`` bit.
     - Bench run ``limits`` compares the ``fault`` bit of every beat and reads ``STATUS`` only at quiet points, so the lag is not checked. The text is corrected.
   * - 34
     - The integration notes (``doc/integration.rst``, row "start-up after a large step") still say that after a 3,000-count step in every band Q can go indefinite without ``FAULT``. With the change the entry sum flags that step, and the open limit is the gain step of 15% (``model_startup_gain`` in ``signoff/pending`` and "Limits of the formats" in the interface document).
     - low
     - State the gain step in that row and name ``model_startup_gain``.
     - Model checks ``startup_step`` and ``startup_gain`` (``make model``). The text is corrected.
   * - 35
     - The run record ``runs/model-startup-step.rst`` says that the entry sum falls to zero or less 0 to 21 passes after Q goes indefinite. Its own table gives 23 passes for seed 84 at a = 1 (indefinite at pass 320, entry sum at pass 343), as does its section on the bench run. The interface document's "within about 20 passes of the loss" rests on that range.
     - low
     - Give 0 to 23 passes in the record, and the same bound in the interface document.
     - Model check ``startup_step``, and the generator of bench run ``limits``, which requires the first fault at result 343 of the start. The text is corrected.
