Floorplan check: a flipped bank
===============================

The floorplan check must fail on a floorplan that breaks its targets. To show it, a copy of a placed database had bank 0 turned from MX to R0 in place, with its lower left corner kept, and both the copy and the original were checked:

.. code-block:: text

   read_db 3_place.odb
   set inst [[ord::get_db_block] findInst u_lane0.u_bank.u_sram]
   (keep the lower left corner, setOrient R0, setLocation, FIRM)
   write_db bad_flipped.odb

The copy failed on exactly the two checks that the flip breaks, and the check exited with status 1:

.. code-block:: text

   FAIL  bank0 orientation MX (R0)
   FAIL  bank0 read port faces the middle band (read pins at +4, +198 um from the centre)
   4 floorplan or scan checks failed

The other two failures are shared with the original. That placement was the trial with routability-driven global placement, which pushed 41 logic cells into the channels and three mean-tracker flops into the east column:

.. code-block:: text

   FAIL  no logic in the channels (41 of 127993 cells) _112358_, _112361_, _126271_, _157856_, _157857_
   FAIL  east column holds result logic only (5 others) u_mean.means\[179\]$_DFF_P_, ...
   2 floorplan or scan checks failed

.. list-table::
   :header-rows: 1

   * - Database
     - Failed checks
     - Exit status
   * - original placement
     - 2
     - 1
   * - bank 0 flipped
     - 4
     - 1

The scratch floorplan with only the six SRAMs and the ports failed the same way when its bank 0 was flipped, before the design's netlist existed.

Not shown here: a wrong pin edge, a missing blockage or a plain flop left after scan replacement. Each of those checks reads the database directly, but none was broken on purpose.
