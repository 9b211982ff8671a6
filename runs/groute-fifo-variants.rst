Global route: FIFO RAM in the south row or in the west column
=============================================================

Both arrangements of the FIFO RAM were built from the same scan-inserted netlist (116,315 cells, C = 770,222 um2, core 2,117.38 x 1,411.68 um, 25 um channels) and taken through global routing. The row variant has the FIFO RAM upright at the west end of the south row. The column variant turns it with MXR90 into the west column under the target RAM, so the south row holds only banks 2 and 3. The banks keep their columns in both.

.. code-block:: text

   row:     Total          1085734        797606           73.46%            21 / 19 / 30262
   column:  Total          1087569        796306           73.22%            24 / 20 / 39090

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Overflow
     - Routed WNS (ns)
     - FIFO supply
   * - row (kept)
     - -1.947
     - -68.7
     - 30,262
     - -16.5
     - joined
   * - column
     - -1.352
     - -79.0
     - 39,090
     - -15.1
     - open

The row variant is kept. It overflows 23% less, its FIFO RAM is powered, and the FIFO row fits the strip revision with 176 um to spare in each gap at the measured cell area. The column variant is faster at placement because the FIFO control and mean tracker sit closer to the arrays, but that gain is lost at global route, and its FIFO RAM's ring is not joined to the grid (see the power grid record).

Neither variant routes. Both overflow on every layer, most on met1 and met2, and the routed timing is dominated by detours, so the routed WNS says little. In the row variant a third of the overflow lies in the west half of the band (y 600 to 800 um), where the FIFO control, mean tracker and arrays sit, and most of the rest around and across the target RAM and banks 0 and 2, whose SRAMs leave part of met3 and met4 open to routes.

Not checked: the column variant with the banks moved west into the room that the FIFO row leaves.
