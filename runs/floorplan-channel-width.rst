Floorplan: channel width
========================

The channels were first 30 um wide. On a trial synthesis of the RTL in progress (145,567 cells, C = 977,266 um2), the soft blockages over them and over the east column took so much of the free area that the placer raised its own target density:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7000.
   highest 71.7% at x 10 y 822, 71 of 267 tiles over 60%

Its global route overflowed everywhere (84,063, routed WNS -27.5 ns). At 25 um, the lower end of the planned range, the same netlist placed with 34 tiles over 60% and a highest tile of 68.7%. The placer also inflates small cells by their pin density, about 14% here, which raised its target again. Switching that off (``-disable_pin_density_adjust``) spread the cells evenly at 59 to 60%, with 2 tiles just over the limit.

.. list-table::
   :header-rows: 1

   * - Channels
     - Pin density inflation
     - Tiles over 60%
     - Highest tile
     - Placed WNS (ns)
   * - 30 um
     - on
     - 71 of 267
     - 71.7%
     - -2.16
   * - 25 um
     - on
     - 34 of 267
     - 68.7%
     - -2.18
   * - 25 um (kept)
     - off
     - 2 of 267
     - 60.2%
     - -1.72

The arithmetic behind it: at 44% utilization the free area is C / 0.44, and of that the channels take about 16% and the east column, which holds only the result register, about 11%, so the cells fill about 60% of what is left before taps. The plan's 57% counted the channels at 15% and left the east column out.

Not checked: whether 25 um channels are wide enough at detailed routing. Global routing overflows at either width.
