Placement: worst paths for the RTL
==================================

After setup repair the placed design of commit 843f50e is within the placed goal (WNS -0.209 ns against -0.67 ns, TNS -0.745 ns, func mode at the slow corner, ideal clocks). Seven endpoints still miss, all in single-cycle arithmetic of the mean tracker and detect. They are listed here for the RTL, since each will lose more once the clock tree and real wires come in.

.. code-block:: text

   Startpoint: u_mean.k_offset[0]$_DFFE_PN0P_
   Endpoint: u_mean.partial_low[11]$_DFF_P_
                    -0.21   slack (VIOLATED)
   Startpoint: u_detect.u_corr.u_booth.g_digit[2].minus$_DFF_P_
   Endpoint: u_detect.u_corr.product[27]$_DFF_P_
                    -0.18   slack (VIOLATED)
   Startpoint: u_detect.u_engine.u_booth.g_digit[2].minus$_DFFE_PP_
   Endpoint: u_detect.u_engine.accumulator[55]$_SDFFE_PP0P_
                    -0.10   slack (VIOLATED)
   Startpoint: u_mean.g_band[0].head[1]$_DFF_P_
   Endpoint: u_mean.held_diff[23]$_SDFF_PP0_
                    -0.08   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Logic in one cycle
     - Slack (ns)
   * - ``u_mean.k_offset``
     - ``u_mean.partial_low``
     - the shift amount fans out to the arithmetic right shift of ``held_diff`` by k - 6, then the 15-bit add to the low half of the held mean (``low_sum`` in ``htd_mean``)
     - -0.21
   * - ``u_detect.u_corr.u_booth`` digits
     - ``u_detect.u_corr.product``
     - Booth partial products, the carry-save tree and the final carry-propagate add of the correlation multiplier
     - -0.18
   * - ``u_detect.u_engine.u_booth`` digits
     - ``u_detect.u_engine.accumulator``
     - Booth product and its add into the 56-bit accumulator
     - -0.10
   * - ``u_mean.g_band[0].head``
     - ``u_mean.held_diff``
     - the band's sample minus the 30-bit mean head with its borrow (``integer_part`` and ``difference``)
     - -0.08

Likely fixes are a register after the shifter in the mean update, which is already split over two cycles (``partial_low`` and ``partial_carry`` feed a second add), and a register between the carry-save tree and the final add in both detect multipliers. Neither was tried, and the first needs the update's timing in the specification to allow it.

Not checked: these paths with a clock tree, routed parasitics, or at the fast corner for hold.
