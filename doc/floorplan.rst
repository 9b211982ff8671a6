Floorplan
=========

The block is one flat level, ``htd``, in a rectangle 1.5 times as wide as it is tall. Two rows of SRAMs run along the north and south edges, and the logic fills the band between them. Each SRAM's read port faces the band. The result register sits in a 25 um column at the east edge, at its pins. Beside the band, the strip that the second revision removes holds logic in this one, since that revision places the design again. The flow scripts in ``flow/`` build everything below from the netlist and find every object by its master or name, so the same scripts serve a new synthesis.

The figures here come from the flow on the frozen RTL (commit "Pipeline detect's correlation between the product, the alignment and the sum"), at the cell area given in the table of sizes. They are derived again at every synthesis until the outline is frozen (see "Freezing the outline").

Outline
-------

Utilization is the standard-cell area C of the scan-inserted netlist over the core area less the SRAMs. The six SRAMs take M = 1,238,101 um2, so at 44% the core is

.. code-block:: text

   core area   A   = M + C / 0.44
   core width  W   = sqrt(1.5 A)      rounded up to the 0.46 um site
   core height H   = A / W            rounded up to the 2.72 um row
   strip edge  W_b = (M + C / 0.48) / H
   strip       S   = W - W_b

The strip revision keeps the height and moves the east edge in to W_b, where the same cells fill 48%. The core sits 10.12 um in from the die in x and 10.88 um in y, a whole number of sites and rows.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - scan-inserted cells
     - 130,520 cells, C = 892,079 um2
   * - core
     - 2,213.52 x 1,476.96 um (die 2,233.76 x 1,498.72 um)
   * - utilization
     - 43.92%
   * - strip
     - 116.92 um, 5.3% of the width, edge at x = 2,106.72 um
   * - channels
     - 25 um
   * - tap cells
     - 26,772

The strip comes out wider than the 3 to 4% first planned, because the cell area is about 1.9 times the planned 0.47 mm2. It is whatever 48% gives.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Read port faces
   * - ``u_detect.u_target_ram.u_sram``
     - 1 kbyte 32x256
     - MX
     - 35.42, 1059.20
     - south
   * - ``u_lane0.u_bank.u_sram``
     - 1 kbyte 32x256
     - MX
     - 1047.42, 1059.20
     - south
   * - ``u_lane1.u_bank.u_sram``
     - 1 kbyte 32x256
     - MX
     - 1577.34, 1059.20
     - south
   * - ``u_fifo.u_ram.u_sram``
     - 2 kbyte 32x512
     - R0
     - 35.42, 39.66
     - north
   * - ``u_lane2.u_bank.u_sram``
     - 1 kbyte 32x256
     - R0
     - 908.04, 38.00
     - north
   * - ``u_lane3.u_bank.u_sram``
     - 1 kbyte 32x256
     - R0
     - 1577.34, 38.00
     - north

The SRAMs are placed by these rules:

- Every SRAM keeps one channel to the core edge and to its neighbours.
- The macro rows end one channel west of the strip plus the 25 um that the result register keeps in the strip revision, so no SRAM moves in that revision.
- In the south row, width left over is split equally between the gap after the FIFO RAM and the gap between banks 2 and 3. Those gaps (about 189 um here) are free area beside the banks, and they keep the same width in the strip revision, whose core the FIFO row fits with 164 um to spare in each gap.
- In the north row, banks 0 and 1 stand side by side at the east end, two channels apart, and the register area takes the rest. With a gap between them, the placer spilled detect's logic from the register area into it and joined the two parts straight across bank 0, where no horizontal track is free (``runs/floorplan-north-banks.rst``).
- x is rounded to the site grid, and each top edge to 0.8 um above a multiple of 6.9 um, an offset at which SRAM pins routed where others overflowed. Rounding always moves away from the nearest core edge.

The write port (``din0``, ``wmask0``, ``clk0``) is on the far side of each SRAM, so write data goes round the macro in its channels.

Column variant
~~~~~~~~~~~~~~

``make groute FIFO_PLACE=column`` turns the FIFO RAM into the west column under the target RAM, with its read port facing east. It uses MXR90, which also puts the read select at the north end next to the band. Plain R90 would face the read port into the west edge. The banks keep their columns. The turned RAM's ring has its met4 sides parallel to the met5 straps, so in this variant the power grid script stretches the met5 pitch (27.56 um here) until one VDD strap lies on the ring's south vccd1 side and one VSS strap on its north vssd1 side.

Channels and keep-outs
----------------------

Every SRAM has a 25 um channel on each side, covered by a soft placement blockage. Global placement puts no logic there, while repair buffers, the read capture flops and the strong drivers of the address, mask and select pins may still be legalized into them. Rows are cut only 2 um around each SRAM, so the channels have rows and taps.

Each switching address, mask and select pin of an SRAM is driven by its own ``buf_8``, which the placement step puts in the channel 4 um from the macro edge and legalization leaves within 20 um of the pin. The net from buffer to pin is kept from repair. No cell meets the views' 0.04 ns on the address pins at the slow corner, so those 98 pins are listed under ``[[timing.macro_pin]]`` with their measured slews and held to the SDC's 0.75 ns. ``make sram-pins`` checks the drivers and reports the slews.

The width is the lower end of the planned 25 to 30 um. On a trial synthesis of the RTL in progress, 30 um channels and the then blocked east column left the placer so little area that 71 density tiles went over 60%, against 34 at 25 um. Global routing overflows at either width (see the run records), so the channels are not yet proven by routing.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Contents
   * - middle band
     - y 481.2 to 1034.2, full width
     - FIFO control, mean tracker, arrays, pass control, lanes, detect
   * - register area
     - x 540.2 to 1022.4, north row
     - register port under its pins, detect
   * - gaps in the south row
     - between the FIFO RAM and bank 2, and between banks 2 and 3
     - lane logic beside its banks
   * - east column beside the band
     - x 2081.7 to 2198.6, y 481.2 to 1034.2
     - logic; the strip revision removes all east of x 2106.7
   * - east column beside the macro rows
     - x 2081.7 to 2198.6, north and south of the band
     - kept free by a soft blockage, since logic there is joined to the band across an SRAM
   * - result column
     - x 2198.6 to the east edge
     - result register only

The placer's regions cannot be used together with the channel blockages, since it then counts every blockage against each region and diverges. So the lanes are not fenced. Each lane's read capture and write data are tied to its own bank's pins, which keeps them near it. The result column carries a soft blockage of its own, and after global placement the script puts every flop that drives a result port, with the gate in front of it, beside its pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placed
   * - west
     - ``pix_*``
     - within 60 um of the middle of the band, met3
   * - east
     - ``res_*``
     - within 60 um of the middle of the band, in bit order, met3
   * - north
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - over the register area, met2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in the gap between the FIFO RAM and bank 2, met2

Every north and south pin lies more than 50 um west of the strip edge, so those edges need no change in the strip revision.

Strip revision
--------------

``REVISION=htd_b`` builds the strip revision in ``build/flow_b`` with the same scripts. Its core is the base core less the strip rounded down to whole sites, so its east edge lies at W_b rounded up to the 0.46 um site (254 sites, 116.84 um in from the base's edge) and utilization stays at or below 48%. The macro rows and channels are laid out from the unrounded strip edge, exactly as in the base, so every SRAM lands where it does there. The strip beside the band is gone, and the result column takes the last 25 um of the new core.

The pin placer would choose other slots on the narrower die, so the floorplan copies every pin shape from the base's ``2_floorplan.odb`` and moves the result pins west with the east edge. Placement stitches the scan chains in the order that the base's placement wrote (``3_scan_chains.txt``), so the chains are the base's flop for flop. It stitches them before global placement, so that the placer sees the chain nets: stitched after it, as the base's are, they doubled their wire and took the strip's global route from 1,905 to 8,859 overflow before the tree (``runs/place-strip-chains.rst``). ``scripts/pin_compare.py`` compares the final layouts of both revisions: every north, south and west pin in layer, shape and place, the order of the east pins, and the SRAMs' places.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - met1
     - rails on every row, 0.48 um
   * - met4
     - vertical straps 1.6 um wide, a VDD and a VSS strap in every 135.7 um (five times 27.14 um, ``runs/pdn-strap-pitch.rst``), stopped 2 um short of each SRAM; each VSS strap lies 0.23 um off the midpoint between its VDD neighbours, so that every via stack's met2 pad clears the met2 tracks by 0.31 um
   * - met1 to met4 stacks
     - via, via2 and via3 at every crossing of a rail and a met4 strap; via2 and via3 sit on the met3 track 0.34 um below the rail centre, so that the 0.33 um met3 pad takes one met3 track instead of two
   * - met5
     - horizontal straps 1.6 um wide at 27.2 um pitch (27.56 um in the column variant) across the whole core, SRAMs included; these are the block's ``VDD`` and ``VSS`` pins
   * - SRAM rings
     - each SRAM's met4 ring sides join every met5 strap that crosses them

Signals route on met1 to met4 only, and met5 carries power alone.

Density
-------

``scripts/density_map.tcl`` reads the database after global placement and prints the cell area of the netlist in tiles of about 100 um, as a share of each tile's area outside the SRAMs. Channels count as area, as they do in the utilization. Tiles less than a quarter free are shown as ``##`` and not judged. It fails when any tile is above 60%.

The placer aims at 0.58, and its routability mode may raise the target to 0.60 to make room for the cells that it inflates where routing is congested. On the base that leaves every tile at 60% or less (59.9% at most, ``runs/groute-strap-pitch.rst``). The strip revision's band fills 59.6% of its free area, so its target is 0.60 from the start. At a cap of 0.60 the mode had no room, two tiles held 60.2%, and pass control's constant tables stayed one blob that overflowed global routing by 2,465 after the tree. The strip revision's cap is therefore 0.63: 68 tiles then hold up to 61.8% (open), and the global route overflows by 405 after the tree (``runs/place-strip-chains.rst``). With the whole east column blocked the base's cells filled 59.7% of the placeable area, and the placer could not go below 0.59.

Routing congestion
------------------

Signals have two horizontal layers (met1 and met3) and two vertical ones (met2 and met4), and the horizontal direction runs out first. On the clean run at commit 1dc272b, routed at ten rounds, about two thirds of the global-route overflow is horizontal, before and after the clock tree. In the arrays' band (x 450 to 900 um, y 600 to 900 um) both directions overflow. At the lanes' end of the band (x 1,300 to 1,500 um), in the rest of the band east of x 900 um and in the channels on the band side of banks 0 and 2, nearly all of the overflow is horizontal, because every east-west net must pass through the band, where no SRAM covers met1 to met3. Over banks 0 and 2 both directions overflow where nets cross the SRAM. met4 keeps the most spare tracks. The analysis is in ``runs/groute-congestion.rst``.

To map the congestion of a database, route it with the flow's settings and read the result:

.. code-block:: text

   DB=build/flow/4_cts.odb OUT=build/flow/congestion openroad -no_init -exit scripts/congestion_map.tcl | tee congestion.log
   python3 scripts/congestion_map.py build/flow/congestion --log congestion.log --image congestion.png

``ROUTE=0`` reads a stored global route instead, and ``--box`` picks the area whose nets are listed.

Running the flow
----------------

.. code-block:: text

   make synth        Yosys, build/flow/1_synth.v
   make floorplan    scan replacement, then build/flow/2_floorplan.odb
   make place        power grid and placement, build/flow/3_place.odb
   make groute       build/flow/3_groute.odb
   make ci-flow      placement, floorplan check, density map, early sign-off

``FIFO_PLACE=column`` builds the column variant under ``build/flow/column``. Every OpenROAD run uses ``NUM_THREADS`` threads, 4 by default. Logs and stage times are in ``build/flow/logs``.

``scripts/check_floorplan.tcl`` holds the placed database and the flow's settings to these targets: utilization, outline, macro orientation, rows and read-port direction, channels and their blockages, keep-outs, the result register at its pins, pin edges and order, supply pins and routing layers, scan replacement, enables and the chain plan.

Freezing the outline
--------------------

The outline is frozen at the C measured at RTL freeze, 892,079.3248 um2, which is the default of ``CELL_AREA_UM2`` in ``flow/setup.tcl``. The outline, the SRAMs and the pins are derived from that figure and no longer move with a new synthesis, and the floorplan check fails if the netlist drifts more than 2% from it. ``CELL_AREA_UM2=`` on the command line sizes the outline from the netlist's own area again.
