Placement: ripple carry chains and setup repair
=========================================

The first placement of the committed RTL (commit 3722a51, the CI run) missed the placed goal by far:

.. code-block:: text

   wns max -6.364
   tns max -253.005
   u_mean.partial_carry[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)   12.36   18.72   -6.36 (VIOLATED)

The path runs from the mean tracker's shift amount through the shifter into the mean update's adder, which ABC left as a chain of about 30 ``nand2`` gates, one pair a bit, 11 ns of the 18.7. The path also carries four ``buf_12`` wire buffers and weak gates on long wires that ``repair_design`` left. Two fixes went into the next run together:

- Synthesis maps the carry units as Kogge-Stone prefix trees (``techmap -map +/choices/kogge-stone.v``) between the coarse and fine steps of ``synth``, and ABC then maps as before. Every wide adder of the design had the ripple shape, so the fix is in the script and not in the RTL.
- Placement runs ``repair_timing -setup`` at the slow corner after legalization, followed by another legalization. Hold is left to the clock tree stage.

The repair step's own log separates the two:

.. code-block:: text

   Iter  | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0* | ... |   -3.118 |     -139.5 |      -53.6 |     40 | u_detect.u_corr.product[27]$_DFF_P_/D
   final | ... |   -0.211 |      -67.3 |       -0.6 |      7 | u_mean.partial_low[11]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Scan-inserted cell area (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - stock carry map
     - 122,089
     - 852,067
     - -6.364
     - -253.0
   * - Kogge-Stone carry map, before setup repair
     - 130,565
     - 885,255
     - -3.118
     - -53.6 (endpoints)
   * - Kogge-Stone carry map and setup repair
     - 130,565
     - 885,255
     - -0.209
     - -0.745

Both are func mode at the slow corner with scan flops, clock gates, 5% derates and the 0.4 ns uncertainty, ideal clocks and placement parasitics. The remaining misses are in detect's correlation product (-0.18 ns), its accumulator (-0.10 ns) and the mean tracker's difference register (-0.08 ns). The prefix trees cost 6.9% more cells and 3.9% more area, which moved the outline to 2,208.00 x 1,474.24 um.

Not checked here: hold, the shift mode, and global routing of this placement (the trial's global route was on an earlier netlist).
