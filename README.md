# Assisi-HTD

Assisi-HTD is the hyperspectral target and anomaly detector of the payload processor. It keeps the inverse background covariance of the pixel stream as a 32 x 32 matrix, updates it for every pixel by a Sherman-Morrison rank-one step with forgetting factor 1 - 2^-k, and gives each pixel an RX anomaly score and eight matched-filter scores against a loaded target library. Pixels of 32 bands arrive on an AXI4-Stream input, results leave as one 64-bit beat per pixel, and a register port on its own 20 MHz clock loads targets, thresholds and k. It is built in sky130 (sky130_fd_sc_hd and six sky130_sram_macros) for a 75 MHz core clock, as one flat level named `htd`.

![Layout](doc/layout.png)

## Status

RTL freeze is declared at commit 2042712 ("Pipeline detect's correlation between the product, the alignment and the sum"). From there on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

The first full pass took the frozen RTL through scan stitching, the clock trees, routing and the GDS, and ran the sign-off on it. It is not signed off: global routing still overflows, so the routed database is not clean, and every miss stands in `signoff/pending`.

The figures of the first full pass come from one checkout at the frozen RTL: synthesis to the clock tree by make at commit 2042712, then `flow/route.tcl` with ten rip-up rounds, two antenna rounds and two detailed-routing passes (`DROUTE_END_ITER=1`), and at commit 9876a80 `flow/finish.tcl`, `flow/views.tcl` for each corner, the own checks and `signoff run signoff/htd.toml --record`. Since its clock tree stage ran, the flow changed only by moving shared tracing procedures into `flow/trace.tcl` (seen to give the same chains and SRAM flops), by freezing the outline at the measured C (the same outline) and by routing defaults that equal the run's settings. `make signoff` from a clean checkout has not been run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel time | at most 270 cycles | 270 cycles | bench run `workload` (`FIGURE cycles_per_pixel`) |
| Turnaround | at most 14 cycles | 14 cycles | bench run `workload` (`FIGURE turnaround_cycles`) |
| Pixel rate | at least 256,000 pixels/s | 277,785 pixels/s at 13.333 ns | from the two figures above |
| Bench | every run passes | 12 of 12 runs pass, 22.1 s of simulation | sign-off function checks at 2042712 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches, no exclusions | sign-off function checks at 2042712 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0% | sign-off function checks at 2042712 |
| Cells | at most 1.5 times the planned 86,000 | 130,520 cells, size check passes | `make synth`, sign-off size check at 2042712 |
| Utilization | 44% | 43.92%, C = 892,079 um2 | `make utilization` at 2042712 |
| Outline at 44%, 1.5:1 | | core 2,213.52 x 1,476.96 um, die 2,233.76 x 1,498.72 um | `make floorplan` at 2042712 |
| Strip for 48% | about 3% of the width | 116.92 um, 5.3% of the width; the FIFO row fits the strip revision with 164 um to spare in each gap | `make floorplan` at 2042712 |
| Core clock, func, slow corner | placed WNS no worse than -0.67 ns | placed -0.076 ns (TNS -0.153 ns); after the tree 0.000 ns | `make place`, `make cts` at 2042712 |
| Density at global placement | no tile above 60% | 63.0%, 5 of 252 tiles over | `make density` at 2042712 |
| Clock tree | skew 0.4 ns, insertion 4.0 ns at slow (the specification's budget) | core_clk skew 1.099 ns, insertion 4.966 ns on the final layout | `make clock-skew-final` on the first full pass |
| Global-route overflow | none | 28,656 before the tree, 32,986 after it | `runs/groute-fifo-variants.rst`, `make route` at 2042712 |
| Routing | no marker, no open or short | 270,416 router markers after two passes; 46,768 in sign-off's check | first full pass (`runs/route-first-pass.rst`) |
| Antennas | none | 224 nets | first full pass, sign-off antenna check |
| Setup, func, slow corner, extracted | WNS 0 | -2.178 ns, 276 endpoints | first full pass, sign-off slack check |
| Hold, every corner, extracted | 0 | -1.088 ns at slow, -0.404 ns at fast | first full pass, sign-off slack check |
| Gate-level simulation | bench passes on both netlists | 24 of 24 runs | first full pass, sign-off gatesim check |
| Equivalence, final against synthesis | proved | passes | first full pass, sign-off equiv check |
| Crossings | listed and of the listed structure | 9 of 9 items | first full pass, sign-off crossings check |
| IR drop | 3% per rail, SRAMs at 6 mW | passes | first full pass, sign-off ir check |
| Scan shift on the final netlist | every chain shifts | 8 of 8 chains | `make scan-sim-final` on the first full pass |
| Scan shift | every chain shifts | 8 of 8 chains on the placed netlist | `make scan-sim` at 2042712 |
| Four-state reset | no unknown control output | passes | `make four-state` at 2042712 |
| Power | | 155.8 mW on the workload at 13.333 ns | first full pass, sign-off power check |
| DRC | the kit's deck finds nothing | 19 rules fail, 28,869 markers of met1 spacing | first full pass, sign-off drc check |
| LVS | every pin and port on its net | 4,783 shorts, and wires at the SRAMs' inner met1 | first full pass, sign-off lvs check |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, 8 fail (rtl, routing, antenna, drc, lvs, slack, clocks, electrical), each now a row in `signoff/pending` | `signoff run signoff/htd.toml --record` on the first full pass, figures in `runs/signoff.csv` |

The cell count is well above the requirements' estimate of 36,000 because the revised number formats need exact wide accumulators in every lane and a scalar float engine in pass control and detect. At four lanes the design is already above the estimate, so five lanes were not built. The strip is wider than the planned 3% for the same reason.

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/spec.rst`), the review table (`doc/design_review.rst`), the bit-exact model and its checks (`model/`), the full RTL and its freeze, the testbench with twelve runs, coverage in CI, the SDC of both modes, synthesis, scan replacement and stitching, the floorplan and power grid, placement, the clock trees, routing, the GDS and the hand-off views, and the project's own checks.

Open, each listed in `signoff/pending` where sign-off sees it:

- Global routing after the clock tree overflows by 32,986, mostly over bank 0, where logic on both sides of the SRAM is joined straight across it, and in the band above the FIFO RAM (`groute_overflow`, `runs/groute-after-tree.rst`). The detailed router was therefore bounded, and the routed database is far from clean (see the sign-off rows below).
- Density after global placement reaches 63.0% in 5 of 252 tiles (`density_map`), and 8 logic cells are legalized into SRAM channels (`check_floorplan/channels`). The placer holds every free tile at 60%, because at 44% the channels and the east column leave the cells 59.7% of the placeable area (`runs/place-density-target.rst`). Meeting the target needs more placeable area, which changes the floorplan of the plan.
- The clock tree misses its budget: core_clk skew 1.094 ns and insertion delay 4.943 ns at the slow corner against 0.4 and 4.0 ns (`clock_skew`, `runs/cts-first-tree.rst`). Every SRAM clock pin is within 0.20 ns of its flops.
- The SRAM address, mask and select pins are not yet driven by cells placed at the pins, and are not listed under `[[timing.macro_pin]]` with measured slews.
- `model/check_model.py` fails one of its 20 checks: after a 3,000-count step in every band, Q can go indefinite without ``FAULT`` (`model_startup_step`). The interface document states this as a limit of the 16-bit rounding that the requirements ask for.
- The mutant in detect's nu exponent hold survived at an earlier RTL and is not proven equivalent (`mutant_survivor_109`). The frozen RTL's sample has three survivors, all shown equivalent in `runs/bench-mutants.rst`.
- The two SRAMs' GDS files share ten bit-cell and periphery cells of the same name, which KLayout merges into one cell with every shape twice. The copies have the same shape counts and extents in both files.
- The sign-off rows of the first full pass: routing (46,768 markers), antennas (224 nets), DRC (19 rules; many markers sit on the via stacks of the VSS met4 strap at x 1,108.5 um and on its line over bank 0, cause not analysed yet), LVS (4,783 shorts, and signal wires at the SRAMs' inner met1, whose cause is not found yet), slack (setup -2.178 ns, hold -1.088 ns), electrical (17,375 pins over the slew limit at the slow corner), clocks (one port register 0.508 ns from the mean arrival, 36 clock pins over 150 ps of slew) and rtl (778 registers not proved, 777 of them without a partner after synthesis renamed or merged them; equiv passes).
- The model's own checks run outside CI (`make model`, about 4 minutes).

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/htd.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the project's own floorplan, density, utilization, four-state, scan shift and SRAM pin checks, and closes with a count of passed and failed steps. It takes about 30 minutes.

`make signoff` builds everything from the RTL to the GDS and the hand-off views, runs `signoff run signoff/htd.toml` in full, and then the project's own checks on the final layout. It takes several hours.

| Target | What it does |
|---|---|
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | the flow stages, databases in `build/flow/` (1_synth.v to 6_final.odb) |
| `make views` | hand-off views in `build/flow/views/`: a timing model of each corner, one corner a session, and the abstract LEF |
| `make groute` | global route of the placement before the tree, for floorplan studies |
| `make check-floorplan`, `density`, `utilization`, `clock-skew`, `four-state`, `scan-sim`, `sram-pins` | the project's own checks; `make signoff` runs the scan, skew and SRAM pin checks again on the final layout (`scan-sim-final`, `clock-skew-final`, `sram-pins-final`) |
| `make model`, `make cases` | the model's long checks and the bench vectors |

The hand-off views are `6_final.gds`, `views/htd.lef`, `views/htd_<corner>.lib`, `6_final.v`, `6_final_<corner>.spef` and `6_final_func.sdc` and `6_final_shift.sdc`, all in `build/flow/`. `build/` is made by the flow and is not committed.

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
