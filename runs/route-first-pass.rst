Routing: first full pass
========================

The frozen RTL (commit 2042712) was routed from its clock tree database with ``flow/route.tcl`` at the settings that are now its defaults: ten rip-up rounds of global routing, two rounds of antenna repair and the detailed router bounded. This run had ``DROUTE_END_ITER=1``, which gives the router's passes 0 and 1, on 6 threads. A second run with three passes was stopped during its second pass, because it could not have reached the sign-off in this session.

.. code-block:: text

   Total          1254254        845794           67.43%            20 / 20 / 32986
   [INFO GRT-0015] Inserted 4149 diodes.
   [INFO GRT-0015] Inserted 991 diodes.
   [INFO DRT-0199]   Number of violations = 274722.     (pass 0)
   [INFO DRT-0199]   Number of violations = 270416.     (pass 1)
   [INFO ANT-0002] Found 224 net violations.
   [INFO ANT-0001] Found 283 pin violations.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global route after the tree
     - 4 min
     - overflow 32,986, 8.25 m of wire
   * - antenna repair, two rounds
     - 2 min
     - 1,907 violations down to 264, 5,140 diodes
   * - detailed route, pin access and pass 0
     - 63 min (8 of them pin access)
     - 274,722 markers
   * - detailed route, pass 1
     - 50 min
     - 270,416 markers
   * - check_antennas on the routed wires
     - under 1 min
     - 224 nets, 283 pins

The second pass removed under 2% of the markers, so more passes would not clear this placement. The router's report keeps 10,000 markers of each type: shorts and metal spacing, most of them on met1 (13,256 of the 21,072 kept). They crowd into one place. In 200 um tiles, the band above the east end of the FIFO RAM and the gap beside it (x 400 to 800 um, y 400 to 800 um) holds 12,717 of the 21,072 kept markers, the same area that overflowed most at global route after the region over bank 0. Of the 12,967 cells placed there, 1,272 are named registers of the arrays and fewer than 130 of other units, so the area is the arrays: the sample and product arrays with their 32-way column selects, packed at the placer's 60%.

Timing from the global-route estimate on the routed database, before extraction: WNS -2.205 ns, TNS -237.0 ns at the slow corner, worst hold -0.841 ns at the fast corner, 13,619 slew violations.

Next: the arrays need either a structure with less wiring (the column select is a full 32-way multiplexer for every broadcast word) or more room than the 60% that the floorplan leaves, and bank 0 needs the logic on its two sides kept apart (see the global-route record after the tree). Neither was tried in this pass.
