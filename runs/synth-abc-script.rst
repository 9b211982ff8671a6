Synthesis: ABC script
=====================

Synthesis maps with no adder map and with ABC's delay script (strash, dch, map, then buffering and sizing), as the closing notes for sky130 at this size advise. That netlist holds many small gates, so its cell count and pin count are high, and the first global routes overflowed. ABC's own script with the same delay target (``ABC_SCRIPT=default``) was tried on the same RTL to see whether fewer cells would buy routing room.

.. code-block:: text

   delay script:    122125 cells   Chip area for module '\htd': 2017860.324800
   default script:   81631 cells   Chip area for module '\htd': 1943213.732800

   default script, placed, slow corner:
   u_pass.e_acc[72]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   12.45   41.16  -28.71 (VIOLATED)

Without the adder map and without ``dch`` and ``map`` restructuring, the default script leaves every adder a ripple of ``maj3`` cells, about 1.1 ns each at the slow corner, and the 74-bit RX accumulator in pass control takes 41 ns. The delay script stays.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Cell area (um2)
     - Placed WNS (ns)
     - Placed TNS (ns)
   * - delay (kept)
     - 122,125
     - 779,759
     - see the placement record
     - see the placement record
   * - default
     - 81,631
     - 705,113
     - -28.71
     - -16,132

Global routing of the default netlist was stopped, since its timing ruled it out. Cell areas exclude the six SRAMs (1,238,101 um2) and are before scan replacement.
