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

The balance timed on estimates, with the extraction as offsets
--------------------------------------------------------------

On the ECO layout of the slew-repaired base route (``runs/eco-stage.rst``, sign-off on the 12th pass) the project's clock check read 0.582 ns of skew and 4.021 ns of insertion where the balance had expected 0.328 ns. Two causes were found by reading the balance again and timing its steps in a harness outside the flow (the ECO stage's steps up to the balance, on the route ahead of the ECO and its three SPEFs, 2 threads):

- A new placement estimate on a net whose cells did not change does not reach the delays that the timer has stored; only a change of the netlist does. So ``delay_input`` read each first arrival with the net in front of the node still extracted and the next with it estimated, and every pass after the first buffer on the trunk net compared two estimates. Timed with every one of the tree's 1,825 nets estimated and the delays invalidated (``sta::delays_invalid``), the extraction exceeds the estimate by 0.369 to 1.437 ns at the sinks: the placement estimate of the clock nets is far shorter than their route.
- The sum of the measured shifts leaves out what a buffer does to the other branches. With the shifts measured from one estimate to another, the 24 buffers that the balance gives at the trunk's spokes and a lane gate take every sink earlier: measured again, the sinks arrive from 3.324 to 3.676 ns (they were at 3.288 to 3.910 ns), a skew of 0.352 ns.

``flow/clock_balance.tcl`` of c79b32d times the tree with every clock net estimated and each sink's difference between extraction and estimate kept as a fixed offset, so that it starts from the extracted arrivals; it measures every sink again after each pass down the tree, hangs the window from the latest sink as measured then, and goes on until a pass adds no buffer (three at most). After the balance the ECO stage reads its extraction again and estimates the nets that the balance changed or made over it. In the harness (the same logic, before the procedures were shared in the committed file):

.. code-block:: text

   clock balance: 1825 clock nets estimated; extraction less estimate at the sinks from 0.369 to 1.437 ns
   clock balance: sinks of clk from 3.288 to 3.910 ns at the slow corner
   clock balance: pass 1, window 3.570 to 3.890 ns
   clock balance: clkbuf_trunk_spoke_17_clk/A from 3.549-3.643 ns, need 0.021, room 0.247: 1 buffers, shift 0.240 ns
   ...
   clock balance: pass 1, 24 buffers at 24 clock inputs, 0 short of the window; arrivals measured again from 3.324 to 3.676 ns, skew 0.352 ns
   clock balance: pass 2, window 3.336 to 3.656 ns
   clock balance: clkbuf_trunk_spoke_11_clk/A from 3.324-3.532 ns, need 0.012, room 0.124: 0 buffers, shift 0.000 ns
   clock balance: pass 2, 0 buffers at 1 clock inputs, 1 short of the window; arrivals measured again from 3.324 to 3.676 ns, skew 0.352 ns

So on this route the corrected balance puts the same 24 buffers in the same places, and expects 0.352 ns, not 0.328 ns. Its first pass took 25 minutes at 2 threads (about a minute a buffer); the ECO stage of c79b32d on the same route is in ``runs/eco-stage.rst``.

The ECO layout against the balance's expectation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow arrivals at every sink on the ECO layout (final stage of the 12th pass, its slow SPEF) and on the route ahead of the ECO (its extraction) were read with the balance's own walk (a script outside the flow, one corner loaded). The layout's tree carries the same 24 buffers (15 ``clkbuf_16`` and 5 ``clkbuf_4`` at 20 of the 25 spokes, all within a 100 by 55 um area at the trunk's hub, and a ``clkbuf_1`` and three ``clkbuf_16`` on the net of spoke 11's trunk buffer). Per sink, the layout less the corrected expectation lies between +0.056 and +0.389 ns, median +0.143, 1st and 99th percentiles +0.058 and +0.385 ns. The common part moves insertion, not skew; the spread of 0.33 ns is what takes 0.352 ns to 0.582 ns. By spoke, at the sinks (slow corner):

.. code-block:: text

   spokes with a balance buffer (20):    layout less the route ahead of the ECO  +0.078 to +0.380 ns (spoke 17 +0.380, spoke 16 +0.263, spoke 12 +0.228)
   spokes without (5: 11, 14, 19, 21, 22): -0.176 to +0.051 ns
   balance's measured shift at a spoke:  0.223 to 0.301 ns (spoke 17 0.240)

The two largest outliers have long routed wires behind their balance buffers. The 25 spoke buffers stand in one column at x 938.4 um, 5.4 um apart, so the legalizer put the balance buffers up to 54 um from their spokes (spoke 17's at x 888.3 um, spoke 12's at y 1,430.7 um against 1,485.1), and the final SPEF gives their output nets 0.145 pF (``clkbuf_balance_4_net``, spoke 17) and 0.060 pF (``clkbuf_balance_8_net``, spoke 12), where the other 22 carry 0.0004 to 0.016 pF: a detour of several hundred micrometres, on a route that still had 435 markers. Spokes 17 and 12 are the two latest on the layout (+0.380 and +0.228 ns).

So the buffers and the trunk's relief move the spokes as the balance measured them, but the routed result scatters by about 0.3 ns around that, more than the 0.06 ns that the window leaves between itself and the budget; the ECO route was not converged (435 markers), and its clock nets at the hub may still change. On this route, placement estimates do not hold the balance to that 0.06 ns. Not tried yet: the same measure on a converged ECO route, where the hub's detours may go, and a second balance on the ECO's own extraction.

Sizing the spokes in place, tried and not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spoke buffer sized down where it stands needs no new cell, no legalization and no new net, and the timer now reads a size change. A version of the balance sized a buffer node down within its own family (``buf_16`` to ``buf_12`` ... ``buf_1``, no wider than it) until its sinks moved by the need, ending at a size that passed the room or left a load slew above the tree's worst (0.540 ns), and added buffers only where no size reached the need. In the harness (4 threads) it chose, in its first pass, ``buf_1`` for spokes 24, 23, 20, 15, 13, 10 and 6 (shifts 0.195 to 0.204 ns), ``buf_2`` for spokes 18 and 12 and ``buf_4`` for spoke 17 (0.072 ns), and buffers for the rest. Those figures are on the balance's estimates, which put each spoke's net 0.37 to 1.44 ns of arrival short of its extraction (above): a ``buf_1`` in place of a ``buf_16`` on those spoke nets, 0.12 to 0.31 pF in the ECO layout's slow SPEF, would add far more delay, and a slew far above the limit, than the estimate of that net shows. The sizes are thus judged on the wrong load, and the version was stopped in its first pass and not committed; sizing in place needs the node's output net kept at its extraction while the balance times the rest on estimates, which the balance does not do.
