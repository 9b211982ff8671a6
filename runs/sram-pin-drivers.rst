SRAM input drivers at the pins
==============================

In the first full pass the SRAM address, mask and select pins were driven by whatever cell repair left on their nets: register outputs and repair buffers up to 604 um away, with slews up to 0.775 ns at placement and 1.35 ns at sign-off against the views' 0.04 ns on the address pins. The placement step now inserts a ``buf_8`` for each switching pin (constant pins tied by ``conb_1`` are skipped), 4 um out from the macro edge that the pin lies on, and marks the short net between buffer and pin as don't-touch, so that repair buffers the long net ahead of the buffer and leaves the pin's net alone.

A first try marked the buffer itself don't-touch, which stopped ``repair_design`` on the buffer's input net:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_drive524/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _103361_

``scripts/sram_pins.tcl`` (``make sram-pins`` on the placement, in CI, and ``make sram-pins-final`` with the slow corner's SPEF in ``make signoff``) fails when a switching pin's driver lies more than 20 um from it, and reports every pin's slew. On the first pass's placement it fails:

.. code-block:: text

   FAIL  u_lane3.u_bank.u_sram/csb0 is driven from 604.2 um away by _232239_ (sky130_fd_sc_hd__buf_6)
   115 switching pins, 114 with a driver over 20 um away
   slow corner slew: worst 0.775 ns at u_lane1.u_bank.u_sram/addr1[3], 115 pins over 0.04 ns

On the placement with the drivers (commit 9f50106, 4 threads) it passes:

.. code-block:: text

   115 switching pins, 0 with a driver over 20 um away
   slow corner slew: worst 0.076 ns at u_lane3.u_bank.u_sram/addr0[3], 115 pins over 0.04 ns
   PASS: every switching SRAM address, mask and select pin is driven within 20.0 um

.. list-table::
   :header-rows: 1

   * - Placement (frozen RTL)
     - First pass
     - Drivers at the pins
   * - switching pins driven from within 20 um
     - 1 of 115
     - 115 of 115 (farthest 16.2 um)
   * - worst slew at an SRAM input, placement estimate
     - 0.775 ns
     - 0.076 ns
   * - placed WNS, TNS (slow corner)
     - -0.076 ns, -0.153 ns
     - -0.076 ns, -0.153 ns
   * - global-route overflow before the tree, ten rounds
     - 28,656
     - 28,505

No cell meets 0.04 ns at the slow corner: the slow Liberty gives ``buf_8`` 0.029 ns into 0.5 fF and 0.053 ns into 10.8 fF with a sharp input, and ``buf_16`` is slower below about 10 fF. The 98 address pins, whose views carry the 0.04 ns limit, are therefore listed under ``[[timing.macro_pin]]`` in the sign-off configuration with the worst slew of each SRAM at placement, and are held to the SDC's 0.75 ns. The select, mask and write-enable pins carry 0.75 ns in the views. The slews are placement estimates; the final layout's figures come from ``make sram-pins-final``.
