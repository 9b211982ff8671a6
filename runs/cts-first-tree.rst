Clock tree: first trees of core_clk and reg_clk
===============================================

``flow/cts.tcl`` takes the twelve SRAM clock pins off their nets, builds the trees with clkbuf_4, 8 and 16 and sink clustering, and then hangs each SRAM pin on the leaf that clocks most of the flops that capture its read data (clk1, and clk0 of the target RAM) or launch its address (clk0 of the FIFO RAM and the banks, whose port 0 is only written). It trims the delay chain that the tree builder puts ahead of the ungated flops while those are more than 0.13 ns later than the gated ones, then reads the SDC again with the tree built, repairs hold with the test controls free and setup with them held, and legalizes. On the frozen RTL (commit 2042712) it took 374 s on 4 threads.

.. code-block:: text

   core_clk slow  insertion 4.943 ns at u_detect.u_engine.denominator\[112\]$_DFF_PN0_/CLK
   core_clk slow  skew      1.094 ns, earliest 3.849 ns at u_pass.r_t\[0\]$_DFF_P_/CLK
   reg_clk  slow  insertion 0.825 ns at u_regs.host_wdata\[7\]$_DFFE_PP_/CLK
   reg_clk  slow  skew      0.033 ns, earliest 0.792 ns at u_regs.host_addr\[1\]$_DFFE_PP_/CLK
   FAIL  core_clk skew at slow is 1.094 ns, over 0.40 ns
   FAIL  core_clk insertion delay at slow is 4.943 ns, over 4.00 ns

Every SRAM clock pin lies within 0.20 ns of the mean of its flops at the slow corner and within 0.09 ns at the fast one, inside the budget. The miss is inside the register tree. The latest sinks are the eight denominator registers of detect, 34 flops behind each of eight small clock gates, which the tree builder puts behind chains of clkbuf_16 delay buffers to balance them against the large gated branches. The earliest are ungated flops of pass control. The trim step took one buffer off the ungated chain, which on the placement before stitching brought the skew from 1.079 to 0.824 ns.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - After placement
     - After the tree and repair
   * - WNS / TNS (ns)
     - -0.076 / -0.153
     - 0.000 / 0.000
   * - worst hold (ns, fast corner)
     - 0.053 (ideal clocks)
     - 0.047
   * - hold buffers
     -
     - 581
   * - half-cycle read path, worst slack (ns)
     -
     - 4.348 (target RAM dout0 to ``u_detect.p0_rdata``)

The next tree should trim the delay chains ahead of the small gates as well, or merge the denominators' gates, and pull in the register tree's own spread. ``make clock-skew`` fails until then, and stands in ``signoff/pending``.
