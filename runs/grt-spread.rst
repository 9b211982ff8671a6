Global route stage: spreading full bins
======================================

Every detailed route of the base since the global route stage's slew repair (f723cc6) has ended its tail in one place: the route ahead of the ECO stopped at 3 markers there, and the ECO's route at 22 shorts (``runs/eco-stage.rst``). That place is pass control's constant tables in the band's west end, where cells other than fill take 98% of a 60 x 30 um area. This run reads how small that full area is, and adds a step to the global route stage that spreads such areas ahead of detailed routing (``flow/spread.tcl``).

Cause read before the change
----------------------------

The flow was run from a clean build folder at ead441a up to the global route stage, 8 threads for placement and the tree. Synthesis, scan, floorplan and power grid took 226 s, placement 582 s and the tree 1,113 s. The stage's figures up to its slew repair equal the records of f723cc6: overflow 842 after the diodes' legalization and 1,048 after the slew repair, setup at global route -2.218 ns before the setup repair and -1.072 ns after it, and 15,112 pins over slew before the slew repair. The slew repair alone took 37 minutes on one thread.

On the database ahead of the new step (``5_1_grt_unspread.odb``):

- Cells other than fill take 98.8% of the area x 70 to 130 um, y 850 to 880 um, and 58.2% of the 220 x 100 um around it (x 40 to 260, y 820 to 920). The full area is a small cluster in a half-empty region, not a full region.
- Of 4,577 bins of 20 um (the area of placed cells other than fill, decap and tap over the area of rows in the bin), 637 are filled to 80% or more, 356 to 85%, 189 to 90% and 83 to 95%. Placement left 91 bins at 85% or more and 33 at 90% (``3_place.odb``), so the tree's and the stage's repairs added most of the rest.
- The fullest bins, up to 115.8%, lie at the core's top edge, at its west edge beside a macro and in the result column. Their rows cover only part of the bin, or a large cell counts in the bin of its centre.

Change
------

The step pads every movable cell of each bin filled to ``SPREAD_FILL`` or more by one site on each side (``dpl::set_padding_inst``), legalizes, and takes the padding off, for ``SPREAD_ROUNDS`` rounds. The legalizer finds no room for all padded cells in such a bin and moves some into free sites around it. The global route follows incrementally. The step comes after the slew repair, so that the repairs' buffers are counted. The database ahead of it is written for studies, and ``SPREAD_FILL=1`` leaves the placement alone.

Runs
----

Stage runs (``make grt``, tree stage as above), figures from the stage's log:

.. list-table::
   :header-rows: 1

   * - Run
     - Bins at 90% / 95% after
     - Cells moved (farthest)
     - Overflow after
     - Setup at global route (ns)
     - Slew pins
   * - base, before the step (f723cc6's stage)
     - 189 / 83
     -
     - 1,048
     - -0.239 (record of f723cc6)
     - 547
   * - base, fill 0.85, 3 rounds, no repair after (8 threads)
     - 51 / 23
     - 19,580 (82.8 um)
     - 4,080
     - -1.864 (TNS -106.8), hold -0.091
     - 1,224
   * - base, fill 0.90, 2 rounds, setup repair after (4 threads)
     - 58 / 17
     - 10,453 (48.5 um)
     - 2,087, and 2,112 after the setup repair
     - -0.666 before the repair, -0.143 after (TNS -0.991), hold 0.016
     - 904
   * - strip revision, fill 0.90, 2 rounds, setup repair after (4 threads)
     - 64 / 23 (from 220 / 96)
     - 13,486 (79.4 um)
     - 2,571 from 649, and 2,618 after the setup repair
     - -2.074 before the repair, -0.708 after (TNS -6.437), hold -0.160
     - 819

The incremental global route after the step reroutes only the moved cells' nets. To compare the settings on one footing, each was applied to the database ahead of the step and the whole design routed globally again with the flow's ten rounds (``route_globally``, 4 threads, a study outside the flow):

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells moved
     - Hot area (x 70-130, y 850-880)
     - Bins at 90% / 95%
     - Overflow
     - Setup at global route (ns)
   * - none
     - 0
     - 98.8%
     - 189 / 83
     - 1,129
     - -0.358
   * - fill 0.95, 1 round
     - 4,810
     - 96.1%
     - 156 / 21
     - 1,249
     - -0.499
   * - fill 0.90, 2 rounds
     - 10,453
     - 87.9%
     - 54 / 17
     - 1,703
     - -0.629
   * - fill 0.85, 3 rounds (the first stage run's database)
     - 19,580
     - not read
     - 51 / 23
     - 3,246
     - -0.900

On placement estimates, which the route stage's gate reads, setup was met in every case (0.000 ns WNS, 0.722 ns on the base's stage run at 0.90 as the gate prints it).

What it shows
-------------

Spreading trades global congestion for local room. Each setting that empties the hot area raises the global route's overflow, by half at 0.90 and threefold at 0.85, since the moved cells' wires now cross bin edges that were already busy. This is the same trade as padding the tables at placement (``runs/place-table-padding.rst``), at a smaller scale. 0.95 in one round barely touches the hot area (96.1%), because its cells sit across several 20 um bins below 95%. 0.90 in two rounds takes it to 87.9% for 50% more overflow. The setup repair after the step gains back more than the spread cost on the base, where setup at global route ends better than before the step (-0.143 against -0.239 ns). The strip revision's overflow rose fourfold, so the step costs it more.

Where the overflow grew, from the congestion reports of those fresh global routes (overflow summed per gcell edge, in tiles of 250 um; the sums are the report's, 877 for no spreading against the router's 1,129): at the lanes' end, x 1,250 to 1,500 um, y 750 to 1,000 um, 222 without spreading, 214 at 0.95, 319 at 0.90 and 699 at 0.85; in the band's west end, x 0 to 250 um, y 750 to 1,000 um, 163, 178, 232 and 328; and north of the band, x 750 to 1,000 um, y 1,000 to 1,250 um, 10, 47, 113 and 321. So the cost comes where the spread cells were, in the areas that already overflowed.

The stage's default is fill 0.90 and two rounds, with the setup repair after it. Whether the detailed route converges sooner on that trade is the open question. The detailed routes of both revisions from these stage runs are recorded below as they go.

Detailed routes
---------------

Base: ``make route NUM_THREADS=8 ROUTE_SNAPSHOTS=1`` on the stage run at fill 0.90, started with overflow 2,112 and the gate's setup at 0.722 ns. Strip revision: the same with ``REVISION=htd_b NUM_THREADS=7``, overflow 2,618, gate setup 0.587 ns. For comparison, the unspread routes of the same stage at f723cc6 had 260 markers after 15 passes and 509 after 18 (base, 8 threads), and 2,332 after 11 (strip revision, 7 threads).

Markers after each pass, as far as the routes came before this record was written (both were paused for a CI run):

.. code-block:: text

   base, spread:          88,976  60,863  59,547  26,197  14,814
   base, f723cc6 stage:   81,460  52,946  51,789  18,629   8,056  (same threads)
   strip, spread:         96,111  70,129  66,635
   strip, before the slew repair (ed17717):  79,457  51,835  49,510

The spread routes run 9 to 84% above the unspread ones in these early passes, as their larger overflow predicts. Their passes took about 28 minutes each on this machine with both routes side by side.

Both routes went on until the machine's session ended, and the route logs in the build cache give the later passes:

.. code-block:: text

   pass                   6       7       8       9      10
   base, spread:      11,286  10,097   9,001   8,481   7,701
   base, f723cc6:      4,847   3,353   2,624   2,201   1,686
   strip, spread:     36,771  25,878  21,773  19,649   (7 passes)

The spread base route is 4.6 times the unspread one after 10 passes and comes down by about 8% a pass, where the unspread route came down by a quarter. The spread strip route stands at 19,649 after 7 passes, against 2,332 after 11 for its unspread route. So the tail did not come sooner, and the stage's default is ``SPREAD_FILL=1`` again (spreading off). The step stays in the stage as a setting. Neither spread route was taken further.
