Placement: the strip revision's chains stitched before global placement
======================================================================

The strip revision keeps the base's scan chains flop for flop, in the order that the base's placement wrote. Until this change the flow stitched them after global placement, as it stitches the base's, so the strip's placer never saw the chain nets and placed the flops as if they had none. This record measures what that cost and what stitching the known order before global placement gained. It is the fourth attempt at the strip's overflow, after the strap pitch, narrower channels and a higher density cap (``runs/pdn-strap-pitch.rst``).

Cause read before the change
----------------------------

The scan input nets (one per flop, ``SCD``) of the two placements at 83a4ca1, half-perimeter wire on the legalized placement (``3_place.odb``), read by a short OpenROAD script:

.. code-block:: text

   base         scan SCD nets 12279, HPWL total  740215 um, mean  60.3 um, over 200 um  844
   strip        scan SCD nets 12279, HPWL total 1464620 um, mean 119.3 um, over 200 um 2119

The base stitches its chains by location after placement, so its links are short. The strip revision stitches the same order into a placement that differs from the base's, and its chains came out with twice the wire, 0.72 m more, 2,119 links over 200 um. Its global route then carried 8.09 m of wire against the base's 7.27 m on a smaller core.

Change
------

``flow/place.tcl`` stitches the strip revision's chains in the base's order before global placement, so the placer pulls each chain's neighbours together as it does any net. The base still stitches after placement by location, with the result register placed first. The chains and the scan plan are unchanged: ``restitch_scan_chains`` checks every chain against the plan and every flop's scan input, as before.

Run
---

The strip revision from the floorplan to ``make grt``, with the base's pins and chain order of the base run at 83a4ca1 (``runs/groute-strap-pitch.rst``), the flow of this commit, 3 threads. The before column is the strip run of that record (6 threads, flow 83a4ca1 and 51af4f4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched after placement
     - Stitched before placement
   * - scan input wire (HPWL, legalized placement)
     - 1.46 m, 2,119 links over 200 um
     - 0.81 m, 887 links over 200 um
   * - placed WNS, slow corner
     - 0.000 ns
     - 0.000 ns
   * - density map at global placement (``make density``)
     - 60.2% in 2 of 234 tiles
     - 60.2% in 2 of 234 tiles (x 110, y 503 and x 1,807, y 700)
   * - cells legalized into channels (``make check-floorplan``)
     - 0 (passes)
     - 8, mean tracker flops beside the FIFO RAM
   * - global route before the tree, ten rounds (``make groute``)
     - 8,859, 8.09 m, WNS -1.889 ns
     - 1,905, 6.92 m, WNS -2.347 ns
   * - clock tree, slow corner (``make clock-skew``)
     - skew 0.278 ns, insertion 3.437 ns, port registers +0.102 ns, 121 ps slew at typical
     - skew 0.252 ns, insertion 3.318 ns, port registers +0.074 ns, 118 ps slew at typical
   * - global route after the tree (``make grt``)
     - 12,312; 13,985 legalized
     - 2,282; 2,465 legalized; 7.19 m
   * - setup at global route: before repair, after it, after legalization
     - -1.978, -0.263, -1.045 ns
     - -2.243, -0.322, -0.976 ns
   * - diodes after two rounds of antenna repair
     - 7,840
     - 4,754

The congestion map of the new placement (``make congestion REVISION=htd_b``, picture ``place-strip-chains.png``, strip on the left) puts 96% of the 1,905 in the band west of x 900 um, nearly all of it in two tiles at the west edge (x 10 to 210 um, y 750 to 850 um), on pass control's constant tables:

.. code-block:: text

   met1   horizontal    1348848   1255377   93.1       498         238      498
   met3   horizontal     674425    525468   77.9       405         242      405
   met2   vertical       998634    870851   87.2       606         280      607
   met4   vertical       499388    333724   66.8       395         215      395
   band west of x 900 beside the arrays'       496    546    400    390    896    936  96.2%
   pass           27012    481    524    387    375    869    899  92.9%

Cells placed in x 10 to 215 um, y 740 to 860 um: 2,401 unnamed gates of 13,408 um2 in about 24,600 um2 (443 nand2_1, 326 inv_1, 277 nor2_1, 251 xor2_1, 199 o22ai_1), with the table registers ``u_pass.g1_y`` and ``g1_r``. This is the ROM logic of ``runs/place-table-padding.rst``. On the base the routability mode inflates it within the 2 points between the target and the 60% limit. On the strip the band's own fill sets the target at 0.60, and the mode reverted its inflation (GPL-0053, target 0.620 needed).

Tighter placement stop
----------------------

The two tiles at 60.2% lie where the placer's bins overshoot its 0.60 target when it stops at 10% overflow (``PLACE_OVERFLOW``). The same run with ``PLACE_OVERFLOW=0.05`` (3 threads) did not reach it: the overflow stayed at 0.065 from about iteration 1,500 to 2,860, and the placer then diverged (GPL-0305, invalid step length). The strip's band has no room for a tighter stop at the 60% target, so the flow keeps 0.1.

Result
------

The chain change is kept: it cut the strip's overflow by a factor of 4.6 before the tree and 5.7 after it, and its wire to below the base's. What is left is the tables' blob. The density map is unchanged, and 8 mean tracker flops are legalized into the FIFO RAM's channel (the base has 2, ``check_floorplan/channels``). Its detailed route (4 threads, the route stage of this flow) had 98,393 router markers after the first pass and 88,205 after the second, where the base's route falls from 78,595 to 50,140, and was stopped there as not converging.

Routability mode with room
--------------------------

The tables' blob is what the routability mode dissolved on the base, and on the strip the mode asked for a target of 0.620 and reverted for want of room. The same flow with the mode's cap at 0.63 (``PLACE_ROUTABILITY_MAX_DENSITY=0.63``, 4 threads) gives it that room at the cost of the density map:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cap 0.60 (the flow)
     - Cap 0.63
   * - target at minimum congestion
     - 0.600 (inflation reverted)
     - 0.620 (0.632 asked for, reverted to the best iteration)
   * - density map at global placement
     - 60.2% in 2 of 234 tiles
     - 61.8% at most, 68 of 234 tiles over 60%
   * - global route before the tree, ten rounds
     - 1,905, 6.92 m
     - 144, 6.97 m, WNS -2.041 ns
   * - clock tree, slow corner
     - skew 0.252 ns, insertion 3.318 ns
     - skew 0.318 ns, insertion 3.488 ns, port registers +0.084 ns, 115 ps slew at typical
   * - global route after the tree
     - 2,282; 2,465 legalized
     - 405; 405 legalized; 7.34 m; setup -1.089 ns after repair and legalization
   * - diodes
     - 4,754
     - 5,006
   * - detailed route, markers after the first pass
     - 98,393 (88,205 after the second)
     - 79,457

The map of the capped placement (picture ``place-strip-cap.png``) puts what is left of the 144 in the band west of x 900 um (56%) and bank 2's band-side channel (20%):

.. code-block:: text

   met1   horizontal    1348848   1258306   93.3        12          12       12
   met3   horizontal     674425    531973   78.9        38          37       38
   met2   vertical       998634    866012   86.7        64          63       64
   met4   vertical       499388    337120   67.5        30          28       30

Its detailed route (the route stage of this flow, 4 threads, started 01:37 by the machine's clock) followed the base's nearly pass for pass:

.. code-block:: text

   strip, cap 0.63:  79,457  51,835  49,510  17,297  7,119  4,106  2,626  1,969  1,630  1,302  571  408  343  298
   base (runs/route-strap-pitch.rst):
                     78,595  50,140  49,331  16,630  6,158  3,407  2,422  1,750  1,383  1,048  548  375  224  193

It was stopped in its fifteenth pass after 3 h 10 min, to free its threads for the sign-off run of the base, with no database written; the base's route took 46 passes to converge.

With the cap at 0.63 the strip's global route overflows less than the base's (842 legalized), and its first detailed pass is on par with the base's. It breaks the density map's limit in 68 tiles by up to 1.8 points, where the cap of 0.60 breaks it in two by 0.2 points and does not route. The density limit is a means to routability, so the strip revision's flow takes the cap of 0.63 while both stay open (``density_map_b``).

Detailed route with more threads
--------------------------------

The same global route (``5_1_grt.odb`` of the capped placement above) was routed again with the route stage of c55515b and ``NUM_THREADS=7``, from 05:56:

.. code-block:: text

   79,457  51,835  49,510  17,297  7,119  4,106  2,626  1,969  1,630  1,302  571  408  343  298  298
   195  154  153  121  94  72  44  44  44  44  44  12  12  3  3  3  3  1  1  1 ...

Each pass gave the count of the 4-thread run up to the fourteenth, so the thread count does not change the route. From the 33rd pass one met1 short is left (this record said the 43rd until the third route below, which counted its passes from its own per-pass reports), and the router's passes from the 51st on sweep the whole die in large tiles (35 minutes for the 51st, against seconds for the small passes between). At 11:02 the run was still in that state, with no database written, and it was ended with the session. Its log, read again later, shows that it had by then run to its 59th pass (passes 54 to 56 skipped, 57 to 59 each at one met1 short) and was 50% into its 60th, a stubborn-tiles pass of 43 minutes so far. The base's route converged after 46 passes on a layout that this one follows closely, so the strip is expected to route, but it has not, and the short was not located.

A rerun of the same route (same commit, global route and ``NUM_THREADS=7``) from 11:40 the next day gave the first run's markers pass for pass (79,457, 51,835, 49,510, 17,297, 7,119, 4,106, 2,626, 1,969, 1,630 after the ninth pass, at 13:24). It was stopped then by hand, to give its cores to the base's ECO routing, so the strip revision still has no routed layout.

Third detailed route, with a report after each pass
---------------------------------------------------

The same global route was routed a third time with the route stage of ed17717, ``NUM_THREADS=7``, a database after each pass (``ROUTE_SNAPSHOTS=1``) and the router's markers after each pass (``ROUTE_DRC_STEP=1``), from 17:35. It gave the first run's counts pass for pass, and one met1 short from its 33rd pass:

.. code-block:: text

   79,457  51,835  49,510  17,297  7,119  4,106  2,626  1,969  1,630  1,302  571  408  343  298  298
   195  154  153  121  94  72  44  44  44  44  44  12  12  3  3  3  3  1  1  1  1  1  1

The short is the same in every report from the 33rd pass on:

.. code-block:: text

   violation type: Short
           srcs: net:_011572_ net:net2327
           bbox = (129.8800, 854.8600) - (130.0200, 855.0000) on Layer met1

It lies in the a32o_1 ``_119382_`` (x 126.50 to 130.18 um), whose pins B1 (net ``_011572_``) and B2 (``net2327``) stand side by side on li1, with the nand3_1 ``_119381_`` that drives ``_011572_`` abutting on its east. In the routed database ``_011572_`` runs on met1 along y 854.93 um from B1's contact at x 129.16 um to the nand3's output at x 130.87 um, across the met1 stub that takes B2 up at x 129.95 um: a crossing that the router found no way round in 31 passes, since B1's net has to pass B2's column to reach its driver. It is in the west end of the band, 20 um from the ECO's worst tiles on the base (``runs/eco-stage.rst``).

The run was stopped by hand after its 38th pass (the first run's passes from the 51st took 35 to 43 minutes each, with the short unchanged), and its last database was routed on with ``ROUTE_RESUME`` and the two-pass bound of ``ROUTE_STUDY=1`` (7 threads, 574 s), which left the same one short and wrote ``5_route.odb``: that is the strip revision's first routed layout, with one known short, and the finishing stage (``flow/finish.tcl``, 292 s) made its views. Going on from a snapshot with the route stage's resume kept every wire and met no DRT-1010. On its extraction setup is -0.591 ns at the slow corner, hold -0.074 ns at worst over the corners, and 12,064 pins miss the slew limit (the finishing stage's own report, without the ECO's repairs, from the flow before the global route stage's slew repair).

Equivalent pins swapped at the last short
-----------------------------------------

Two mends were tried on that routed database, each in a process of its own that routes with every other wire kept:

- Padding: ``_119382_`` and ``_119381_`` got a site of room on either side (``free_pin_access`` of the ECO stage; one cell moved, four nets routed again) and the two nets lost their wires. The router still counted one marker after each of its first passes, and was stopped.
- Swapping: the a32o_1's function is ``(A1&A2&A3) | (B1&B2)``, so B1 and B2 may exchange their nets. With ``_011572_`` on B2, next to its driver, and ``net2327`` on B1, and both nets without wires, the router left 17 markers after its first pass (4 threads) and none after its second.

That is now the route stage's second step, ``flow/swap_pins.tcl`` (run by ``make route`` after ``flow/route.tcl``, in a new process): for each router marker between two nets on input pins of one cell, it checks by the truth table of the typical Liberty file's functions that every output is unchanged with the two inputs exchanged, swaps them, takes both nets' wires and routes again; with no marker it does nothing. Checked by hand on the functions: it accepts B1/B2 and A1/A3 of a32o_1, A1/A2 of o21ai_0 and A/B of xor2_1, and refuses A1/B1 of a32o_1, A1/B1 of o21ai_0 and A0/A1 of mux2_1. Since then the equivalence check has its own test: the procedures are in ``flow/swap_procs.tcl``, and ``make swap-pins-test`` (part of ``make ci-flow``) runs ``scripts/swap_pins_test.tcl`` on the kit's typical Liberty file with 25 cases, 23 of kit cells (a32o_1, nand2_1, xor2_1, xnor3_1, mux2_1, o21ai_0, a21boi_0, a2bb2o_1, and4b_1, maj3_1, fa_1, ha_1, dfxtp_1, a cell not in the file, an output pin and a pin with itself) and two made-up cells in a Liberty file of their own, one whose pin name begins another's (no combinational cell of the kit has such a pair) and one with two outputs of which only the second tells its pins apart. Each of seven mutants of the procedures, run by hand on copies, fails the test: the difference ignored (8 cases fail), the pin names replaced without word boundaries (1), only the first output read (1), the second pin not exchanged (13), a missing cell taken as equivalent (1), a pin with itself allowed (1), and an output pin allowed (the test stops with an error, exit status 1). On the strip route's database before the swap, the refactored procedures still accept B1/B2 and A1/A2 of ``_119382_`` and refuse A1/B1.

Its run on the strip route (the script at this commit, ``NUM_THREADS=7``, 501 s):

.. code-block:: text

   == 21:30:58 Swap equivalent pins at the markers
   _119382_ (sky130_fd_sc_hd__a32o_1): B1 now on net2327, B2 on _011572_
   == 21:30:58 Route the swapped nets in detail
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   router markers: 0

The strip revision so has its first routed layout without a router marker. The finishing stage was run on it again, and sign-off read it in parts (below).

Sign-off of the strip route, ahead of its ECO
---------------------------------------------

The finishing stage (``flow/finish.tcl`` of ed17717, 7 threads, 329 s) ran on the swapped route, with ``build/flow_b`` pointing at its folder and ``build/flow`` at the base's route of a5e32c1 (the ``[frozen]`` start). ``signoff run signoff/htd_b.toml`` read it in five parts, each with its own ``--out``: ``--only layout``, ``timing``, ``drc``, ``lvs`` (``-j 2``) and ``logic`` (``-j 3``). The function group was not run: the RTL has not changed since its last run. A run with ``--only`` is no sign-off, and the layout has not had its ECO.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 63 s
   PASS  grid         7 of 7 items passed, 69 s
   FAIL  antenna      0 of 1 items passed, 131 s
           fail nets: 175 nets break an antenna rule: _006390_ on met3 at u_pass.g1_y[14]$_DFF_P_/D (ratio 506.67, at most 400.00), _006509_ on met2 at _114291_/A1 (ratio 522.05, at most 400.00), ...
   PASS  routing      6 of 6 items passed, 559 s
   PASS  macros       11 of 11 items passed, 559 s
   PASS  power        4 of 4 items passed, 620 s
   PASS  ir           2 of 2 items passed    (0.21072 % on VDD, 0.22194 % on VSS, at most 3)
   FAIL  slack        40 of 45 items passed, 381 s
           fail setup/func/ss_100C_1v60: -0.59275 ns (at least 0), u_pass.den_raw[24]$_DFFE_PP_/Q to u_pass.g1_y[5]$_DFF_P_/D; 49 of 24948 endpoints miss, by 9.791 ns in all
           fail hold/func/tt_025C_1v80: -0.080973 ns (at least 0), tgt_wdata[24]$_DFF_P_/Q to u_detect.u_target_ram.u_sram/din0[24]; 10 of 24901 endpoints miss
           fail hold/func/ff_n40C_1v95: -0.06759 ns (at least 0), tgt_wdata[24]$_DFF_P_/Q to u_detect.u_target_ram.u_sram/din0[24]; 24 of 24901 endpoints miss
   FAIL  electrical   7 of 19 items passed, 382 s
           fail slew/func/ss_100C_1v60: 12110 pins over; worst ANTENNA_131/DIODE 3.885 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 73 pins over; worst _115341_/Y 254.9 fF (at most 138.3)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 272.09 ps (at most 150), u_mean.g_band[0].head[1]$_DFF_P_/CLK; 10 of 12279 pins over
   PASS  corners, parasitics, constrained, exceptions, sdc
   PASS  drc          3 of 3 items passed, 1535 s
   PASS  lvs          11 of 11 items passed, 713 s
   PASS  size, structure, crossings, frozen, equiv, rtl (rtl 7 of 7 items, 456 s)

The routing check, DRC, LVS, rtl and equiv pass on the strip revision's first routed layout, and so does ``frozen``: logic, ports and pin order are the base's, the pin swap included. Antennas, slack, electrical and the clock slew fail, as on the base's route ahead of its ECO (the base had no clock-slew miss); they are listed as ``htd_b:antenna``, ``htd_b:slack``, ``htd_b:electrical`` and ``htd_b:clocks`` in ``signoff/pending``. The hold misses are new against the base's route: register-port data into the target RAM's inputs; why they differ from the base was not traced (see the trace below). The pin comparison of the two final layouts passes (``runs/pin-compare-final.rpt``), and ``make views REVISION=htd_b`` wrote the strip revision's hand-off views from this layout (62 to 72 s a corner, one corner a session; res_tvalid's clock-to-output at the smallest load and slew reads 4.72, 2.58 and 1.67 ns in the slow, typical and fast models), whose SDCs pass ``scripts/handoff.py``.

Hold misses of the strip route, traced
--------------------------------------

The strip route's final database was read with its own SPEFs (``6_final_<corner>.spef`` of the finishing stage) and the functional SDC, in OpenROAD with the flow's setup (1 thread); the figures are the flow's extraction, not sign-off's. At the fast corner 18 endpoints miss hold, at the typical corner 8, each by at most 0.074 ns:

.. code-block:: text

   fast:    u_detect.u_target_ram.u_sram/din0[24]   -0.05     typical:  din0[24]   -0.07
            u_mean.means[509]/D                     -0.03               din0[16]   -0.04
            u_lane2.write_data[20]/SCD              -0.03               u_lane3.e_r[1]/SCD  -0.03
            u_detect.u_target_ram.u_sram/din0[16]   -0.03               din0[19]   -0.02
            ... 14 more: din0[19], and lanes 2 and 3's inputs, 12 of them scan data, -0.03 to 0.00

The worst is a flop with no logic after it: ``tgt_wdata[24]``, clocked through the register block's command gate clone ``u_regs.u_command_gate.u_cell_r3``, drives the target RAM's ``din0[24]`` directly. Its clock arrives at 1.155 ns at the fast corner (1.744 ns at typical), and the RAM's ``clk0`` at 1.457 ns (2.194 ns): the tree's buffer for the RAM's clock pin, ``clkbuf_u_detect.u_target_ram.u_sram_clk0``, drives 0.237 pF to a pin that it reaches with a 357 ps slew and 0.107 ns of wire delay. The capture clock is thus 0.30 ns (0.45 ns) late against the launch, more than the flop's clock-to-output and the RAM's -0.056 ns hold time make up. The others are mostly scan data inputs fed straight from the previous flop of a chain (not traced one by one), and one mean register fed from another, across tiles of the tree with 0.2 to 0.3 ns between them. These are the misses that the ECO's hold repair takes (51 endpoints on the base's probe, ``runs/eco-stage.rst``); the RAM's clock pin wire is a tree matter, not yet changed.

Route of the slew-repaired global route
---------------------------------------

The strip revision's global route with the slew repair after the diodes (``runs/grt-slew-repair.rst``) is being routed by the route stage of f723cc6 (7 threads, a database after each pass, from 23:31). It was paused (SIGSTOP) while the base's ECO runs and a CI run took its threads, which changes its times but not its course. Markers after each pass, to 04:26:

.. code-block:: text

   82,379  55,020  51,420  20,363  9,264  6,061  4,732  3,916  3,321  3,117  2,332

It was going on at the session's stop, which ends it; its databases stay in the build cache, outside the repository.


It went on from the database of its 11th pass (2,332 markers) through the route stage's resume (``flow/route.tcl`` of 3fcf239, ``ROUTE_RESUME``, 7 threads, from 05:25), which took the wires of 1,357 nets with extension points first. Markers after each pass:

.. code-block:: text

   4,967  2,699  2,549  2,326  2,265  2,214  2,148  2,121  2,045  1,999  1,811  1,606  1,519  1,359  1,288  1,249

(16 passes to 10:02; paused with SIGSTOP from 09:37 to 09:58 while a CI run took the threads). No stop on a pin came up, so the retry path was not taken. It was going on at the session's stop; where its markers lie was not read.

It went on again from the database of its 16th pass (1,249 markers) through the route stage's resume with every wire kept (``flow/route.tcl`` of e1d1fe1, ``ROUTE_RESUME``, ``ROUTE_KEEP_EXTENSIONS=1``, 6 threads, from 10:50), beside the base's ECO route. No net lost its wire, and the first pass read the 1,249 markers again, so keeping the wires carries the progress over. Markers after each pass:

.. code-block:: text

   1,249  1,249  1,249  1,248  1,242  1,240  1,238  1,237  1,198  1,197  1,192  1,184  1,159  1,159  1,141  1,141  1,141  2,161

(18 passes to 14:48, 10 to 20 minutes each; the 18th is a pass that rips up more). It came down by about one percent a pass. A one-pass read-back of the database of its last pass (``detailed_route -droute_end_iter 1``, 4 threads, a script outside the flow) listed 1,141 markers: 905 of them in x 800 to 1,000 um, y 1,000 to 1,200 um, 506 in the 100 um tile at x 900, y 1,100; 108 in the band's west end, where the base's route ends; 733 met1 shorts, 195 met1 spacing, 112 met2 shorts, 88 met2 spacing. That is where the strip revision's density map has its fullest tile at global placement (61.8% at x 909, y 1,192 um, ``density_map_b``); on the route's database, cells other than fill, decap and taps take 4,370 of the 6,000 um2 in x 880 to 1,000 um, y 1,080 to 1,130 um (73%), after the tree, the repairs and the global route stage's slew repair. So the strip's route is held up by its density, which its pending row already carries, more than by the west end.

The first ECO of the strip route (the route of the global route before the slew repair, with the pin swap) is recorded in ``runs/eco-stage.rst``, section "The strip revision's first ECO": 72 clock balance buffers, an expected skew of 0.532 ns, and 8,972 changed cells to route.
