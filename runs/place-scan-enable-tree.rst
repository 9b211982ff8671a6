Placement: scan enable tree
===========================

The first placement of a trial synthesis of the RTL in progress (145,567 cells, 12,863 scan flops) never left the first repair step. With the test controls freed for repair, ``scan_en`` drives every SCE pin, 12,890 loads on one net, and ``repair_design`` printed its first progress line and then nothing for 23 minutes:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    146046

The same step with ``scan_en`` held constant by case analysis ran at about 1,000 nets a second and then stalled again at net 132,000, which still points at that net: its slew is repaired even when its value is fixed. No other signal net has more than 1,005 loads. With a tree built ahead of repair, the whole step finished.

The placement script now builds the ``scan_en`` tree itself before repair. Loads are grouped in tiles of 100 um under one ``buf_4`` each, and those buffers in tiles of 500 um under one ``buf_8`` each, placed at the centroid of their loads. ``repair_design`` then sizes and splits what is left.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - scan_en tree
     - none, 12,890 loads
     - 218 leaf and 19 trunk buffers, under 1 s
   * - repair_design
     - stopped after 23 min (killed)
     - 7 min, 5,664 buffers, 8,977 resized
   * - placement stage
     - did not finish
     - 9 min

Timing-driven global placement was switched off in the same round. Its own virtual repair met the same net, and on a design of this size one placement iteration did not end in 20 minutes. ``PLACE_TIMING_DRIVEN=1`` turns it back on.

Not checked: the tree's skew in shift mode, which only matters once the chains are stitched and shift timing is read after the clock tree.
