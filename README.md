# Hyssop-PSC

Hyssop-PSC is one cluster of a Heston-model option-pricing accelerator: a multi-level Monte Carlo path-simulation
engine for barrier options in ASAP7 at 1.0 GHz. Eight copies of a hardened tile (`psc_tile`) each step up to 256
paths through a shared FP32 full-truncation Euler step with a Mersenne Twister, an inverse-CDF Gaussian converter and
antithetic reuse. The top level (`psc_cluster`) holds the AXI4-Lite register file, job dispatch, a payoff unit with
two exponential pipelines and fixed-point level sums, and the 128-bit job and result streams.

![psc_tile after routing](runs/psc_tile_final.png)

![psc_cluster after the clock tree](runs/psc_cluster_cts.png)

The design is **not signed off**. The tile (`psc_tile`) is routed, has its GDS and its hand-off views, and passes
26 of its sign-off checks; `rtl` (register matching in two arrays) and `electrical` (one slew 1 ps over, four
unbuffered scan outputs) fail. The cluster top (`psc_cluster`) is placed, has a clock tree balanced at SS across its
clock gates and to the tiles' registers, and now routes globally (CUGR, 331 units of overflow left), but its
detailed route did not finish within this pass (2,347 violations left after the second of up to 30 passes), so it
has no routed database, GDS or full sign-off run yet. Hold at the top is not repaired, and the top grid's static
drop is still over its share in the own check.
The RTL is frozen at commit `1a6071b` (Hyssop-PSC specification, section RTL freeze). Open items are listed in
`signoff/pending`.

The locked limits give 54,000 planned cells for the tile and 28,000 for the top, twice the estimates of the
statement of work (27,000 and 14,000). The build follows the estimates where they choose a setting (the issue
interval) and is judged against the locked limits by sign-off.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +15.1 ps setup (SS), +15.4 ps hold (FF), both modes, routed, sign-off extraction | `runs/tile_route.rst` (second sign-off run), tile RTL unchanged from `0fc7bbb` to `1a6071b` |
| Core clock, cluster top | as above | -182 ps after placement at density 0.60 (`cluster_place_13`); -169 ps after the balanced tree, setup repair only; hold not repaired, 3,887 endpoints to -71 ps at FF | `runs/cluster_route.rst`, RTL `1a6071b` |
| Tile utilization | 53% on the final database | 51.9% | `runs/tile_route.rst` (sign-off), `make physical-check` |
| Tile outline | rectangle, about 3:1 | 266.1 x 90.7 um | `runs/tile_route.rst` |
| Cluster outline | L around the empty southeast quarter, channels at most 12 um | 548.5 x 602.6 um bounding box, channels 10.8 um, spine 12.0 um, notch empty; the own floorplan check fails at `cluster_cts_4` on 65 logic cells (41 result registers) in the channels beside the top slot and above `u_tile2` | `runs/cluster_route.rst` |
| Tile cells | about 27,000 (estimate) | 57,446 in synthesis at `STEP_II` = 3 (52,880 logic cells) | `runs/first_synthesis.rst`, tile sign-off run |
| Issue interval | 2 or 3 | 3 (the count nearest the estimate) | `runs/first_synthesis.rst` |
| Path loop | at most 22 cycles | 19 or 20 | `doc/spec.rst`, Loop and pipeline budget |
| Throughput | at least 95% of 6,400 / `STEP_II` and at least 2,027 fine steps per 1,000 cycles | 2,103 (98.6%) | testbench `test=workload`, `1a6071b` |
| Static IR drop | 3% per rail, tile 2.0%, top 1.0% | tile 0.41% (sign-off); top grid 2.92% on VDD and 2.48% on VSS with the bump feed points (own check, `cluster_place_13`) | `runs/tile_route.rst`, `runs/top_grid.rst`, `runs/cluster_route.rst` |
| Flat timing across levels | met at SS and FF | +18.5 ps setup, +9.4 ps hold (FF), placed databases, ideal top clock | `runs/own_checks.rst` |
| Clock balance across levels | 100 ps clock term | tiles' registers 49 to 82 ps after the top's mean at SS on the balanced tree; clock terms 145 to 181 ps (SS) and 104 to 121 ps (FF) | `runs/cluster_route.rst` (`cluster_cts_4`) |
| Coverage | 90% of lines and branches | cluster 99.7% and 99.7%; tile 100% and 100% | `runs/mutants_coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 18 of 20; tile draw 30 of 30 and 18 of 20 | `runs/mutants_coverage.rst` |
| Scan chains | every chain shifts | tile (placed and routed) and placed cluster: every chain passes | `runs/scan_shift.rst` |
| SLVT share | at most 35% of cells | tile 22.3% routed; top 0% (LVT and RVT only) | `runs/own_checks.rst` |
| Top cells | 28,000 planned, at most 42,000 in synthesis | 44,839 | `runs/top_size.rst` |
| Job / result / AXI4-Lite budgets | 0.40 / 0.45 / 0.90 ns | constrained; not yet signed off on a routed top | `constraints/` |

Each figure names the run that made it. Figures of the SRAMs rest on the kit's typical-only models, so paths through
them are estimates.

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
| `make ci` | the test command: lock check, pytest, testbench, mutants, tile flow through placement, floorplan check, early sign-off of both levels |
| `make layout` | the whole build from the committed files: tile to GDS, its ECO and views, then the cluster to GDS, into `build/` |
| `make tile-place`, `make cluster-place` | flow of one level through global placement |
| `make signoff` | sign-off of both levels (needs routed databases) |
| `make coverage`, `make four-state`, `make scan-shift` | bench coverage, the four-state reset run, the scan shift simulation |
| `make slvt-share`, `make physical-check`, `make clock-tree`, `make top-ir`, `make flat-timing` | the own checks of `flow/checks/physical.mk` (`runs/own_checks.rst`) |

`build/` holds every generated file and is never committed.
