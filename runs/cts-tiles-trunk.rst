Clock tree: tiles, an own trunk and measured balancing (trial)
==============================================================

This trial of the tree stage sorts the core clock's flops into tiles before the tree builder runs, builds the trunk above the tiles itself, and balances the tiles' trees by measurement. On the placement of the clean run at commit 1dc272b the core clock meets its budget at the slow corner: skew 0.336 ns against 0.40 ns and insertion delay 3.945 ns against 4.00 ns. The stage took 1,063 s on 3 threads. The trial's stage is kept as ``runs/cts-tiles-trunk.patch`` (``git apply`` it to ``flow/cts.tcl`` at 1dc272b) and is not yet in the flow, because nothing after the tree was run on it.

Cause
-----

The first tree (the stage as at 1dc272b) gave skew 0.826 ns and insertion 4.715 ns on this placement, not the 1.094 and 4.943 ns of ``runs/cts-first-tree.rst``, which came from an earlier placement. The denominators of detect were not the latest sinks here: their eight delay buffers put them at 4.30 to 4.34 ns. The latest sinks were flops of the mean tracker, at 4.715 ns after 9 levels:

.. code-block:: text

   clkbuf_0_clk                      0.898 ns   port net of 528 um, 0.53 ns slew at the root buffer
   clkbuf_1_1__f_clk                 1.301 ns
   clkbuf_leaf_6_clk                 1.751 ns
   u_mean.u_gate.u_cell              2.156 ns
   clkbuf_0_u_mean.pixel_clk         2.480 ns
   clkbuf_1_0_0_u_mean.pixel_clk     2.850 ns
   clkbuf_2_1_0_u_mean.pixel_clk     3.240 ns
   clkbuf_3_3__f_u_mean.pixel_clk    4.082 ns   fanout 10, net of 2,107 um
   clkbuf_leaf_86_u_mean.pixel_clk   4.714 ns   at x 1,932 um, 920 um east of the gate

The earliest was ``u_lane0.e_addr[4]`` at 3.889 ns, 8 levels with one delay buffer, hung by the tree builder on an upper level of lane 0's tree. The miss is inside the gated trees, not between them. The tree builder gives each clock gate one H-tree over all its flops, and the flops of the mean tracker (900 in the west, 100 in the south, the rest scattered up to x 2,000 um), the arrays, the lanes and the ungated control lie over up to 2 mm. Those trees took 1.8 to 2.6 ns below their gates and spread inside by 0.68 ns (mean tracker), 0.50 ns (ungated), 0.47 ns (lane 0) and 0.33 ns (arrays). Each is near or over the whole budget, so no trim of the delay chains could pass, and the trees with no delay buffer above them already reached their last flops at 4.38 ns (arrays) to 4.72 ns (mean tracker).

Options of the tree builder alone did not help (short runs of the tree, the SRAM pins, legalization and the old trim, without repair):

.. list-table::
   :header-rows: 1

   * - Added to the stage's options
     - Skew (ns)
     - Insertion (ns)
   * - none
     - 0.826
     - 4.715
   * - ``-balance_levels``
     - 0.826
     - 4.715
   * - ``-sink_clustering_size 50 -sink_clustering_max_diameter 100``
     - 1.123
     - 4.714
   * - ``-macro_clustering_size 10 -macro_clustering_max_diameter 500``
     - 0.886
     - 4.847
   * - ``-distance_between_buffers 300``
     - 1.566
     - 6.347
   * - ``-no_obstruction_aware``
     - 1.058
     - 4.907
   * - ``-clustering_unbalance_ratio 0.8``
     - 1.420
     - 5.149
   * - ``-delay_buffer_derate 0``
     - no change: the option does not reach the gated trees' delay buffers
     -

Fix
---

1. Tiles. The flops of each clock gate, and the ungated flops, are sorted into 400 um tiles. Tiles of fewer than 16 flops join the nearest larger tile within 400 um, and tiles of more than 300 flops are halved until they hold no more. Each gate keeps its largest tile, and each other tile gets a copy of the gate (``<gate>_r<n>``) on the same enable and test enable. Each tile of ungated flops gets a ``clkbuf_16``. Gates and buffers sit at the middle of their flops. 56 gate copies and 20 tile buffers gave 103 trees, and the tree builder's tree inside each spreads by 0.1 ns or less at the slow corner, but for one flop of lane 2 that it hung 0.4 ns early (item 3).
2. Trunk. Above 103 tiles the tree builder's own tree took 2.6 to 2.9 ns to reach them through five H-tree levels, and its delay chains overshot by up to 0.8 ns. The stage takes that trunk out down to the gates and tile buffers, and groups their clock pins by halving along the longer side into groups of at most 8 within 500 um, doubling the span at each level up (25, 5 and 1 groups), with a ``buf_16`` at the middle of each group and one beside the port. ``buf_16`` is 0.05 ns faster than ``clkbuf_16`` at 0.05 to 0.2 pF at the slow corner. Above the first level each branch longer than 300 um gets a driver of its own beside the group's buffer (23 of them). That took the top two stages from 1.78 to 1.21 ns, and the latest tree from 4.233 to 3.826 ns.
3. Balance. Every tree is measured by the mean slow arrival of its flops. While it lowers the latest mean, the latest tree's root moves one trunk level up (three moves, 3.826 to 3.745 ns). The other trees then get chains of ``buf_16`` ahead of their roots, as many as bring their means closest to the latest, each tree's delay a buffer learned from the round before (three rounds, 331 buffers). The last buffer of each chain is then tried in every ``clkbuf`` size, and the sizes are kept only if they narrow the spread of the means; here they widened it from 0.220 to 0.264 ns and were undone. A flop more than 0.15 ns ahead of its tree's mean gets ``clkbuf_2`` buffers in front of its clock pin (``u_lane2.d_go``, 0.400 ns, two buffers).
4. The old trim of the register tree's delay chain is gone with the tree builder's trunk.

The sizes above are the stage's defaults; ``CLOCK_TILE_UM``, ``CLOCK_TILE_MIN_FLOPS``, ``CLOCK_TILE_MAX_FLOPS``, ``CLOCK_TRUNK_UM``, ``CLOCK_TRUNK_FANOUT``, ``CLOCK_TRUNK_UPPER_FANOUT``, ``CLOCK_TRUNK_REPEAT_UM``, ``CLOCK_TRUNK_SPLIT_UM``, ``CLOCK_TRUNK_CELL``, ``CLOCK_LIFTS``, ``CLOCK_BALANCE_STEP`` and ``CLOCK_EARLY_LIMIT`` override them. Repeaters every 1,000 um on longer trunk connections found none on this placement.

The full runs of the stage, each followed by the check on its own database:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Skew / insertion, slow (ns)
   * - t0
     - as at 1dc272b
     - 0.826 / 4.715
   * - t1
     - tiles, trunk without branch drivers, balance
     - 0.312 / 4.331
   * - t2
     - branch drivers above the first trunk level
     - 0.378 / 3.945
   * - t3
     - the chains' sizes undone when they widen the spread
     - 0.336 / 3.945

The latest sink is now the FIFO RAM's clk0, hung on a leaf of an ungated tile, after 12 levels:

.. code-block:: text

   clkbuf_trunk_port_clk             0.397 ns   beside the port
   clkbuf_trunk_2_0_clk              0.771 ns
   clkbuf_trunk_2_0_clk_s0           1.189 ns   branch driver
   clkbuf_trunk_1_0_clk              1.608 ns
   clkbuf_trunk_0_2_clk              1.975 ns
   clkbuf_delay_14/15/16/261_clk     2.729 ns   balance chain, four buffers
   clkbuf_tile_12_clk                2.951 ns
   clkbuf_0_clknet_tile_12_clk       3.357 ns
   clkbuf_3_2__f_clknet_tile_12_clk  3.874 ns
   u_fifo.u_ram.u_sram/clk0          3.945 ns

The earliest is ``u_lane0.w_row[10]`` at 3.610 ns, under a copy of lane 0's gate. All flops lie between 3.61 and 3.90 ns.

Tool lines of run t3:

.. code-block:: text

   u_arrays_gate.u_cell: 3622 flops in 20 tiles (281, 281, 280, 280, 252, 194, 169, ...)
   u_mean.u_gate.u_cell: 1216 flops in 14 tiles (266, 266, 207, 207, 55, 50, 50, 31, 27, 20, 17, 8, 8, 4)
   56 gate copies
   clk: 2947 ungated flops in 20 tiles (284, 284, 267, 220, 220, 219, 219, 208, 208, 167, ...)
   took out 47 trunk cells above 103 trees
   0 repeaters on long trunk connections, 23 branch drivers
   tree means 2.307 to 3.826 ns before balancing
   lift u_mean.u_gate.u_cell_r1 from clkbuf_trunk_0_3_clk: latest mean 3.826 to 3.779 ns
   lift g_lane_gate\[0\].u_gate.u_cell from clkbuf_trunk_0_24_clk: latest mean 3.779 to 3.750 ns
   lift u_arrays_gate.u_cell from clkbuf_trunk_0_3_clk: latest mean 3.750 to 3.745 ns
   round 3: 7 buffers added or removed, tree means 3.621 to 3.842 ns
   sizing widened the tree means from 0.220 to 0.264 ns, so it is undone
   u_lane2.d_go$_DFF_PN0_: 0.400 ns ahead of its tree, 2 buffers
   [INFO RSZ-0032] Inserted 54 hold buffers.
   4_cts took 1063 s, exit 0
   core_clk slow  insertion 3.945 ns at u_fifo.u_ram.u_sram/clk0
   core_clk slow  skew      0.336 ns, earliest 3.610 ns at u_lane0.w_row\[10\]$_DFFE_PP_/CLK
   core_clk fast  insertion 1.535 ns at u_fifo.u_ram.u_sram/clk0
   core_clk fast  skew      0.180 ns, earliest 1.355 ns at u_lane0.w_row\[10\]$_DFFE_PP_/CLK
   PASS: clock skew and insertion delay

Figures
-------

Both columns on the same placement, each from its own run of the stage and of ``scripts/clock_skew.tcl`` on the stage's database. Slow corner and placement parasitics unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (stage at 1dc272b, run t0)
     - This tree (run t3)
   * - core_clk skew, slow / fast (ns)
     - 0.826 / 0.309
     - 0.336 / 0.180
   * - core_clk insertion, slow / fast (ns)
     - 4.715 / 1.756
     - 3.945 / 1.535
   * - reg_clk skew / insertion, slow (ns)
     - 0.017 / 0.828
     - 0.017 / 0.837
   * - WNS / TNS before repair (ns)
     - -0.622 / -16.098
     - -0.271 / -1.673
   * - WNS / TNS after repair (ns)
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - worst hold before / after repair (ns, fast)
     - -0.313 / 0.051
     - -0.217 / 0.046
   * - hold buffers
     - 376
     - 54
   * - clock buffers on core_clk (check's count)
     - 2,230, 21 of them delay buffers
     - 2,617: 331 balance buffers, 2 in front of one flop, 55 trunk, 20 tile buffers (and 56 gate copies)
   * - largest SRAM pin offset, slow / fast (ns)
     - +0.145 / +0.060 (FIFO RAM clk1)
     - +0.137 / +0.060 (target RAM clk0)
   * - slew violations after repair, clock nets among them
     - 63, the mean tracker's leaf inputs at 0.80 ns
     - 121, no clock pin among them
   * - design area
     - 2,325,125 um2
     - 2,334,214 um2
   * - stage run time, threads
     - 308 s, 3
     - 1,063 s, 3

Second placement
----------------

The same stage ran on the placement of the held-register trial (``runs/synth-held-registers.rst``, the same floorplan, 35 more registers), with 8 threads in 931 s. The skew stays within the budget, but the insertion delay does not:

.. code-block:: text

   tree means 2.280 to 4.492 ns before balancing, the latest:
   round 3: 10 buffers added or removed, tree means 4.179 to 4.395 ns
   tree means 4.204 to 4.377 ns after sizing, 471 delay buffers
   core_clk slow  insertion 4.484 ns at mat_index\[0\]$_DFF_PN0_/CLK
   core_clk slow  skew      0.290 ns, earliest 4.194 ns at reseed_sum\[55\]$_DFFE_PP_/CLK
   FAIL  core_clk insertion delay at slow is 4.484 ns, over 4.00 ns

The latest tree there starts 0.67 ns later than on the first placement (4.492 against 3.826 ns before balancing), and balancing lifts every other tree to it, so the insertion delay follows the slowest tile. Setup after the stage's repair was -0.072 ns (TNS -0.188 ns) with 58 hold buffers. A tree that meets the insertion budget on every placement needs a faster path to the slowest tile, not only balancing, and this is why the stage is not adopted as it stands.

That database was also routed with the flow's route stage on 8 threads. Global routing after the tree overflowed by 22,391 (18,946 in the clean run) and the detailed router's pass 0 left 271,532 markers (220,798 in the clean run). The run was stopped there. It changed the netlist and the tree at once, so it does not tell which of the two costs the routes, and one placement cannot tell either from the router's run-to-run spread.

Open
----

- The margins are thin: 0.055 ns of insertion and 0.064 ns of skew, on one placement. The tiles, the trunk and the balance follow the placement, but a new placement can land on either side of the budget. The lifts and the balance are measured at the slow corner only; the fast corner follows (0.180 ns).
- Not run: routing, the finishing stage and every check on the final layout (``clock-skew-final``, ``sram-pins-final``, sign-off's ``clocks`` check with its 150 ps clock-pin slew at typical, ``crossings``, ``equiv`` and ``rtl`` with the gate copies, ``structure``). Sign-off's own notes say cloned gates and clock gates are handled by ``equiv``, but it was not run. The register port's index gate got one copy; the qualified crossings name the command gate, which kept its 43 flops in one tile, but ``crossings`` was not run.
- Not run: the column variant (``FIFO_PLACE=column``), and ``make clock-skew`` itself, since make would rebuild the earlier stages from their timestamps: the check ran as the Makefile's stage macro runs it.
- The stage takes about three times as long (1,063 s against 308 s), most of it in the balance's timing updates.
- The 331 balance buffers, the trunk and the gate copies add 9,089 um2 of area and clock power, which was not measured. Slew violations after repair rose from 63 to 121, all on data pins (worst 0.86 ns at ``_139582_/Y``); not analysed.
- Run t1 read a version of the stage that was changed while it ran (the lifts were added, and OpenROAD reads the script as it goes); so its figures are not those of one script. Runs t0, t2 and t3 ran unchanged scripts, and the patch is the script of run t3.
- To adopt it, the stage must go through routing and the whole sign-off, and the ``clock_skew`` row of ``signoff/pending`` must go, since the check fails on a pending row under which nothing fails.
