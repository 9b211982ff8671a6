Floorplan: north banks side by side
===================================

Global routing of the frozen RTL put about a third of its overflow over bank 0 (9,924 of 30,704 reported after the tree), where horizontal capacity is zero. On the placement, 226 nets had pins both west of bank 0 and east of it at the bank's height. Most are short nets of detect's engine (for example ``u_detect.u_engine.mul_b``), whose logic fills the register area and spills into the 190 um gap between bank 0 and bank 1: 33 nets join x 800 to 900 um with x 1,400 to 1,500 um at y 1,400 um, 28 at y 1,300 um and 22 at y 1,200 um. The placer sees no obstacle in the SRAM, so it places connected logic on both sides of it.

The trial moved bank 0 east next to bank 1, two channels apart, so that the register area took the gap's width (x 540 to 1,022 um instead of 540 to 883 um) and no logic could sit between the north banks. The south row stayed as it was. Both placements carry the SRAM drivers (commit 9f50106) and were routed globally before the tree with ten rounds on 3 threads.

.. list-table::
   :header-rows: 1

   * - 
     - Banks spread (flow)
     - North banks side by side
   * - placed WNS, TNS (slow corner)
     - -0.076 ns, -0.153 ns
     - 0.000 ns, 0.000 ns
   * - tiles above 60% at global placement
     - 5 of 252 (63.0%)
     - 15 of 252 (63.0%)
   * - reported overflow inside bank 0's outline
     - 9,847
     - 769
   * - reported overflow at the west end (x below 200 um)
     - 13
     - 11,217
   * - total overflow
     - 28,505
     - 28,699

The crossing over bank 0 almost went away, but the total did not move. With the gap gone, lane 0 and lane 1 keep their logic in the band, which pushes the arrays and the mean tracker west: the mean tracker's registers now run down the west channel beside the FIFO RAM (10th percentile at x 24 um, y 182 um), and the west end of the band overflows by as much as bank 0 did. The trial was not adopted. The placer holds every tile at its 60% target, so moving free area from one place to another moves the overflow with it; the overflow needs fewer wires per unit of area, either from more placeable area or from logic with less wiring.
