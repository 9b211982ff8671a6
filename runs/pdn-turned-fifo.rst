Power grid: FIFO RAM turned into the west column
================================================

The column variant turns the FIFO RAM with MXR90 so that its read port faces east. Its ring then has its met4 sides along its north and south edges, parallel to the horizontal met5 straps, and no strap crosses them. ``pdngen`` builds the grid but leaves the macro open:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (45.240um, 46.960um) - (452.260um, 48.700um), layer: met4.
   [WARNING PSM-0039] Unconnected instance u_fifo.u_ram.u_sram/vccd1 at location (248.750um, 383.750um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Three ways were tried. A macro grid over the turned instance with met5 stripes at 6.8 um pitch, over its supply pins or over its whole boundary, gave no shapes at all (PDN-0232). Extra met5 straps in the core grid, placed by offset over the ring's lower sides, were dropped or left without vias (PDN-0110). Plain R90 or R270 turn the ring the same way.

The fix fits the met5 straps to the turned RAM instead. The straps alternate VSS and VDD at half the pitch, so the pitch is stretched until the distance from the south vccd1 side to the north vssd1 side of the ring (683.1 - 7.86 = 675.24 um) is an odd number of half pitches, and the offset puts a VDD strap on the south side:

.. code-block:: text

   met5 pitch 27.5600 um, offset 23.1700 um, to meet the ring of u_fifo.u_ram.u_sram
   VDD met5 47.03 48.63      on the vccd1 side 46.96 to 48.70
   VSS met5 722.25 723.85    on the vssd1 side 722.20 to 723.94
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Column variant
     - met5 pitch (um)
     - FIFO RAM supply
   * - before
     - 27.2
     - open (PSM-0069)
   * - after
     - 27.56
     - joined, VDD on the south side and VSS on the north side

The row variant keeps the 27.2 um pitch. The pitch is rounded to 0.01 um for the manufacturing grid (PDN-0191 otherwise), which moves the far strap by 0.02 um. The turned RAM is joined at one side per supply, against every side for an upright one, and its static drop has not been computed.
