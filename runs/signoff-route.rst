Sign-off of the base's converged route, ahead of the ECO
========================================================

The base's detailed route converged to no router marker (``runs/route-strap-pitch.rst``), and the ECO stage could not yet finish on it (``runs/eco-stage.rst``). To read the layout as it stands, the final stage (``flow/finish.tcl``, commit 8a6937f) was run on the route itself, with ``5_route.odb`` in the place of ``5_eco.odb``, 10 threads, 313 s, and ``signoff run signoff/htd.toml`` was run on its files in five parts, each with its own ``--out`` and ``-j 3``: ``--only layout``, ``timing``, ``logic``, ``drc`` and ``lvs``. The function group (bench, coverage, mutants, gatesim) was not run: the RTL has not changed since its last run at 829debc. A run with ``--only`` is no sign-off, and this layout has not had its ECO, so these figures describe the route, not a release.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the route
     - Clean run at 1dc272b
   * - placement, macros, grid
     - pass
     - pass
   * - routing
     - pass (no open, no short, the technology LEF's rules hold); fails only on the stale pending row, now removed
     - 49,335 markers
   * - antenna
     - 152 nets, worst ratio 849.66 on ``_006507_`` at met3 (at most 400)
     - 177 nets
   * - power
     - 157.8 mW on the workload (estimate: SRAMs from Liberty)
     - 153.8 mW
   * - ir
     - pass: 0.153% on VDD (2.76 mV), 0.231% on VSS (4.16 mV), against 3%
     - 0.048% and 0.045%
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - slack
     - setup -1.228 ns at ss in func, 20 of 24,949 endpoints, -4.571 ns in all (``u_pass.den_raw[24]`` to ``u_pass.g1_y[12]``); hold passes at every corner (0.023 ns at worst); 44 of 45 items pass
     - setup -2.267 ns (375 endpoints), hold -0.640 ns
   * - clocks
     - pass: core_clk port registers within 0.178 ns of the mean at ss, clock slew 130 ps at typical (``u_mean.means[627]``); fails only on the stale pending row, now removed
     - 0.619 ns, 1,032 ps
   * - electrical
     - 12,535 pins over slew at ss (worst on antenna diodes, 3.352 ns), 80 over capacitance; 692 and 160 over slew at typical and fast
     - 16,437 and 63
   * - size, structure, crossings, equiv
     - pass (123,801 cells)
     - pass
   * - rtl
     - pass (10 of 37,348 compare points rest on 20,000 random cycles); fails only on the stale pending row, now removed
     - 777 registers unpaired
   * - drc
     - pass: the kit's deck finds nothing (1,781 s; density not checked, SRAMs as the kit's black boxes); fails only on the stale pending row, now removed
     - 20 rules, 36,757 markers
   * - lvs
     - pass (see below)
     - 4,884 shorts

.. code-block:: text

   PASS  ir           2 of 2 items passed, 541 s
   figures: die_area_um2=3.3478e+06 core_area_um2=3.2693e+06 cell_area_um2=1.0662e+06 wire_length_um=5.5773e+06 power_mw=157.8
   OPEN  slack        44 of 45 items passed, 288 s
           fail setup/func/ss_100C_1v60: -1.2279 ns (at least 0), u_pass.den_raw[24]$_DFFE_PP_/Q to u_pass.g1_y[12]$_DFF_P_/D; 20 of 24949 endpoints miss, by 4.571 ns in all
   figures: period_ns=13.333 setup_slack_ns=-1.2279 hold_slack_ns=0.022799 timed_endpoints=51857 exceptions=16 excepted_endpoints=2076 max_delays_ns=13.333

The sparser met4 grid (straps at 135.7 um) drops 0.23% at worst, so the weakness that OpenROAD's own grid probe suggested does not stand in sign-off's check. The clock tree, the routing, DRC, LVS and the rtl check now pass, and their pending rows (``htd:clocks``, ``htd:routing``, ``htd:drc``, ``htd:lvs``, ``htd:rtl``) were removed. The setup misses are the constant tables' paths of pass control, which the global route stage's repair had found too; the slew misses are mostly on nets whose load pins include antenna diodes. Both are the ECO stage's work, whose repair on this layout already found 2,623 nets over slew and 7 setup endpoints.

LVS passed (11 of 12 items; the twelfth was the stale pending row ``htd:lvs``, now removed), with the SRAMs as the kit's black boxes:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 818 s
           fail pending/*: nothing fails under the pending row htd:lvs: remove the row

The project's own clock check on this layout (``DB=.../6_final.odb scripts/clock_skew.tcl``, as ``make clock-skew-final`` runs it) passed: core_clk skew 0.307 ns and insertion 3.432 ns at ss, SRAM clock pins included, port registers within 0.110 ns of the mean, clock slew 116 ps at typical. Those are the tree stage's figures to the picosecond, because the script estimates wires from the placement and reads no SPEF, so on a routed layout it does not yet measure the routed clock nets. Sign-off's clocks check, which reads the extracted layout, gives the port skew and slew above; it does not report skew and insertion.
