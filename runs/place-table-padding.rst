Placement: padding the constant tables
======================================

About three quarters of the base's global-route overflow at b966887 (6,573 before the tree, ``runs/groute-after-arrays.rst``) lay in one blob at the west edge of the band, where the placer packs pass control's two 256-entry constant tables (``SQUARE`` and ``SEED``). This run tried to spread the tables' cells with placement padding, so that their wiring would have more tracks around it. It failed on both outlines, and the flow does not pad the tables.

Cause read before the change
----------------------------

The fan-in cone of the 51 table registers ``u_pass.g1_y`` and ``u_pass.g1_r``, traced back through combinational cells to the first registers (up to 12 levels), holds 2,217 cells and 13,569 um2 on the base's placement at b966887. Its inputs are ``u_pass.den_raw[24:15]``, ``pos``, ``k_cur`` and the multiplier's other operand registers. 90% of the cone lies in x 32 to 287 um and y 807 to 889 um, about 21,000 um2, so the cone alone fills 65% of that area. It is ROM logic: eight index bits reach nearly every cell, and each output collects from hundreds of them, so it needs more tracks per um2 than the rest of the band.

The same tables, synthesized alone with the flow's delay script, map to 2,081 cells and 9,684 um2, and with Yosys's default area script to 1,373 cells and 7,667 um2, so another mapping would shrink the cone by about a fifth and leave it a ROM.

Change tried
------------

Before global placement, every combinational cell of the cone (1,968 cells before repair) got ``set_placement_padding -left N -right N``, with N of 2 and 4 sites. The padding counts in the global placer's density, so the cone takes more area at the same target. Placement and global routing then ran as in the flow, 4 threads, ten rounds, from the floorplans of b966887 (strip revision on the base's pins and chains).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Overflow, ten rounds
     - WNS at global route (ns)
     - Cone's 5 to 95% extent (um)
   * - base, b966887, no padding
     - 0.000
     - 6,573
     - -1.574
     - x 32 to 287, y 807 to 889
   * - base, 2 sites
     - 0.000
     - 15,436
     - -1.608
     - x 21 to 287, y 780 to 943
   * - base, 4 sites
     - -0.526
     - 29,610
     - -26.329
     - x 19 to 291, y 748 to 1,036
   * - strip revision, b966887, no padding
     - 0.000
     - 16,211
     - -2.354
     -
   * - strip revision, 2 sites
     - 0.000
     - 24,658
     - -2.126
     -

The padding spread the cone north and south along the west edge, but the blob grew with it. On the base with 2 sites the band west of x 900 um took 86.0% of the overflow (against 75.3%), split by unit into pass control 54.3%, detect 18.2% and the mean tracker 12.2% (``make congestion`` on the run's placement). On the strip revision it took 57.7% (against 41.6%), pass control 37.5%, detect 17.7%.

Diagnosis
---------

The west end of the band is full: pass control, detect's logic next to the target RAM, the mean tracker at the pixel pins and the FIFO's control all sit there, and the band holds 57 to 58% of cell area in nearly every tile. Padding the tables gives them more area only by pushing pass control and detect further into that same end, which adds more crossing wires than the tables lose. The tables need room that the band does not have, or a place away from the crowd, and neither comes from padding.

Not done: placing the tables elsewhere (placement regions fail with the channel blockages, ``runs/place-regions.rst``), and an area-mapped synthesis of the tables alone.
