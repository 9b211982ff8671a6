Power grid: met4 strap pitch against global-route capacity
==========================================================

After the trials of ``runs/place-table-padding.rst`` the base still overflowed global routing by 6,573 before the tree and the strip revision by 16,211, and neither the tables nor the placer's settings had moved it. This record looks at the supply side: how much of the routing capacity the power grid takes, and what a sparser met4 grid gives back.

Cause read before the change
----------------------------

The grid of b966887 put a VDD and a VSS met4 strap, each 1.6 um wide, in every 27.14 um of the core, and a via stack (via, via2, via3, with a met2 and a met3 pad each 1.6 um wide) at every crossing of a strap and a rail of its net, that is every 5.44 um up each strap. Each stack blocks three to four met2 tracks and one met3 track where it stands, and the straps block 12% of met4. Global routing counts those obstructions in the capacity of every gcell that holds them.

The static drop that the grid has to hold is small: the clean run's estimate was 0.048% on VDD and 0.045% on VSS against the 3% limit (sign-off ir check, 1dc272b). A met1 rail 0.48 um wide carries about 0.09 uA per um of its length at the clean run's 118 mW of logic power over about 2 mm2, and its resistance is about 0.26 ohm per um (0.125 ohm a square), so a rail between two straps of its net 135.7 um apart drops about 53 uV at its middle, and each via stack carries about 12 uA. The met4 pitch is therefore not set by the drop, and the plan fixes only its layers (met1 rails, met4 straps between the macros, met5 straps across the core).

Trials
------

Each trial ran the flow's floorplan, power grid, placement and global route (ten rounds) with ``STRAP4_PITCH`` set, on the netlist of b966887 (128,066 cells), with the routability mode allowed to raise the target density to 0.60 (``PLACE_ROUTABILITY_MAX_DENSITY=0.60``). Base runs used 3 threads, and the strip revision took the pins and chains of the base's placement at b966887. The strip revision's route at 54.28 um stopped in the router's extra rounds (GRT-0229, an edge usage of 65,535 at gcell (5, 2)) with 10 and with 3 rounds, so it is compared without extra rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - met4 pitch (um)
     - Capacity, met1 to met4
     - Overflow, ten rounds
     - Placed WNS (ns)
     - WNS at global route (ns)
     - Target density reached
   * - base, b966887
     - 27.14
     - 1,255,986
     - 6,573
     - 0.000
     - -1.574
     - 0.58
   * - base, 0.60 allowed
     - 27.14
     - 1,255,984
     - 6,573
     - 0.000
     - -1.574
     - 0.58 (its first step wanted 0.609 and was undone)
   * - base
     - 54.28
     - 1,311,353
     - 4,546
     - 0.000
     - -1.625
     - 0.58
   * - base
     - 108.56
     - 1,340,037
     - 385
     - -0.003
     - -2.005
     - 0.599
   * - strip revision, b966887
     - 27.14
     - 1,148,253
     - 16,211 (47,759 without extra rounds)
     - 0.000
     - -2.354
     - 0.60
   * - strip revision
     - 54.28
     - 1,197,839
     - GRT-0229 (41,383 without extra rounds)
     - 0.000
     - -1.711
     - 0.60
   * - strip revision
     - 108.56
     - 1,223,321
     - 9,191
     - 0.000
     - -1.743
     - 0.60

Widening the pitch fourfold gave global routing 6.7% more capacity on the base and 6.5% on the strip revision. On the base, that was enough for the routability mode to inflate the congested cells within the 60% limit: it settled at a target of 0.599, the overflow fell to 385, and the density map at global placement held every tile at 60.0% or less (0 of 252 over). The strip revision's band already fills 59.6% of its free area, so the mode had no room there; its overflow fell by 43% with the capacity alone. Its congestion map (``make congestion``) puts 48.9% of what is left in the band west of x 900 um (pass control 37.6% by unit, detect 10.0%), 22% over the SRAMs, where global routing sends wires that detailed routing can't follow, and 7.6% at the lanes' end. The density map of that placement has two tiles at 60.2%.

Choice
------

At 108.56 um each VSS strap sits exactly half a pitch from its VDD neighbours, so the VSS shift of 0.23 um in ``flow/pdn.tcl``, which puts the VSS via stacks' met2 pads 0.31 um from the met2 tracks at an odd multiple of 27.14 um (``runs/pdn-via-stacks.rst``), would put them 0.08 um from a track, under the 0.14 um of m2.2. The flow therefore takes 135.7 um, five times 27.14 um, which keeps the shift right and lies between the trials. The figures of the flow at that pitch are in ``runs/groute-strap-pitch.rst``.

Two more trials on the strip revision at 135.7 um, with the base's pins and chains of b966887 and 3 threads, looked for the room that its routability mode lacks. Channels of 20 um in place of 25 (``CHANNEL_UM=20``) gave 11,432, since the placer still held the band at 0.58 and inflated nothing, and the plan sets the channels at 25 to 30 um. Letting the mode raise the target to 0.63 gave 8,586 at a reached target of 0.62, which fills tiles of the density map past its 60% limit. Neither is in the flow. On the base, channels of 20 um with the mode allowed 0.59 gave 1,268 at 27.14 um and 302 at 54.28 um, but put two tiles of the density map at 61.8%.

Not done: the sign-off IR drop with the new grid, which waits for a routed layout. The trials at 108.56 um were not checked for DRC.

A probe with OpenROAD's own grid analysis (``analyze_power_grid`` on VDD at the typical corner, default switching activity, the platform's default sources, and via resistances of 9.25, 4.5, 3.41, 3.41 and 0.38 ohm typed in, since the technology LEF has none) gave a worst drop of 16.0% on the old grid (the tree stage of b966887's base) and 85.9% on the new one (the global route stage of 51af4f4's base), at 663 mW of estimated power. Those figures disagree with the sign-off estimate of the old grid, 0.048% at 154 mW, by more than two orders of magnitude, so the probe's setup, not the grid, sets them, and it was not pursued. Its ratio is still a warning: the new grid's drop has to be read from the sign-off ir check before the pitch can be called safe, and the worst point of the probe lay between banks 2 and 3 at y 95 um.
