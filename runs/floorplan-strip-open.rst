Floorplan: the strip open to logic
==================================

With the east column blocked, the cells fill 59.7% of the placeable area, and the placer holds every free tile at its 60% target. The trial that moved bank 0 next to bank 1 (``runs/floorplan-north-banks.rst``) showed what follows: overflow goes wherever logic is pushed. These trials open the strip, the east column less the 25 um that the result register keeps at its pins, to logic in this revision. The strip revision places the design again in its own core, so it loses nothing that it would otherwise have had. The placer's target density goes from 0.59 to 0.55, since the cells then fill about 53% of the placeable area.

All runs start from the same scan-inserted netlist of the frozen RTL with the SRAM drivers (commit 9f50106 or later), place with 3 threads and route globally before the tree with ten rounds.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS / TNS (ns)
     - Tiles over 60%
     - Overflow
     - Global-route WNS / TNS (ns)
   * - flow: banks spread, east column blocked, density 0.59
     - -0.076 / -0.153
     - 5 (63.0%)
     - 28,505
     - -2.450 / -210.4
   * - north banks side by side
     - 0.000 / 0.000
     - 15 (63.0%)
     - 28,699
     - -2.438 / -168.4
   * - strip open, density 0.55
     - 0.000 / 0.000
     - 0 (55.7%)
     - 27,836
     - -2.098 / -223.4
   * - north banks side by side and strip open, density 0.55
     - -0.102 / -0.103
     - 0 (55.7%)
     - 15,187
     - -2.185 / -226.4
   * - the same with routability-driven placement
     - 0.000 / 0.000
     - 40 (69.1%)
     - 11,640
     - -2.200 / -285.6
   * - north banks side by side, east column open beside the band only, density 0.58 (adopted)
     - -0.014 / -0.014
     - 0 (58.3%)
     - 15,616
     - -2.236 / -214.3

Opening the strip alone changed little: the logic still spilled across bank 0 (about 9,000 of the overflow) and the arrays' band stayed full. Together with the north banks side by side, the crossing over bank 0 is gone and the displaced logic finds room in the strip, so the overflow halves:

.. code-block:: text

   north banks side by side   Total          1256605        871449           69.35%            24 / 23 / 28699
   strip open                 Total          1257059        856446           68.13%            23 / 21 / 27836
   both                       Total          1256487        854721           68.02%            18 / 19 / 15187
   both, routability-driven   Total          1256569        907173           72.19%            10 / 11 / 11640

Routability-driven placement lowers the overflow further but packs the uncongested tiles up to 69.1%, against the floorplan's 60% limit, and adds 4.5% of wire; it is not used. The placements at 0.55 end with the placer's divergence guard, which reverts to its snapshot of least wirelength at an overflow of 0.18 instead of the requested 0.1 (``GPL-0999 Revert to iter: 484 overflow: 0.179``), and legalization takes up the rest. The adopted placement at 0.58 converges without it.

The same floorplans were also placed from a second synthesis of the frozen RTL, the one that keeps every register for the rtl check (``runs/synth-keepdc.rst``). There the whole strip open gave 26,145, because detect's registers spread into the strip beside bank 1 (10th to 90th percentile x 589 to 2,101 um) and their nets crossed both north banks (5,041 inside bank 0). That is why the adopted floorplan keeps the strip beside the macro rows blocked. With that floorplan the second synthesis still gave 34,470, most of it in the arrays' band and at the west end, against 15,616 from the flow's synthesis.

The floorplan now keeps the north banks side by side and opens the east column beside the band, at a density of 0.58. No logic crosses an SRAM any more. What overflows is the arrays' band (x 500 to 900 um, y 500 to 900 um, about 9,000) and the lanes' end of the band east of it (x 1,300 to 1,500 um, about 3,000). The project's floorplan check now holds the result register to its pins (every result flop within 40 um of the east edge, 0 of 63 farther on the flow's and the adopted placements) instead of keeping the east column empty, and it fails on the unplaced power-grid database, where all 63 flops are far from their pins.

The global-route overflow moved by several thousand between placements of nearly equal floorplans, so single figures here are not precise. Two results held in every trial: no floorplan change removed the arrays' overflow, and logic placed beside a macro row was joined to the band across the SRAM.
