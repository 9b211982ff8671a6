Sign-off: first full pass
=========================

``signoff run signoff/htd.toml --record`` ran on the first routed pass of the frozen RTL (see the routing record), with the final database, GDS and synthesized netlist of that pass, in about 40 minutes with 12 cores. Its closing line:

.. code-block:: text

   SIGNOFF FAIL htd (not signed off): 21 passed; failed: rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.0676e+06 wire_length_um=6.1389e+06 power_mw=155.82 period_ns=13.333 setup_slack_ns=-2.1775 hold_slack_ns=-1.0877 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, as far as found
   * - lock, design, bench, coverage, mutants, size, goals
     - pass
     -
   * - gatesim
     - pass, 24 of 24 runs on the synthesized and the final netlist
     -
   * - equiv, structure, crossings
     - pass
     -
   * - placement, macros, grid, power, ir, parasitics, corners, sdc, constrained, exceptions
     - pass; 155.8 mW on the workload
     - power and drop rest on the SRAMs' stated 6 mW and typical-only views, so they are estimates
   * - routing
     - 46,768 markers
     - detailed routing bounded at two passes on a placement that overflows global routing
   * - antenna
     - 224 nets
     - detoured nets after two rounds of repair
   * - slack
     - setup -2.178 ns (276 endpoints), hold -1.088 ns at slow and -0.404 ns at fast
     - detoured wires; hold misses sit on scan inputs across the congested band
   * - electrical
     - 17,375 pins over 0.75 ns of slew at the slow corner, 52 over capacitance
     - detoured nets and their antenna diodes
   * - clocks
     - ``u_detect.result_full`` 0.508 ns from the mean arrival (limit 0.5), 36 clock pins over 150 ps at typical
     - the first clock tree (see its record)
   * - drc
     - 19 rules, 28,869 markers of met1 spacing and 10,409 of met2 spacing
     - the unfinished routing, and markers on the via stacks that join the VSS met4 strap at x 1,108.5 to 1,110.1 um to the met1 rails (m2.2 at 1,108.48, 995.52 um lies on a stack's met2 pad), and on the same line over bank 0; not analysed further
   * - lvs
     - 4,783 shorts, one of them between VDD and VSS; 47,226 places where a wire touches the inner met1 of a 256x32 SRAM and 563 at the FIFO RAM
     - shorts from the unfinished routing; the SRAM faults are not explained yet, since the SRAM LEFs block met1 over the whole macro and the grid puts no rails there
   * - rtl
     - 778 of 12,113 registers not proved
     - 777 registers of the RTL have no partner after synthesis renamed or merged them, and ``u_detect.port_state`` differs in a counterexample that may rest on those

Every failed check is now a row of ``signoff/pending``, so the same database would give SIGNOFF OPEN. The run's figures are in ``runs/signoff.csv``. The scan shift simulation passed on the final netlist (8 of 8 chains), and the skew check measured core_clk skew 1.099 ns and insertion delay 4.966 ns on the final layout.
