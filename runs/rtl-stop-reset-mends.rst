RTL mends at a stop, a restart and a core reset
===============================================

Three faults of pass control and the register port broke rules of the interface document at legal input. Each was shown first on a scratch copy of the RTL, and each now has a bench test that fails on the RTL before the mends (38fe4b2) and passes on the mended RTL (6c2aff7, with c0a6b0e for ``reg_rdata``). The RTL was frozen, so the failing tests are the reason for the change.

Start written during a stop
---------------------------

A start written while a stop was running its passes was lost when ``RUN`` was cleared again before the stop ended. Pass control started from the level of ``RUN`` in its idle state and kept no record of a 0-to-1 write made during the stop, so the detector went idle without an initialization pass and kept the old run's estimate, ``RESULTS``, valid flags and ``FAULT``. Pass control now keeps such a start (``restart``) and runs the initialization pass once the stop ends. The mean tracker is accepted only while ``RUN`` is 1, so the clear then stops the new run before it starts a pixel.

Core reset in the acknowledge cycle
-----------------------------------

The core reset cleared only the acknowledge synchronizer of the register port. An acknowledge already on ``reg_ack`` stayed up, so a host that sampled it with the core in reset ended the transfer, and the write was lost to the reset. Stepping the reset over a transfer of ``RX_THRESHOLD`` showed it at every offset that fell in the acknowledge cycle. The same structure had a fault at the reset's assertion that zero-delay simulation cannot show: the synchronizer's output reached the D inputs of ``reg_ack``, the request and ``reg_rdata`` through logic, so a reset near the edge that raises ``reg_ack`` could leave them disagreeing.

The core reset now reaches the port through its own synchronizer on ``reg_clk`` (``u_regs.u_core_reset_sync``), asserted at once and released on ``reg_clk``. It clears the acknowledge synchronizer, the request, ``reg_ack`` and ``reg_rdata`` directly. The record of an acknowledge that blanks the pin register's stale ``reg_req`` for two cycles (``acked``, ``answered``) stays on the port reset, so a transfer whose ``reg_ack`` the reset cut is made again only once the host's request is sampled afresh. The other flops that an assertion reaches through logic are ``acked`` and the held command fields. Whichever value ``acked`` takes, it only blanks a new request for two edges while the request is held low anyway, and the command fields' enable changes only while the host holds the same fields, so the outcome is the same either way. In the first version of the mend (6c2aff7) ``reg_rdata`` stayed on the port reset, so that its word would hold through the host's sampling edge. The new read sweep then found it holding the word for one edge after ``reg_ack`` had been cleared, outside an acknowledge cycle, and c0a6b0e clears it with ``reg_ack``. A held request is taken again from the third ``reg_clk`` edge after the core's release, so the bench's bound on an acknowledge after a core reset now allows three edges for the port's own synchronizer.

Pixel launched as the stop begins
---------------------------------

A stop ended when no pixel was held, no sample array was ready and the arrays' fill flag was low. That flag rises with the first sample write, about seven cycles after the mean tracker's launch. A pixel launched in the last cycles before ``RUN`` fell, with the detector idle, was therefore not seen, the stop ended, and the pixel's samples arrived after it. The next start's prime pass then took them, formed with the old run's means, dither and k. The stop and the drain decision now count a pixel from the mean tracker's launch (its busy flag) until its samples are ready, so the stop primes and drains it and its result continues the old run's ``pixel_count``.

Tests
-----

The bench has twelve runs, the most that sign-off takes, so the tests went into existing runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - On 38fe4b2's RTL
   * - start during a stop
     - ``limits``: the RX-sum scene (``FAULT`` set, eight targets valid), then ``CTRL`` written 0, 1 and 0 back to back during the stop; at the next quiet point ``STATUS``, ``RESULTS`` and Q(0,0), Q(0,1), Q(1,0), Q(1,1) must show the new run (2^29 I, no ``FAULT``, no valid target, 8 pixels waiting)
     - ``STATUS`` 00ff0804, ``RESULTS`` 0x30, Q(0,0) 0x29cb067c
   * - core reset around ``reg_ack``
     - ``resets``: ``reg_ack`` high at a ``clk`` edge or sampled at a ``reg_clk`` edge while ``rst_n`` is low fails in every run; a 4-cycle core reset stepped over writes of ``RX_THRESHOLD`` and ``TARGET_THRESHOLD[5]`` and a read of ``RX_THRESHOLD`` at three ``reg_clk`` phases, the expected value decided by the edge at which the host sampled ``reg_ack``
     - 144 errors at offsets 20 to 23 of every sweep: writes lost, a read returning the word from before the reset
   * - pixel launched as the stop begins
     - ``limits``, directed after the script (``stop_race.txt``): on an idle detector ``CTRL`` = 0 is requested and a pixel's beat 15 is taken 6 to 14 and 32 ``clk`` cycles later; the seven result beats must match one of the two legal orders that the model gives, the pixel processed by the stop or kept for the start
     - offsets 7 to 12 match neither order (``rx_score`` 0 where 3,809 is due)

On 6c2aff7 the read sweep failed with ten errors of one kind (``reg_rdata is 00003970 outside an acknowledge cycle``), which c0a6b0e mends. On c0a6b0e the stop race gives the pixel processed by the stop at offsets 6 to 11 and kept for the start at 12, 13, 14 and 32, so both orders are checked against the RTL. Two of the new checks never fired on either RTL: a pixel completed after ``reg_ack`` that the stop processed, and the carried order, which the generator rules out of both legal orders.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, coverage, mutants
     - 12 of 12 runs pass (17.7 s of simulation); 99.28% of lines, 98.57% of branches; mutants 96.7% and 90.0% in control, survivors 9, 102 and 109 as before
     - ``signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants`` at 23fbd92, before the three tests were added
   * - bench, coverage, mutants with the tests
     - 12 of 12 runs pass (25.8 s of simulation in a run beside the flow); 99.28% of lines, 98.57% of branches; mutants 96.7% and 90.0%, the same three survivors
     - the same command at c0a6b0e
   * - crossings, equiv, rtl
     - 9 of 9 crossings, equiv and rtl pass
     - the same checks on the placed databases of 23fbd92's and c0a6b0e's flow (a copy of ``signoff/htd.toml`` with ``files.odb`` set to ``build/flow/3_place.odb``, outside the repository); the whole sign-off run needs the final layout
   * - four-state
     - passes
     - ``make four-state`` on 23fbd92's synthesis; in ``make ci`` at c0a6b0e
   * - hold proof of nu and w
     - passes after its node limit was raised (585ff04)
     - ``make nu-hold-proof``
   * - scan-inserted cell area
     - 885,958.5 um2 in 126,684 cells, 0.686% under the frozen area (892,079 um2). Synthesis of 38fe4b2's RTL, run again for comparison, gave 128,072 cells against 126,690 now, with counts that differ across the whole cell list (7,751 a21oi_1 against 7,591, for example), so the difference is ABC's mapping of a changed netlist rather than the mends' own few flops
     - ``make utilization`` at 23fbd92; ``make synth`` at 38fe4b2 in a scratch build

The model's own checks (``make model``) were not run again, since the model's arithmetic and pass timing did not change.

Layout of this RTL
------------------

The flow was run again from synthesis on c0a6b0e (``make place NUM_THREADS=8``, then ``make grt`` for the base with 8 threads and for the strip revision with 7, side by side). A first run on 23fbd92 was stopped in its global route stage when c0a6b0e changed ``reg_rdata``'s reset. The strip revision's tree stage stopped in its balance with EST-0104, which the clock tree stage's new estimate ahead of ``remove_buffers`` mends (2b913ad); the base's tree stage, which ran before that change, ended normally.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Base, RTL before the mends
     - Strip revision
     - Strip revision, RTL before the mends
   * - densest tile at global placement
     - 59.3%
     - 59.9% (83a4ca1)
     - 62.2%, 51 of 234 tiles over 60%
     - 61.8%, 68 tiles over (acc2cb7)
   * - setup at placement, slow corner
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - setup at global route after the tree, before and after its repair
     - -1.591 and -0.703 ns
     - -2.218 (51af4f4) and -1.072 ns (f723cc6)
     - -2.485 and -0.599 ns
     - -1.089 ns after the repair (f723cc6)
   * - after the slew repair: setup, pins over slew, overflow
     - -0.547 ns, 474, 531
     - -0.239 ns, 547, 1,048 (f723cc6)
     - -0.731 ns, 496, 708
     - -1.295 ns, 460, 649 (f723cc6)

The scan-inserted netlist of this RTL has 126,684 cells and 885,958.5 um2, against 128,066 (08df977) and 892,410 um2 (b966887) before.

The base's detailed route started at 17:08 (``make route NUM_THREADS=8 ROUTE_SNAPSHOTS=1``) and the strip revision's at 17:48 (``REVISION=htd_b NUM_THREADS=7``), side by side. Markers after each pass, as far as the routes came before this record was written (both still routing, with a database after each pass in the build cache):

.. code-block:: text

   base:                 78,158  51,461  48,370  16,274  6,404  3,546  2,550  2,238  1,875  1,487  848  641  390  323
   base, f723cc6 stage:  81,460  52,946  51,789  18,629  8,056  4,847  3,353  2,624  2,201  1,686  583  445  354  278
   strip revision:       78,753  52,030  49,101  17,875  7,736  5,046

The base's route keeps pace with the route of the same stage on the RTL before the mends, which converged to 3 markers only after many more passes. Passes took about 10 minutes each once the early passes were done, with both routes side by side on 15 threads. No final stage, ECO or sign-off run of this RTL's layout exists yet.
