Placement: regions and soft blockages
=====================================

The floorplan was meant to keep each lane's cells near its bank with placement regions, and the result register in the east column with an exclusive one. On the floorplan with soft blockages over the SRAM channels, the global placer could not place a region at all:

.. code-block:: text

   [INFO GPL-0014] Region name: result.
   [INFO GPL-0015] Region area:                 87268.915 um^2
   [INFO GPL-0017] Fixed instances area:       328498.806 um^2
   [INFO GPL-0019] Utilization:                    -0.793 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The fixed area that it charges to the region is the area of every soft blockage in the core, not of those inside the region. With the blockages removed the same region placed cleanly (fixed area 0, every member inside, one other cell in it before legalization). Inclusive and exclusive regions failed alike.

The channels need their blockages, since the placer otherwise fills them with logic and global routing overflows at their mouths. So the flow uses no placement regions. The east column is covered by a soft blockage of its own, and after global placement the script moves each flop that drives a result port, with the gate in front of its D input, beside its pin. Detailed placement then legalizes them there. The lanes are left to the placer's wirelength, which pulls each lane's read capture and write data to its own bank's pins.

.. list-table::
   :header-rows: 1

   * - Check on the trial placement
     - With regions
     - Without regions
   * - global placement
     - GPL-0304, no placement
     - finished
   * - cells east of the strip edge that are not result logic
     - no result
     - 0

Not checked: how far each lane's accumulators spread from their bank. The density map shows where cells are, not which unit they belong to.
