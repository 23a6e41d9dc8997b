# Hyssop-PSC

Hyssop-PSC is one cluster of a Heston-model option-pricing accelerator: a multi-level Monte Carlo path-simulation
engine for barrier options in ASAP7 at 1.0 GHz. Eight copies of a hardened tile (`psc_tile`) each step up to 256
paths through a shared FP32 full-truncation Euler step with a Mersenne Twister, an inverse-CDF Gaussian converter and
antithetic reuse. The top level (`psc_cluster`) holds the AXI4-Lite register file, job dispatch, a payoff unit with
two exponential pipelines and fixed-point level sums, and the 128-bit job and result streams.

![psc_tile after placement](runs/psc_tile_place.png)

The design is **not signed off**. The RTL, the reference model, the testbench, the constraints and both levels up to
placement exist. The top does not yet meet timing after placement or the size limit, and routing, GDS and the full
sign-off runs are the next work. Open items are listed in `signoff/pending`.

The locked limits give 54,000 planned cells for the tile and 28,000 for the top, twice the estimates of the
statement of work (27,000 and 14,000). The build follows the estimates where they choose a setting (the issue
interval) and is judged against the locked limits by sign-off.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +81.6 ps worst setup slack after placement, wires estimated | `runs/tile_place.rst` |
| Core clock, cluster top | as above | -341 ps after placement (exponential range reduction and squarer) | `runs/cluster_place.rst` |
| Tile utilization | 53% on the final database | 48% after placement (planned 53.1% with tree and repair) | `runs/tile_place.rst` |
| Tile outline | rectangle, about 3:1 | 271.3 x 92.9 um | `runs/tile_place.rst` |
| Cluster outline | L around the empty southeast quarter, channels at most 12 um | 546.9 x 602.6 um bounding box, channels 10.8 um, spine 10.4 um, notch empty | `runs/cluster_place.rst`, `make cluster-check` |
| Tile cells | about 27,000 (estimate) | 57,192 at `STEP_II` = 3, 60,624 at 2 | `runs/first_synthesis.rst` |
| Issue interval | 2 or 3 | 3 (the count nearest the estimate) | `runs/first_synthesis.rst` |
| Path loop | at most 22 cycles | 19 or 20 | `doc/spec.rst`, Loop and pipeline budget |
| Throughput | at least 95% of 6,400 / `STEP_II` and at least 2,027 fine steps per 1,000 cycles | 2,104 (98.6%) | testbench `test=workload` |
| Static IR drop, tile share | 2.0% of the 3% per rail | 0.49% (VSS, SS, default activity) | `runs/r8_tile_ir.rst` |
| Flat timing across levels | met at SS and FF | +119 ps setup (SS), +36 ps hold (FF), ideal clocks | `runs/r3_flat_timing.rst` |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | `runs/mutants_coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `runs/mutants_coverage.rst` |
| SLVT share | at most 35% of cells | tile 30.8% synthesized, 25.1% placed; top uses LVT and RVT only | `flow/README.md` |
| Top cells | 28,000 planned, at most 42,000 in synthesis | 53,305 (hierarchical), 43,588 (flat) | `runs/top_size.rst` |
| Job / result / AXI4-Lite budgets | 0.40 / 0.45 / 0.90 ns | constrained, not yet timed with a tree | `constraints/` |

Each figure names the run that made it. Figures from the placed database rest on the kit's typical-only SRAM
models and on estimated wires, so they are estimates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and table generators |
| `tb/` | self-checking cluster testbench |
| `tests/` | pytest suites (model, units against the model), floorplan check, `cases/` written by the project |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | ORFS configuration, Tcl hooks, Python floorplan generators, own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, arithmetic units, design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the `signoff` command, which is
the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock check, pytest, testbench, tile flow through placement, floorplan check, early sign-off of both levels |
| `make tile-place`, `make cluster-place` | flow of one level through global placement, into `build/` |
| `make signoff` | sign-off of both levels (needs routed databases) |

`build/` holds every generated file and is never committed.
