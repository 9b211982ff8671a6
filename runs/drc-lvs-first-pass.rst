DRC and LVS faults of the first pass
====================================

Two findings of the first full sign-off run were not explained when it was recorded: DRC markers along the VSS met4 strap at x 1,108.5 um, and LVS faults where "a wire touches its inner met1" at the SRAMs. The marker database, the GDS that the DRC read and the databases of each stage were read with KLayout's Python module and odb.

Where the 56,316 markers of the DRC's marker database lie:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Main rules
   * - on the power grid's via stacks
     - 6,255
     - m3.2 3,223, m2.2 2,896, via2 120
   * - inside or on the edge of an SRAM
     - 14,987
     - m1.7 6,966, m1.2 5,669, m2.2 817, m4.2 764
   * - elsewhere, signal against signal
     - 35,074
     - m1.2 23,224, m2.2 6,691

The power grid puts nothing inside an SRAM: of the 27,250 via stacks and 1,437 met1 rail pieces in ``2_pdn.odb`` none overlaps an SRAM outline, and the final database holds the same grid shape for shape. The strap at x 1,108.5 um is like every other one. Its met4 ends 2 um short of bank 0, and the markers on the same line over bank 0 (for example m1.2 at 1,110.17, 1,112.54 um) are signal met1 wires (``net2016``, ``net5429``) against an SRAM met1 shape at x 1,108.14 to 1,110.15 um that happens to lie under the strap.

The grid did have one flaw. The VDD and VSS met4 straps were 13.57 um apart, 29.5 met2 tracks, so every VSS via stack's met2 pad lay 0.08 um from a met2 track and every VDD pad 0.31 um from one. A signal on that track breaks m2.2 (0.14 um), and the markers show it: m2.2 on VSS stacks 2,542, on VDD stacks 354, and on the stacks' east and west sides 1,974 against 21. The first marker of the record, m2.2 at (1,108.48, 995.52) um, is net ``_058530_`` on met2 at x 1,108.30 to 1,108.44 um. Commit d0e6778 moves the VSS straps 0.23 um east, which puts every pad 0.31 um from its track. The grid rebuilt from the floorplan passes ``check_power_grid`` on VDD and VSS with the same via stacks, and a KLayout DRC of a grid-only window with test wires on every free met2 and met3 track gave 160 m2.2 markers before the move and none after. The m3.2 markers on the stacks stay: met3 tracks lie 0.34 um from each rail's centre, so the stack's met3 pad is 0.025 um from a track on both nets. No routed run has measured the effect yet.

The LVS faults are signal routing. Inside bank 0 the final layout has 2,816 met1 shapes, 569 met1-met2 vias and 1,101 met2 shapes of 299 nets, with fewer in the other SRAMs (u_lane1 151 met1 shapes, u_lane2 38 met1 and 119 met2, the FIFO RAM 58 met1, the target RAM 3). The first example place, (1,080.67, 251.94) um, is ``net4051``, the write data into u_lane2's ``din0[13]``, which runs straight through that SRAM:

.. code-block:: text

   - net4051 ( u_lane2.u_bank.u_sram din0[13] ) ( _210531_ A ) ( wire4052 X ) + USE SIGNAL
         + ROUTED met1 ( 1080770 276250 ) ( * 324190 )
         NEW met2 ( 1080310 44540 ) ( * 82800 )
         NEW met1 ( 1080770 227970 ) ( * 275910 )

The clock tree database has no wires and no cells over the SRAMs, so the routing stage put them there: global routing reported 11,239 of its 30,704 overflow on the zero-capacity gcells inside SRAM outlines (9,924 over bank 0), and the detailed router, stopped after two passes with 141,920 met1 shorts, left those paths in place. Both findings come down to the overflowing placement; see the records of the first routing pass and of the north-bank floorplan trial.
