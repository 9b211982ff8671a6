Synthesis: prefix tree of the carry chains (trial)
==================================================

Synthesis maps every carry chain as a Kogge-Stone prefix tree, which has the most cells and the longest wires of the prefix trees that Yosys ships. Global routing overflows mostly in the arrays' band, but the lanes' accumulators and pass control's float engine hold most of the adders, so the two sparser trees were tried on the same RTL at commit 1dc272b. Only the map file changed (``+/choices/han-carlson.v`` and ``+/choices/sklansky.v`` in place of ``kogge-stone.v``).

.. code-block:: text

   kogge-stone  130520 2.05E+06 cells   Chip area for module '\htd': 2054456.673600
   han-carlson  126173 2.04E+06 cells   Chip area for module '\htd': 2037693.096000
   sklansky     122550 2.02E+06 cells   Chip area for module '\htd': 2020629.230400

Sklansky saves the most, so it alone was placed and routed globally before the tree, on the adopted floorplan with 3 threads. The first global route ran the script's default of 50 rounds and diverged, so it was run again with the ten rounds that every floorplan trial used.

.. code-block:: text

   50 rounds   Total  1256428  934632  74.39%  58 / 57 / 67208    wirelength 9415988 um   wns -17.536
   10 rounds   Total  1256428  789521  62.84%  20 / 23 / 17383    wirelength 7753536 um   wns -1.582

.. list-table::
   :header-rows: 1

   * - Global route before the tree, ten rounds
     - Kogge-Stone (flow)
     - Sklansky
   * - cells after synthesis
     - 130,520
     - 122,550
   * - placed WNS / TNS (ns)
     - -0.014 / -0.014
     - 0.000 / 0.000
   * - wirelength (um)
     - 7,971,252
     - 7,753,536
   * - routing usage
     - 65.22%
     - 62.84%
   * - overflow
     - 15,616
     - 17,383
   * - global-route WNS / TNS (ns)
     - -2.236 / -214.3
     - -1.582 / -155.8

Sklansky takes 8,000 fewer cells, 2.7% less wire and 2.4 points less routing usage, but its overflow is 1,767 higher, in the same arrays' band. The held-register trial (``runs/synth-held-registers.rst``) showed that two netlists of the same function can differ by several thousand in overflow at this congestion, so one run cannot tell whether either difference is real. The flow keeps Kogge-Stone. The lower usage and the better slack at global route make Sklansky worth another trial together with the next change to the arrays' band, judged over more than one placement.

Not run: Han-Carlson past synthesis, the clock tree and detailed routing of either netlist, and the bench on either netlist.
