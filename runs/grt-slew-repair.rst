Slew repair after the antenna diodes, at global route
=====================================================

Why
---

On the base's converged detailed route (flow at a5e32c1, ``runs/signoff-route.rst``) sign-off found 12,535 pins over the 0.75 ns slew limit at the slow corner, the worst on antenna diodes (3.352 ns), and 80 over capacitance. The ECO stage's repair_design on that layout then resized 2,165 cells and added 232 buffers all over the die, and with its diodes and hold buffers it changed 7,654 cells, so that its detailed route has to start from the guides and takes as long as a full route (``runs/eco-stage.rst``). Nothing in the flow repaired slews after the global route stage's antenna repair, which put 5,401 diodes on long nets: repair_design ran last in the tree stage, on placement estimates and without the diodes.

Change
------

``flow/grt.tcl`` (f723cc6) estimates the global route's parasitics once the diodes are legalized, runs ``repair_design -slew_margin 20 -cap_margin 20`` (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``), legalizes the new and resized cells and routes their nets again incrementally. The margin is for the detailed route's detours; it was not calibrated against an extraction.

Three runs stopped in repair_design with ``[ERROR EST-0104] inconsistent parasitics state`` (at once, inside an incremental global route, and after a fresh full global route). The stage estimated parasitics for a report after the setup repair's legalization; from then on every edit of the database (the diodes, the jumpers, the legalization) marked nets for a new estimate, and only a repair command clears those marks, while a repair that starts with marks left stops. With that report moved behind the repair, the fourth run passed.

Run
---

``flow/grt.tcl`` of f723cc6 (the same script but for comments) on the base's tree stage of the flow at 51af4f4 (``4_cts.odb`` of the build folder whose route converged), ``NUM_THREADS=2``, 1,776 s:

.. code-block:: text

   == 19:34:27 Repair setup at global route
   wns max -2.218
   [INFO RSZ-0094] Found 353 endpoints with setup violations.
   [INFO GRT-0015] Inserted 4324 diodes.
   [INFO GRT-0015] Inserted 1077 diodes.
   global route overflow after legalization: 842
   == 19:39:15 Repair slews and loads after the diodes
   wns max -1.072
   after antenna repair: slew violations 15112, capacitance violations 57
       final |     +1.7% |    7576 |    1234 |          2716 |         0
   [INFO RSZ-0034] Found 7963 slew violations.
   [INFO RSZ-0036] Found 66 capacitance violations.
   [INFO RSZ-0039] Resized 7576 instances.
   [INFO RSZ-0038] Inserted 1234 buffers in 2716 nets.
   global route overflow after the repair: 1048
   == 20:00:44 Report timing at global route
   wns max -0.239
   tns max -5.895
   worst slack min 0.012
   slew violations 547, capacitance violations 3

The slew counts of the timer are pins, those of the repair nets (with the margin). Up to the repair the run repeats the stage's earlier figures (setup -2.218 ns before and -1.072 ns after the setup repair, 5,401 diodes, overflow 842).

Result
------

.. list-table::
   :header-rows: 1

   * - At global route, slow corner
     - Without the repair
     - With it
   * - pins over the slew limit
     - 15,112
     - 547
   * - pins over the capacitance limit
     - 57
     - 3
   * - setup WNS
     - -1.072 ns
     - -0.239 ns
   * - hold worst slack
     - not read
     - 0.012 ns
   * - global route overflow
     - 842
     - 1,048
   * - cell area
     - 
     - +1.7%

The repair took setup at global route from -1.072 to -0.239 ns (the route stage's gate, which reads placement estimates, gave 0.800 ns against -0.667 ns, and 0.829 ns before), and left 547 pins over slew on the global route's estimate, where the route had 12,535 on its extraction. It also cost 206 of overflow, since the 7,576 larger cells and 1,234 buffers lie mostly in the congested band.

Its detailed route (route stage of f723cc6, ``NUM_THREADS=8``, snapshots after each pass, from 20:33) is the judge of both effects: whether the route converges on the larger overflow, and how many slews the extraction still finds, which sets the size of the ECO. It had not finished when this record was written; the figures follow below when it has.
