Integration
===========

Assisi-HTD is one flat hard block, cell ``htd``, in sky130A with the sky130_fd_sc_hd cells and six sky130_sram_macros. It comes in two revisions with the same ports, logic and scan chains. The base ``htd`` is for the first stepping of the chip. The strip revision ``htd_b`` is for the second stepping, where the downlink compressor east of the block needs room for a second frame buffer. The strip revision is the base with its east edge moved in by 116.84 um and its height unchanged. Both revisions are built by make from the same scan-inserted netlist, so you can swap one for the other without touching the netlist above the block.

What is seen at the ports and registers, and every number format, is specified in ``doc/interface.rst``.

Outline
-------

The core of the base is sized for 44% utilization of the frozen cell area (892,079 um2 of standard cells, 1,238,101 um2 of SRAMs) at 1.5:1. The strip revision keeps the height and moves the east edge in until the same cells fill 48%, rounded to whole 0.46 um sites so that utilization stays at or below 48%. The derivation is given in ``doc/floorplan.rst``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Die area (um2)
     - Core, lower left to upper right (um)
     - Utilization
   * - ``htd``
     - 2,233.76 x 1,498.72
     - 3,347,781
     - (10.12, 10.88) to (2,223.64, 1,487.84)
     - 43.92%
   * - ``htd_b``
     - 2,116.92 x 1,498.72
     - 3,172,670
     - (10.12, 10.88) to (2,106.80, 1,487.84)
     - 48.00% (47.997%)

The origin is the die's lower left corner in both revisions. Every SRAM is at the same place and orientation in both, so the block's north, south and west surroundings are the same for both steppings. The block routes signals on met1 to met4 and uses met5 only for its supply straps. The abstract LEF obstructs every layer from li1 to met5 over the whole die, so nothing of the chip can be routed over the block.

Pins
----

Every signal pin is a rectangle at the die edge. North and south pins are on met2, 0.14 x 0.485 um. West and east pins are on met3, 0.8 x 0.3 um. Coordinates below are pin centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - ``htd``
     - ``htd_b``
   * - north
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]`` (81 pins)
     - met2
     - x 948.29 to 1,021.89, y 1,498.477
     - the same
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18 pins)
     - met2
     - x 721.05 to 905.97, y 0.242
     - the same
   * - west
     - ``pix_tdata[31:0]``, ``pix_tvalid``, ``pix_tlast``, ``pix_tready`` (35 pins)
     - met3
     - x 0.400, y 726.58 to 772.82
     - the same
   * - east
     - ``res_tdata[63:0]``, ``res_tvalid``, ``res_tready`` (66 pins)
     - met3
     - x 2,233.36, y 698.02 to 786.42
     - x 2,116.52, y 698.02 to 786.42

Every north, south and west pin of ``htd_b`` has exactly the layer, shape and place of the base's. The strip revision's floorplan copies them from the base's floorplan database, and ``scripts/pin_compare.py`` compares the two final layouts shape for shape. The east pins keep their order and their heights, and move west with the east edge by 116.84 um. From south to north they run ``res_tdata[0]`` to ``res_tdata[63]``, then ``res_tready`` and ``res_tvalid``.

To read the exact shapes of every pin, use the abstract LEF of the revision (``views/htd.lef`` or ``views/htd_b.lef``).

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - Functional mode
     - Scan shift mode
   * - core
     - ``clk``
     - ``core_clk``
     - 13.333 ns (75 MHz)
     - 40 ns
   * - register port
     - ``reg_clk``
     - ``reg_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - 40 ns

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps on both clocks. Timing is signed off at the slow corner (ss, 1.60 V, 100 C) for setup and at every corner for hold. In scan shift mode ``scan_en`` and ``test_mode`` are held at 1, and in functional mode both are held at 0.

Each port has a budget outside the block, given as the input or output delay that the block's SDC sets. The delays count from the mean arrival of the port's clock at the block's own registers, not from the clock pin. The budget is therefore what your side of the path may take when your clock tree is balanced to the block's insertion delay, which the timing models carry in their arcs from the clock pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift mode
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast`` in, ``pix_tready`` out
     - ``core_clk``
     - 4.7 ns
     - 10 ns
   * - ``res_tdata``, ``res_tvalid`` out, ``res_tready`` in
     - ``core_clk``
     - 5.3 ns
     - 10 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 22.5 ns
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 6.6 ns
     - 10 ns
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``
     - ``reg_clk``
     - 6.6 ns
     - 10 ns

Every input is taken to be driven by a ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. Every input goes to a register at the pin, and every output comes from one, except the resets and ``res_tready``. ``res_tready`` enables the result register directly, so it has 13.333 - 5.3 - 0.4 = 7.6 ns inside the block for one gate level and the register's enable.

Both SDCs also set the following, which you should keep when you time the block from its netlist:

- derates of 0.95 and 1.05 on cell and net delays, and 0.90 and 1.10 on the SRAMs, which have only a typical view,
- a 0.75 ns limit on every slew, which also holds the SRAMs' address, mask and select pins, since the flow drops the SRAM views' own 0.04 ns limit that no cell meets.

Resets
------

Each clock has an active-low reset that is asserted asynchronously and released through a two-stage synchronizer in its own domain. Under ``test_mode`` both synchronizers are bypassed, so that the scan clock controls every flop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Ports while it is asserted
   * - core
     - ``rst_n``
     - 4 ``clk`` cycles
     - ``pix_tready`` 0, ``res_tvalid`` 0, ``reg_ack`` 0, ``reg_rdata`` 0
   * - register port
     - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` 0, ``reg_rdata`` 0

Each reset pin is bounded to 13.333 ns from the pin to every register that it reaches, and has no hold check. What each reset clears and the first cycle after its release are given in ``doc/interface.rst`` (Resets).

Supplies and the power grid
---------------------------

The block has one supply pair, ``VDD`` (1.8 V nominal) and ``VSS``. The cells, taps and SRAMs (``vccd1`` and ``vssd1``) are all on it. The supply pins are the block's met5 straps, which run east to west across the whole core and over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Strap
     - Width
     - Centres (y, um)
     - Extent (x, um)
   * - ``VSS``
     - 1.6 um
     - 24.48 + 27.2 n, n = 0 to 53
     - 10.12 to the core's east edge (2,223.64 in ``htd``, 2,106.80 in ``htd_b``)
   * - ``VDD``
     - 1.6 um
     - 38.08 + 27.2 n, n = 0 to 53
     - the same

``VDD`` also has three short met5 pieces at y 18.70 um below the south SRAMs (x 117.88 to 336.60, 877.80 to 1,395.06 and 1,556.30 to 2,073.56 um). The strap heights are the same in both revisions, and only their east ends move with the east edge. Inside the block, met4 straps at 135.7 um pitch join the met5 straps to the met1 rails, and each SRAM's met4 ring is joined to the met5 straps that cross it. The LEF abstract lists every met5 shape of each pin.

You must connect every strap at its west end, its east end or both, on met5 at the strap's own height and width, since met5 is the top layer and nothing can reach the straps from above. Note that the straps end 10.12 um inside the die edge, within the abstract's met5 obstruction, so your power router must be allowed to reach a pin shape through the obstruction over that distance. The block's static IR drop is held to 3% of the supply per rail, from the ends of its met5 straps to every cell and SRAM, with each SRAM taken at 6 mW. That is the block's share of the drop. Your grid's drop from the chip's supply to the strap ends adds to it, so your own budget must leave the block its 3%. The last full sign-off run measured 0.048% on ``VDD`` and 0.045% on ``VSS`` in the base (clean run at commit 1dc272b, an estimate, since the SRAMs have only typical views). On the strip revision's first routed layout, ahead of its ECO, sign-off measured 0.211% on ``VDD`` and 0.222% on ``VSS`` (an estimate as well; ``runs/place-strip-chains.rst``).

Views
-----

``make views`` builds the hand-off views of the base, and ``make views REVISION=htd_b`` those of the strip revision. Each goes to the revision's build folder (``build/flow/views/`` and ``build/flow_b/views/``), with a ``manifest.txt`` that lists each file's size and MD5 sum. The cell is called ``htd`` in every view of both revisions, and the files are named after the revision.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
   * - layout
     - ``htd.gds``, ``htd_b.gds``
     - ``flow/finish.tcl`` writes the routed DEF, and KLayout streams it with the kit's cell GDS and the two SRAMs' GDS merged in. The stage stops on any via or macro that KLayout could not resolve.
   * - abstract
     - ``htd.lef``, ``htd_b.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the typical-corner session of ``flow/views.tcl``
   * - timing models
     - ``<revision>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one OpenROAD session per corner with only that corner loaded, on the extracted layout with propagated clocks and the functional SDC without its driving cell. Source latency is set to zero, so the arcs start at the clock pin.
   * - netlist
     - ``htd.v``, ``htd_b.v``
     - ``write_verilog`` of the final database, without fill, decap and tap cells
   * - parasitics
     - ``<revision>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenROAD's extraction with the kit's OpenRCX rules at maximum, nominal and minimum RC
   * - constraints
     - ``<revision>_func.sdc``, ``<revision>_shift.sdc``
     - ``write_sdc`` after reading ``constraints/func.sdc`` and then ``constraints/shift.sdc`` on the extracted layout

Each timing model is written in a session of its own because, with several corners loaded, every model gets the slow corner's clock-to-output and hides hold misses at the chip level. The written SDCs stand alone. The project's SDCs take their port reference from a procedure of the sign-off tool, and ``write_sdc`` resolves it into a ``-reference_pin`` at the clock pin of one of the block's registers, so the written files name neither a file nor a path. OpenSTA reads both with nothing but the hand-off netlist, its SPEF and the kit's Liberty files. ``scripts/handoff.py`` gathers the views and fails if an SDC in the folder sources a file, names an absolute path or calls the sign-off tool.

Known misses
------------

Neither revision is signed off. The last full ``make signoff`` run is the base's at commit 1dc272b (SIGNOFF FAIL). Since then the base's detailed route has converged to no router marker, and sign-off has read that route, ahead of the ECO, in parts (``runs/signoff-route.rst``): routing, DRC, LVS, IR drop, clocks, rtl and equiv pass there. The ECO stage has not finished a run, so no views of the current design exist. On that route core_clk's skew is 0.644 ns at slow, over its 0.4 ns budget. The strip revision's detailed route came down to one met1 short, which the route stage's pin swap (``flow/swap_pins.tcl``) cleared; sign-off has read that layout, ahead of its ECO, in parts (``runs/place-strip-chains.rst``), and the pin comparison passes on the two final layouts.

.. list-table::
   :header-rows: 1

   * - Miss
     - Revision
     - Figure
     - Run
   * - global-route overflow
     - ``htd``
     - 347 before the clock tree, 842 after it (ten rounds), at the lanes' end and the band's west end; the detailed route converged on it
     - flow at 51af4f4 (``runs/groute-strap-pitch.rst``)
   * - global-route overflow
     - ``htd_b``
     - 144 before the clock tree, 405 after it (ten rounds)
     - flow at acc2cb7 (``runs/place-strip-chains.rst``)
   * - detailed routing
     - ``htd_b``
     - one met1 short left from the 33rd pass, cleared by the route stage's pin swap; the layout has not had its ECO
     - route stage of ed17717 and ``flow/swap_pins.tcl`` on the global route of acc2cb7 (``runs/place-strip-chains.rst``)
   * - placement density
     - ``htd_b``
     - 68 tiles over 60%, at most 61.8%
     - placement at acc2cb7
   * - logic in SRAM channels
     - ``htd``
     - 2 cells legalized into SRAM channels
     - placement at 83a4ca1
   * - antennas
     - ``htd``
     - 152 nets, worst ratio 850 at met3, ahead of the ECO
     - route of a5e32c1 (``runs/signoff-route.rst``)
   * - setup
     - ``htd``
     - -1.228 ns at slow in func, 20 endpoints through pass control's constant tables, ahead of the ECO; hold is met at every corner
     - route of a5e32c1 (``runs/signoff-route.rst``)
   * - slew and capacitance
     - ``htd``
     - 12,535 pins over 0.75 ns and 80 over capacitance at slow, ahead of the ECO
     - route of a5e32c1 (``runs/signoff-route.rst``)
   * - antennas, setup, hold, slew
     - ``htd_b``
     - ahead of its ECO: 175 antenna nets; setup -0.593 ns at slow in func (49 endpoints, the constant tables); hold -0.081 ns at typical and -0.068 ns at fast, on register-port data into the target RAM's din0; 12,110 pins over 0.75 ns and 73 over capacitance at slow; clock slew 272 ps at typical at 10 clock pins
     - strip route, ed17717 and ``flow/swap_pins.tcl`` (``runs/place-strip-chains.rst``)
   * - clock tree skew and insertion
     - both
     - on the base's route, extracted: skew 0.644 ns at slow against the 0.4 ns budget, insertion 3.925 ns within 4.0 ns; the tree stage had estimated 0.307 and 3.432 ns (strip revision 0.318 and 3.488 ns, not yet measured on its route); sign-off's port-register and clock-slew checks pass on the base's route (0.178 ns, 130 ps). Budget the base's clock tree at 0.644 ns of skew until a balanced layout is measured
     - route of a5e32c1 (``runs/clock-balance-route.rst``); tree stage at 83a4ca1 and acc2cb7
   * - SRAM cells of the same name
     - both
     - the two SRAMs' GDS files share ten bit-cell and periphery cells of the same name, which KLayout merges into one cell with every shape twice; the copies have the same shape counts and extents in both files
     - clean run at 1dc272b
   * - start-up after a large step
     - both
     - after a brightness step of 15% in every band (a change of illumination), Q can go indefinite without ``FAULT``, since none of the vectors that the flag tests follows the background's mean spectrum; a step of 3,000 counts is flagged by the entry sum. The limit is stated in ``doc/interface.rst`` (``model_startup_gain`` in ``signoff/pending``)
     - ``model/check_model.py`` (``make model``)
   * - supply straps short of the die edge
     - both
     - the met5 straps end 10.12 um inside the die edge, under the abstract's met5 obstruction
     - abstract LEF of the clean run at 1dc272b

Because the routing is unfinished, the timing models, SPEFs and LVS of the base describe a layout with shorts and detoured wires. Use them for floorplanning and budgeting only until a revision passes sign-off. Power (153.8 mW on the workload at 13.333 ns in the same run) and IR drop rest on the SRAMs' typical-only views and are estimates.
