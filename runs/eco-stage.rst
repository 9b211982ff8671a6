ECO stage on the routed database
================================

The last timing, slew, capacitance and fanout misses are fixed on the routed database by ``flow/eco.tcl`` (``make eco``), which the final stage now reads in place of the route. The stage extracts every corner with the kit's OpenRCX rules and reads the SPEF, so that repair sees the routed wires, as sign-off does. It then takes out the decap and filler cells, opens an incremental global route, runs ``repair_design``, hold repair with the test controls free and setup repair in functional mode, and legalizes. Every net of a cell that was added, resized or moved loses its wires and is routed again, first globally and then in detail after antenna repair and filling. The detailed router runs to convergence. The stage extracts the result once more and reports the misses before and after.

The route stage itself now stops ahead of detailed routing when the global route after legalization still overflows, or when setup at global route misses by more than 5% of the core_clk period (0.667 ns). ``ROUTE_STUDY=1`` routes such a placement anyway, with the router stopped after two passes, for studies. Without it the router has no pass bound.

Trial on the clean run's route
------------------------------

The stage was run up to its detailed route on a copy of the clean run's ``5_route.odb`` (commit 1dc272b), with ``NUM_THREADS=4``. That route is far from clean (219,733 router markers), so the trial shows only that each step runs on a design of this size and what it changes. It took about 25 minutes up to the detailed route, 8 of them in extraction.

.. code-block:: text

   wns max -2.255
   tns max -269.455
   slew violations 16368, capacitance violations 63
   [INFO RSZ-0034] Found 3398 slew violations.
   [INFO RSZ-0039] Resized 3062 instances.
   [INFO RSZ-0038] Inserted 114 buffers in 3259 nets.
   [INFO RSZ-0046] Found 251 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 262 hold buffers.
   [INFO RSZ-0094] Found 241 endpoints with setup violations.
   [INFO RSZ-0051] Resized 299 instances: 299 up, 0 up match, 0 down, 0 VT
   [INFO GRT-0015] Inserted 1633 diodes.

Setup before the repair was -2.255 ns against sign-off's -2.267 ns on the same layout, and hold -0.602 ns at the slow corner against -0.640 ns.

Two faults of the first version were found this way and fixed. ``remove_fillers`` leaves the decap cells, which the route stage put in as ``FILLER_`` cells, so the legalizer found no room (DPL-0036); the stage now deletes them by name. Locking every unchanged cell around legalization, as for a frozen placement, left 885 cells without a site; only the cells that the repair changed and those that the legalizer moves now get new wires. ``sta::max_fanout_violation_count`` crashed OpenROAD (signal 11 in ``CheckFanouts``), so fanout misses are written with ``report_check_types`` instead.

Not checked
-----------

The detailed route, the second extraction and the misses after the ECO were not run, since the trial's route could not converge. The stage has not yet run on a route that converged, so its effect on sign-off's slack, slew and antenna checks is unknown. The repair found 3,398 slew misses where the extracted timing counted 16,368, and the reason for the difference was not looked into.

On the converged route of the base
----------------------------------

The base's detailed route converged to no router marker (``runs/route-strap-pitch.rst``), and the stage was run on its ``5_route.odb`` three times with 11 threads, each time up to the start of its detailed route, where it stopped. The repair is the same in all three:

.. code-block:: text

   == misses before
   wns max -1.223
   tns max -4.442
   hold at the fast corner: u_lane1.og_x[6]$_DFF_P_/SCD  slack 0.028 (MET)
   slew violations 12466, capacitance violations 80
   [INFO RSZ-0034] Found 2623 slew violations.
   [INFO RSZ-0039] Resized 2397 instances.
   [INFO RSZ-0038] Inserted 93 buffers in 2495 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   ECO cells: 12705 nets to reroute, 0 cells removed
   [INFO GRT-0012] Found 524 antenna violations.
   [INFO GRT-0015] Inserted 1584 diodes.

The extracted setup misses by 1.223 ns at 7 endpoints only (TNS -4.442 ns), and hold is met at every corner before any repair.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Antenna repair
     - Where it stopped
   * - first (acc2cb7)
     - three iterations, without ``-allow_congestion``
     - DRT-0352, input route guides are congested: the repair's own global route marks its guides congested unless told to allow it, as ``flow/grt.tcl`` does
   * - second (399446d)
     - three iterations with ``-allow_congestion``; 1,584, 231 and 252 diodes and 34 jumpers; the nets of new diodes and of cells moved for them lose their wires
     - DRT-1010, unsupported non-orthogonal wire, on 62 nets
   * - third (fde75fe)
     - one iteration, diodes only (GRT-0121 asks for one iteration on detailed wires); 1,584 diodes, 524 nets rerouted
     - DRT-1010 on the same nets at the same coordinates

The third run rules out the jumpers. The nets are spread over the die (for example ``_078418_`` at x 1,966 um on met1, ``sram_pin542`` at bank 1's edge on met3, ``res_tdata[14]`` at its pin), and the segments that the router names are short, with ends up to 0.7 um apart in both x and y. The router reads them so from the routed wires, which the stage does not edit on those nets; the router's own reading of wires that it wrote is the likely cause, and it was not traced further. The stage now catches the stop, takes the wires of the nets that the router names and routes again, at most five times. That version was started on a copy of the route with 4 threads (commit 8a6937f). It caught the stop twice, took the wires of 60 and then 29 named nets, and was in its third start of the router when this record was written; it has not yet completed, so the stage's result on this route is still unknown.

.. code-block:: text

   detailed routing stopped on diagonal wires (attempt 1): 60 of 60 named nets lose their wires
   detailed routing stopped on diagonal wires (attempt 2): 29 of 29 named nets lose their wires

The final stage was run on the route itself (``5_route.odb`` in place of ``5_eco.odb``), so that sign-off could read the converged layout before the ECO; see ``runs/signoff-route.rst``.

Parasitics of the changed nets, wire extensions and pin access
--------------------------------------------------------------

The third run's log showed ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` at its hold and setup repairs: with the extracted SPEF read and no parasitics source set, the resizer drops the parasitics of every net that it changes and sees no wire on it. Its setup repair started from -0.150 ns where the extraction had read -1.223 ns. The stage now names the placement estimate as the source (``est::set_parasitics_src placement``) after reading the SPEF, so a changed net gets a Steiner estimate while every other net keeps its extraction, and setup is repaired with a margin of 0.1 ns (``ECO_SETUP_MARGIN``).

The nets that the router had named with DRT-1010 were read from the route's wires with odb's wire decoder. Each has a point with a wire extension (``POINT_EXT``) next to a turn, for example a vertical step of one track written as a path of its own whose end carries an extension of 0:

.. code-block:: text

   == _043803_
   PATH; POINT 698050 526150; POINT_EXT 698050 526490 (ext 0)
   PATH; POINT 698050 526150; POINT 703570 526150 ...
   DRT-1010 begin=(698.05, 526.49) end=(703.57, 526.15), layer met2

The router's reading pairs the extended point with the next path's end. 1,072 of the route's nets have an extended point, and all 89 nets that the test run had named are among them; 494 have one at a turn in the narrower reading, which missed 38 of the 89. The stage now takes the wires of every net with an extended point before its detailed route.

Fourth run (0abb8b7, ``NUM_THREADS=8``, on the converged route):

.. code-block:: text

   [INFO RSZ-0034] Found 2551 slew violations.
   [INFO RSZ-0039] Resized 2165 instances.
   [INFO RSZ-0038] Inserted 232 buffers in 2494 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.   (from -0.073 ns against the 0.1 ns margin)
   ECO cells: 12812 nets to reroute, 0 cells removed
   [INFO GRT-0012] Found 535 antenna violations.
   [INFO GRT-0015] Inserted 1576 diodes.
   wire extensions: 961 nets lose their wires
   [ERROR DRT-1231] Pin clkbuf_4_1_0_clknet_tile_10_clk/X does not have access point
   [ERROR DRT-1231] Pin _177533_/Y does not have access point

With the estimate as the source, repair_design added 232 buffers where the third run had added 93, and setup repair started 0.027 ns short of its margin. The router met no DRT-1010, but stopped at the end of its first pass, 54 minutes in, on two output pins without an access point. The stage now computes access points (``pin_access``) before its detailed route and gives each standard cell with a signal pin that has none a site of padding on either side, legalizes, and reroutes the nets of every cell that moves, at most three times; the retry does the same for cells that the router names with DRT-1231. On the converged route itself ``pin_access`` leaves 696 pins without a preferred access point; the twenty that the trial listed were all SRAM data pins, which the router reached nevertheless, and how many of the rest are standard-cell pins was not read. So only standard cells are read, and more than 50 cells are left to the retry as a misreading.

Sixth run: clock balance, pin access and the retry
--------------------------------------------------

The fifth run (0cea97b) was stopped by hand during its repairs, since its pin access check also read SRAM pins and would have left every cell to the retry. The sixth run (``NUM_THREADS=8``) ran the stage of 0f98ede on the converged route, from 07:42:

.. code-block:: text

   clock balance: 12208 sinks of clk from 3.281 to 3.925 ns at the slow corner, window 3.585 to 3.905 ns
   clock balance: 26 buffers at 27 clock inputs, 2 inputs short of the window; expected arrivals from 3.557 to 3.925 ns, skew 0.368 ns
   [INFO RSZ-0034] Found 2551 slew violations.
   [INFO RSZ-0039] Resized 2165 instances.
   [INFO RSZ-0038] Inserted 232 buffers in 2494 nets.
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   ECO cells: 13405 nets to reroute, 0 cells removed
   [INFO GRT-0015] Inserted 1634 diodes.
   pin access, round 1: 0 cells with a signal pin without an access point
   wire extensions: 918 nets lose their wires
   [ERROR DRT-1231] Pin clkbuf_4_1_0_clknet_tile_10_clk/X does not have access point
   [ERROR DRT-1231] Pin wire4466/X does not have access point
   [ERROR DRT-1231] Pin _130907_/S does not have access point
   [ERROR DRT-1231] Pin _177533_/Y does not have access point
   detailed routing stopped on pins without access (attempt 1): 4 cells
   pin access: 4 cells padded, 9 cells moved, 23 nets to reroute

The clock balance gave the 26 buffers of its trial, and hold repair then found 26 endpoints where the fourth run had found 1. The check ahead of the router found no standard-cell pin without a preferred access point, yet the router named four, two of them the same as in the fourth run, about 13 minutes into its first pass: the check reads something other than what the router needs, and it is a weakness of the stage that it cost a start of the router. The retry padded the four cells, moved nine, and started the router again. No DRT-1010 came.

Its router markers after each pass since: 90,022, 57,592, 54,894, 20,623, 9,623, 5,865, 4,110, 3,567, 3,289, 2,860, 1,886, 1,538, 1,364, 1,290, 1,232 (pass 15, at 11:11). The later passes took 10 to 25 minutes each. The base's own detailed route from no wires had 79,457 after its first pass and 1,630 after its ninth, so the ECO's first pass left as many markers as a route from scratch; whether the router rips up more than the 14,346 nets without wires was not traced. The run had not finished when this record was written, so its layout, extraction and misses after the ECO are not known.

Sixth run, ended; why its router did not keep the route
--------------------------------------------------------

The sixth run ended with the session that started it, after pass 15. Its first pass had left more markers than the route stage's own first pass from no wires (90,022 against 78,595 in ``route.log``, with the same breakdown by layer), and each pass took as long as one of the route stage's, so the router had routed every net again. Three things were read to find out why.

A test run of the router on the converged route itself (``detailed_route -droute_end_iter 1`` on ``5_route.odb`` with every net wired, 14 threads, nothing changed) moved through its first pass with no marker (``Completing 70% with 0 violations`` after 37 s). The router therefore keeps the wires that it reads and routes only unwired nets in its first three passes. It nevertheless stopped on a pin of a net that had kept its wires:

.. code-block:: text

   routed nets at start: 135595
   [ERROR DRT-1231] Pin cfg_tgt_thr\[92\]$_DFF_PN1_/SCE does not have access point

The router takes a routed net's terminal from where its wire meets the pin and needs one of the pin's access points, which it computes again on the routed database, inside the same routing window. Those need not be the points that the wire was drawn to.

The stage was then split in two at 2cb0d2d: ``flow/eco.tcl`` repairs and writes ``5_eco_placed.odb``, and ``flow/eco_route.tcl`` routes it in detail and, where the router stops, mends the database, writes a retry database and exits with status 3, so that ``make eco`` starts the router again in a new process. The sixth run's retry had been the second call of the router in one process. Three attempts on the sixth run's placed database (``NUM_THREADS=8``) took 8.5, 10 and 11 minutes, each to the end of the first pass; they counted 820,443 markers 30% into it (attempt 2) and 1,683,634 60% into it (attempt 3), and named 4, 2 and 6 new pins without access. They were stopped by hand.

The placed database was compared with the route by cell states (master, place, orientation) and wires:

.. code-block:: text

   {'moved': 3569, 'master': 2166, 'new': 1919}
   wired 134196 wired nets on changed cells 11958

The stage had taken the wires of the nets of every changed cell (13,405 nets), yet 11,958 of them had wires again when it wrote the database, and the one compared with the route, ``_000009_``, ran up to met3 where the route had it on met1 and met2. The global route's incremental end and the antenna repair are the steps in between that write wires; which of them drew these was not traced. The router took them for routing to keep. Since 24b7b4d the stage takes the wires of every net on a changed cell once more, against the cell states of the route, just before it writes the placed database.

Seventh run: the repairs again, and the router keeping the route's wires
------------------------------------------------------------------------

The repairs of 24b7b4d (``flow/eco.tcl``, ``NUM_THREADS=8``, on the converged route, 12:12 to 12:32) repeated the sixth run's figures, and the new last step took the wires of every net of a changed cell:

.. code-block:: text

   wns max -1.223   tns max -4.442   slew violations 12466, capacitance violations 80   (extracted, before)
   clock balance: 26 buffers at 27 clock inputs, 2 inputs short of the window; expected arrivals from 3.557 to 3.925 ns, skew 0.368 ns
   [INFO RSZ-0034] Found 2551 slew violations.
   [INFO RSZ-0039] Resized 2165 instances.
   [INFO RSZ-0038] Inserted 232 buffers in 2494 nets.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO GRT-0015] Inserted 1634 diodes.
   ahead of detailed routing: 7654 cells added, resized or moved, 13641 nets without wires

``flow/eco_route.tcl`` then routed it keeping the wires of the other nets (the behaviour of 24b7b4d, now ``ECO_ROUTE_KEEP_WIRES=1``). The first pass took 28 minutes, with no stop on a pin, and left 938,544 markers:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        1      0   9322      0 143878      0  23327      0    577
   Min Area             0      0  65646      0      0      0  10368      0    254
   Short                0      6  98496     37 397773     63 126728     30  52392

The second pass, which also keeps the route's wires, stood at 917,962 at its 60%, and the run was stopped by hand. The 7,654 changed cells lie all over the die, under wires of nets that the repairs left alone, and in the first three passes the router may not move those wires, so the new nets' pins are reached through them. Keeping the wires serves an ECO of a few cells, as in the tool's notes, not one of this size. Since 870988f the stage takes every signal net's wires and routes from the global route's guides, which the sixth run's second call had in effect done; ``ECO_ROUTE_KEEP_WIRES=1`` keeps the old behaviour.

Eighth and ninth runs: routing from the guides
----------------------------------------------

The eighth run routed the seventh run's placed database with the stage of 870988f, every signal wire taken out (122,238 nets), ``NUM_THREADS=14``, from 13:24. Its router met no pin without access and no diagonal wire, and its markers after each pass were:

.. code-block:: text

   89,858  57,442  54,181  19,886  8,654  5,359  4,253  3,616  3,003  2,698  1,888

That is the sixth run's course within 1% (its tenth pass left 2,860, its eleventh 1,886), at 7.7 minutes a pass for the first three and 15 minutes from the seventh. The route stage's own route, from the global route of the same placement before the repairs, had 548 markers after its eleventh pass, so the repaired placement routes more slowly: it carries 1,634 more diodes, 258 more buffers and 2,165 larger cells. At that rate the route would not have converged before the session's stop, which ends every run without writing its database. The run was stopped by hand in its twelfth pass.

Since 328ad3b the stage can have the router write a database after each pass (``ECO_ROUTE_SNAPSHOTS=1``, the router's snapshot debug option, ``drt_iter<pass>.odb`` in the flow folder), and go on from one with ``ECO_ROUTE_RESUME``, which keeps every wire and so starts where the snapshot left off. The ninth run (328ad3b, ``NUM_THREADS=15``, snapshots on, from 14:57) gave the same 89,858 markers after its first pass and wrote ``drt_iter0.odb`` (313 MB) at 15:07. Its markers after each pass, to 17:12:

.. code-block:: text

   89,858  57,442  54,181  19,886  8,654  5,359  4,253  3,616  3,003  2,698  1,888  1,469  1,298

Each pass matched the eighth run's up to the eleventh, so 14 and 15 threads give the same route. Its passes took 7 to 20 minutes, and its thirteenth database (``drt_iter12.odb``) was written at 16:59. The run was still going when these figures were taken and ends with the session. A snapshot read back has guides and wires on every net of the first 20,000 (as ``5_route.odb``), but going on from one has not been tried yet.

Tenth run: going on from the ninth run's database
-------------------------------------------------

The ninth run's last database (``drt_iter12.odb``, 1,298 markers after thirteen passes) was routed on with the stage of 328ad3b, ``ECO_ROUTE_RESUME`` set to it, snapshots on and ``NUM_THREADS=8`` (a first start at 15 threads was stopped after four minutes, to give seven threads to the strip revision's route), from 17:35. The stage took the wires of the 1,162 nets whose wires carry extended points, as its resume does, and kept the rest. The router then starts its own pass schedule again from the first pass. Markers after each pass:

.. code-block:: text

   4,148  1,466  1,401  1,266  1,122  1,076  1,073  1,064  1,053  1,050
     947    864    811    798    765    750    697  1,886  1,194  1,081    938

So going on from a snapshot works: its first pass took 1.5 minutes, the second left 1,466 markers (13% above the ninth run's last count), and the eleventh passed below it. But the route stays near a thousand markers, and from its eighteenth pass each pass took 20 to 27 minutes of which most was one tile, with one or two threads busy (cpu 26 minutes in 22 of elapsed time). It was stopped by hand at 20:33 in its 22nd pass, to give its threads to the detailed route of the global route stage's slew repair (``runs/grt-slew-repair.rst``); ``drt_iter20.odb`` (938 markers) stays in the build cache, outside the repository.

Where the markers are: the snapshot after the 18th pass was routed for one pass by itself (2 threads, 4,730 markers with the 1,150 nets of extended points routed again). 1,213 of them, a quarter, lie in one 100 um square, x 100 to 200 um and y 800 to 900 um, the west end of the band between the two SRAM rows, where the global route overflows too (``groute_overflow``), and most in x 110 to 160 um, y 850 to 890 um. In that 60 x 60 um box, 336 cells fill 64% of the area, against 44% over the core; 29 of them are the ECO's slew buffers, 28 its wire buffers and 19 its diodes, and the nets in the most markers there are the repair's buffer nets (net2106, net2660, net2885). The ECO thus adds its repairs where routing is tightest, and those tiles set the pace of every pass. The slew repair at global route puts those repairs ahead of the route stage instead.

Eleventh run: the ECO on the slew-repaired route, and the wires that it keeps
-----------------------------------------------------------------------------

The base's route of the global route stage's slew repair (``runs/grt-slew-repair.rst``, route stage of f723cc6) had written its database after its 18th pass (``drt_iter17.odb``; markers after passes 15 to 18: 260, 237, 237, 509) when the last session stopped. That database served twice in this run: as the start of the route's resume (below), and as the input of an ECO probe, to measure how large the ECO is once the slews are repaired ahead of the route.

ECO probe (``flow/eco.tcl`` of f723cc6, ``NUM_THREADS=2``, the 18th-pass database as ``5_route.odb``; the route has 509 markers, so its extraction is close to, not equal to, the converged route's):

.. code-block:: text

   wns max -0.197   tns max -0.508   slew violations 448, capacitance violations 3   (extracted, before)
   clock balance: 24 buffers at 24 clock inputs, 0 inputs short of the window; expected arrivals from 3.582 to 3.910 ns, skew 0.328 ns
   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0039] Resized 71 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 97 nets.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   ECO cells: 1505 nets to reroute, 0 cells removed
   [INFO GRT-0015] Inserted 1375 diodes.
   ahead of detailed routing: 2110 cells added, resized or moved, 1965 nets without wires

Against the seventh run on the route before the slew repair (-1.223 ns, 12,466 slews; 2,165 resized, 232 buffers, 1,634 diodes, 7,654 changed cells, 13,641 nets), the repairs are a tenth of their size, and the diodes are now most of the ECO.

Its detailed route keeping the other nets' wires (``flow/eco_route.tcl``, ``ECO_ROUTE_KEEP_WIRES=1``, 7 threads) nevertheless counted 1,200,929 markers after its first pass, more than the seventh run's 938,544 with a quarter of the changes:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0   6398      0 204720      0  40410      0    466
   Min Area             0      0  77687      0      0      0  15198      0    334
   Short                0      2  98426      8 498859      6 186390      4  69156

So the markers did not come from the size of the ECO. The wires were compared, net by net, between the route's database and the placed one, with a signature of each wire's opcodes and points (every 20th net): of 6,748 sampled nets that kept a wire, none had the route's wire. The geometry was the same, but written again as a tree, path by path from the driver with its pins and default vias, without the router's extension points and patches. Two steps of the stage rewrite wires (a script that reads the route, runs one step and compares signatures, every 10th or 50th net):

.. code-block:: text

   after extraction (extract_parasitics):              same 0, changed 13682
   after the incremental global route, start and end:  same 2736, changed 0, unwired 0
   after the antenna repair (diodes only):             same 101, changed 0, unwired 2635

The extraction orders every wire (``flow/finish.tcl`` already wrote its database ahead of extraction, since it drops the router's patches), and the antenna repair takes the wires of nearly every net that it checks, which are then written back in the ordered form by the steps after it. The min-area markers on met1 and met3 are the lost patches. The sixth run's "wires that reappear" on changed nets are the same effect.

Since this commit ``flow/eco.tcl`` copies each signal net's wire into a wire of no net before it extracts (``save_wires`` in ``flow/eco_procs.tcl``: ``dbWire::create`` on the block and ``append``), which neither step sees, with the net's pins, and at the end gives its copy back to every net that is not on a changed cell and has the same pins, whether the repairs left it a wire or not (``restore_wires``). A test on the route's database: copy, extract, give back; 13,682 of 13,682 sampled wires are then the route's again. The repairs are unchanged (the same figures as above); 134,943 nets got their wires back and 1,886 copies were dropped.

Its detailed route keeping the wires (``flow/eco_route.tcl`` of this commit, ``ECO_ROUTE_KEEP_WIRES=1``, 7 threads; the 1,270 nets with extension points lose their wires as in every resume), markers after each pass:

.. code-block:: text

   22,315  7,704  6,576

against 1,200,929 after the first pass without the copies, and 89,858, 57,442, 54,181 for the eighth run's route of the whole design from the guides. The passes took 5, 3 and 2 minutes. At the end of its fourth pass (3,906 markers) the router stopped on a net that it found open (DRT-0206, ``net1504``, one pin not reached): the setup repair had moved ``net1504`` from pin B to pin C of the nand3_4 ``_215571_`` (a pin swap, which changes neither the cell's master nor its place), so the stage counted the net as unchanged, did not give it its copy, since its pins differed, but left it the rewritten wire to pin B. ``restore_wires`` now takes the wire of every net whose copy it drops.

With that, the stage again (7 threads; the same repairs, 134,943 wires given back, 1,886 copies dropped) and its route keeping the wires (7 threads, from 02:47), markers after each pass, to 04:26:

.. code-block:: text

   kept wires, ECO:          22,223  7,595  6,451  4,060  3,330  2,953  2,571  2,327  1,982  1,716  1,551
   full route of the base:   81,460 52,946 51,789 18,629  8,056  4,847  3,353  2,624  2,201  1,686    583

(the second line is the base's route of the same global route, ``runs/grt-slew-repair.rst``, 8 threads). Its first passes are far below a full route's, and its passes took 3 to 8 minutes, but from the sixth pass on it comes down more slowly than the full route did, which dropped to 583 in its eleventh pass. It was still going when these figures were taken, with a database after each pass in the build cache, outside the repository; it ends with the session's stop. Whether keeping the wires shortens the ECO's route is therefore not yet shown.

Going on from a pass's database in the route stage
--------------------------------------------------

The route stage's own resume (``ROUTE_RESUME`` in ``flow/route.tcl`` of f723cc6) was started on the 18th-pass database with 8 threads and stopped after 514 s, ahead of the first pass, on two pins that it found without access point (DRT-1231), one of them ``cfg_tgt_thr[92]``'s SCE pin, the pin named when the converged route was read back. The route then went on through the ECO route stage's resume (``flow/eco_route.tcl``, ``ECO_ROUTE_RESUME``, 8 threads, from 00:19), which takes the wires of the nets with extension points first (1,346 nets) and met no DRT-1231. Its markers after each pass:

.. code-block:: text

   3,058  723  625  458  443  371  362  338  323  302  162  149  140  140  140  138  138  255  135  104
     101   98   56   56   46   46   40   40    5    5    5    5    4    4    4    3    3    3    3    3
       3    3    3

The last seven passes, at 3 markers, took from seconds to 12 minutes each, and the route was stopped by hand at 02:40 in its 44th pass; its database after the 43rd stays in the build cache. The pin swap of the route stage has not been tried on its markers, since this route ran through the ECO route stage, which writes no marker report before its end. A router pass on that database with every wire kept (a script outside the flow: ``detailed_route -droute_end_iter 1``, 1 thread) wrote them: a met1 short between ``_011255_`` and ``net6092`` at (121.1, 871.5) um and two met1 spacing markers between ``_011249_`` and ``net2087`` at (133.1, 863.8) um, in the band's west end, where the ECO's markers gathered before (above). Whether the two pairs enter one cell on equivalent pins was not checked.

Since this commit the route stage does the same: going on from a database, the nets with extension points lose their wires, and where the router still stops on a pin without access or a diagonal wire, the shared procedure ``route_or_mend`` (``flow/eco_procs.tcl``, moved there from ``flow/eco_route.tcl``) takes the named nets' wires, writes ``5_route_retry.odb`` and exits with status 3, and ``make route`` starts the stage again in a new process, at most six times. A test of it: the old converged base route (``5_route.odb`` of a5e32c1/8a6937f) as ``ROUTE_RESUME``, ``NUM_THREADS=1``: 1,072 nets lost their wires, no stop on a pin, markers after each pass 2,281, 200, 122, 19, 11, 11, 0, in 81 minutes (attempt 1, exit 0). The retry path itself has not been taken in the route stage.

Twelfth run: the kept-wire route going on, where its markers gather, and sign-off on its layout
-----------------------------------------------------------------------------------------------

The kept-wire ECO route of 96c380d (above) was stopped by the session's end after its 13th pass (868 markers). It went on from that pass's database through ``ECO_ROUTE_RESUME`` (``flow/eco_route.tcl`` of 3fcf239, 7 threads, from 05:25), which first takes the wires of the nets with extension points, here 1,338 nets. Markers after each pass:

.. code-block:: text

   4,124  1,046  940  849  845  810  808  694  694  675  662  661  661  599  586  487  483  1,375  744  657  498  493  493

Going on thus costs the route its progress: 868 markers became 4,124. A router pass on the database of its 17th pass (483 markers), with every wire kept and no wire taken (a script outside the flow: ``detailed_route -droute_end_iter 1``, 4 threads), counted 486 markers and met no wire that it read as diagonal (DRT-1010). So ``ROUTE_KEEP_EXTENSIONS=1`` (774d3c3) keeps those nets' wires on a resume, in the route stage and the ECO's route, and leaves a net that the router does read as diagonal to the retry, which takes only the named nets' wires. It is off by default until the retry has taken such a net.

Where the markers are. Of the 486, 469 lie in x 62 to 241 um, y 833 to 899 um, the band's west end, where the base's route also ended (above); by kind, 258 met1 shorts, 112 met1 spacing, 66 met2 shorts, 32 met2 spacing and 18 on met3 and met4. That area holds 1,109 cells with 8,094 um2 of cell area in 12,600 um2 (64.2%), no register, and only 16 cells more than the route ahead of the ECO (all diodes), so the ECO's own cells do not make the crowd; the nets that it reroutes there do. A trace of the area's cells to the registers within twelve gates (a script outside the flow) finds the sample array (``u_arrays.samples``, 432 registers), ``u_arrays.next_m`` (258), ``u_arrays.prod_m`` (189), the target thresholds and scores (124 each) behind them, and pass control's reduction registers ahead (``u_pass.g1_y``, 33; ``u_pass.g1_r``, 16): it is pass control's reduction over the sample array. Routes of this area take most of every route's tail: the base's route of the same global route held 140 markers and then 3 there for many passes.

The same route with the extension-point nets' wires kept (``ROUTE_KEEP_EXTENSIONS=1``, 774d3c3, 6 threads, from the database of the 17th pass above, from 07:38): no net lost its wire, and the markers after each pass were

.. code-block:: text

   486  486  483  483  471  471  471  469  466  466  437  435  424  424  410  393  361  1,134  769

The first was stopped by hand at 09:36 after its 23rd pass, to free its threads; the second was still running at 10:02, when these figures were taken, and the session's stop ends it. Both came down in the tail more slowly than the base's route of the same global route ahead of the ECO, and both jumped back once (to 1,375 and 1,134) in a pass that rips up more.

The pin swap after the ECO, and room at a marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base route's last three markers (above) were read against the cells of their nets (a script outside the flow): the met1 short between ``_011255_`` and ``net6092`` lies on pins A2 and A3 of the a32o_1 ``_119063_``, which the function treats alike; the two spacing markers between ``_011249_`` and ``net2087`` lie where the inv_1 ``_119845_`` (pin A on ``_011249_``) abuts the a31oi_1 ``_119597_`` (pin B1 on ``net2087``), and the two nets share no cell. Since 774d3c3 ``flow/swap_pins.tcl`` also runs after the ECO's route (``SWAP_STAGE=eco``, on ``5_eco.odb`` and ``5_eco_drc.rpt``; ``make eco`` calls it), and with ``SWAP_ROOM=1`` it pads the cells of a marker's two nets within half a micron of a marker that no swap clears by a site on either side and legalizes them again, as the routes' retries do. Its test on a copy of that route (``SWAP_STAGE=eco SWAP_ROOM=1``, 1 thread): the swap of A2 and A3 of ``_119063_``; the two cells moved, by up to 10.5 um, and 7 nets lost their wires, and the decap and filler cells were taken out and put back (130,670). Pin access took 50 minutes on one thread; the router then counted

.. code-block:: text

   130  29  33  32  32

and kept 32 markers (21 met1, 11 met2) into its stubborn-tile passes, where it was stopped by hand after 2 hours. Room at a marker thus made more markers than it took, on this route, and ``SWAP_ROOM`` is off by default. The swap alone on another copy (``SWAP_STAGE=eco``, 4 threads; pin access 11 minutes): the same swap, the two other cells in place, and then

.. code-block:: text

   18  12  14  14  10  10

markers (10 on met1, 8 of them shorts) after six passes, still routing at the stop. So on this route, in the band's west end, rerouting the two swapped nets alone made more markers than the one that the swap was for; on the strip revision's route the same step had ended with none.

Sign-off on the layout of the 12th pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see what the ECO's repairs give ahead of a converged route, the final stage (``flow/finish.tcl`` of 774d3c3, 6 threads, 8 minutes) was run on the database of that route's 12th pass (435 router markers: shorts and spacing misses in the band's west end, so the routing and DRC checks would fail and were not run), and sign-off was run on its files in two parts, ``--only timing`` (``-j 4``) and ``--only antenna,placement,power,ir`` (``-j 2``). A run with ``--only`` is no sign-off. Against the sign-off of the route ahead of the ECO (``runs/signoff-route.rst``, the old route of a5e32c1/8a6937f):

.. code-block:: text

   check        route ahead of the ECO                  ECO layout, 435 router markers
   slack        setup -1.228 ns, 20 endpoints           setup -0.379 ns at ss, 8 endpoints, 1.683 ns in all
                hold met (0.023 ns)                     hold -0.028 ns at tt (3), -0.055 ns at ff (12)
   electrical   12,535 pins over slew at ss, 80 cap     505 over slew at ss, 143 at tt, 35 at ff; 14 over cap at ss
   antenna      152 nets, worst ratio 850               30 nets, 7 into SRAM data inputs
   clocks       pass                                    pass (port registers within 0.090 ns, clock slew 132 ps at tt)
   placement, power, ir, parasitics, corners, constrained, sdc, exceptions: pass (power 159.9 mW)

The worst setup path is ``u_pass.den_raw[24]`` to ``u_pass.g1_y[15]``, pass control's reduction, whose nets run through the crowded area; the hold misses are scan data inputs (``u_arrays.prod_m[111]`` to ``u_arrays.next_m[52]``'s SCD). The slow corner's slew report names 603 pins on 184 nets (scripts outside the flow, on the final database, the route's database ahead of the ECO and the two extractions):

- 144 of the pins are diodes, on 20 nets; 8 of those nets got diodes in the ECO's antenna repair, which runs after its slew repair, so nothing repaired the slews that they bring. ``flow/eco.tcl`` now runs ``repair_design`` again after the diodes, as the global route stage has done since f723cc6 (below).
- 47 nets carry over 20% more capacitance at the slow corner than in the extraction ahead of the repairs (``net6152`` 0.162 to 0.652 pF, ``net2114`` 0.065 to 0.436 pF, ``reg_rdata[17]`` 0.014 to 0.227 pF): rerouted nets of a route that had not converged, whose detours may still change.
- 11 nets are new, and the other 126 kept their capacitance within 20%; why the first repair left those was not traced.
- 93 of the pins lie in the crowded area.
- Against the flow's extraction of the route ahead of the ECO, read with the same SDC (448 pins over slew at the slow corner, ``report_check_types -max_slew -violators``), 392 of those pins are no longer listed, 56 still are, and 547 are new. The final stage's own count on the ECO layout is 496. So the ECO repaired most of the misses that it saw, and most of what sign-off lists came with the ECO's route, which had not converged.

The new step was run in the ECO stage on the same route (``flow/eco.tcl`` of 774d3c3 with the step, 4 threads, up to ``5_eco_placed.odb``), twice:

.. code-block:: text

   after the diodes: slew violations 96, capacitance violations 0     (the flow's extraction and estimates)
   margin 0%:   [INFO RSZ-0034] Found 21 slew violations.   no cell changed; 96 after it
                antenna legalization: 517 nets to reroute; ahead of detailed routing: 2110 cells, 1965 nets (as before)
   margin 20%:  [INFO RSZ-0034] Found 1571 slew violations.  [INFO RSZ-0036] Found 13 capacitance violations.
                [INFO RSZ-0039] Resized 1356 instances.  [INFO RSZ-0038] Inserted 130 buffers in 231 nets.
                after the repair: slew violations 54; antenna legalization: 11582 nets to reroute (stopped there)

So the flow's own count after the diodes (96 pins, on placement estimates of the changed nets) is a fifth of its count on the routed layout (496; sign-off 505), of which 547 pins came with the route (above), and at its default of no margin the step changes nothing; with a margin of 20% it gives 11,582 nets to route again. The step stays with no margin, for its counts; why repair_design leaves the 21 violations, and which part of the route's new misses would stay once it converges, were not traced.

The project's clock check on the same files (``scripts/clock_skew.tcl``, as ``make clock-skew-final`` runs it): core_clk skew 0.582 ns and insertion 4.021 ns at the slow corner (at ``bc_t[14]``), against 0.4 and 4.0 ns, with the earliest sink ``u_lane3.w_row[34]`` at 3.439 ns; clock slew 132 ps at typical, every register clock pin within 150 ps. The ECO's balance had expected arrivals from 3.582 to 3.910 ns (skew 0.328 ns) on its placement estimate of the new buffers' wires; the old route read 0.644 and 3.925 ns. The balance thus took a tenth of a nanosecond off the skew and missed its own window on both sides. Two clock paths, read at the slow corner on the route ahead of the ECO (the flow's extraction) and on the ECO layout (the final SPEF), with the SDC's derates, late for a capture clock and early for a launch clock (a script outside the flow, ``report_checks -format full_clock_expanded`` on a hold path into each sink), show why:

.. code-block:: text

                                           ahead of the ECO        ECO layout
   clkbuf_trunk_port_clk/X (launch)        0.564 ns, 0.371 pF      0.469 ns, 0.281 pF
   bc_t[14] clock pin (capture)            3.643 ns                4.021 ns   behind clkbuf_balance_4 (clkbuf_16) at spoke 17
   u_arrays.targets[14] clock pin (launch) 3.046 ns                3.288 ns   behind clkbuf_balance_5 (clkbuf_4) at spoke 16
   u_lane3.w_row[34] clock pin (launch)    3.248 ns                3.112 ns   no balance buffer (spoke 14)

- The balance puts its buffers at the inputs of the trunk's spokes, so the port's trunk buffer drives less (0.281 pF in place of 0.371) and is faster, and every sink not behind a balance buffer arrives about 0.1 ns earlier: the early side of the window moves down.
- A spoke's subtree holds early and late sinks together: spoke 17's subtree, delayed 0.38 ns by its balance buffer (0.613 ns through the clkbuf_16, whose input slew is the port trunk's 0.438 ns), holds bc_t[14], which went from 3.643 to 4.021 ns, past the window's top (3.890 ns) and the 4.0 ns budget.

So the balance's expected arrivals left out both the port trunk's new load and the late sinks under a delayed spoke. A balance at the spokes wants the trunk's delay computed again after each insertion and the latest sink of a subtree held under the window's top; neither was tried.

Thirteenth run: the kept-wire route going on from its best pass, and the ECO with the corrected balance
-------------------------------------------------------------------------------------------------------

The second route of the twelfth run above went on after its 19th pass to 686 markers in its 20th, and the session's stop ended it. The database of its 17th pass (361 markers, ``drt_iter16.odb``, the best of the run) was taken on through ``ECO_ROUTE_RESUME`` with ``ROUTE_KEEP_EXTENSIONS=1`` (``flow/eco_route.tcl`` of e1d1fe1, 7 threads, from 10:50); no net lost its wire, and the markers after each pass were

.. code-block:: text

   364  364  361  361  361  361  361  361  360  340  335  335  335  284  284  284  284  375  236  173  173  173
   145  145  145  145  145

(27 passes at 14:48; the last five at 145, each of 10 to 40 minutes). The pass that rips up more (the 18th) put the route back by 91 markers this time, against 773 in the run before. A one-pass read-back of the database of its 23rd pass (``detailed_route -droute_end_iter 1``, 4 threads, a script outside the flow) listed the 145 markers: 143 of them in the band's west end (x 62 to 241 um, y 833 to 899 um), 114 in the 100 um tile at x 100, y 800; 79 met1 shorts, 36 met1 spacing, 25 met2 shorts and 5 met2 spacing; the most on one pair of nets, 12, between ``_010852_`` and ``_011735_``. The markers touch 55 cells, nearly all small ones (``inv_1``, ``nor2_1``, ``a21oi_1``, ``nand2_1``, ``o21ai_0``), not the complex cells whose pins the swap addresses, so they are wires that found no track rather than pins without room. So the route's tail stays where it was, at a third of its size.

The ECO stage with the corrected clock balance (``flow/eco.tcl`` and ``flow/clock_balance.tcl`` of c79b32d, ``runs/clock-balance-route.rst``; 4 threads, 1,103 s, on the same route ahead of the ECO as the eleventh run, which was 96c380d's ECO) put the same 24 balance buffers in the same places, now expecting 3.324 to 3.676 ns (0.352 ns) where the eleventh run expected 3.582 to 3.910 ns (0.328 ns), and took the balance 7.5 minutes. Reading the extraction again after the balance gave 156 ``STA-1651`` warnings, one for each pin of the 26 changed clock nets that the SPEF still lists on its old net, which the estimate over it then replaces. The rest of the ECO against the eleventh run:

.. code-block:: text

                                        eleventh run (96c380d)    c79b32d
   hold endpoints found                 51                        45
   hold buffers                         51                        46
   setup endpoints found / resized      22 / 5                    22 / 5
   antenna diodes                       1,375                     1,362
   slew pins after the diodes           96                        96
   cells added, resized or moved        2,110                     2,094
   nets without wires                   1,965                     1,955

Its kept-wire route (``ECO_ROUTE_KEEP_WIRES=1``, ``ROUTE_KEEP_EXTENSIONS=1``, 4 threads, from 12:37) stopped twice in its first pass on pins without access (``DRT-1231``, two and then one, ``cfg_tgt_thr[92]``'s SCE and a RESET_B in detect's engine among them), and each time the stage mended the database and started the router again (exit 3, after 1,208 and 2,606 s). Its third start counted

.. code-block:: text

   20,441  7,170  6,166  3,384  2,756  2,457  2,317  2,279  1,963  1,802  1,165

markers after its first 11 passes (at 14:48), against 22,223 ... 1,551 for the eleventh run's kept-wire route after as many; it goes on at the session's stop, which ends it, with a database after each pass in the build cache.
