Bench and mutants
=================

The first sign-off run of the bench and mutants (``signoff run signoff/htd.toml --only lock,design,bench,mutants``, on the RTL of the commit that brought the FIFO, mean tracker and register port to the revised specification) passed every bench run and the mutant bars, with six survivors:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 200 s
   note: survivor 9 (all): rtl/htd_bitlen.sv:37: ... any stuck at 1 in 'any_high | any_low'
   note: survivor 17 (all): rtl/htd_mean.sv:181: 'rounded < -18'sd32768' stuck at 0
   note: survivor 90 (control): rtl/htd_det_engine.sv:639: '!job_done && state == HIT_TEST && target == 3'(q)' inverted
   note: survivor 101 (control): rtl/htd_mean.sv:76: u_mean.rd_word is never reset
   note: survivor 106 (control): rtl/htd_lane.sv:499: u_lane2.b_go stuck at 1
   note: survivor 109 (control): rtl/htd_det_engine.sv:485: u_detect.u_engine.begin_update inverted
   figures: bench_cycles_per_pixel=270 bench_turnaround_cycles=14

Each survivor was answered with a test, or shown to change nothing that the specification defines.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
     - Answer
   * - 17, negative sample saturation
     - no sample ever fell below -32,768
     - ``clipped_texture`` sends a dropout pixel with three bands at 0 counts against means near 45,000; caught
   * - 90, hit test of one target
     - the mutant rewrites the hit bit while a finished result waits, and no result waited across a reseed of an invalid target
     - ``limits`` holds result 145 behind a stalled output while target 1, just written and so invalid, is reseeded; the result must show no hit for it; caught
   * - 9, bit length of the largest magnitude
     - differs only when a pass writes every entry as zero, which sets ``FAULT``, after which the specification gives scores no meaning, and Q stays zero either way
     - equivalent, no test
   * - 101, read word not reset
     - ``rd_word`` is cleared on every edge with ``rd_en`` low, and ``rd_en`` is reset, so it is zero long before the first read after a reset
     - equivalent, no test
   * - 106, lane exponent load
     - the loaded value changes only on the edge after ``a1_last``, so loading it every cycle gives the same register contents
     - equivalent, no test
   * - 109, nu exponent hold in detect
     - shows only if a pass reaches its second cycle with a new nu before detect has scored its last target, which stream timing and ``res_busy`` prevent; not proven
     - open: still a survivor

The second run (``--only design,bench,mutants`` with both tests added, on the re-timed RTL in progress) passed the bench and the mutant bars, with survivors 9, 100 (the read word, renumbered), 106 and 109 and no new ones. The vectors now total about 1.40 million clk cycles, and the bench took 13 s of Verilator time.

The run on the rotating column registers of the arrays (``runs/rtl-arrays-rotation.rst``, commit 9875e2a) drew five mutants in the new logic of ``rtl/htd_arrays.sv`` (lines 168, 196, 200 and 244) and caught all five. Its survivors are 9, 102 and 109, which are the bit length, the read word and the lane exponent load above, renumbered. No survivor of that change is open.

Mutant 109, the nu exponent hold
--------------------------------

Mutant 109 inverts ``begin_update`` at the enable of ``nu_held_x`` in ``htd_det_engine``, the exponent of nu that the engine latches with the other pass values when an update job begins. The mutant register loads ``nu_x`` in every cycle except the one that begins the job. The engine reads ``nu_held_x`` in one step only, ``C2_DONE`` of a target whose correlation is positive, where it forms c2 nu.

The mutant was applied by hand to a scratch copy of the RTL at 3cd8153, with ``nu_held_x`` moved into its own block under ``if (!begin_update)``, and the bench was built with the Verilator options of the sign-off bench. All 12 runs pass, so the mutant still survives, as the unchanged RTL does (``signoff run signoff/htd.toml --only bench`` at 76a8f39: ``PASS bench 16 of 16 items passed, 38 s``):

.. code-block:: text

   summary workload: 102064 cycles, 4801 of 4801 beats sent, 300 results received against 300 expected, ... 0 errors
   summary limits: 106657 cycles, 3937 of 3937 beats sent, 246 results received against 246 expected, ... 0 errors
   summary clipped_texture: 599146 cycles, 33713 of 33713 beats sent, 2107 results received against 2107 expected, ... 0 errors
   BENCH PASS   (in each of the 12 runs)

No bench run can catch it, because the pass values never change while a job can still read nu. The cycles below count from the cycle in which ``pass_start`` is high. They follow from the RTL and were measured with a scratch monitor on all 4,659 update jobs of the 12 runs, in which every job began at cycle 1 or 23 and every other event fell exactly on the cycle given.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - Cause
   * - nu and the other pass values change
     - 0
     - pass control loads them at the edge that ends position 2, the same edge that raises ``pass_start``
   * - the update job begins
     - 1 to 23
     - 23 when passes run back to back: the previous job's hit tests end at 21 and its reseed is applied at 22
   * - the engine takes the correlation of target q
     - 40 + 32q
     - the correlation reads one target word a cycle from cycle 1
   * - last read of ``nu_held_x`` (target 7)
     - 267
     - ``C2_DONE`` is three cycles after the take
   * - the pass values change again
     - 270 or later
     - position 2 of the next pass
   * - first cycle in which the mutant register can differ
     - 271 or later
     - it copies the new value one edge later

Each bound holds for every input sequence. A pass starts only at position 269 or later, so positions 2 of two passes are at least 270 cycles apart for every kind of pass, the initialization pass of a restart included. The engine needs 17 cycles from the start of a job to its first wait, at most 28 cycles from one take to the next wait (positive correlation, nonzero denominator) and then waits for the correlation, which comes every 32 cycles, so it takes target 7 at cycle 264 as long as the job began by cycle 23. A job can wait for three things. The previous job ends at a fixed time after that job's own last take. The reseed of the previous update pass is formed by pass control's reseed counter, which runs a fixed 16 steps from position 263, and reaches detect before the previous job ends. The result register is the last one, and it never holds a job back by more than a cycle, because pass control starts an update or drain pass only while ``res_busy`` is low: either the output register is empty, or no result is owed. In the first case nothing but the previous job's result can fill the output register before that result is finished, so the result moves on in the cycle it is finished. A core reset returns the engine to ``IDLE``, and the first read after it follows a new ``begin_update``. The held register and the mutant's register therefore agree at every read, and the mutant is equivalent at the ports. No bench case was added for it.

``make hold-check`` (``scripts/hold_check.sh`` with ``tb/htd_hold_check.sv``) repeats the measurement on every bench run. It binds into the engine a copy of each hold that loads like the mutant's register, counts the reads at which the copy differs from the held value, and fails if any nu read differs. The bench itself cannot hold this check, because a sign-off bench may not reach inside the design. At 273eae1 (``make hold-check NUM_THREADS=1``, 84 s):

.. code-block:: text

   PASS workload: nu 1194 reads 0 differ 4 closest, w 1494 reads 0 differ 1 closest, s 2364 reads 165 differ 4 closest
   total nu: 18075 reads, 0 differ, closest 4 cycles
   total w: 22734 reads, 0 differ, closest 1 cycles
   total s: 35840 reads, 2339 differ, closest 4 cycles
   PASS hold check

The check was seen to fail on a scratch copy of the RTL in which pass control loads nu at position 250 instead of 2. The bench still passes on that copy, since nu is only updated after position 250, but 2,366 of the 18,075 nu reads differ and every run fails:

.. code-block:: text

   HOLD nu differs at cycle 11135: held 244be93bb, copy 24df667bb
   FAIL workload (exit 0): nu 1194 reads 166 differ 4 closest, ...
   FAIL hold check: 12 runs failed

``make nu-hold-proof`` (``formal/nu_hold.sh`` with ``formal/nu_hold.sv``) proves the same for every input sequence. It joins pass control and detect as in the top, starts from a core reset, and leaves every other input free, core resets included. Cut points replace the data that could steer the timing (nu's source in pass control, the 512-cycle pixel wait, the selected denominator, the sign test of the correlation and the SRAM outputs), which only widens the behaviour. Two properties are proved. ``source``: ``nu_x`` changes only at the edge that ends position 2. ``reload``: no read of ``nu_held_x`` follows such an edge since its update began. Together they mean that the held register and the mutant's register agree at every read. IC3 and bounded model checking did not close ``reload`` in the 20 to 30 minutes each was given (IC3 reached frame 54, bounded checking depth 599), so it is proved by BDD reachability over the 89 registers left in the model. At 2338255 (``make nu-hold-proof``, 46 s):

.. code-block:: text

   build/nu_hold/source : i/o = 1415/    1  lat =  110  and =   1332  lev = 23
   PASS source: Property proved.  Time =     0.02 sec
   build/nu_hold/reload : i/o = 1385/    1  lat =   89  and =   1205  lev = 23
   PASS reload: The miter is proved unreachable after 1617 iterations.  Time =    30.67 sec
   PASS nu hold proof

Each property was seen to fail on a broken copy of the RTL. With nu loaded at position 250, ``source`` fails in frame 253. With ``pass_start`` raised at position 12 instead of 3, so that the correlations and the last read come 9 cycles later, ``reload`` fails in frame 822:

.. code-block:: text

   FAIL source (exit 0): ... Output 0 of miter "/tmp/bench-109/nuproof-bad/source" was asserted in frame 253.
   FAIL reload (exit 0): ... Output 0 of miter "/tmp/bench-109/nuproof-bad2/reload" was asserted in frame 822.

.. list-table::
   :header-rows: 1

   * - Mutant 109
     - Before
     - After
   * - on the bench
     - survivor at an earlier RTL
     - survivor at 3cd8153, 12 of 12 runs pass
   * - nu reads at which the mutant's register differs
     - not measured
     - 0 of 18,075 on the bench, with at least 4 cycles to spare
   * - verdict
     - open, not proven
     - equivalent at the ports, proved on the cut model of pass control and detect

The same hold enable was inverted by hand for two other registers of the block. For ``s_x`` the bench fails in 4 of 12 runs (workload, target_midstream, scale_steps and clipped_texture), because the ``T2_DONE`` step of target 7 reads s at cycle 276, after the next pass values have arrived (2,339 of 35,840 s reads differ in the hold check). For ``w_held_x`` all 12 runs pass. Its last read, ``T1_DONE`` of target 7, is at cycle 270, one cycle before the mutant's register could change, so that mutant is equivalent by the same timing but has no margin, and the proof above does not cover it.

A third property of the same proof, ``w_reload``, covers ``w_held_x``. It is proved on the same cut model, with the same cut points and the same BDD reachability, and it states that no read of ``w_held_x`` (``RX_NU_DONE`` and ``T1_DONE``) follows a reload of ``w_x`` that the mutant's register could have taken since the update began. That register copies ``w_x`` one edge late, so the check counts a reload from the cycle after position 2, not from position 2 as for nu. The ``source`` property now also checks that ``w_x`` changes only at the edge that ends position 2. Together the two mean that the held register and the mutant's register agree at every read of w. Before the proof would elaborate, its top had to follow two port changes of the RTL (9875e2a and de235ba): ``htd_detect`` no longer has ``u_index``, and the write enable, first write and write data that pass control sums are now free inputs, which only widens the behaviour. You can run it with ``make nu-hold-proof``. On the RTL of 57f2306, ``formal/nu_hold.sh`` took 3 min 8 s for all three properties (``reload`` 42.78 s, ``w_reload`` 119.87 s):

.. code-block:: text

   /tmp/formal-w/nu_hold/w_reload: i/o = 1516/    1  lat =   90  and =   1208  lev = 23
   PASS w_reload: The miter is proved unreachable after 1617 iterations.  Time =   119.87 sec

The property was seen to fail on a copy of the RTL in which pass control raises ``pass_start`` one cycle later (``pos == 9'd3`` in place of ``pos == 9'd2``), so that every read of w comes one cycle later. It fails in frame 816 after 80.71 s of ABC time:

.. code-block:: text

   FAIL w_reload (exit 0): ... Output 0 of miter "/tmp/formal-w/nu_hold_bad/w_reload" was asserted in frame 816.

On that copy ``reload`` still passes (78.85 s), because the last read of nu has 4 cycles to spare on the unchanged RTL. A check of w that counts the reload from position 2 itself, as for nu, fails in frame 815 on the unchanged RTL. The last read of w therefore does fall in the first cycle of the new ``w_x``, and the proof holds with no cycle to spare.

Not checked: the sign-off mutant run at 3cd8153 (``--only mutants``, default seed, 517 s) drew neither this mutant nor its siblings, so the sign-off tool's own verdict on them was not reproduced, and no seed was searched for one that draws them. The proof rests on the cut points named above.

The mantissas
-------------

``nu_held_m`` and ``w_held_m`` are loaded with ``nu_held_x`` and ``w_held_x`` at ``begin_update``, and the engine reads each of them in the same statements as its exponent (``C2_DONE`` of a positive correlation for nu, ``RX_NU_DONE`` and ``T1_DONE`` for w), so the ``reload`` and ``w_reload`` properties, which name the reads by the engine's state, cover them as they are. What they did not cover is the source: ``source`` checked only that ``nu_x`` and ``w_x`` change at the edge that ends position 2. It now also checks ``nu_m`` and ``w_m``, as a second assertion. ``make nu-hold-proof`` on this commit's RTL passed in 190 s (``source`` 0.08 s over 2 outputs, ``reload`` 37.88 s and ``w_reload`` 128.22 s, 1617 iterations each). On a scratch copy of the RTL whose pass control loads ``nu_m`` at position 3 instead of 2, ``source`` fails on its second output:

.. code-block:: text

   FAIL source (exit 0): ... Output 1 of miter "/tmp/nuh_bad/source" was asserted in frame 6.

With this, the enable mutants of all four held registers of nu and w are covered by the proof.
