Global route after the clock tree
=================================

Global routing after the clock tree stage was run on two netlists, with ten rip-up rounds and the layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4. The first netlist is the stitched one with detect's denominators cleared at reset (commit 535939c), the second adds the pipelined correlation (commit 2042712, RTL freeze).

.. code-block:: text

   535939c   Total          1252878        965965           77.10%            42 / 56 / 106641
             [INFO GRT-0018] Total wirelength: 9400373 um
   2042712   Total          1254254        845794           67.43%            20 / 20 / 32986
             [INFO GRT-0018] Total wirelength: 8253745 um

On the first netlist more than half of the reported overflow lay at the west end of the band (x below 200 um, y 500 to 1,100 um), where horizontal edges carried 31 to 46 routes against a capacity of 12 to 16. The nets there were local ones, 100 to 400 um long, of the mean tracker and of detect's correlation, whose logic the placer had spread under the target RAM with weak gates on long wires (the same logic that missed setup by 5.4 ns after the tree). With the correlation pipelined, that logic is smaller and packed closer, and the west end carries almost no overflow.

Overflow in 100 um tiles, reported gcells only (the router's report keeps 20,000 entries):

.. list-table::
   :header-rows: 1

   * - Area
     - 535939c
     - 2042712
   * - west end of the band, x < 200 um, y 500 to 1,100 um
     - 44,893
     - 1
   * - over bank 0, x 900 to 1,400 um, y 1,000 to 1,450 um
     - 2,226
     - 11,011
   * - band above the FIFO RAM and bank 2, x 500 to 900 um, y 500 to 700 um
     - 6,350
     - 7,044
   * - all reported
     - 78,873
     - 30,704

What is left is mostly over bank 0, where the gcells have no capacity: nets between the register area west of bank 0 (detect's engine) and the gap east of it (lane 0 and lane 1 logic) are routed straight across the SRAM. The placer does not see the SRAMs as routing obstacles, so it puts connected logic on both sides of a bank at the same height. The next floorplan pass has to keep such logic in the band, for example by partial blockages in the upper part of the north gaps, and to relieve the band above the FIFO RAM.

Timing at global route, with the antenna diodes and fill in, on the second netlist: WNS -2.205 ns, TNS -237.0 ns at the slow corner, hold -0.841 ns at the fast corner. These include the detours of the overflowing nets.
