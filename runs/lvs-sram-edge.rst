LVS faults at the SRAMs' inner metal
====================================

The sign-off of the clean run at commit 1dc272b failed its lvs check on wires that touch the inner metal of two SRAMs, and on one extracted node that joins VDD and VSS:

.. code-block:: text

   fail macro/sky130_sram_1kbyte_1rw1r_32x256_8 | 7989 faults at the macro's edge: a wire touches its inner met1 at (1268.51, 368.73), ...
   fail macro/sky130_sram_2kbyte_1rw1r_32x512_8 | 7 faults at the macro's edge: a wire touches its inner met1 at (614.39, 420.07), ...
   fail shorts | 4884 shorts: VDD [_117040_/VPB (879.75, 1347.76)] with VSS [_117040_/VNB (879.75, 1347.76)] with _006389_ [_117040_/Y (879.75, 1347.76)], ...

The run's build was read without changing it: ``6_final.gds`` with KLayout's Python module, ``6_final.def``, the route databases with odb, the router's checker on small windows of ``6_final.odb``, and global-route trials from ``4_cts.odb``. The analysis scripts named below were written for this study only and are not kept in the repository, so the figures here can be rebuilt only by writing them again.

Where the faults are
--------------------

A KLayout script (``sram_faults.py``) finds the same faults as the sign-off, 7,989 at the 1 kbyte SRAMs and 7 at the FIFO RAM, at places that agree within 0.01 um. The summary line names met1, but more than half of the faults are met2. Each fault was matched to the routed shape under it in the DEF (``fault_nets.py``, ``fault_classes.py``). Write data means a net to one of the SRAM's own ``din0`` pins, and passing means a net with no pin on that SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Layer
     - Faults on write data
     - Faults on passing nets
     - Nets (write data, passing)
   * - ``u_lane0.u_bank.u_sram`` (bank 0)
     - met1
     - 278
     - 2,960
     - 13, 22
   * -
     - met2
     - 3,070
     - 931
     -
   * - ``u_lane2.u_bank.u_sram`` (bank 2)
     - met1
     - 81
     - 169
     - 6, 12
   * -
     - met2
     - 229
     - 271
     -
   * - ``u_fifo.u_ram.u_sram``
     - met1
     - 0
     - 7
     - 0, 2
   * - total
     -
     - 3,658
     - 4,338
     - 55 nets

Banks 1 and 3 and the target RAM have none. Every fault lies at least 8.04 um inside the outline, so none is in the 0.62 um ring that the LEF leaves unobstructed, and none is within 1 um of a LEF pin. Routed shapes do reach into the ring (70 met1 and 174 met2 wire and via shapes over the six outlines), but none of them touches SRAM metal. The metal that makes each fault belongs to a wire piece that lies wholly inside the outline, and diodes and fill play no part (the GDS has no fill, and the diodes sit outside the SRAMs). The nets cross the SRAM's edge on met3 or met4 and drop to met2 and met1 under the obstruction. Some examples:

- Bank 2 at (1,268.51, 368.73): ``net4928``, from repeater ``wire4929`` to the ``e_t[6]`` flops of all four lanes, runs on met1 from x 1,242.16 to 1,337.98 um and crosses the 0.14 um met1 lines of the wordline driver array (``port_address_0``).
- Bank 2 at (1,191.86, 372.60): ``net3501`` (``load_slew3502`` to eight cells) lies on met2 over the bit cells (``sky130_fd_bd_sram__openram_dp_cell``).
- FIFO RAM at (614.39, 420.07): ``_013956_`` runs on met1 from x 614.03 to 662.47 um over a 27 um met1 line of ``hierarchical_predecode2x4_0``.
- Bank 0, ``net4590`` to ``din0[11]``: the driver ``wire4591`` sits south of the bank at (1,321.58, 1,039.04), while the pin is a 0.38 x 1.06 um met4 shape on the north edge, the write-port side. The net crosses the south edge on met4 at x 1,312.4 um, drops to met2 at y 1,065.8 um, runs north on met2 and met1 to y 1,450 um, and leaves over the north edge on met3 and met4. It carries 11 antenna diodes.

Cause
-----

The LEF copies are not the gap. Their OBS covers met1 and met2 from 0.62 um inside every edge, the database holds that one rectangle per layer for both masters, and every fault is inside it. The faults are shorts that the routers knew about and that the flow left in place.

The global router sees each SRAM as blocked on met1 to met4. A trial that added routing blockages on met3 and met4 over all six SRAMs left its derated resources unchanged (met3 366,076 against 366,075). With ``-allow_congestion`` it still sends overflow through them. In the route stage's congestion report, 2,653 overflowing gcells lie inside SRAM outlines, all but three of them at zero capacity. They hold 2,798 of the report's 19,757 overflow, with 1,849 gcells over bank 0 and 737 over bank 2. In ``5_route.odb``, 730 guide boxes cover a whole gcell more than 1.1 um inside an SRAM, on 102 nets, and all 55 nets that make faults are among them.

The detailed router treats an obstruction as a cost, so it routes along those guides and accepts the short. Its own checker, run on four small windows of ``6_final.odb`` (``check_boxes.tcl``), reports the shorts against the SRAM:

.. code-block:: text

   lane2_net3495: 39 markers, 37 shorts against an SRAM
   lane0_net5500: 47 markers, 43 shorts against an SRAM
   lane0_net5494: 102 markers, 39 shorts against an SRAM
   lane0_mid_strip: 97 markers, 39 shorts against an SRAM

The route was stopped after passes 0 and 1 (``DROUTE_END_ITER=1``). Pass 0 left 95,547 met1 shorts, and the router's report keeps only 10,000 markers of each type, so these shorts were never singled out there.

The demand comes from two kinds of net. The 19 write-data nets run from the band straight to the ``din0`` pins on the far side of bank 0 and bank 2 instead of round the macro. The 36 passing nets join cells on two sides of an SRAM corner. For example, ``net5500`` runs from ``wire5501`` west of bank 0 to ``wire5500`` south of it, a path that is no longer round the corner than across it. The way round is through the channels on the band side, and those are full. In the route stage's report, 162 of about 251 gcells in bank 0's south channel overflow, and 112 of about 251 in bank 2's north channel, while bank 0's north channel and the east channels of both banks have at most one. All but one of the 55 nets are repeater nets from ``repair_design`` (``wire*``, ``load_slew*``).

Fix and cost
------------

No change to the obstructions can prevent these wires. The LEF OBS is already complete, and both routers already see it. A halo only affects placement, and no fault is at a pin. Global-route trials from ``4_cts.odb`` (global routing only, ten rip-up rounds, 2 threads, about 3.5 minutes each) give these results:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Guides inside SRAMs
     - Bank 0
     - Bank 2
   * - as the flow (``grt_trial.tcl``, ``VARIANT=base``)
     - 19,014
     - 456
     - 331 on 56 nets
     - 119 on 23 nets
   * - met3 and met4 blocked over every SRAM
     - 19,031
     - 405
     - 292 on 53 nets
     - 110 on 24 nets
   * - banks 0 and 2 mirrored, write ports to the band
     - 20,308
     - 800
     - 522 on 62 nets
     - 272 on 40 nets
   * - met1 and met2 derated less in the channels
     - 22,014
     - 558
     - 406 on 64 nets
     - 146 on 26 nets
   * - fifty rip-up rounds (``grt_rounds.tcl``, 40 minutes)
     - 72,066
     - 7,833
     - 2,604 on 146 nets
     - 3,028 on 173 nets

The extra blockages only change the result within the run-to-run spread of the router. Mirroring the banks doubles the guides across them, since the read ports then go round instead. Fifty rounds spread the overflow over all six SRAMs, as the comment in ``flow/route.tcl`` already warns. The channel trial printed 215 capacity underflow warnings (GRT-0113), so its region adjustments did not do what was intended, and it proves nothing either way.

The smallest flow change is therefore a check in ``flow/route.tcl``, placed before "Route in detail". It stops the stage when any global-route guide covers a whole gcell inside an SRAM, past the 1.06 um that its signal pins reach, and names the nets (``route_sram_guides.tcl``). On ``5_route.odb`` it takes 27 s, flags all 55 nets that make faults, and costs no routing resources:

.. code-block:: text

   guides inside u_lane0.u_bank.u_sram on 65 nets: _011533_ _027028_ _027032_ _049821_ ...
   guides inside u_lane2.u_bank.u_sram on 31 nets: _093925_ _093928_ _093990_ _094018_ ...
   guides inside SRAMs: 730
   stopped: 730 global-route guides lie inside SRAMs; clear the overflow over them before detailed routing

The check keeps the flow from spending an hour of detailed routing on guides that can only end as shorts, but it does not make the route pass. That needs room at the corners of bank 0 and bank 2 and a path for the write data round the banks, which is a placement and floorplan change in line with the earlier records on bank 0.

The VDD and VSS short
---------------------

``_117040_`` (an ``inv_2`` at 879.06, 1,346.40 um) is not where VDD meets VSS. It is instance ``i0`` in the extracted layout, the first instance in the check's order, and each short lists only the first three nets of its node. Its node in ``htd.ext`` holds 1,288,043 names across all 306,042 instances. These are every cell's ``VPWR`` and ``VGND``, and about 115,000 other names, most of them signal pins. Around the cell itself nothing is wrong. Its neighbours abut without overlap, and the nearest signal met1 is 0.2 um from its rails. VDD and VSS are joined through routed signal wires that cross the cell rails. The router's checker gives one such chain. ``_065753_`` crosses the VDD rail at (1,418.41, 758.88) and the VSS rail at (1,414.505, 756.16) with short vertical met1 pieces, and the router's shorts join 4,737 nets to VDD, VSS among them. The node holds ``_006389_`` through some other short, which was not located.

Not determined
--------------

- Whether a detailed route that is not stopped after two passes would clear these shorts. A full route was not run.
- Why the sign-off routing check lists only 294 shorts against SRAMs, 288 of them east of x 1,409 um and none at bank 2, while the same checker on small windows finds them at bank 2 and over the west part of bank 0.
- Whether the antenna repair's rerouting adds guides across the SRAMs. The route stage's guides reach inside SRAMs on 102 nets and a fresh global route's on 81, with only 39 nets in common. 22 of the 55 fault nets carry diodes.
- Where ``_006389_`` joins the supply node.
