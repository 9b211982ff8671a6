# Assisi-HTD

Assisi-HTD is the hyperspectral target and anomaly detector of the payload processor. It keeps the inverse background covariance of the pixel stream as a 32 x 32 matrix, updates it for every pixel by a Sherman-Morrison rank-one step with forgetting factor 1 - 2^-k, and gives each pixel an RX anomaly score and eight matched-filter scores against a loaded target library. Pixels of 32 bands arrive on an AXI4-Stream input, results leave as one 64-bit beat per pixel, and a register port on its own 20 MHz clock loads targets, thresholds and k. It is built in sky130 (sky130_fd_sc_hd and six sky130_sram_macros) for a 75 MHz core clock, as one flat level named `htd`.

![Layout](doc/layout.png)

The picture is the base's ECO layout of this RTL, routed with no marker (route and ECO stages of 18babaa, `make eco-clock` and the final stage of bde1a0c, `runs/rtl-stop-reset-mends.rst`). The final stage of this commit reads the database of the ECO's second round (`make eco2`), which that layout did not go through. The base's ECO layout of the RTL before the mends, with its route stopped at 22 markers, is `runs/layout-eco-22.png` (`runs/eco-stage.rst`). The strip revision's first routed layout, ahead of its ECO, is `runs/layout-strip-route.png` (route stage of ed17717 with the pin swap of fb838c8). The congestion map of the base's placement is `runs/groute-strap-pitch-base.png`, and those of the strip revision's placements are `runs/place-strip-chains.png` (density cap 0.60) and `runs/place-strip-cap.png` (cap 0.63, the flow's).

## Status

RTL freeze is declared at commit 2042712 ("Pipeline detect's correlation between the product, the alignment and the sum"). From there on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. Three have been made since:

- The sample, product and target arrays rotate one column a cycle in place of their 32-way column selects (9875e2a), for the routing records of the clean run (`runs/rtl-arrays-rotation.rst`), reviewed against the specification in cases 30 and 31 of `doc/design_review.rst`.
- ``FAULT`` is also set by a non-positive sum of the matrix's entries and by a negative e sum (22ccdee, de235ba), for the failing model check `startup_step` (`runs/model-startup-step.rst`), reviewed at a7b86a1 in cases 32 to 35.
- Three faults at a stop, a restart and a core reset are mended (6c2aff7), for bench tests that failed on the RTL before it (`runs/rtl-stop-reset-mends.rst`). A start written during a stop now survives a clear of ``RUN`` before the stop ends. ``reg_ack`` is low from the moment the core reset is asserted, and the access is made after the reset. A pixel that the mean tracker launched as ``RUN`` was cleared is primed and drained by the stop.

The scan-inserted cell area of this RTL is 885,958.5 um2 in 126,684 cells, 0.686% under the frozen 892,079 um2, so the outline stays. The three mends have their bench tests, and the bench, coverage, mutants, four-state and hold proof pass on this RTL. Crossings, equiv and rtl pass on its placed database, and so do the floorplan, density and utilization checks. The whole sign-off run needs its final layout (`runs/rtl-stop-reset-mends.rst`).

The flow was run again on this RTL from synthesis. Placement met setup on both outlines (0.000 ns at the slow corner on placement estimates), with the densest global placement tile at 59.3% on the base and 62.2% on the strip revision. The global route stage ends with setup at -0.547 ns and -0.731 ns, 474 and 496 pins over slew, and an overflow of 531 and 708. The base's detailed route came to 2 markers, its ECO's kept-wire route to none after 28 passes, and `make eco-clock` then routed again the two clock nets that the ECO's route had detoured (a trunk spoke of 1,536 um drawn as 6,500 um). A whole `signoff run` on that layout ends SIGNOFF OPEN: 26 checks pass (routing, LVS, DRC, clocks, IR drop, equiv, rtl and crossings among them), the record check is not applicable since the run wrote `runs/signoff.csv`, and antenna (28 nets), slack (setup -0.253 ns, hold -0.029 ns at fast) and electrical (360 slew pins at slow) stay open under their pending rows. So this layout is not signed off. The strip revision's route was taken into its ECO at 2,941 markers, and its ECO route stood at 4,687 markers after 7 passes, still routing (`runs/rtl-stop-reset-mends.rst`).

Neither revision has a finished layout of this RTL through this commit's flow, whose final stage reads the ECO's second round (`make eco2`); that round has not run on any layout. The base's last finished layout is the one above, of the RTL of c0a6b0e, made by the route and ECO stages of 18babaa and the eco-clock and final stages of bde1a0c. The strip revision's last finished layout is of the RTL before 6c2aff7 (cc4b374), made by the route stage of ed17717 with the pin swap of fb838c8 and the final stage of ed17717. The picture, the Status figures, the table and the Open list describe those layouts. The flow of b4a86b4 was run again from synthesis on a new machine with the same figures to the global route stage; the base's route was taken into its ECO at 391 markers after 13 passes and two study passes, the ECO's kept-wire route came to no marker after 28 passes (setup -0.952 ns and hold -1.222 ns at slow, 27 antenna nets and 322 slew pins on the ECO's own extraction), and the strip revision's route stood at 3,422 markers after 10 passes, unfinished at the stop (`runs/eco-second-round.rst`). `make eco-clock` then routed again the trunk net from the clock port, which the ECO had drawn at 783.3 um for 171.8 um, and setup came to -0.018 ns on its extraction. The second ECO round, the final stage and the sign-off run on this flow were not reached.

The flow, from RTL to the hand-off views, is a set of make stages (see Using it). Synthesis holds the registers that the rtl check could not pair (`runs/synth-held-registers.rst`) and the w accumulator's clear (`runs/four-state-held-registers.rst`). The clock tree clones each clock gate per tile and reaches every tree root through three buffers from the clock pin (`runs/cts-cloned-gates.rst`). The power grid spaces its met4 straps at 135.7 um (`runs/pdn-strap-pitch.rst`). Placement lets the routability mode raise its target to the density map's 60% on the base and 0.63 on the strip revision, and stitches the strip revision's chains in the base's order (`runs/place-strip-chains.rst`). The global route stage (`make grt`) repairs setup on the global route's parasitics, then antennas, then slews and loads after the diodes (`runs/grt-slew-repair.rst`). Its spreading of full bins (ec87569) is off by default, since both revisions' detailed routes came down more slowly on it (`runs/grt-spread.rst`). The route stage refuses detailed routing while global routing overflows, unless that overflow stays open in `signoff/pending` after the attempts of its records, or while placed setup misses by more than 5% of the period, and routes to convergence. A scripted ECO stage repairs the routed database ahead of the final views (`runs/eco-stage.rst`), and `make eco-clock` then routes again, inside the route stage's guides, any clock net that the ECO's route detoured (`runs/rtl-stop-reset-mends.rst`). The strip revision `htd_b` is built by the same flow with `REVISION=htd_b` (`runs/strip-revision-flow.rst`, `doc/integration.rst`).

Closure on the RTL before 6c2aff7, for comparison, came this far. The last full run, `make signoff` from a clean checkout of 1dc272b, ended SIGNOFF FAIL (`runs/signoff-clean-run.rst`). The base's detailed route later converged to no marker after 46 passes (a5e32c1, `runs/route-strap-pitch.rst`). Sign-off in parts on that route passed routing, DRC, LVS, IR drop, clocks, rtl, equiv, structure and crossings, and left setup (-1.228 ns), 152 antenna nets and 12,535 slew pins to the ECO (`runs/signoff-route.rst`). With the slew repair at global route (f723cc6) the ECO changed 2,110 cells in place of 7,654. Its route kept the other nets' wires and came to 22 markers, all shorts in a 30 um square of the band's west end where cells take 98% of the area. A whole `signoff run` on that ECO layout (5a7e963) ended SIGNOFF FAIL: routing, LVS and the record check failed, antenna, slack and electrical stayed open, and the other 23 checks passed (`runs/eco-stage.rst`). The strip revision's route converged once `flow/swap_pins.tcl` cleared its last short (ed17717 and fb838c8, `runs/place-strip-chains.rst`). Every route of this design spends its tail in the band's west end, pass control's reduction over the sample array.

The table's layout rows give the base's ECO layout of this RTL first ("this RTL"), and then the layouts of the RTL before 6c2aff7, each with its run. The strip revision's rows are of the RTL before 6c2aff7. Design rows (bench, coverage, mutants, area) are from this commit's RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel time | at most 270 cycles | 270 cycles | bench run `workload` (`FIGURE cycles_per_pixel`), 829debc |
| Turnaround | at most 14 cycles | 14 cycles | bench run `workload` (`FIGURE turnaround_cycles`), 829debc |
| Pixel rate | at least 256,000 pixels/s | 277,785 pixels/s at 13.333 ns | from the two figures above |
| Bench | every run passes | 12 of 12 runs pass, 25.8 s of simulation in a run beside the flow (`limits` with the restart during a stop and the stop race, `resets` with the core-reset sweeps around `reg_ack`) | sign-off bench check, c0a6b0e |
| Coverage | 90% of lines and branches | 99.28% of lines, 98.57% of branches, no exclusions | sign-off coverage check, c0a6b0e |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; survivors 9, 102 and 109, the bit length, read word and lane exponent load mutants of the freeze under new numbers (`runs/bench-mutants.rst`) | sign-off mutants check, c0a6b0e |
| Cells | at most 261,000 | 126,684 in the scan-inserted netlist | `make utilization`, c0a6b0e |
| Utilization | 44%, outline frozen at C = 892,079 um2 | 43.618%, C = 885,958.5 um2 (-0.686%) | `make utilization`, c0a6b0e |
| Outline at 44%, 1.5:1 | die area at most 3,347,800 um2 | core 2,213.52 x 1,476.96 um, die 2,233.76 x 1,498.72 um (3,347,781 um2) | `make floorplan` |
| Strip for 48% | | 116.92 um, 5.3% of the width | `make utilization` |
| Strip revision `htd_b` | 48%, die area at most 3,173,400 um2, north, south and west pins unchanged, east pins in order | 47.997%, core 2,096.68 x 1,476.96 um, die 2,116.92 x 1,498.72 um (3,172,670 um2); 134 kept pins identical and 66 east pins in order, and the six SRAMs in place, on the final layouts of the base's route and the strip route | `make utilization REVISION=htd_b`; `scripts/pin_compare.py` on both `6_final.odb` (base route flow a5e32c1/8a6937f, strip route ed17717) |
| Core clock, func, slow corner | placed WNS no worse than -0.67 ns | this RTL (c0a6b0e): placed 0.000 ns on both outlines, at global route after the tree -1.591 ns on the base and -2.485 ns on the strip revision, -0.547 and -0.731 ns at the global route stage's end; before the mends: placed 0.000 ns on both outlines; at global route after the tree -2.218 ns on the base, -1.072 ns after the global route stage's setup repair, 0.829 ns on placement estimates at the route stage's gate | `make place`, `make grt`, `make route`, 51af4f4 (`runs/groute-strap-pitch.rst`) |
| Density at global placement | no tile above 60% | this RTL (c0a6b0e): 59.3% on the base, 62.2% on the strip revision with 51 of 234 tiles over 60% (open); before the mends, base: 59.9% in the fullest of 252 tiles (83a4ca1); strip revision: 61.8% at most, 68 of 234 tiles over 60% (open; 60.2% in two tiles at a cap of 0.60, which does not route) | `make density`, 83a4ca1 and acc2cb7 (`runs/place-strip-chains.rst`) |
| Global-route overflow | none | this RTL (c0a6b0e, `runs/rtl-stop-reset-mends.rst`): 531 on the base, 708 on the strip revision, after the global route stage; before the mends, base: 347 before the tree, 842 after it, legalized; strip revision: 144 and 405 (open); with the slew repair after the diodes, 1,048 and 649 after the tree (f723cc6, `runs/grt-slew-repair.rst`); with the spread of full bins after it, 2,112 and 2,618 (ec87569, `runs/grt-spread.rst`) | `make groute`, `make grt`; base 83a4ca1 and 51af4f4 (`runs/groute-strap-pitch.rst`), strip acc2cb7 (`runs/place-strip-chains.rst`) |
| Clock tree | skew 0.4 ns, insertion 4.0 ns at slow | ECO layout of this RTL: 0.655 ns skew (open) and 3.928 ns insertion at slow, 0.318 ns skew at fast; ECO layout: 0.582 ns skew and 4.021 ns insertion at slow, the same on the 12th pass's layout (open; the ECO's balance expected 0.328 ns, and since c79b32d, timed on one consistent estimate, 0.352 ns for the same buffers, `runs/clock-balance-route.rst`); route: 0.644 ns skew and 3.925 ns insertion at slow on the extracted layout, SRAM clock pins included; tree stage of the base 0.307 and 3.432 ns (83a4ca1), of the strip revision 0.318 and 3.488 ns (acc2cb7), both on placement estimates; clean run 0.831 and 4.734 ns | this RTL: `make clock-skew-final` on the final stage of bde1a0c; `scripts/clock_skew.tcl` with the final SPEFs: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f, check at 0cea97b (`runs/clock-balance-route.rst`); `make clock-skew`, 83a4ca1 and acc2cb7 |
| Clock slew and port skew | 150 ps at typical, 0.5 ns | ECO layout of this RTL: 146 ps at typical, port registers within 0.179 ns (sign-off clocks check passes); route: 130 ps at typical; strip route: 272 ps at typical at 10 of 12,279 clock pins (`u_mean.g_band[0].head[1]`, open), port registers within budget; core_clk port registers within 0.178 ns of the mean at slow (tree stage: 115 ps and -0.111 ns; strip revision's tree stage 115 ps and +0.084 ns; clean run 1,032 ps and 0.619 ns) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off clocks check on the route, flow a5e32c1/8a6937f, and on the strip route, ed17717; `make clock-skew`, 83a4ca1 and acc2cb7 |
| SRAM address pins | driven at the pin, misses listed with their slew | ECO layout of this RTL: every switching address, mask and select pin driven within 20 um, 115 pins over 0.04 ns at slow, worst 0.077 ns (`u_lane1.u_bank.u_sram/addr1[6]`); clean run: 115 switching pins driven by a buf_8 within 15 um; address pins 0.076 to 0.093 ns at slow, listed under `[[timing.macro_pin]]` | this RTL: `make sram-pins-final` on the final stage of bde1a0c; `make sram-pins-final`, 1dc272b |
| Routing | no marker, no open or short | ECO layout of this RTL: no router marker (ECO route 28 passes, `make eco-clock` 6 passes), and sign-off's routing check passes (no open, no short); ECO layout: 22 router markers, and sign-off's routing check finds 21 met1 and met2 shorts, all in x 121 to 151 um, y 847 to 871 um of the band's west end (open); base route ahead of the ECO: 0 router markers after 46 passes (3 h 13 min, 12 threads), and sign-off's routing check passes on it (no open, no short); strip route: no router marker after the pin swap of `flow/swap_pins.tcl`, which cleared the one met1 short left from the 33rd pass (a32o_1 `_119382_`, pin B1's net across pin B2's stub); clean run: 49,335 in sign-off's check | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); `make route`, a5e32c1 on the global route of 51af4f4 (`runs/route-strap-pitch.rst`); strip ed17717 on the global route of acc2cb7 (`runs/place-strip-chains.rst`) |
| Antennas | none | ECO layout of this RTL: 28 nets, worst named `_037269_` on met3 at ratio 574 against 400 (open); ECO layout: 30 nets, 6 of them into SRAM data inputs (the same 30 on the 12th pass's layout); route: 152 nets, worst ratio 850 at met3; strip route: 175 nets (clean run: 177) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off antenna check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Setup, func, slow corner, extracted | WNS 0 | ECO layout of this RTL: -0.253 ns, 31 of 24,955 endpoints, 2.383 ns in all, `lane_sh[3]` to `u_lane3.write_data[27]` (open); ECO layout: -0.316 ns, 8 of 24,949 endpoints, pass control's reduction through the band's west end (-0.379 ns on the 12th pass's layout); route: -1.228 ns, 20 of 24,949 endpoints, through pass control's constant tables; strip route: -0.593 ns, 49 of 24,948 endpoints, the same tables (clean run: -2.267 ns, 375 endpoints) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off slack check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Hold, every corner, extracted | 0 | ECO layout of this RTL: -0.029 ns at fast in both modes, 20 endpoints (`u_lane1.e_t[8]` to `u_lane1.i1_t[8]`), met at slow and typical (open); ECO layout: -0.028 ns at typical, -0.055 ns at fast in both modes (12 endpoints, scan data inputs); route: met at every corner and mode, 0.023 ns at worst; strip route: -0.081 ns at typical and -0.068 ns at fast, 24 endpoints at fast, all register-port data into the target RAM's din0 (clean run: -0.640 ns) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off slack check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs on the held-register synthesis | sign-off gatesim check, 9753c2d |
| Equivalence and rtl | proved | ECO layout of this RTL: equiv passes; rtl passes, 10 of 37,360 compare points on 20,000 random cycles; placed database of this RTL: equiv and rtl pass; route: equiv passes; rtl passes, 10 of 37,348 compare points on 20,000 random cycles (clean run: 777 unpaired); strip route: equiv, rtl and frozen (logic, ports and pin order against the base's route) pass | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off equiv and rtl checks with `files.odb` set to the placed database, c0a6b0e; on the route, flow a5e32c1/8a6937f; logic group on the strip route |
| Crossings | listed and of the listed structure | ECO layout of this RTL: 9 of 9; 9 of 9 items on the placed database of this RTL, the core reset's crossing into the register port through its own synchronizer; 9 of 9 on the layouts before it | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off crossings check with `files.odb` set to the placed database, c0a6b0e (`runs/rtl-stop-reset-mends.rst`); d2b00b3 |
| IR drop | 3% per rail, SRAMs at 6 mW | ECO layout of this RTL: 0.213% (3.83 mV); ECO layout: 0.232%; route: 0.153% on VDD, 0.231% on VSS with the met4 straps at 135.7 um; strip route: 0.211% and 0.222% (estimates) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off ir check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Scan shift | every chain shifts | ECO layout of this RTL: 8 of 8 chains on the final netlist; clean run: 8 of 8 | `make scan-sim-final`: this RTL on the final stage of bde1a0c; 1dc272b |
| Four-state reset | no unknown control output | passes | `make four-state`, 9753c2d |
| Power | | ECO layout of this RTL: 160.8 mW on the workload at 13.333 ns; ECO layout: 159.9 mW on the workload at 13.333 ns; route: 157.8 mW; strip route: 157.9 mW (estimates) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off power check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| DRC | the kit's deck finds nothing | ECO layout of this RTL: nothing found; ECO layout, route and strip route: the deck finds nothing (density not checked; clean run: 20 rules, 36,757 markers) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off drc check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route (ed17717 with the pin swap of fb838c8) |
| LVS | every pin and port on its net | ECO layout of this RTL: passes, SRAMs as the kit's black boxes; ECO layout: 9 shorts, on the routing shorts' nets (open); route and strip route: passes, SRAMs as the kit's black boxes (clean run: 4,884 shorts) | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); sign-off lvs check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route |
| Sign-off | SIGNOFF PASS | ECO layout of this RTL, a whole `signoff run`: SIGNOFF OPEN, 26 checks pass, antenna, slack and electrical open under their pending rows (not signed off); the same layout before `make eco-clock`: SIGNOFF FAIL, clocks failed on the detoured spoke's port skew (1.380 ns); last full run SIGNOFF FAIL (21 checks pass, 1dc272b); on the route, in parts, everything but slack, electrical and antenna passes; on the ECO layout (22 router markers), a whole `signoff run`: SIGNOFF FAIL, routing, LVS and record failed, slack, electrical and antenna open, the other 23 checks pass; on the strip route, in parts, everything but slack, electrical, antenna and the clock slew passes; the function group was not run on those two | whole signoff run on the base's ECO layout of this RTL, flow of bde1a0c (`runs/rtl-stop-reset-mends.rst`); `make signoff`, 1dc272b; `runs/signoff-route.rst`; ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`) |

Power, IR drop and the timing of paths through the SRAMs rest on the SRAMs' typical-only views, so those figures are estimates.

The cell count is well above the requirements' estimate of 36,000 because the revised number formats need exact wide accumulators in every lane and a scalar float engine in pass control and detect. At four lanes the design is already above the estimate, so five lanes were not built. The strip is wider than the planned 3% for the same reason.

## Closed and open

Closed: the first full pass and its clean `make signoff` run, the specification (`doc/interface.rst`, `doc/spec.rst`), the review table (`doc/design_review.rst`), the bit-exact model and its checks (`model/`), the full RTL, its freeze and the three changes since, the testbench and its runs, coverage in CI, the SDC of both modes, synthesis with the held registers, scan replacement and stitching, the floorplan and power grid, placement, the clock tree stage, routing and the ECO stage as scripts, the base's ECO layout of this RTL, routed with no marker, on which a whole `signoff run` passes routing, LVS, DRC, clocks and 22 other checks, the base's detailed route to convergence on the RTL before 6c2aff7 with sign-off's routing, DRC, LVS, IR drop, clocks, rtl, equiv, structure and crossings checks on it, the GDS and the hand-off views, the strip revision's flow and pin comparison, the integration notes, the project's own checks, and mutant 109, which is proved equivalent.

Open (the items with a key are listed in `signoff/pending`):

- The base's ECO layout of this RTL routes clean (routing, LVS and DRC pass) but is not signed off: its whole `signoff run` ends SIGNOFF OPEN (`runs/rtl-stop-reset-mends.rst`). 28 nets break an antenna rule (`htd:antenna`), setup misses by 0.253 ns at 31 endpoints and hold by 0.029 ns at the fast corner at 20 (`htd:slack`), and 360 pins miss the slew limit at the slow corner and 6 the capacitance limit (`htd:electrical`). The ECO's diode repair runs once, ahead of its route, and no repair round on the routed layout exists yet.
- Global routing overflows on both outlines (`groute_overflow`, `groute_overflow_b`). On this RTL the global route stage leaves 531 on the base and 708 on the strip revision. Earlier runs, each with its record, brought the base from 30,262 at the first trial down to 347 before the tree, through the arrays' rotation, the placement settings, the tables' padding and the strap pitch. The base's route nevertheless converged once, and so did the strip revision's after the pin swap.
- The ECO's incremental global route can detour a clock net whose pins the balance changed: on this RTL's layout it drew a trunk spoke four times its length and missed hold by 1.2 ns behind it. `make eco-clock` routes such nets again inside the route stage's guides. It has run on this one layout, where it found and mended two nets; its guide widening treats a cell as covered only where one guide contains its whole outline.
- The ECO's second round (`make eco2`), which the final stage reads, has not run on any layout, so no layout of this commit's flow exists. On b4a86b4 the base's first ECO round, from a route of 391 markers, routed to no marker in 28 passes and went through `make eco-clock`, and the second round was not reached (`runs/eco-second-round.rst`).
- core_clk's skew on the base's ECO layout of this RTL is 0.655 ns at the slow corner (`make clock-skew-final`), over the 0.4 ns budget; its insertion, 3.928 ns, is within 4.0 ns. The ECO's clock balance expected 0.514 ns, with four spokes short of its window (`runs/rtl-stop-reset-mends.rst`). On the RTL before the mends the ECO layout read 0.582 ns (`runs/clock-balance-route.rst`).
- The strip revision (`htd_b:*`) of this RTL has no routed layout: its route was taken into its ECO at 2,941 markers, and the ECO's route stood at 4,687 markers after 7 passes (`runs/rtl-stop-reset-mends.rst`); on b4a86b4 its route stood at 3,422 markers after 10 passes, unfinished (`runs/eco-second-round.rst`). The pending rows `htd_b:*` still give its layout of the RTL before 6c2aff7, on which 175 nets break an antenna rule, setup misses by 0.593 ns and hold by 0.081 ns, 12,110 pins miss the slew limit and 10 clock pins the clock slew limit (`runs/place-strip-chains.rst`). Its density map has 51 tiles over 60%, at most 62.2%, on this RTL (`density_map_b`).
- 2 cells of the base are legalized into SRAM channels (`check_floorplan/channels`).
- `flow/swap_pins.tcl` has cleared one short, on one route. Its equivalence check has its own test in CI (`make swap-pins-test`), but a marker that it cannot swap stays, and in the band's west end a reroute of the swapped nets makes new ones (`runs/eco-stage.rst`).
- No full `make signoff` or release run of either revision exists on this RTL. The base's hand-off views of its ECO layout were written (`make views`, each corner's timing model in a session of its own), and the strip revision has none. The pin comparison passed on the final layouts of the base's route and the strip route of the RTL before 6c2aff7 (`runs/pin-compare-final.rpt`).
- `model/check_model.py` fails one of its 21 checks: after a brightness step of 15% in every band, Q can go indefinite without ``FAULT`` (`model_startup_gain`), because none of the vectors that ``FAULT`` tests follows the background's mean spectrum. The step of 3,000 counts passes, and the interface document states the remaining limit.
- The hold of `w_held_x`, the register of mutant 109's sibling, is proved with no cycle to spare (`make nu-hold-proof`, property `w_reload`, `runs/bench-mutants.rst`). Its BDD reachability needs a node limit of 10 million since 6c2aff7 added a flop to pass control. The four-state run passes because the w accumulator's clear is held out of ABC. The v accumulator has the same form and is not held.
- The two SRAMs' GDS files share ten bit-cell and periphery cells of the same name, which KLayout merges into one cell with every shape twice. The copies have the same shape counts and extents in both files.
- The model's own checks run outside CI (`make model`, about 4 minutes).

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own floorplan, density, utilization and four-state checks and the pin swap's test, with the hold proof of mutant 109 and of the nu and w holds (`make nu-hold-proof`) on one core beside them, and closes with a count of passed and failed steps. The scan shift simulation and the SRAM pin check need the layout and run in `make signoff` on the final one. The last clean-clone CI run with both still in it took 23 minutes (1,387 s), of which the scan shift simulation took 231 s and the SRAM pin check 20 s. Without them, a clean-clone run at 8320734 took 18 minutes (1,067 s) on a machine busy with an 8-thread route. With the hold proof on its own core beside the other steps, a clean-clone run at a7b86a1 took 16 minutes (985 s), the proof 160 s of it. A clean-clone run at b4a86b4 took 24 minutes (1,437 s) beside the flow's global route stages.

`make signoff` builds both revisions from the RTL to the GDS and the hand-off views, runs `signoff run signoff/htd.toml` and `signoff run signoff/htd_b.toml` in full, the project's own checks on each final layout, and the pin comparison between them. Before the strip revision was added, it took 2 h 52 min from a clean checkout of 1dc272b with 8 threads, 75 minutes of them in detailed routing and 48 in the sign-off run. The run with both revisions has not been made yet. At this commit the base's detailed route alone takes 3 h 13 min with 12 threads (46 passes), and the strip revision's came to one short in 33 passes (2 h 53 min) with 7 threads, which the pin swap then cleared in 501 s; the later passes of a route that does not converge take 35 to 43 minutes each. A full `make signoff` of both revisions at these route times would not fit in one working session.

| Target | What it does |
|---|---|
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, databases in `build/flow/` (1_synth.v to 6_final.odb); `grt` is the global route, antenna repair and fill ahead of detailed routing (`5_1_grt.odb`) |
| `make views` | hand-off views in `build/flow/views/`: the GDS, the abstract LEF, a timing model of each corner (one corner a session), the netlist, the SPEF of each corner and the SDC of each mode, with a manifest |
| `make place REVISION=htd_b`, and every other stage and check | the strip revision in `build/flow_b/`, from the base's scan netlist, pins and scan chain order in `build/flow/` |
| `make pin-compare` | compares the strip revision's final pins and SRAMs with the base's (`scripts/pin_compare.py`) |
| `make groute` | global route of the placement before the tree, for floorplan studies |
| `make congestion` | the global-route congestion map of a placement by layer, direction, area and unit, with a picture (`scripts/congestion_map.tcl`, `scripts/congestion_map.py`) |
| `make route`, `make eco` | detailed routing, which stops while global routing overflows (the router's own gcell grid, stored in `5_1_grt.odb`) or setup misses by more than 5% of the period (`ROUTE_STUDY=1` routes anyway, two passes), and the ECO stage on the routed database |
| `make grt` settings | `SPREAD_FILL=<fraction>` pads and legalizes the cells of every 20 um bin filled to that fraction or more after the slew repair, and repairs setup again (off at 1, the default; a study setting, `runs/grt-spread.rst`), with `SPREAD_ROUNDS`, `SPREAD_BIN` and `SPREAD_PADDING` |
| `make route` settings | `ROUTE_SNAPSHOTS=1` has the router write `drt_iter<pass>.odb` after each pass, `ROUTE_RESUME=<database>` goes on from one (the nets with wire extensions lose their wires first, unless `ROUTE_KEEP_EXTENSIONS=1`, and where the router stops on a pin without access or a wire that it reads as diagonal the stage mends, writes `5_route_retry.odb` and exits with status 3 for make to start it again), and `ROUTE_DRC_STEP=<N>` writes the router's markers every N passes |
| `make eco` settings | `ECO_ROUTE_SNAPSHOTS=1` has the ECO's router write `drt_iter<pass>.odb` after each pass, `ECO_ROUTE_RESUME=<database>` goes on from one, `ECO_ROUTE_END_ITER=<N>` stops the router after N passes and takes its database on as routed (for studies), `ECO_FULL_FILL=<fraction>` keeps the cells of every `ECO_FULL_BIN` um bin filled to that fraction in place through the ECO's legalizations (0.9 in 10 um bins by default, 0 turns it off), and the ECO's route keeps the route's own wires of the nets that the repairs left alone (copied ahead of the extraction), those with wire extensions included (`ECO_ROUTE_KEEP_WIRES=0` and `ROUTE_KEEP_EXTENSIONS=0` take them); these defaults are the settings of the kept-wire ECO route that converged on this RTL's base (`runs/rtl-stop-reset-mends.rst`). The stage ends with the route stage's pin swap at its markers (`flow/swap_pins.tcl` with `SWAP_STAGE=eco`); `SWAP_ROOM=1` has that step also pad and legalize the cells at markers that no swap clears (off by default) |
| `make eco-clock` | after the ECO's route: each clock net whose wire is 1.5 times or more its wire on the route stage's database, and 100 um or more longer (`scripts/clock_detours.py`), loses its wire and is routed again inside the route stage's guides, widened by `CLOCK_GUIDE_REACH` um (30) to the cells that the ECO moved off them (`flow/eco_clock.tcl`); with no such net the database goes on unchanged. The ECO's second round reads its `5_eco_clock.odb` |
| `make eco2` | the ECO's second round: the same repairs (clock balance, slews, loads, hold, setup, antennas) on the extraction of the first round's layout after `make eco-clock`, a route of the changed nets with the other wires kept, and an eco-clock stage of its own, with `ECO_TAG=eco2` and files named `5_eco2*` (`flow/eco.tcl`); the final stage reads its `5_eco2_clock.odb`. The settings of `make eco` apply |
| `make hold-check`, `make nu-hold-proof` | the hold check of detect's pass values over the twelve bench runs, and the proof of mutant 109 and of the holds of nu and w, exponents and mantissas |
| `make check-floorplan`, `density`, `utilization`, `clock-skew`, `four-state`, `scan-sim`, `sram-pins`, `swap-pins-test` | the project's own checks; `make signoff` runs the scan, skew and SRAM pin checks again on the final layout (`scan-sim-final`, `clock-skew-final`, `sram-pins-final`) |
| `make model`, `make cases` | the model's long checks and the bench vectors |

The hand-off views of each revision are gathered in its `views/` folder, named after the revision (`htd.gds`, `htd.lef`, `htd_<corner>.lib`, `htd.v`, `htd_<corner>.spef`, `htd_func.sdc`, `htd_shift.sdc`, and the same with `htd_b` in `build/flow_b/views/`). `doc/integration.rst` describes them for the chip. `build/` is made by the flow and is not committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and OpenROAD-flow-scripts under `$FLOW_HOME` for the platform's technology LEF and KLayout files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `htd.sv` is the top |
| `tb/` | the top-level testbench and the four-state reset bench |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | bench vectors generated by `model/cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, finishing and view scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and review table |
| `runs/` | the table of runs and a record of each run that decided something |
