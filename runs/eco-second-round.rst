The ECO's second round on the base of c0a6b0e
=============================================

The whole sign-off run on the base's ECO layout of c0a6b0e ended SIGNOFF OPEN with 28 antenna nets, 360 pins over the slew limit at the slow corner, setup missed at 31 endpoints and hold at 20 (``runs/rtl-stop-reset-mends.rst``). All of them lie on wires that the ECO's own route drew after its repairs had run, so the ECO's repairs could not have seen them. 4d31d46 adds a second round of the same ECO (``make eco2``): it reads the first round's layout after ``make eco-clock``, extracts it, runs the same repairs (clock balance, slews and loads, hold, setup, antennas, slews after the diodes), routes the changed nets with every other wire kept, and has an eco-clock stage of its own. The final stage reads its database. The clock balance now skips the names of buffers that an earlier round left, since ``odb::dbInst_create`` gives no cell for a name in use. 10a0b32 makes the settings of the ECO's route that converged on this RTL's base its defaults (full bins of 10 um kept in place at 0.9, the unchanged nets' wires kept, wire extensions kept).

The layout that this record works towards is the base's and the strip revision's layout of the RTL of c0a6b0e through both ECO rounds, the final stage and a whole ``signoff run``. Neither revision has it yet. The build folders of the earlier runs were not on the machines of the two runs below, so each ran the flow again from synthesis.

The flow from synthesis, twice
------------------------------

First on 4d31d46 (``make place NUM_THREADS=14``, then ``make grt`` with 11 threads for the base and 4 for the strip revision, side by side), and then on b4a86b4, whose stages up to the route are the same (the same commands). Both run the stages of c0a6b0e with 2b913ad's tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, 4d31d46
     - Base, b4a86b4
     - Strip revision, 4d31d46
     - Strip revision, b4a86b4
   * - synthesis, scan
     - 180 and 40 s
     - 152 and 25 s
     - (the base's)
     - (the base's)
   * - floorplan, power grid
     - 5 and 6 s
     - 5 and 5 s
     - 8 and 7 s
     - 7 and 6 s
   * - placement
     - 526 s
     - 470 s
     - 651 s
     - 553 s
   * - tree
     - 888 s
     - 757 s
     - 1,048 s
     - 917 s
   * - global route stage
     - 2,429 s
     - 2,401 s
     - 2,365 s
     - 2,697 s

Every figure of the four global route stages equals the record of the run at c0a6b0e with 8 and 7 threads. Base: overflow 439 after the antenna repair's legalization and 531 after the slew repair, setup -1.591 ns before its repair, -0.703 ns after it and -0.547 ns at the end, 474 slew pins and 1 capacitance pin. Strip revision: overflow 555 after the legalization and 708 at the end, setup -2.485 ns before the repair, -0.599 ns after it and -0.731 ns at the end, 496 slew pins.

The base's detailed route
-------------------------

On 4d31d46, ``make route NUM_THREADS=14 ROUTE_SNAPSHOTS=1`` counted the same markers after each of its first 13 passes as the 8-thread route of c0a6b0e, in two hours. It was stopped after its 13th pass, and a two-pass route from that pass's database (below) was started; the machine's session ended during it, and none of its databases was kept.

On b4a86b4, ``make route NUM_THREADS=11 ROUTE_SNAPSHOTS=1`` from 15:58 counted the same markers again. Markers after each pass, with each pass's time:

.. code-block:: text

   pass      1      2      3      4      5      6      7      8      9     10     11     12     13
   markers 78,158 51,461 48,370 16,274 6,404  3,546  2,550  2,238  1,875  1,487    848    641    390
   minutes   14.5   15.5   13.6   14.4   8.1    5.2    4.0    3.8    5.9    9.7   12.6    9.4    5.9

So the router's markers do not depend on its thread count (8, 11 and 14 threads). The route of c0a6b0e went on from here to 10 markers after 22 passes, and a resumed route from its 22nd pass came to 2 markers after 30 more passes, with most of those passes spent on the last few markers.

The route stage was stopped after the 13th pass, and its database was taken through the stage as a study (``make route NUM_THREADS=11 ROUTE_RESUME=<13th pass's database> ROUTE_KEEP_EXTENSIONS=1 ROUTE_STUDY=1``, 953 s). The router stopped once on a pin without access (DRT-1231, ``cfg_tgt_thr[87]``'s SCE pin), the stage took that net's wire and started again, and two passes then left 401 and 391 markers. The pin swap is left out of a study's route since b4a86b4. The stage's figures on the global route's parasitics: setup -0.547 ns, 469 slew pins and 1 capacitance pin; 211 nets break an antenna rule (250 pins). The ECO's route, which keeps the wires of every net that the ECO leaves alone, is to finish these 391 markers with the ECO's own changes, in place of the tail of the route stage. Whether it converges from there is not known yet.

The strip revision's detailed route
-----------------------------------

On b4a86b4, ``make route REVISION=htd_b NUM_THREADS=4 ROUTE_SNAPSHOTS=1`` from 16:14, beside the base's stages:

.. code-block:: text

   pass      1      2      3      4      5      6      7      8      9     10
   markers 78,753 52,030 49,101 17,875 7,736  5,046  4,313  3,824  3,576  3,422
   minutes   30.2   29.9   31.3   35.5   13.9    9.4    7.4    7.7   15.3   22.2

The first six passes counted the same markers as the 7-thread route of c0a6b0e. That route, resumed from its 8th pass, stood at 2,938 markers after 12 more passes and was taken into its ECO at 2,941, whose route then stood at 4,687 markers after 7 passes (``runs/rtl-stop-reset-mends.rst``). This route was still running at the stop, and did not finish.

The base's ECO
--------------

``make eco NUM_THREADS=11 ECO_ROUTE_SNAPSHOTS=1`` on the route above, from 18:25, with the defaults of 10a0b32.

The ECO's repairs (1,025 s) on the extraction of the 391-marker route: 23 clock balance buffers, with an expected core_clk skew of 0.513 ns and four spokes short of the balance's window; slews, loads and fanout; 163 hold buffers; setup from -0.575 ns at 38 endpoints to no endpoint under 0 on that extraction, as the repair reports it (15 gates sized up, 1 buffer, 1 pin swap); 1,110 diodes, and 35 slew pins and 1 capacitance pin after them. 20,310 cells of the full bins were kept in place. 2,104 cells were added, resized or moved and 2,336 nets lost their wires; the route's own wires went back on the other 133,391 nets. The ECO of c0a6b0e's 2-marker route gave 23 balance buffers (0.514 ns), 163 hold buffers and 1,096 diodes, with 2,089 cells and 2,333 nets to route.

The ECO's route, with the wires kept, counted these markers after each pass, and ended with none after its 28th (5,959 s for the whole stage, the repairs included):

.. code-block:: text

   pass      1      2      3      4      5      6      7      8      9     10     11     12     13     14
   markers 17,480 5,661  4,721  2,305  1,563  1,424  1,296  1,125    944    706    489    385    287    253
   minutes    3.3    2.2    1.5    5.1    4.3    2.9    3.0    3.1    6.0    7.8    6.6    7.4    7.6    3.4

   pass     15     16     17     18     19     20     21     22   23-27     28
   markers  181    176    153    153     92     39      8      5       3      0

So the route stage's 391 markers were finished by the ECO's route, in as many passes as the ECO of c0a6b0e's 2-marker route took. On the stage's own extraction of the routed layout: setup -0.952 ns at the slow corner, hold -1.222 ns at the slow corner at ``u_arrays.samples[105]``'s scan input, 27 antenna nets (31 pins), 322 slew pins and 7 capacitance pins. As on c0a6b0e's ECO layout, where a trunk spoke was detoured and ``make eco-clock`` mended setup -0.958 ns and hold -1.210 ns, these come with a clock net that the ECO's incremental global route detoured: ``make eco-clock`` listed ``clknet_trunk_port_clk``, the trunk net from the clock port, with 171.8 um of wire on the route stage's database and 783.3 um after the ECO, and widened its guides to 10 of the balance and spoke buffers whose input pins stood outside them. Which endpoints that net's delay explains was not traced. ``make eco-clock NUM_THREADS=11`` (766 s) routed that net again to no marker in 5 passes; on its extraction setup is -0.018 ns at the slow corner (-0.020 ns in all), with 319 slew pins and 7 capacitance pins (hold not read). The second round (``make eco2``), the final stage and the sign-off run were not reached.

Where the layouts stand
-----------------------

Neither revision has a finished layout of this RTL through the flow of this record: the base's stopped after its first ECO round and its eco-clock stage, the strip revision's in its route. The base's last finished layout is of the RTL of c0a6b0e: route and ECO stages of 18babaa, ``make eco-clock`` and the final stage of bde1a0c, whole sign-off run SIGNOFF OPEN (``runs/rtl-stop-reset-mends.rst``). The strip revision's last finished layout is of the RTL before 6c2aff7 (cc4b374): route stage of ed17717 with the pin swap of fb838c8 and the final stage of ed17717, signed off in parts (``runs/place-strip-chains.rst``). ``make eco2`` has not run on any layout.

The two routes' ``drt_iter<pass>.odb`` databases were written into the build folder, outside the repository, so that a later run on the same machine could go on from them with ``ROUTE_RESUME`` and ``ECO_ROUTE_RESUME``; a run on a new machine starts again from synthesis, at about 2 h 10 min to the route stage's 13th pass on the base with 11 threads.

The clean-clone CI run (``.ci/run`` with an empty HOME and nothing beside the checkout) at b4a86b4 passed, 3 steps and none failed, in 1,437 s, beside the global route stages.

