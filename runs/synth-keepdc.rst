Synthesis: registers kept for the RTL check (trial)
===================================================

The first full pass failed sign-off's rtl check, which compares the netlist with the RTL register by register:

.. code-block:: text

   registers: 778 of 12113 registers' next states differ from the RTL: u_detect.port_state,
     u_detect.u_engine.den_new[4], u_detect.u_engine.den_new[5], ... and 773 more
   36 registers of the RTL have no partner: rx_x[8], u_pass.f_x[8], u_pass.ef_x[8], u_pass.g1_y[0], ...
   4 registers of the final netlist have no partner: u_lane0.v_edges[0], ...

No counterexample points at the RTL or at a synthesis error. Each of the 778 reads, in its RTL next state, a register that synthesis merged, narrowed, tied off or renamed, and each of those steps uses the undefined power-up value of a flop without reset. The check pairs none of them, so it sees a free input where the netlist has a copy. The causes, counted from each failing register's fan-in in the RTL, with the Yosys pass that made them:

.. list-table::
   :header-rows: 1

   * - Cause
     - RTL registers
     - Example
     - Failing registers
   * - merged (``opt_merge``)
     - 22
     - ``u_lane0.c_go`` and ``up_we`` both take ``b_go`` and became one flop; ``u_mean.partial_step[14:10]`` are copies of its sign
     - 503
   * - narrowed (``wreduce``)
     - 6
     - ``u_detect.u_engine.sh[9:4]`` are copies of its sign
     - 6
   * - tied to 1 (``opt_dff``)
     - 1
     - ``u_detect.u_engine.seed[16]``, since every table entry is at least 65,600
     - 1
   * - renamed
     - 4
     - ``u_lane0.v_sum[0]`` became ``u_lane0.v_edges[0]``, because its carry input is tied to 0
     - 267
   * - state machine recoded, with a bit merged
     - 1
     - ``u_detect.port_state``
     - 1

The trial script ran the steps of ``synth`` one by one with ``-keepdc``, so that no flop is merged, narrowed or tied off on its power-up value. One ``opt_dff`` without it stays ahead of ROM mapping, so that the result bits 31 to 30 are still tied low, as the sign-off configuration lists them; without it the check ``structure`` failed on those two bits.

The check was run with ``--only rtl`` on the scan-inserted database of each synthesis, both built the same way:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - With -keepdc
   * - rtl
     - FAIL, 778 of 12,113 next states differ
     - PASS, 12,132 of 12,132 proved equal
   * - equiv
     - passes
     - PASS
   * - logic cells (size check)
     - 126,063
     - 125,083
   * - registers
     - 12,069
     - 12,119
   * - cell area reported by the size check (um2)
     - 2,054,457
     - 2,057,528

The trial netlist placed at WNS 0.000 ns, but it routed worse on both floorplans that were tried with it (``runs/floorplan-strip-open.rst``): 26,145 and 34,470 of global-route overflow, against 15,187 and 15,616 from the flow's synthesis on the same floorplans, most of the difference in the arrays' band. The synthesis was therefore not changed, and the rtl check stays open. The next step is a narrower change that keeps only the merged and renamed registers, not a ``-keepdc`` everywhere. Not run on the trial netlist: the bench on the netlist and the final layout. ``u_pass.g2_sum[0]`` still appears in the check's list of points as a register only in the RTL, with no load, and no note is printed for it.
