Placement: density target and ABC script
=========================================

The density map after global placement showed 15 of 252 tiles above 60% of netlist cell area, the highest 63.0% at the west end of the band. Two settings of the global placer were tried on the row floorplan of the commit "Record global routing of the placed netlist" (130,565 cells, C = 885,255 um2), and one synthesis script.

A lower target density does not take effect. The placer counts the SRAMs, the soft blockages over the channels and the east column as fixed area, which leaves the cells 59.65% of the rest, and it raises any lower target to 0.60:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1771069.846 um^2
   [INFO GPL-0019] Utilization:                    59.651 %
   [WARNING GPL-0302] Target density 0.5600 is too low for the available free area.
   Automatically adjusting to uniform density 0.6000.

The flow's own setting of 0.59 was raised in the same way, so every placement so far ran at 0.60. A stop overflow of 0.05 in place of 0.1 made the placer diverge (GPL-0305).

ABC's own script was tried again now that carry chains are mapped as Kogge-Stone trees before ABC. It gives a third fewer cells, but the logic is far slower, so it stays out:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - C (um2)
     - Placed WNS before repair (ns)
     - Violating endpoints
     - Tiles over 60%
   * - delay script, target 0.59 (kept)
     - 130,565
     - 885,255
     - -3.118
     - 40
     - 15 of 252
   * - delay script, target 0.56
     - 130,565
     - 885,255
     - same placement (raised to 0.60)
     - 40
     - 15 of 252
   * - delay script, overflow 0.05
     - 130,565
     - 885,255
     - GPL-0305, no placement
     -
     -
   * - default script with the Kogge-Stone map
     - 85,750
     - 803,598
     - -11.468
     - 1,442
     - not run

Since the core is sized from C at 44%, a smaller C shrinks the core with it, while the 25 um channels and the east column keep their widths. The average density of the placeable area therefore stays near 60% whatever the synthesis gives, and the target of no tile above 60% can't be met by placement settings. It needs more placeable area: narrower channels on the band side, or logic in the part of the east column west of the strip. Both change the floorplan of the plan and are open. The FIFO RAM in the west column met the target (0 of 252 tiles) at the same placer utilization of 59.64%, but overflowed global routing more (see the global-route record).

Not run: global routing of the two new placements, which equal the kept one or did not finish.
