Global route: FIFO RAM in the south row or in the west column
=============================================================

Both arrangements of the FIFO RAM were taken through global routing twice, each time from one scan-inserted netlist. The row variant has the FIFO RAM upright at the west end of the south row. The column variant turns it with MXR90 into the west column under the target RAM, so the south row holds only banks 2 and 3. The banks keep their columns in both, and the channels are 25 um.

The first pair came from the RTL in progress (116,315 cells, C = 770,222 um2) and the stock carry map, the second from commit 843f50e with Kogge-Stone carry trees and setup repair after placement (130,565 cells, C = 885,255 um2, core 2,208.00 x 1,474.24 um).

.. code-block:: text

   843f50e row:     Total          1246867        787140           63.13%            49 / 33 / 77089
   843f50e column:  Total          1249547        946218           75.72%            58 / 58 / 85969

.. list-table::
   :header-rows: 1

   * - Netlist
     - Variant
     - Placed WNS / TNS (ns)
     - Tiles over 60%
     - Overflow
     - Wirelength (m)
     - Routed WNS / TNS (ns)
   * - RTL in progress
     - row
     - -1.947 / -68.7
     - 85 of 216
     - 30,262
     - 7.98
     - -16.5 / -1,605
   * - RTL in progress
     - column
     - -1.352 / -79.0
     - not run
     - 39,090
     - 7.98
     - -15.1 / -2,150
   * - 843f50e
     - row (kept)
     - -0.209 / -0.745
     - 15 of 252
     - 77,089
     - 7.55
     - -1.878 / -173.7
   * - 843f50e
     - column
     - 0.000 / 0.000
     - 0 of 252
     - 85,969
     - 9.56
     - -19.4 / -889.5

The row variant is kept. The column variant places better, most likely because the FIFO control and mean tracker then sit between the turned RAM's read port and the arrays, and its density map passes. At global route it loses that advantage: 12% more overflow, 27% more wire and a routed WNS of -19.4 ns against -1.9 ns, with most of the extra demand on met1 and met2 in the west part of the band. The same order held on the earlier netlist. Both column runs were made before the met5 pitch was fitted to the turned RAM (see the power grid record), so their FIFO RAM supply was open. That change touches only the met5 straps, which carry no signals. The FIFO row also fits the strip revision with 186 um to spare in each gap at this cell area, so the column is not needed for room either.

Neither variant routes. Both overflow on every layer, most on met1 and met2, so the routed timing of either includes detours and says little. In the row variant of the earlier netlist a third of the overflow lay in the west half of the band (y 600 to 800 um), where the FIFO control, mean tracker and arrays sit, and most of the rest around and across the target RAM and banks 0 and 2, whose SRAMs leave part of met3 and met4 open to routes.

Global routing took 44 minutes on 4 threads, most of it in the router's 50 extra rip-up rounds. On one netlist those rounds stopped at once with GRT-0229 (an edge count of 65535), and the script then routes again without them, which reported 69,270 for that netlist.

Not checked: the column variant with the banks moved west into the room that the FIFO row leaves, and the static drop at the turned RAM, which the fitted met5 pitch joins on one side per supply.

At RTL freeze
-------------

Both arrangements were placed again from the frozen netlist (commit 2042712, C = 892,079 um2) and routed globally before the clock tree with ten rip-up rounds. The row arrangement stays ahead at global route, while the column comes closer to the density target:

.. code-block:: text

   row:     Total          1254283        826903           65.93%            18 / 18 / 28656
   column:  Total          1256711        832368           66.23%            22 / 22 / 30948

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS / TNS (ns)
     - Tiles over 60%
     - Cells in channels
     - Overflow
     - Wirelength (m)
   * - row (kept)
     - -0.076 / -0.153
     - 5 of 252, highest 63.0%
     - 8
     - 28,656
     - 8.05
   * - column
     - -0.038 / -0.045
     - 2 of 252, highest 60.5%
     - 7
     - 30,948
     - 8.11

Neither meets the density target, and neither routes, so the row arrangement is kept for the first full pass.
