Both outlines through global routing with the met4 straps at 135.7 um
=====================================================================

This record follows the flow with the met4 straps at 135.7 um (``runs/pdn-strap-pitch.rst``) and the routability mode allowed up to the density map's 60%, through placement, the clock tree and the global route stage, on both outlines. The netlist is b966887's (128,066 cells, C = 892,410 um2). The base ran from ``build/``'s copy of the scan netlist with 8 threads, and the strip revision with 6 threads on the base's pins and chains of this run. The stages ran as ``make place``, ``cts`` and ``grt`` run them, from a checkout of the commit named in each row, and placement at 83a4ca1 is the same script as at the later commits.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Strip revision
   * - placement, slow corner (83a4ca1)
     - WNS 0.000 ns, target density reached 0.598
     - WNS 0.000 ns, target 0.600 (the band's own fill, 59.6%)
   * - density map at global placement
     - highest 59.9%, 0 of 252 tiles over 60% (passes)
     - highest 60.2%, 2 of 234 tiles over 60% (``density_map_b``)
   * - floorplan check
     - 2 cells legalized into channels (open), result register within 40 um of the edge (63 of 63)
     - passes
   * - global route before the tree, ten rounds (``make groute``, 1 thread)
     - 347, WNS -2.263 ns
     - 8,859, WNS -1.889 ns
   * - clock tree, slow corner (``make clock-skew``)
     - skew 0.307 ns, insertion 3.432 ns, setup -0.027 ns after the stage's repair, 38 hold buffers
     - skew 0.278 ns, insertion 3.437 ns
   * - global route after the tree (51af4f4)
     - 775; after the setup repair and legalization 842
     - 12,312; legalized 13,985
   * - setup at global route, slow corner
     - -2.218 ns before repair, -0.383 ns at the repair's end (353 endpoints, 70 repaired), -1.072 ns after legalization and rerouting
     - -1.978 ns, -0.263 ns, -1.045 ns
   * - diodes after two rounds of antenna repair
     - 5,401
     - 7,840

The west blob of the constant tables is gone on the base: the congestion map of the placement (``make congestion``, picture ``groute-strap-pitch-base.png``) puts 39.3% of the 347 at the lanes' end (lanes 2 and 0 by unit), 27.7% in the band west of x 900 um (pass control), and 11.8% in bank 2's band-side channel:

.. code-block:: text

   met1   horizontal    1423784   1315762   92.4        89          87       90
   met3   horizontal     711893    552812   77.7       156         143      156
   met2   vertical      1053752    896791   85.1        70          70       70
   met4   vertical       526947    342731   65.0        31          30       31
   lanes' end of the band                       48      0     88      0    136      0  39.3%
   band west of x 900 beside the arrays'        18     18     36     24     54     42  27.7%
   channel, band side of lane2                   3     29      7      2     10     31  11.8%

Setup repair at global route
----------------------------

The placement and tree stages repair on placement estimates, and the global route's detours took the base to -2.263 ns before the tree (``u_pass.den_raw[24]`` to ``u_pass.g1_y[5]``, through the constant tables, and the shared multiplier's sum and carry registers). The global route stage (``flow/grt.tcl``) now repairs setup on the global route's parasitics and then legalizes and reroutes what changed. Run inside the incremental route (``global_route -start_incremental`` first), the repair stayed at its first step for over 12 minutes on both outlines and was stopped. Started after the repair, the incremental route took a few seconds. The first try failed at once, since the estimate from the global route is refused once the incremental route has started (EST-0005).

The repair is held to 20% of the violating endpoints, as at placement. After it, legalization and the rerouted nets gave back 0.7 ns, and the route stage's gate, which the closure plan writes on placed setup, reads the slack on placement estimates: 0.829 ns on the base. The ECO stage repairs setup on the extracted routing.

Detailed routing
----------------

The base's overflow stays open (``groute_overflow``), after the attempts of ``runs/groute-after-arrays.rst``, ``runs/place-table-padding.rst`` and ``runs/pdn-strap-pitch.rst``, so the route stage routes it to convergence. Its result is in ``runs/route-strap-pitch.rst``. The strip revision's 13,985 is four times what the study below could not route, and its detailed route was not started.

A detailed-route study of the base at b966887's flow (9,406 overflow after the tree and legalization, 8 threads, at most ten passes) had 122,892 router markers after its first pass and 132,939 halfway through its second, and was stopped there.
