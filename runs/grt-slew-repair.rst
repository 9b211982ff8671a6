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

Its detailed route (route stage of f723cc6, ``NUM_THREADS=8``, a database after each pass and a marker report every five, from 20:33) is the judge of both effects: whether the route converges on the larger overflow, and how many slews the extraction still finds, which sets the size of the ECO. Its markers after each pass, to 22:36, against the route of the same tree without the repair (``runs/route-strap-pitch.rst``, 12 threads):

.. code-block:: text

   with the repair:  81,460  52,946  51,789  18,629  8,056  4,847  3,353  2,624  2,201  1,686  583  445  354  278  260
   without:          78,595  50,140  49,331  16,630  6,158  3,407  2,422  1,750  1,383  1,048  548  375  224  193

So far it follows the old route's course 5 to 40% higher, at 6 to 12 minutes a pass. It ends with the session's stop without a routed database; its snapshots stay in the build cache, outside the repository, for ``ROUTE_RESUME``.

The strip revision's outline
----------------------------

The same stage (f723cc6, ``NUM_THREADS=2``, 1,320 s) on the strip revision's tree stage (capped placement of acc2cb7):

.. code-block:: text

   wns max -1.808                                   (before the setup repair)
   wns max -1.089                                   (after it)
   global route overflow after legalization: 405
   after antenna repair: slew violations 14560, capacitance violations 47
   [INFO RSZ-0034] Found 7902 slew violations.
   [INFO RSZ-0039] Resized 7514 instances.
   [INFO RSZ-0038] Inserted 1089 buffers in 2640 nets.
   global route overflow after the repair: 649
   wns max -1.295
   worst slack min -0.010
   slew violations 460, capacitance violations 2

On the strip revision the repair takes the slew misses from 14,560 to 460 as on the base, and costs 244 of overflow (405 to 649, +1.6% area), but setup at global route gets 0.206 ns worse (-1.089 to -1.295 ns), where on the base it got 0.833 ns better, and hold reads -0.010 ns: repair_design sizes and buffers for slew and load without regard to slack. Neither outline has been routed with it yet, so the change stands on its global-route figures only.

