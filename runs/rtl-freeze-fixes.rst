RTL changes before freeze
=========================

Two RTL changes came out of the first runs of the full pass. Each was checked with the bench, coverage and mutants (``signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants``, all passing) before the flow was run on it.

Unknown control state in detect
-------------------------------

The four-state simulation of the synthesized netlist (``make four-state``) failed:

.. code-block:: text

   FAIL four-state: res_tvalid is x from 125353 ns
   RESULTS reads xxxxxxxx, STATUS reads 00xx000X, 0 results

The trace ran from ``res_tvalid`` through ``u_detect.result_full`` and the engine's target counter to its state register, which branches on ``den_zero``, the top mantissa bit of the selected denominator. The eight denominators sit on their own gated clocks with no reset, and a target's denominator is written only at its reseed, so before that the engine steered on an uninitialized value. Hits of such a target are masked by its valid bit, so the bench, which runs two-state, saw nothing. The denominators are now cleared by the core reset, which matches the model's zero denominators after a start.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Four-state result
   * - before the change
     - FAIL, ``res_tvalid`` unknown from 125 us
   * - after the change
     - PASS, no unknown control output in 10,568 ``clk`` and 2,819 ``reg_clk`` cycles
   * - after the change, one FIFO level flop's reset removed by hand (bad input)
     - FAIL, ``pix_tready`` unknown from 118 us

Correlation path in detect
--------------------------

Placement of the stitched netlist with the change above left the correlation in detect 2.47 ns short at the slow corner, and the clock tree stage made it worse (-5.41 ns), because the logic is spread under the target RAM and its weak gates drive long wires:

.. code-block:: text

   u_detect.u_corr.sum[68]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)   12.63   15.10   -2.47 (VIOLATED)
   u_detect.u_corr.product[28]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.47   14.05   -1.58 (VIOLATED)
   u_detect.u_corr.window[30]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)   12.19   13.18   -0.98 (VIOLATED)

The worst path ran from the product's exponent through the 77-bit barrel shift into the accumulator, about 35 gates. The product now stays in carry-save form across its register, the aligned term has a register of its own before the accumulator, and the magnitude of a finished sum is registered before the byte search that forms the window. A correlation is ready two cycles later, which the engine absorbs in its wait for the correlations, and the bench figures stay at 270 cycles a pixel and a turnaround of 14.

.. list-table::
   :header-rows: 1

   * - Placement (slow corner, ideal clocks)
     - WNS (ns)
     - TNS (ns)
   * - denominators cleared at reset
     - -2.467
     - -44.556
   * - correlation pipelined
     - -0.076
     - -0.153

The worst path left after placement is in the mean tracker (``u_mean.partial_low``).
