Detailed routing of the base with the met4 straps at 135.7 um
============================================================

The base's global route after the tree overflowed by 842 once legalized (``runs/groute-strap-pitch.rst``), and that overflow stays open in ``signoff/pending`` after the attempts of its records, so the route stage routed it to convergence with no pass bound. It converged to no router marker after 46 passes (see "Convergence"). The first run ran as ``make route`` runs it, from a checkout of a5e32c1 with 14 threads, on the global route stage's database of 51af4f4 (the route stage and the pending row changed between them, not the database).

.. code-block:: text

   global route overflow 842, setup WNS 0.829 ns against -0.667 ns
   global route overflow open in signoff/pending (groute_overflow): routing to convergence

Router markers by pass
----------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
     - Time (min:s)
   * - 0
     - 78,595
     - 7:08
   * - 1
     - 50,140
     - 7:24
   * - 2
     - 49,331
     - 7:09
   * - 3
     - 16,630
     - 8:17
   * - 4
     - 6,158
     - 4:07
   * - 5
     - 3,407
     - 2:29
   * - 6
     - 2,422
     - 2:29
   * - 7
     - 1,750
     - 1:59
   * - 8
     - 1,383
     - 3:31
   * - 9
     - 1,048
     - 4:25
   * - 10
     - 548
     - 6:53
   * - 11
     - 375
     - 9:46
   * - 12
     - 224
     - 11:12
   * - 13
     - 193
     - 6:29
   * - 14
     - 188
     - 6:35

After pass 2, 33,017 of the 49,331 markers were met1 shorts and 10,695 met1 spacing; after pass 14, 141 of 188 are on met1 and 47 on met2, shorts and spacing only. From pass 10 on, a pass keeps one or two of the 14 threads busy (6:36 of processor time in 6:35 for pass 14), since few windows hold a marker.

Convergence
-----------

The first run of this record was stopped at the end of a session in its eighteenth pass (138 markers after pass 17), before it wrote a database. The same stage was run again from the same ``5_1_grt.odb``, from a checkout of a5e32c1 with 12 threads, and gave the same count after every pass that both runs finished. It converged after 46 passes and 3 h 13 min (``route took 11577 s``):

.. code-block:: text

   passes 15 to 29:  172, 162, 162, 138, 90, 68, 41, 34, 32, 31, 31, 31, 11, 11, 11
   passes 30 to 46:  11, 11, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 1, 1, 1, 0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 5577325 um.
   Total number of vias = 1018827.
   router markers: 0
   [INFO ANT-0002] Found 152 net violations.
   wns max -1.066
   worst slack min 0.012
   slew violations 15123, capacitance violations 57

From pass 20 on, the router alternates guide, stubborn-tile and optimization passes, and the last markers were met1 shorts (4 from pass 32 to 41, 1 from 42 to 45). The slack and slew figures are on the global route's estimate, not extracted. The 152 antenna nets and the setup and slew misses are the ECO stage's work (``make eco``).

For comparison, the study at b966887's flow (9,406 overflow after the tree, ``runs/groute-strap-pitch.rst``) had 122,892 markers after its first pass and more halfway through its second. Here the first pass left 78,595, and the count fell below 1% of it by pass 10.
