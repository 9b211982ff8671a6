Clock tree on the extracted route, and its balance in the ECO stage
===================================================================

The project's clock check, ``scripts/clock_skew.tcl``, timed the tree on placement estimates, so on the final layout it repeated the tree stage's figures. It now reads the extracted SPEF of each corner when ``SPEF_PREFIX`` is given, which ``make clock-skew-final`` does with the final stage's ``6_final_<corner>.spef``. Given a prefix whose files are missing, it stops with ``FAIL: the check stopped: .../nonexistent_slow.spef does not exist`` and exit 1.

Routed skew of the base
-----------------------

Run on the final stage's database of the base's converged route (``runs/signoff-route.rst``; flow a5e32c1, final stage at 8a6937f), with its three SPEFs:

.. code-block:: text

   parasitics at the slow corner: extracted, from .../6_final_slow.spef
   core_clk slow  insertion 3.925 ns at u_regs.command_addr\[9\]$_DFF_P_/CLK
   core_clk slow  skew      0.644 ns, earliest 3.281 ns at u_arrays.targets\[257\]$_DFFE_PP_/CLK
   core_clk fast  insertion 1.407 ns at tgt_wdata\[5\]$_DFF_P_/CLK
   core_clk fast  skew      0.202 ns, earliest 1.205 ns at u_mean.means\[882\]$_DFF_P_/CLK
   reg_clk  slow  skew      0.066 ns
   clock slew at typical: worst 130 ps at u_mean.means\[687\]$_DFF_P_/CLK, 0 of 12279 register clock pins over 150 ps
   FAIL  core_clk skew at slow is 0.644 ns, over 0.40 ns

The tree stage had estimated 0.307 ns of skew and 3.432 ns of insertion on the same placement, so the routed clock nets add about a third of a nanosecond of spread. Insertion (3.925 ns) stays inside the 4.0 ns budget, and port registers and clock slew pass, as in sign-off's clocks check.

Of the 12,208 sinks, the 1st and 99th percentiles of the slow arrival are 3.295 and 3.714 ns and the median 3.484 ns. The latest sinks are 13 registers under the register port's command gate (``u_regs.command_clk_r1``, 3.925 ns, in the north row) and two under the index gate (3.878 ns); the next are lane 1's gate branches near 3.76 ns. The earliest are the arrays' gate branches and the tiles on the west spokes near 3.3 ns. The spread is between whole branches more than within them: the widest spread under one gate clone is 0.140 ns, while the branch means run from 3.315 to 3.713 ns.

Balance on the extracted route
------------------------------

``flow/clock_balance.tcl`` runs in the ECO stage ahead of the repairs. It reads the slow arrival of every sink from the extraction, takes the latest (U), and asks every sink to arrive at U - 0.34 ns or later and no sink after U - 0.02 ns: the 0.4 ns budget less 0.06 ns for the difference between estimate and extraction on the nets that it changes. From the top of the tree down, a node whose sinks are all early and fit the window gets clock buffers in front of its clock input. Three versions were tried on the final database of the route, outside the flow:

.. list-table::
   :header-rows: 1

   * - Version
     - Result
     - Cause
   * - Buffers in front of the node; the shift taken as the change of a sink's arrival, with the node's own net keeping its extraction before the change and estimated after
     - 162 buffers at 27 spoke inputs, every one short of its window; expected skew 1.505 ns
     - The arrivals of the spokes not yet touched drifted 0.23 ns early over the 27 changes to the trunk net, and the stored arrivals were read without bringing the timing up to date, so most shifts read 0
   * - The node sized down in place, to keep every net and its extraction
     - 0 of 1,514 nodes visited were sized
     - The arrival was read with ``sta::vertex_worst_arrival_path_rf``, which also returned the stored arrival, so every size read no shift; whether a master swap keeps the extraction of the cell's nets was not established, and the version was dropped
   * - Buffers in front of the node, the node's own net estimated from placement before the first measurement and after each change, timing brought up to date before each reading (``sta::find_timing_cmd 0``), each buffer sized for the smallest delay that still reaches the window
     - 26 buffers at 27 spoke inputs, 2 short of the window; expected arrivals 3.557 to 3.925 ns, skew 0.368 ns
     - the flow's version

The trial harness read the SDC without the built-tree setting that the flow gives it, so its port budgets had no reference and its hold figures (-2.5 ns at scan inputs) mean nothing; the flow's stage reads it as the other stages do. The expected figures add each measured shift to the extracted arrivals; the routed result is measured only after the ECO stage's detailed route and extraction. In the ECO stage's sixth run (0f98ede, ``runs/eco-stage.rst``) the balance took 5 minutes and gave the trial's 26 buffers, and hold repair then found 26 endpoints to fix where the run without the balance had found 1. That run had not finished its detailed route when this record was written, so the balanced tree has not been measured on a routed layout, and ``clock_skew`` stays failing on the last final layout of the base.
