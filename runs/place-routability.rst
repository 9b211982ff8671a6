Placement: routability-driven global placement
==============================================

Global routing of the row variant overflowed on every layer (30,262 after the router's extra rounds), so the placer's routability mode was tried on the same floorplan. It inflates cells where its estimate of routing demand is high and spreads them out.

.. code-block:: text

   wns max -1.163
   tns max -22.667
   Total          1202739        868747           72.23%            41 / 33 / 46333
   highest 71.9% at x 109 y 788, 66 of 252 tiles over 60%
   FAIL  no logic in the channels (41 of 127993 cells) _112358_, _112361_, _126271_, _157856_, _157857_
   FAIL  east column holds result logic only (5 others) u_mean.means\[179\]$_DFF_P_, ...

.. list-table::
   :header-rows: 1

   * - Global placement
     - Placed WNS (ns)
     - Overflow
     - Tiles over 60%
     - Cells in channels
   * - plain, row variant (earlier RTL)
     - -1.947
     - 30,262
     - 85 of 216
     - 3
   * - routability-driven
     - -1.163
     - 46,333
     - 66 of 252
     - 41

The inflated cells went over the channel blockages and into the east column, the density map got worse, and the overflow did not fall. It stays off (``PLACE_ROUTABILITY_DRIVEN=0``). Note that the two rows come from synthesis runs of the RTL an hour apart (116,315 and 122,125 cells), so only the direction of the change is meaningful.
