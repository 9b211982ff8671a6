Power grid: FIFO RAM turned into the west column
================================================

The column variant turns the FIFO RAM with MXR90 so that its read port faces east. Its ring then has its met4 sides along its north and south edges, parallel to the horizontal met5 straps, and no strap crosses them. ``pdngen`` builds the grid but leaves the macro open:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (45.240um, 46.960um) - (452.260um, 48.700um), layer: met4.
   [WARNING PSM-0039] Unconnected instance u_fifo.u_ram.u_sram/vccd1 at location (248.750um, 383.750um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Three ways were tried. A macro grid over the turned instance with met5 stripes at 6.8 um pitch, over its supply pins or over its whole boundary, gave no shapes at all (PDN-0232). Extra met5 straps in the core grid, placed by offset over the ring's lower sides, were dropped or left without vias (PDN-0110). Plain R90 or R270 turn the ring the same way.

The power grid script therefore reports the open supply of a turned SRAM and goes on, so that the column variant can still be compared at global route. It must not be taken further until its ring gets straps of its own, for example met5 wires and via4 arrays written over the ring's sides by odb.
