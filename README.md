# Assisi-HTD

Assisi-HTD is the hyperspectral target and anomaly detector of the payload processor. It keeps the inverse background covariance of the pixel stream as a 32 x 32 matrix, updates it for every pixel by a Sherman-Morrison rank-one step with forgetting factor 1 - 2^-k, and gives each pixel an RX anomaly score and eight matched-filter scores against a loaded target library. Pixels of 32 bands arrive on an AXI4-Stream input, results leave as one 64-bit beat per pixel, and a register port on its own 20 MHz clock loads targets, thresholds and k. It is built in sky130 (sky130_fd_sc_hd and six sky130_sram_macros) for a 75 MHz core clock, as one flat level named `htd`.

![Layout](doc/layout.png)

The picture is the base's converged detailed route (flow at a5e32c1, final stage run on the route ahead of the ECO, `runs/signoff-route.rst`). The base's ECO layout with its route stopped at 22 markers is `runs/layout-eco-22.png` (`runs/eco-stage.rst`). The strip revision's first routed layout, ahead of its ECO, is `runs/layout-strip-route.png` (route stage of ed17717 with the pin swap of fb838c8). The congestion map of the base's placement is `runs/groute-strap-pitch-base.png`, and those of the strip revision's placements are `runs/place-strip-chains.png` (density cap 0.60) and `runs/place-strip-cap.png` (cap 0.63, the flow's).

## Status

RTL freeze is declared at commit 2042712 ("Pipeline detect's correlation between the product, the alignment and the sum"). From there on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. Two have been made since, and the scan-inserted cell area stays within 0.04% of the frozen 892,079 um2, so the outline stays:

- The sample, product and target arrays rotate one column a cycle in place of their 32-way column selects (9875e2a), for the routing records of the clean run (`runs/rtl-arrays-rotation.rst`). It was reviewed against the specification (cases 30 and 31 of `doc/design_review.rst`).
- ``FAULT`` is also set by a non-positive sum of the matrix's entries and by a negative e sum (22ccdee, de235ba), for the failing model check `startup_step` (`runs/model-startup-step.rst`). The bench run `limits` drives it, and since 5a7e963 also with a scene in which a diagonal entry is the first cause. It was reviewed against the specification at a7b86a1 (cases 32 to 35 of `doc/design_review.rst`: a bench scene and three text corrections, all made).

Synthesis now holds the registers that the rtl check could not pair (`runs/synth-held-registers.rst`) and the w accumulator's clear (`runs/four-state-held-registers.rst`). The clock tree clones each clock gate per tile and reaches every tree root through three buffers from the clock pin (`runs/cts-cloned-gates.rst`). The power grid puts the met3 pads of its rail via stacks on met3 tracks (`runs/pdn-via-stacks.rst`) and spaces its met4 straps at 135.7 um, five times the first pitch, which gave global routing 7% more capacity (`runs/pdn-strap-pitch.rst`). Placement lets the routability mode raise its target to the density map's 60% on the base and to 0.63 on the strip revision, gives each result flop its own row in the result column, and stitches the strip revision's chains in the base's order before global placement (`runs/place-strip-chains.rst`). The global route stage (`make grt`) repairs setup on the global route's parasitics. Since ec87569 it also spreads the cells of every 20 um bin filled to 90% or more, in two rounds of padding and legalization after its slew repair, and repairs setup again after that (`flow/spread.tcl`, `runs/grt-spread.rst`): on the base it took the bins at 90% from 189 to 58 and the west end's hot area (x 70 to 130 um, y 850 to 880 um) from 98.8% to 87.9%, and setup at global route to -0.143 ns, but raised the overflow from 1,048 to 2,112 (2,618 from 649 on the strip revision). The detailed routes of both revisions on it have not converged yet. The route stage refuses detailed routing while global routing overflows, unless that overflow stays open in `signoff/pending` after the attempts of its records, or while placed setup misses by more than 5% of the period, and routes to convergence. A scripted ECO stage repairs the routed database ahead of the final views (`runs/eco-stage.rst`). The strip revision `htd_b` is built by the same flow with `REVISION=htd_b` (`runs/strip-revision-flow.rst`, `doc/integration.rst`).

The last full run, `make signoff` from a clean checkout of commit 1dc272b, ended SIGNOFF FAIL (`runs/signoff-clean-run.rst`); rows marked "clean run" come from it. Since then the base's detailed route has converged to no router marker after 46 passes (`runs/route-strap-pitch.rst`). The final stage was run on that route itself, and sign-off read the layout in five parts with `--only` (`runs/signoff-route.rst`): routing, DRC, LVS, IR drop, clocks, rtl, equiv, crossings and the timing set-up checks pass; setup misses by 1.228 ns at 20 endpoints, 152 nets break an antenna rule and 12,535 pins miss the slew limit, all of which the ECO repairs. Rows marked "route" come from that run. The project's clock check now reads the final SPEF, and on that layout core_clk's skew at the slow corner is 0.644 ns against the 0.4 ns budget (`runs/clock-balance-route.rst`). The ECO stage has not yet completed a run on the route (`runs/eco-stage.rst`). It balances core_clk on the extracted route (26 buffers, 0.368 ns expected on the old route; since c79b32d on one consistent estimate, 24 buffers and 0.352 ns expected on the slew-repaired route), repairs slews, loads, hold and setup with the changed nets estimated from placement, then antennas, and writes the repaired placement (`flow/eco.tcl`); `flow/eco_route.tcl` routes it in detail, and starts the router again in a new process where it stops on a pin without access or a wire that it misreads as diagonal. Its repairs change 7,654 cells all over the die, so its router starts from the global route's guides and takes as long as a full route. Its tenth run went on from the ninth run's database of the thirteenth pass (`ECO_ROUTE_RESUME`, 328ad3b, 8 threads), which works, but stayed near a thousand markers for 21 passes, a quarter of them in the band's west end, where the ECO's buffers and diodes raise a 60 um square to 64% of its area, and was stopped at 938. The cause is upstream: nothing repaired slews after the global route stage's 5,401 antenna diodes, and the route then missed the slew limit at 12,535 pins. Since f723cc6 the global route stage repairs slews and loads after the diodes, on the global route's parasitics with a 20% margin: its run on the base's tree left 547 pins over the slew limit of 15,112 and took setup at global route from -1.072 to -0.239 ns, for 1.7% more cell area and an overflow of 1,048 in place of 842 (`runs/grt-slew-repair.rst`). Its detailed route had 509 markers after 18 passes (260 after 15); going on from that database through the ECO route stage's resume it came to 3 markers after 36 more passes, which the next seven did not clear, and was stopped by hand (`runs/eco-stage.rst`). An ECO on that database then measured the ECO's size after the slew repair: extracted setup -0.197 ns and 448 slew misses in place of -1.223 ns and 12,466, and 2,110 cells added, resized or moved (24 clock buffers, 71 resized, 6 buffers, 51 hold buffers, 5 resized for setup, 1,375 diodes) in place of 7,654. Its route keeping the other nets' wires still counted 1,200,929 markers after one pass: the extraction and the antenna repair rewrite every wire they read, as ordered trees without the router's patches. Since fdfd3a3 and 96c380d the ECO stage copies each net's wire ahead of the extraction and gives the copies back to the nets that it leaves alone, and takes the wire of a net whose pins the setup repair swapped. The kept-wire route of that ECO then counted 22,223, 7,595, 6,451, 4,060, 3,330, 2,953, 2,571, 2,327, 1,982, 1,716, 1,551 markers after its 11 passes, and was going on when this stop was taken, with a database after each pass in the build cache; its first passes are far below a full route's (89,858 for the eighth run's route from the guides), but from its sixth pass on it comes down more slowly than the base's full route did (1,551 after 11 passes, against 583), so keeping the wires has not yet been shown to shorten the ECO. Going on from its 13th pass with the extension-point nets unwired (1,338 nets) put it back to 4,124 markers; it came to 483 after 17 passes and was at 493 after 23, when it was stopped (3fcf239, 7 threads). A router pass on that database that kept every wire read 486 markers and no wire as diagonal, so `ROUTE_KEEP_EXTENSIONS=1` (774d3c3) keeps those wires on a resume: from there it came to 361 after 17 passes and 686 after 20, after a pass that rips up more, and going on from its 17th pass's database it came to 145 after 23 more passes, 143 of them in the band's west end, on wires that found no track among small cells. 469 of its 486 markers lie in the band's west end (x 62 to 241 um, y 833 to 899 um), pass control's reduction over the sample array, where every route of this design spends its tail. The final stage and sign-off in parts on its 12th pass (435 router markers, so no routing or DRC check; rows marked "ECO layout") read setup -0.379 ns at 8 endpoints, hold -0.055 ns at fast on scan data inputs, 505 pins over the slew limit at the slow corner and 30 antenna nets; clocks, placement, power and IR pass, and the project's clock check reads 0.582 ns of skew and 4.021 ns of insertion at the slow corner. That route went on to 22 markers after 40 more passes and stayed there for 10; all 22 lie in a 30 um square of the band's west end, where cells other than fill take 98% of the area. `ECO_ROUTE_END_ITER` (04c0e39, a study setting) took its database through the stage, the final stage ran on it, and a whole `signoff run` read it (rows marked "ECO layout", `runs/eco-stage.rst`): SIGNOFF FAIL, with routing and LVS failed on those shorts and the record check on figures that moved from the clean run's, antenna, slack and electrical open, and the other 23 checks passing, DRC, IR drop, clocks, gatesim, equiv and rtl among them. The ECO's slew repair ran ahead of its antenna diodes; `flow/eco.tcl` now repairs slews again after them, which on the same route changed no cell at its default of no margin (the flow counts 96 pins over slew after the diodes on its estimates; of sign-off's 505 on the layout, most came with the ECO's unconverged route: of the 448 pins over slew ahead of the ECO, 392 are gone and 547 pins are new) and resized 1,356 cells at a margin of 20%. The same stage on the strip revision's tree took its slew misses from 14,560 to 460 and its overflow from 405 to 649, but setup at global route from -1.089 to -1.295 ns. The strip revision's third route (7 threads, a report after each pass) reached one met1 short in its 33rd pass: in the a32o_1 `_119382_` the net of pin B1 crosses the met1 stub of pin B2 to reach its driver on the east. Its 38th pass's database was taken through two more passes with the same short, and the route stage's new second step, `flow/swap_pins.tcl`, exchanged the nets of B1 and B2, which the cell's function treats alike, and routed them again: the router then ended with no marker. That is the strip revision's first routed layout; the finishing stage ran on it, sign-off read it in parts (rows marked "strip route", `runs/place-strip-chains.rst`), where routing, DRC, LVS, rtl, equiv and frozen pass, and `make views REVISION=htd_b` wrote its hand-off views. No view set of the base's current design and no full sign-off run of either revision exist. The figures below name the commit of their run; the flow scripts of those runs from placement on are this commit's, apart from the global route stage's slew repair and spreading (the base's route and the strip's are from the stage before the slew repair, and no figure of a later stage comes from a route of the spread placement), the route stage's resume and retry, the ECO stage, the clock check and the record and pending text. Design figures (bench, coverage, mutants, area) are from this commit's RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel time | at most 270 cycles | 270 cycles | bench run `workload` (`FIGURE cycles_per_pixel`), 829debc |
| Turnaround | at most 14 cycles | 14 cycles | bench run `workload` (`FIGURE turnaround_cycles`), 829debc |
| Pixel rate | at least 256,000 pixels/s | 277,785 pixels/s at 13.333 ns | from the two figures above |
| Bench | every run passes | 12 of 12 runs pass, 16.2 s of simulation (`limits` with the dead-band scene, in which a diagonal entry sets ``FAULT`` first) | sign-off bench check, 5a7e963 |
| Coverage | 90% of lines and branches | 99.28% of lines, 98.57% of branches, no exclusions | sign-off coverage check, 5a7e963 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0%; survivors 9, 102 and 109, the bit length, read word and lane exponent load mutants of the freeze under new numbers (`runs/bench-mutants.rst`) | sign-off mutants check, 829debc |
| Cells | at most 261,000 | 128,066 in the scan-inserted netlist | scan stage, 08df977 |
| Utilization | 44%, outline frozen at C = 892,079 um2 | 43.936%, C = 892,410 um2 (+0.04%) | `make utilization`, b966887 |
| Outline at 44%, 1.5:1 | die area at most 3,347,800 um2 | core 2,213.52 x 1,476.96 um, die 2,233.76 x 1,498.72 um (3,347,781 um2) | `make floorplan` |
| Strip for 48% | | 116.92 um, 5.3% of the width | `make utilization` |
| Strip revision `htd_b` | 48%, die area at most 3,173,400 um2, north, south and west pins unchanged, east pins in order | 47.997%, core 2,096.68 x 1,476.96 um, die 2,116.92 x 1,498.72 um (3,172,670 um2); 134 kept pins identical and 66 east pins in order, and the six SRAMs in place, on the final layouts of the base's route and the strip route | `make utilization REVISION=htd_b`; `scripts/pin_compare.py` on both `6_final.odb` (base route flow a5e32c1/8a6937f, strip route ed17717) |
| Core clock, func, slow corner | placed WNS no worse than -0.67 ns | placed 0.000 ns on both outlines; at global route after the tree -2.218 ns on the base, -1.072 ns after the global route stage's setup repair, 0.829 ns on placement estimates at the route stage's gate | `make place`, `make grt`, `make route`, 51af4f4 (`runs/groute-strap-pitch.rst`) |
| Density at global placement | no tile above 60% | base: 59.9% in the fullest of 252 tiles (83a4ca1); strip revision: 61.8% at most, 68 of 234 tiles over 60% (open; 60.2% in two tiles at a cap of 0.60, which does not route) | `make density`, 83a4ca1 and acc2cb7 (`runs/place-strip-chains.rst`) |
| Global-route overflow | none | base: 347 before the tree, 842 after it, legalized; strip revision: 144 and 405 (open); with the slew repair after the diodes, 1,048 and 649 after the tree (f723cc6, `runs/grt-slew-repair.rst`); with the spread of full bins after it, 2,112 and 2,618 (ec87569, `runs/grt-spread.rst`) | `make groute`, `make grt`; base 83a4ca1 and 51af4f4 (`runs/groute-strap-pitch.rst`), strip acc2cb7 (`runs/place-strip-chains.rst`) |
| Clock tree | skew 0.4 ns, insertion 4.0 ns at slow | ECO layout: 0.582 ns skew and 4.021 ns insertion at slow, the same on the 12th pass's layout (open; the ECO's balance expected 0.328 ns, and since c79b32d, timed on one consistent estimate, 0.352 ns for the same buffers, `runs/clock-balance-route.rst`); route: 0.644 ns skew and 3.925 ns insertion at slow on the extracted layout, SRAM clock pins included; tree stage of the base 0.307 and 3.432 ns (83a4ca1), of the strip revision 0.318 and 3.488 ns (acc2cb7), both on placement estimates; clean run 0.831 and 4.734 ns | `scripts/clock_skew.tcl` with the final SPEFs: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f, check at 0cea97b (`runs/clock-balance-route.rst`); `make clock-skew`, 83a4ca1 and acc2cb7 |
| Clock slew and port skew | 150 ps at typical, 0.5 ns | route: 130 ps at typical; strip route: 272 ps at typical at 10 of 12,279 clock pins (`u_mean.g_band[0].head[1]`, open), port registers within budget; core_clk port registers within 0.178 ns of the mean at slow (tree stage: 115 ps and -0.111 ns; strip revision's tree stage 115 ps and +0.084 ns; clean run 1,032 ps and 0.619 ns) | sign-off clocks check on the route, flow a5e32c1/8a6937f, and on the strip route, ed17717; `make clock-skew`, 83a4ca1 and acc2cb7 |
| SRAM address pins | driven at the pin, misses listed with their slew | clean run: 115 switching pins driven by a buf_8 within 15 um; address pins 0.076 to 0.093 ns at slow, listed under `[[timing.macro_pin]]` | `make sram-pins-final`, 1dc272b |
| Routing | no marker, no open or short | ECO layout: 22 router markers, and sign-off's routing check finds 21 met1 and met2 shorts, all in x 121 to 151 um, y 847 to 871 um of the band's west end (open); base route ahead of the ECO: 0 router markers after 46 passes (3 h 13 min, 12 threads), and sign-off's routing check passes on it (no open, no short); strip route: no router marker after the pin swap of `flow/swap_pins.tcl`, which cleared the one met1 short left from the 33rd pass (a32o_1 `_119382_`, pin B1's net across pin B2's stub); clean run: 49,335 in sign-off's check | ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); `make route`, a5e32c1 on the global route of 51af4f4 (`runs/route-strap-pitch.rst`); strip ed17717 on the global route of acc2cb7 (`runs/place-strip-chains.rst`) |
| Antennas | none | ECO layout: 30 nets, 6 of them into SRAM data inputs (the same 30 on the 12th pass's layout); route: 152 nets, worst ratio 850 at met3; strip route: 175 nets (clean run: 177) | sign-off antenna check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Setup, func, slow corner, extracted | WNS 0 | ECO layout: -0.316 ns, 8 of 24,949 endpoints, pass control's reduction through the band's west end (-0.379 ns on the 12th pass's layout); route: -1.228 ns, 20 of 24,949 endpoints, through pass control's constant tables; strip route: -0.593 ns, 49 of 24,948 endpoints, the same tables (clean run: -2.267 ns, 375 endpoints) | sign-off slack check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Hold, every corner, extracted | 0 | ECO layout: -0.028 ns at typical, -0.055 ns at fast in both modes (12 endpoints, scan data inputs); route: met at every corner and mode, 0.023 ns at worst; strip route: -0.081 ns at typical and -0.068 ns at fast, 24 endpoints at fast, all register-port data into the target RAM's din0 (clean run: -0.640 ns) | sign-off slack check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs on the held-register synthesis | sign-off gatesim check, 9753c2d |
| Equivalence and rtl | proved | route: equiv passes; rtl passes, 10 of 37,348 compare points on 20,000 random cycles (clean run: 777 unpaired); strip route: equiv, rtl and frozen (logic, ports and pin order against the base's route) pass | sign-off equiv and rtl checks on the route, flow a5e32c1/8a6937f; logic group on the strip route |
| Crossings | listed and of the listed structure | 9 of 9 items | sign-off crossings check, d2b00b3 with cloned gates |
| IR drop | 3% per rail, SRAMs at 6 mW | ECO layout: 0.232%; route: 0.153% on VDD, 0.231% on VSS with the met4 straps at 135.7 um; strip route: 0.211% and 0.222% (estimates) | sign-off ir check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| Scan shift | every chain shifts | clean run: 8 of 8 chains on the final netlist | `make scan-sim-final`, 1dc272b |
| Four-state reset | no unknown control output | passes | `make four-state`, 9753c2d |
| Power | | ECO layout: 159.9 mW on the workload at 13.333 ns; route: 157.8 mW; strip route: 157.9 mW (estimates) | sign-off power check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route ed17717 |
| DRC | the kit's deck finds nothing | ECO layout, route and strip route: the deck finds nothing (density not checked; clean run: 20 rules, 36,757 markers) | sign-off drc check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route (ed17717 with the pin swap of fb838c8) |
| LVS | every pin and port on its net | ECO layout: 9 shorts, on the routing shorts' nets (open); route and strip route: passes, SRAMs as the kit's black boxes (clean run: 4,884 shorts) | sign-off lvs check: ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`); route, flow a5e32c1/8a6937f; strip route |
| Sign-off | SIGNOFF PASS | last full run SIGNOFF FAIL (21 checks pass, 1dc272b); on the route, in parts, everything but slack, electrical and antenna passes; on the ECO layout (22 router markers), a whole `signoff run`: SIGNOFF FAIL, routing, LVS and record failed, slack, electrical and antenna open, the other 23 checks pass; on the strip route, in parts, everything but slack, electrical, antenna and the clock slew passes; the function group was not run on those two | `make signoff`, 1dc272b; `runs/signoff-route.rst`; ECO layout: ECO of e1d1fe1, route to 22 markers, final stage and whole signoff run at 5a7e963 (`runs/eco-stage.rst`) |

Power, IR drop and the timing of paths through the SRAMs rest on the SRAMs' typical-only views, so those figures are estimates.

The cell count is well above the requirements' estimate of 36,000 because the revised number formats need exact wide accumulators in every lane and a scalar float engine in pass control and detect. At four lanes the design is already above the estimate, so five lanes were not built. The strip is wider than the planned 3% for the same reason.

## Closed and open

Closed: the first full pass and its clean `make signoff` run, the specification (`doc/interface.rst`, `doc/spec.rst`), the review table (`doc/design_review.rst`), the bit-exact model and its checks (`model/`), the full RTL, its freeze and the two changes since, the testbench with twelve runs, coverage in CI, the SDC of both modes, synthesis with the held registers (the rtl check pairs every register), scan replacement and stitching, the floorplan and power grid, placement, the clock tree stage, routing and the ECO stage as scripts, the base's detailed route to convergence, sign-off's routing, DRC, LVS, IR drop, clocks, rtl, equiv, structure and crossings checks on that route, the GDS and the hand-off views, the strip revision's flow and pin comparison, the integration notes, the project's own checks, and mutant 109, which is proved equivalent.

Open (the items with a key are listed in `signoff/pending`):

- Global routing overflows on both outlines (`groute_overflow`, `groute_overflow_b`). Since ec87569 the global route stage spreads the full bins ahead of detailed routing, which doubles the base's overflow after the tree (2,112) and quadruples the strip revision's (2,618) for room in the fullest areas; whether that shortens the detailed route is not known yet (`runs/grt-spread.rst`). On the base it overflows by 347 before the tree and 842 after it, at the lanes' end and the band's west end, after the arrays' rotation, the placement settings, the tables' padding and the strap pitch, each with its record; its detailed route nevertheless converged to no marker. The strip revision overflows by 144 and 405, after its chains were stitched before placement and its routability mode given a cap of 0.63 (`runs/place-strip-chains.rst`); its detailed route came down to one met1 short in its 33rd pass, which the route stage's pin swap cleared. With the slew repair after the diodes the base overflows by 1,048 after the tree; that route had not finished when these figures were taken (`runs/grt-slew-repair.rst`).
- Sign-off of the base's route, ahead of the ECO (`htd:*`, `runs/signoff-route.rst`): setup -1.228 ns at 20 endpoints through pass control's constant tables, 152 antenna nets, and 12,535 pins over the slew limit at the slow corner. DRC and LVS pass on it. The ECO stage, which repairs all but DRC, has not completed a run (`runs/eco-stage.rst`). Its fourth run showed that repair_design, with the extracted parasitics of the changed nets estimated from placement, took the worst setup path to within 0.03 ns of its 0.1 ns margin before setup repair. On the ECO layout of the slew-repaired route, with its ECO route at 435 markers, the keys `htd:slack`, `htd:electrical` and `htd:antenna` stand at -0.379 ns setup and -0.055 ns hold, 505 slew pins and 30 antenna nets.
- core_clk's skew on the ECO layout is 0.582 ns at the slow corner and its insertion 4.021 ns, over the 0.4 and 4.0 ns budgets, where the ECO's balance expected 0.328 ns (`runs/eco-stage.rst`); the route ahead of the ECO had 0.644 and 3.925 ns (`runs/clock-balance-route.rst`), and the tree stage, on placement estimates, 0.307 ns. The balance read its first arrival of each node with the net in front still extracted, since a bare estimate does not reach the timer's stored delays, and summed its shifts without the trunk's relief (its buffers at the spokes take every other sink about 0.1 to 0.2 ns earlier). Since c79b32d it times the whole tree on estimates with the extraction as per-sink offsets and measures every sink again after each pass: on the same route it puts the same 24 buffers and expects 0.352 ns. The layout differs from that by +0.056 to +0.389 ns per sink; the two latest spokes sit behind balance buffers that the legalizer moved up to 54 um from the crowded spoke column, whose routed output nets carry 0.145 and 0.060 pF on a route that had not converged. Sizing the spokes in place was tried and not kept: the balance judges it on estimated loads, 0.37 to 1.44 ns short of the extraction. The spokes from the clock pin run at default width, since a double-width rule stalled global routing.
- The ECO's detailed route on the route of the flow before the slew repair takes as long as a full route and did not converge: going on from a snapshot (`ECO_ROUTE_RESUME`) works, but its tenth run stayed near a thousand markers for 21 passes, with the band's west end, where its repairs crowd in, setting the pace (`runs/eco-stage.rst`). The slew repair at global route shrank the ECO to 2,110 changed cells on the new route's 18th-pass database, and the ECO stage now keeps the route's own wires, but its kept-wire route has not converged yet, and from its sixth pass it comes down more slowly than a full route: no base layout with its ECO and a converged route exists; the routes going on from it stood at 493 (stopped) and 686 markers, and the latest, from the best of those passes (361 markers), came to 22 in its 68th pass from there and kept 22 through its 78th, when it was stopped: all 22 are shorts in a 30 um square of the band's west end, pass control's constant tables, where cells other than fill take 98% of the area and the ECO resized 9 cells and moved 34 (`htd:routing`, `htd:lvs`). Routing that region again from its guides with every other wire kept (1,568 nets) was tried and came down more slowly than the kept wires did. An ECO that keeps the cells of full 20 um bins in place (`ECO_FULL_FILL`, 880b50b) ran at 95% but did not reach that area, whose cells straddle bins at 93% and 74%; it was not routed. The kept-wire route of the ECO with the corrected clock balance (c79b32d) came to 1,165 markers after 11 passes, against 1,551 for the eleventh run's, after two starts stopped on pins without access that the retry mended, and going on from there to 36 after 32 more passes. The new base route itself stands at 3 markers (stopped by hand); one is on equivalent pins of an a32o_1, the other two between abutting cells on nets that share no cell. The router can stop on a pin of a net that keeps its wires (DRT-1231 on the converged route read back unchanged, and on the route stage's first resume), which costs a start of the router each time.
- The strip revision's first routed layout (rows marked "strip route") has had its ECO stage but not yet the ECO's route. That ECO (c79b32d's stage, 1,033 s, 7 threads) balances the clock with 72 buffers and expects 0.532 ns of skew, four spokes short of its window, and leaves 8,972 changed cells and 16,024 nets to route, since the route's global route predates the slew repair; its kept-wire route stood at 14,256 markers after its first four passes and goes on (`runs/eco-stage.rst`). On the layout itself: 175 antenna nets, setup -0.593 ns, hold -0.081 ns, 12,110 pins over slew and 10 clock pins over the clock slew limit stay open (`htd_b:*`). Its route is from the global route stage before the slew repair. Its hold misses are traced (`runs/place-strip-chains.rst`): the worst is register-port data straight into the target RAM, whose clock pin's tree buffer drives a long wire, 0.30 ns late at the fast corner. Its route of the slew-repaired global route (7 threads) reached 2,332 markers after 11 passes; going on from that database through the route stage's resume, which took 1,357 nets' wires, it came to 1,249 after 16 more passes, and going on again from there with every wire kept (`ROUTE_KEEP_EXTENSIONS=1`, 6 threads) to 1,141 after 15 more, still routing when these figures were taken; 905 of those markers lie around the strip's fullest density tile (x 800 to 1,000 um, y 1,000 to 1,200 um), where cells fill 73% of the area on the route's database.
- `flow/swap_pins.tcl` has cleared one short, on one route; its equivalence check has its own test in CI (`make swap-pins-test`, 25 cases, seven mutants killed by hand), but the swap and reroute step itself has run on that one marker and on the base route's three markers together with room for the cells at the other two (`SWAP_ROOM=1`), which left 32 markers where there had been 3, and the swap alone, which left 10 after six passes (`runs/eco-stage.rst`); so a marker that it cannot swap stays, and in the band's west end a reroute of the swapped nets makes new ones.
- The strip revision's density map has 68 tiles over 60%, at most 61.8% (`density_map_b`): at the base's cap of 0.60 only two tiles were over, but its global route overflowed five times as much. 2 cells of the base are legalized into SRAM channels (`check_floorplan/channels`).
- No view set of the base's current design, and no full `make signoff` or release run of either revision, exists; the strip revision's views come from its route ahead of its ECO. The pin comparison passes on the final layouts of the base's route and the strip route (`runs/pin-compare-final.rpt`), neither of which has had its ECO.
- `model/check_model.py` fails one of its 21 checks: after a brightness step of 15% in every band, Q can go indefinite without ``FAULT`` (`model_startup_gain`), because none of the vectors that ``FAULT`` tests follows the background's mean spectrum. The step of 3,000 counts passes, and the interface document states the remaining limit.
- The hold of `w_held_x`, the register of mutant 109's sibling, is proved (`make nu-hold-proof`, property `w_reload`, `runs/bench-mutants.rst`), but with no cycle to spare. The proof also covers the mantissa registers `nu_held_m` and `w_held_m` now. It had stopped elaborating after two RTL port changes, which nothing outside `make nu-hold-proof` noticed; since 9bf2507 `make ci` runs it on one core beside its other steps (3 to 4 minutes, 223 s beside the pin swap's test). The four-state run passes because the w accumulator's clear is held out of ABC; the v accumulator has the same form and is not held.
- The two SRAMs' GDS files share ten bit-cell and periphery cells of the same name, which KLayout merges into one cell with every shape twice. The copies have the same shape counts and extents in both files.
- The model's own checks run outside CI (`make model`, about 4 minutes).

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own floorplan, density, utilization and four-state checks and the pin swap's test, with the hold proof of mutant 109 and of the nu and w holds (`make nu-hold-proof`) on one core beside them, and closes with a count of passed and failed steps. The scan shift simulation and the SRAM pin check need the layout and run in `make signoff` on the final one. The last clean-clone CI run with both still in it took 23 minutes (1,387 s), of which the scan shift simulation took 231 s and the SRAM pin check 20 s. Without them, a clean-clone run at 8320734 took 18 minutes (1,067 s) on a machine busy with an 8-thread route. With the hold proof on its own core beside the other steps, a clean-clone run at a7b86a1 took 16 minutes (985 s), the proof 160 s of it.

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
| `make route` settings | `ROUTE_SNAPSHOTS=1` has the router write `drt_iter<pass>.odb` after each pass, `ROUTE_RESUME=<database>` goes on from one (the nets with wire extensions lose their wires first, unless `ROUTE_KEEP_EXTENSIONS=1`, and where the router stops on a pin without access or a wire that it reads as diagonal the stage mends, writes `5_route_retry.odb` and exits with status 3 for make to start it again), and `ROUTE_DRC_STEP=<N>` writes the router's markers every N passes |
| `make eco` settings | `ECO_ROUTE_SNAPSHOTS=1` has the ECO's router write `drt_iter<pass>.odb` after each pass, `ECO_ROUTE_RESUME=<database>` goes on from one, `ECO_ROUTE_END_ITER=<N>` stops the router after N passes and takes its database on as routed (for studies), `ECO_FULL_FILL=<fraction>` keeps the cells of every 20 um bin filled to that fraction in place through the ECO's legalizations (a trial, off by default), and `ECO_ROUTE_KEEP_WIRES=1` keeps the route's own wires of the nets that the repairs left alone (copied ahead of the extraction; not the default while no kept-wire ECO route has converged); `ROUTE_KEEP_EXTENSIONS=1` as in the route stage. The stage ends with the route stage's pin swap at its markers (`flow/swap_pins.tcl` with `SWAP_STAGE=eco`); `SWAP_ROOM=1` has that step also pad and legalize the cells at markers that no swap clears (off by default) |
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
