FAULT after a brightness step: entry sum and e sum
=================================================

The model check ``startup_step`` (``python3 model/check_model.py``, scene "a step of 3,000 counts in every band after 300 pixels", k = 6, seeds 81 to 84, dither amplitudes 0 upwards) failed at commit 3cd8153. After the step, Q went indefinite without ``FAULT`` in 7 of 12 runs at amplitudes 0 to 2, and in one of them the lowest eigenvalue passed -2^-15 of the largest, which the check does not allow:

.. code-block:: text

   startup_step   a = 1: FAULT in 1 of 4 seeds (first at pass 376), Q indefinite in 4 (first at pass 383, 431, 431, 320),
                  3 of them never set FAULT (... lowest eigenvalue down to -3.1e-05 of the largest, 2 still at the end, 0 with a negative e sum)
   startup_step   a = 2: FAULT in 1 of 4 seeds (first at pass 397), Q indefinite in 4 (first at pass 328, 348, 373, 373),
                  3 of them never set FAULT (... lowest eigenvalue down to -1.1e-05 of the largest ...)
   startup_step   FAIL  FAULT is set in every run in which an eigenvalue of Q falls below -2^-15 of the largest: not at a = 1;
                  7 runs indefinite without FAULT, lowest eigenvalue -2^-14.98 of the largest
   model checks: 20 run, 1 failed (startup_step), 491 s

Cause
-----

The step pushes the all-ones direction of Q far below the 2^-15 resolution of the 16-bit update (a few times 10^-6 of the largest eigenvalue two passes after the step, in seed 81 at a = 1), because the mean tracker needs a few hundred pixels to follow it and every sample in that time carries the step. The rounding of the rank-one term then walks that direction through zero. In the 7 runs without ``FAULT`` the eigenvector of the negative eigenvalue lies along the all-ones vector at every indefinite pass (|v . 1| / sqrt(32) = 1.000). No diagonal entry goes negative, and no pixel's e sum does either, because each sample's noise of about 4 counts per band outweighs its projection on so small a negative eigenvalue.

The candidate signs were followed pass by pass in the model (a scratch script over the same scenes, seeds and amplitudes; RX error against the float64 recursion of the check, results with an expected score of at least 64):

.. list-table::
   :header-rows: 1

   * - a, seed
     - Q indefinite
     - entry sum <= 0
     - e sum < 0
     - reseed sum < 0
     - diagonal <= 0
     - RX error over 50%
   * - 0, 81
     - 367
     - 369
     - never
     - never
     - never
     - never
   * - 0, 82
     - 318
     - 325
     - 400
     - 412
     - 400
     - 397
   * - 0, 83
     - 332
     - 334
     - 380
     - 389
     - 383
     - 365
   * - 1, 81
     - 383
     - 383
     - never
     - never
     - never
     - never
   * - 1, 82
     - 431
     - 438
     - never
     - never
     - never
     - never
   * - 1, 83
     - 431
     - 452
     - never
     - never
     - never
     - never
   * - 1, 84
     - 320
     - 343
     - 375
     - 382
     - 376
     - 366
   * - 2, 81
     - 328
     - 331
     - 395
     - 401
     - 397
     - 392
   * - 2, 82 / 83 / 84
     - 348 / 373 / 373
     - 355 / 374 / 373
     - never
     - never
     - never
     - never
   * - 3, 81
     - 345
     - 351
     - 428
     - 428
     - 422
     - 420

The sum of all entries, which is the quadratic form 1^T Q 1, is the first sign in every run. It comes 0 to 23 passes after Q goes indefinite, and 23 to 72 passes before an RX score is off by half where that happens. In the six runs at amplitudes 1 and 2 that never set ``FAULT`` before, the RX scores after the step were off by up to 8 to 15% (median 0.5 to 1.4%), against at most 2% at amplitude 4, where Q stays positive definite. In the bench's two-component fault scene (``model/cases.py``, ``fault_scene``) the e sum is the first sign instead, ten pixels ahead of the diagonal.

Fix
---

``FAULT`` is also set by a sum of all written entries of zero or less, and by a negative e sum of a prime or update pass before the clamp. A positive definite Q can never give a non-positive entry sum, and the sum is exact, so it cannot raise ``FAULT`` on a good estimate. A negative e sum can in principle come from the rounding of u' on a positive definite Q, but only along a direction that Q no longer resolves. A restart by the block itself was not chosen, since the specification has no path for it and the host already restarts on ``FAULT``.

The specification and the model changed first (ededacd), then the RTL (22ccdee, reworked for area in de235ba). Each lane shows pass control its write enable, its first write of the pass and its write data. Pass control adds the four entries of each write cycle and its running sum through one carry-save tree into a 42-bit register, which holds the exact sum of the 1,024 entries. At pos 263, beside the diagonal flags, it sets ``FAULT`` when that sum is zero or less, and at pos 267 it sets it when bit 73 of ``e_acc`` is 1 in a prime or update pass. The result of the pixel held after that pass is the first with the ``fault`` bit, as the model's ``Held`` record carries it. The first RTL (22ccdee) kept a 40-bit sum in each lane, which made the scan-inserted netlist 2.19% larger than the frozen cell area, past the 2% that ``scripts/check_floorplan.tcl`` allows. The check's ``FaultWatch`` now computes all three causes itself from the written matrix and the trace, and demands that ``FAULT`` follow exactly them. Its assertion on eigenvalues below -2^-15 is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3cd8153)
     - After (ededacd, 22ccdee, de235ba)
   * - ``startup_step``
     - FAIL, 7 runs indefinite without FAULT
     - passes, FAULT in every indefinite run (12 of 12), dither a >= 4 keeps FAULT clear
   * - ``make model`` checks
     - 20 run, 1 failed (startup_step)
     - 21 run, 1 failed (startup_gain, new)
   * - other checks' lines
     -
     - unchanged, except that FAULT of ``clipped_drop`` comes 0 to 9 passes after the loss by the entry sum (was 1 to 195 by the diagonal)
   * - bench vectors
     - limits: FAULT in the last 9 of 56 results of the fault scene
     - limits: the last 19 of 56, from result 37 by the e sum; no other case changes, and no case drives the entry sum to zero
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     -
     - 5 passed at 22ccdee and at de235ba: 12 of 12 runs, 99.26% lines, 98.54% branches (98.55%, 613 of 622, at de235ba), mutants 96.7% and 90.0% (survivors 9, 101, 107, as at freeze; none drawn in the new logic)
   * - ``make synth``, module ``htd`` with SRAMs (``1_synth_stat.txt``)
     - 130,520 cells, 2,054,456.7 um2
     - 22ccdee: 133,082 cells, 2,072,965.7 um2; de235ba: 130,504 cells, 2,061,653.6 um2
   * - ``make four-state`` on the synthesized netlist
     -
     - de235ba: PASS, no unknown control output after reset (the sum register has no reset and is cleared by the first write of every pass)
   * - ``make scan``, cells outside the SRAMs (``1_scan.odb``)
     - 130,514 cells, 892,079.3 um2 (the frozen area)
     - 22ccdee: 133,076 cells, 911,589.3 um2 (+2.19%); de235ba: 130,498 cells, 899,539.0 um2 (+0.84%)

At de235ba the change adds 7,460 um2 to the scan-inserted netlist, which is about 0.4 points of utilization in the frozen outline. The cell count falls by 16 because abc maps the rest of the design slightly differently. The scan-netlist areas were summed from ``1_scan.odb`` as ``scripts/check_floorplan.tcl`` sums them, with a scratch script.

The check was seen to fail on a bad input. With the entry-sum rule removed from a scratch copy of the model, ``startup_step`` failed both the new rule ("FAULT follows every diagonal entry written <= 0, every matrix whose entries sum to <= 0 and every negative RX sum") and the eigenvalue assertion (7 runs, -2^-14.98), as before the fix.

Bench run
---------

The bench run ``limits`` now drives the entry-sum fault (ff73769, ``model/cases.py`` and the regenerated ``tests/cases/limits``). After its register sweep it stops, sets k = 6 and ``DITHER`` 1, and starts again on the scene of the model check's seed 84 at a = 1: 300 pixels of a smooth spectrum near 20,000 counts with 4 counts of noise, then 56 pixels with 3,000 counts added to every band. The generator follows the causes of ``FAULT`` pass by pass and stops with an error unless the following hold:

- the first result with ``fault`` is result 343 of the start, 43 passes after the step, and its pass has an entry sum of -2,000 with every diagonal entry and the e sum still positive,
- in 41 passes before it the rows of one lane (i mod 4 = L) sum below zero, down to -1,833,064, while the whole sum stays positive,
- the first fault of the two-component scene is the e sum alone, at result 37.

The bench compares every result beat of the run exactly (``mask.hex`` is all ones), so the ``fault`` bit is 0 in results 0 to 342 of the start and 1 in results 343 to 355. ``STATUS`` is read under mask 0x00FF3F07 at the quiet point before the step (bit 2 clear) and after the fault (bit 2 set), after the stop (still set) and after the next start (clear, with ``BUSY`` masked). The run then streams the first 40 pixels of the two-component scene at ``DITHER`` 0, which sets ``FAULT`` by the e sum at result 37, and a core reset at the next quiet point must clear ``STATUS`` bit 2. The bench itself was not changed, because its exact comparison, its ``STATUS`` masks and its rule that the ``fault`` bit falls only at a start already make these checks.

The run passes on the RTL at ff73769 (``signoff run signoff/htd.toml --only bench,coverage --out build/so-bench``, 12 of 12 runs). It grows from 246 to 642 results and from 106,657 to 220,723 ``clk`` cycles, and its simulation from 0.83 to 1.81 s (the bench binary of that run, one thread). The twelve runs take 14.5 s one after another.

``make signoff-function NUM_THREADS=2`` at ff73769 passed all five checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 101 s     lines 99.277 % (1373 of 1383), branches 98.569 % (620 of 629)
   PASS  bench        16 of 16 items passed, 102 s   rtl_simulation_s 14.785
   PASS  mutants      2 of 2 items passed, 530 s     all 96.667 % (29 of 30), control 90 % (18 of 20)

The survivors are mutants 9, 102 and 109, and none of the drawn mutants lies in the entry-sum logic of ``htd_pass``.

The run was seen to fail on scratch copies of ``rtl/htd_pass.sv``, each made by one ``sed`` edit of a copy of ``rtl/`` and built with the Verilator and make commands of ``build/so-bench/bench/build.log.cmd`` and ``compile.log.cmd`` on the scratch paths. None of them was committed.

.. list-table::
   :header-rows: 1

   * - Scratch RTL
     - Runs that fail
     - First error in ``limits``
   * - entry-sum rule removed (``st_fault`` takes only the diagonal flags at pos 263)
     - ``limits``
     - result 589 (343 of the start): ``fault`` 0, expected 1
   * - lane 3 left out of the sum (its row of the carry-save tree tied to 0)
     - ``limits``
     - result 549 (303 of the start, 3 passes after the step): ``fault`` 1, expected 0
   * - sum never cleared at the first write of a pass (42 bits)
     - 10 of 12, all but ``framing`` and ``anomalies``
     - result 63: ``fault`` 1, expected 0
   * - sum 64 bits wide and cleared only by the first write of the initialization pass
     - ``limits``
     - result 589 (343 of the start): ``fault`` 0, expected 1

The 42-bit sum that is never cleared sets ``FAULT`` without cause after 63 to 82 passes, because the sums of successive passes add past 2^41 and the register wraps (in the model, the running total of ``workload`` passes 2^41 at pass 82, and that of ``anomalies``, whose common variation keeps the all-ones form small, reaches only 6.7e11 in 200 passes). The existing runs catch that variant already. The 64-bit variant cannot wrap within a run, and only the new scene catches it.

What failed or went unchecked
-----------------------------

- The entry sum sees an indefinite Q only along the all-ones vector. The new check ``startup_gain`` (a step of 15% in every band, which moves the scene along its mean spectrum) fails: 6 runs indefinite without ``FAULT`` at amplitudes 0 to 2, the lowest eigenvalue -2^-14.02 of the largest, and where ``FAULT`` does come it can be 166 passes after the loss. It stays in as a listed miss (``model_startup_gain`` in ``signoff/pending``), and the interface document states the limit.
- Until ff73769 no bench run stimulated the entry-sum fault (see Bench run). The run was to start at k = 6 with ``DITHER`` 1, stream about 300 pixels of a steady background (4 counts of noise on a smooth spectrum near 20,000 counts), then add 3,000 counts to every band until the model sets ``FAULT`` by the entry sum before any diagonal entry or e sum (the check's seed 84 does so at pass 343, 23 passes after the loss). It was to compare the ``fault`` bit of every result exactly, read ``STATUS`` bit 2 before and after, see it cleared by the next start and by a core reset, and come several passes after the step.
- The e-sum path is checked by the regenerated ``limits`` vectors, which pass on the RTL.
- The entry sum of the bench's step scene first falls to -2,000, never to exactly zero, so the bench does not tell "zero or less" from "less than zero". The sum fault comes in an update pass; no run sets it in a prime or drain pass.
- The core reset in ``limits`` clears a fault set by the e sum. The fault set by the entry sum is cleared by a start. Both causes set the same flag.
- ``make place check-floorplan NUM_THREADS=3`` at de235ba placed with WNS 0.000 ns and TNS 0 at the slow corner and a worst hold slack of 0.073 ns, against -0.014 ns, -0.014 ns and 0.053 ns for the same command on 3cd8153 (exported to a scratch folder). The new path, from each lane's write data register across the die through the carry-save tree into the sum register, is near the top of ``3_place_timing.rpt`` (``u_pass.matrix_sum[34]``, slack 0.43 ns, the eleventh endpoint), so it may limit timing after the clock tree and routing, which were not run. Its 128 wires add to the routing between the lanes and pass control.
- The floorplan check on that placement passes the netlist area (899,539 against 892,079 um2) but fails "result register at its pins": ``res_tdata[17]`` and ``res_tdata[18]`` were legalized 49 and 52 um from their pins, against 40 um, where the run on 3cd8153 passed (0 of 63) and the floorplan check exited 0. Neither flop is in the new logic, and 6 rather than 13 cells are legalized into the SRAM channels (pending). The item is not added to ``signoff/pending``, so ``make ci`` fails on it until the flow places those flops closer.
- ``make model`` was run as ``python3 model/check_model.py --jobs 2`` to stay inside the thread budget (269 s), and the run at 3cd8153 with ``--jobs 1`` (491 s).
