Detailed routing of the base with the met4 straps at 135.7 um
============================================================

The base's global route after the tree overflowed by 842 once legalized (``runs/groute-strap-pitch.rst``), and that overflow stays open in ``signoff/pending`` after the attempts of its records, so the route stage routed it to convergence with no pass bound. It ran as ``make route`` runs it, from a checkout of a5e32c1 with 14 threads, on the global route stage's database of 51af4f4 (the route stage and the pending row changed between them, not the database).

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

Where it stands
---------------

The router was still running when this record was written, in its sixteenth pass, 1 h 35 min after it started, with 188 markers after pass 14 and the count falling by 2 to 15% a pass since pass 12. The record gives no routed database, since none had been written: the stage writes ``5_route.odb`` only when the router stops, and the ECO stage, the final stage, the views and the sign-off run wait for it. Where the last markers lie was not read (the router writes its marker report at its end).

For comparison, the study at b966887's flow (9,406 overflow after the tree, ``runs/groute-strap-pitch.rst``) had 122,892 markers after its first pass and more halfway through its second. Here the first pass left 78,595, and the count fell below 1% of it by pass 10.
