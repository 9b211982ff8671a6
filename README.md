# Assisi-HTD

Assisi-HTD is the hyperspectral target and anomaly detector of the payload processor. It keeps the inverse background covariance of the pixel stream as a 32 x 32 matrix, updates it for every pixel by a Sherman-Morrison rank-one step with forgetting factor 1 - 2^-k, and gives each pixel an RX anomaly score and eight matched-filter scores against a loaded target library. Pixels of 32 bands arrive on an AXI4-Stream input, results leave as one 64-bit beat per pixel, and a register port on its own 20 MHz clock loads targets, thresholds and k. It is built in sky130 (sky130_fd_sc_hd and six sky130_sram_macros) for a 75 MHz core clock, as one flat level named `htd`.

![Placed design](doc/layout.png)

## Status

This is the trial netlist: the full design at four lanes, its specification, reference model, testbench, constraints and the flow through global placement and global route. Nothing is routed or signed off yet. The figures below come from the runs named in the last column; `runs/` holds the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel time | at most 270 cycles | 270 cycles | bench run `workload` (`FIGURE cycles_per_pixel`) |
| Turnaround | at most 14 cycles | 14 cycles | bench run `workload` (`FIGURE turnaround_cycles`) |
| Pixel rate | at least 256,000 pixels/s | 277,785 pixels/s at 13.333 ns | from the two figures above |
| Bench | every run passes | 11 of 11 runs pass, 16.8 s of simulation | `make ci`, sign-off function checks |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 85.0% | `make ci`, sign-off function checks |
| Cells | at most 1.5 times the planned 86,000 | 130,565 cells | `make synth` |
| Utilization | 44% | 43.9%, core 2,208.00 x 1,474.24 um | `make floorplan` |
| Strip for 48% | about 3% of the width | 117.17 um, 5.3% of the width | `make floorplan` |
| Core clock, func, slow corner | placed WNS no worse than -0.67 ns | -0.209 ns, TNS -0.745 ns | `make place` |
| Density at global placement | no tile above 60% | 63.0%, 15 of 252 tiles over | `make density` |
| Global-route overflow | none | 77,089, routed WNS -1.878 ns | `make groute` on the placement above |
| Setup and hold in every mode and corner, power, IR drop, DRC, LVS, antennas | sign-off | not run | |

The bench and mutant figures come from `make ci` at commit 3722a51, whose RTL and vectors are unchanged since. The cell, floorplan, placement and density figures come from the flow at the commit "Map carry chains as Kogge-Stone prefix trees", which added that carry map and a setup repair step after legalization (`runs/place-mean-carry.rst`). The global-route figure comes from the same placement (`runs/groute-fifo-variants.rst`). The cell count is well above the requirements' estimate of 36,000 because the revised number formats need exact wide accumulators in every lane and a scalar float engine in pass control and detect. At four lanes the design is already above the estimate, so five lanes were not built. The strip is wider than the planned 3% for the same reason.

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/spec.rst`), the review table (`doc/design_review.rst`), the bit-exact model and its checks (`model/`), the full RTL, the testbench with eleven runs, the SDC of both modes, synthesis, scan replacement, the floorplan and power grid, and global placement and routing as a trial.

Open, each listed in `signoff/pending` where sign-off sees it:

- Routing, the clock trees, scan stitching, the GDS and the full sign-off run (`signoff run signoff/htd.toml`) are not done. RTL freeze is not declared.
- Global routing overflows on every layer (77,089 in the row arrangement, 85,969 with the FIFO RAM turned into the west column), so the channels and the band's density are not yet sized by routing (`groute_overflow`). At 44% the channels and the east column leave the cells about 60% of the remaining free area, so the density target needs a floorplan decision (`runs/groute-fifo-variants.rst`, `runs/floorplan-channel-width.rst`).
- Density after global placement reaches 63.0% at the west end of the band (`density_map`), and 43 logic cells are legalized into the channel north of the FIFO RAM (`check_floorplan/channels`).
- Placed timing misses by 0.209 ns in detect's correlation product and accumulator and in the mean tracker, inside the goal of -0.67 ns but not yet met.
- `model/check_model.py` fails one of its 20 checks: after a 3,000-count step in every band, Q can go indefinite without ``FAULT`` (`model_startup_step`). The interface document states this as a limit of the 16-bit rounding that the requirements ask for.
- The mutant in detect's nu exponent hold survives and is not proven equivalent (`mutant_survivor_109`, `runs/bench-mutants.rst`). Three other survivors are equivalent, with reasons in that record.
- Verilator is two-state, so the bench cannot see unknown outputs. The four-state Icarus run, gate-level simulation, coverage, crossings and the scan shift simulation are not run yet.
- The FIFO RAM turned into the west column is joined to the grid on one side per supply only, and its drop is not computed (`runs/pdn-turned-fifo.rst`). The row arrangement is kept.
- The model's own checks run outside CI (`make model`, about 4 minutes).

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/htd.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the project's own floorplan and density checks, and closes with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the model's long checks (`model/check_model.py`, about 4 minutes on 4 processes) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make groute` | the flow stages, databases in `build/flow/` |
| `make check-floorplan`, `make density` | the project's own floorplan and density checks |

`build/` is made by the flow and is not committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `htd.sv` is the top |
| `tb/` | the top-level testbench |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | bench vectors generated by `model/cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid, placement and global route scripts |
| `scripts/` | the project's own floorplan and density checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan and review table |
| `runs/` | the table of runs and a record of each run that decided something |
