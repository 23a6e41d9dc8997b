# Hyssop-PSC

Hyssop-PSC is one cluster of a Heston-model option-pricing accelerator: a multi-level Monte Carlo path-simulation
engine for barrier options in ASAP7 at 1.0 GHz. Eight copies of a hardened tile (`psc_tile`) each step up to 256
paths through a shared FP32 full-truncation Euler step with a Mersenne Twister, an inverse-CDF Gaussian converter and
antithetic reuse. The top level (`psc_cluster`) holds the AXI4-Lite register file, job dispatch, a payoff unit with
two exponential pipelines and fixed-point level sums, and the 128-bit job and result streams.

![psc_tile after routing, variant fix](runs/psc_tile_final.png)

The design is **not signed off**.

- The tile (`psc_tile`) is signed off: SIGNOFF PASS with 28 checks passed (29 with `--release`) on the database of
  its post-route fix, rebuilt on the outline sized for 53% utilization (23,671 um2, 52.8% measured), with setup
  +11.0 ps at SS and hold +13.1 ps at FF (`runs/tile_rebuild.rst`, sign-off figures in `runs/signoff.csv`).
- The cluster top (`psc_cluster`) runs to GDS. Each result bit and each output of the two upper west tiles runs on its
  own M7 lane over the west column, so the global route has 2 units of overflow (`cluster_grt_16`) and the detailed
  route ends with no violation after 7 passes (`cluster_route_4`). Its post-route fix (`make cluster-fix`) now moves
  cells off the rails that run unfed along the tiles' edges, repairs slew to 250 ps on placement estimates under the
  SPEF, buffers one long clock net, repairs hold at FF with setup derated to stand in for SS, and recovers setup with
  the hold buffers kept (`cluster_fixc`, `runs/cluster_fix.rst`, `runs/cluster_ir.rst`). Sign-off of that database
  (run `psc_cluster_fixc`) ended SIGNOFF FAIL with 22 checks passed (`runs/cluster_fix.rst`, section Sign-off); its
  open items are in `signoff/pending`: setup -0.041 ns at SS on 4 endpoints (against -0.171 ns on 50 before), hold -9.5 ps at FF on
  19 scan-input endpoints, 31 slew pins, one net with partial parasitics, and the RTL check, which misjudges the
  scan lockup latches (`runs/cluster_names.rst`). Its synthesized netlist passes sign-off's size check (44,471 logic
  cells).
- The late change has its ECO stage, constraints and sign-off configuration (`runs/cluster_eco.rst`). On the routed
  base it changes 632 of 63,187 top cells (1.00%) up to its global route (`cluster_eco_4`); its detailed route has
  not ended on a routed base (`runs/cluster_eco.rst`, section Routed base). Its sign-off was not run.

The RTL is frozen at commit `1a6071b` (Hyssop-PSC specification, section RTL freeze). One change followed, with its
reason in `runs/tile_names.rst`: the unit-scale flags of `heston_step` are cleared by reset, so that the RTL check can
pair them. Open items are listed in `signoff/pending`.

The locked limits give 54,000 planned cells for the tile and 46,000 for the top. The statement of work estimated
27,000 and 14,000. The top's estimate left out most of the register file's parameter sets and read multiplexer, the
payoff unit's path buffers and the level sums, which hold three quarters of its cells (Hyssop-PSC specification,
section Size). The build follows the estimates where they choose a setting (the issue interval) and is judged
against the locked limits by sign-off.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +11.0 ps setup (SS), +13.1 ps hold (FF), both modes, routed database of the post-route fix, sign-off extraction | `runs/tile_rebuild.rst`, sign-off run `tile_rebuild_fix2` |
| Core clock, cluster top | as above | post-route fix database: setup -0.041 ns at SS on 4 endpoints, hold -9.5 ps at FF on 19 scan-input endpoints (sign-off run `psc_cluster_fixc`); first fix: setup -0.171 ns on 50 endpoints, hold met | `runs/cluster_fix.rst`, sign-off runs `psc_cluster_fixc` and `psc_cluster_fix` |
| Tile utilization | 53% on the final database | 52.8% | `runs/tile_rebuild.rst`, `tests/check_floorplan.py` on the variant `fix` |
| Tile outline | rectangle, about 3:1, at most 23,900 um2 | 260.928 x 90.720 um, 23,671 um2 | `runs/tile_rebuild.rst`, sign-off run `tile_rebuild_fix2` |
| Cluster outline | L around the empty southeast quarter, channels at most 12 um | current build: 538.2 x 602.6 um bounding box, channels 10.8 um, spine 12.0 um, notch empty, result registers in the top slot's north-east corner (`cluster_place_16`); the earlier routed build failed the own floorplan check on 65 logic cells in the channels | `runs/cluster_grt.rst`, `runs/cluster_route.rst` |
| Tile cells | about 27,000 (estimate) | 56,667 in synthesis at `STEP_II` = 3 (sign-off's count) | `runs/first_synthesis.rst`, sign-off run `tile_rebuild_fix2` |
| Issue interval | 2 or 3 | 3 (the count nearest the estimate) | `runs/first_synthesis.rst` |
| Path loop | at most 22 cycles | 19 or 20 | `doc/spec.rst`, Loop and pipeline budget |
| Throughput | at least 95% of 6,400 / `STEP_II` and at least 2,027 fine steps per 1,000 cycles | 2,103 (98.6%) | testbench `test=workload`, `1a6071b` |
| Static IR drop | 3% per rail, tile 0.6%, top 2.4% | tile: sign-off's `ir` passes on the rebuilt tile (`tile_rebuild_fix2`), 0.41% on the earlier build; cluster with the tiles: VSS 2.054% at `u_tile5`, VDD 1.941% at `u_tile4` (sign-off run `psc_cluster_fixc`, limit 3%; 59.1% on VSS before the fix moved cells off the unfed rails); top grid 1.98% on VDD and 1.95% on VSS in the own check on an earlier build, which draws each tile at its pins | `runs/tile_route.rst`, `runs/cluster_ir.rst` |
| Flat timing across levels | met at SS and FF | earlier routed build: setup -2.12 ns (SS) and -1.49 ns (FF) in `func`, hold -0.74 ns (SS) and -0.69 ns (FF) on paths out of the tiles; placed databases with an ideal top clock: +18.5 ps and +9.4 ps | `runs/cluster_route.rst`, `runs/own_checks.rst` |
| Clock balance across levels | 100 ps clock term | earlier routed build: tiles' registers 6 to 50 ps after the top's mean at SS; clock terms 98 to 145 ps (SS) and 82 to 104 ps (FF) | `runs/cluster_route.rst` (`make clock-tree PSC_STAGE=6_final`) |
| Coverage | 90% of lines and branches | cluster 99.7% and 99.7%; tile 100% and 100% | `runs/mutants_coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 18 of 20; tile draw 30 of 30 and 18 of 20 | `runs/mutants_coverage.rst` |
| Scan chains | every chain shifts | earlier builds: tile (placed and routed) and placed cluster, every chain passes; routed cluster, 36 chains pass. Not run on the current build | `runs/scan_shift.rst`, `runs/cluster_route.rst` |
| SLVT share | at most 35% of cells | tile 22.3% routed; top 0% (LVT and RVT only), routed | `runs/own_checks.rst`, `make slvt-share PSC_STAGE=6_final` |
| Top cells | 46,000 planned, at most 69,000 in synthesis | 44,471 logic cells (47,709 with buffers and ties) | `runs/cluster_grt.rst` (size check) |
| Job / result / AXI4-Lite budgets | 0.40 / 0.45 / 0.90 ns | constrained; the routed top misses its result outputs by up to 1.594 ns at SS (45 of 206 output endpoints) | `constraints/`, `runs/cluster_route.rst` |
| Late change | result pins on the notch's south-facing edge, 0.50 ns job inputs and 0.55 ns result outputs, clock tree and tiles frozen, at most 5% of the top's cells changed | not signed off. On the routed base of the first fix the stage changes 632 of 63,187 top cells (1.00%) up to its global route, and its detailed route has not ended (`cluster_eco_1` to `_11`); the base misses the 0.50 ns job budget by 150 ps at SS (own probe, not sign-off) | `runs/cluster_eco.rst` |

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
| `eco/` | patches that turn the cluster's SDCs into those of the late change (`make eco-constraints`) |
| `flow/` | ORFS configuration, Tcl hooks, Python floorplan generators, own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, arithmetic units, design review, integration notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the `signoff` command, which is
the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock check, pytest, testbench, bench coverage, mutants, tile flow through placement, floorplan check, early sign-off of both levels |
| `make layout` | the whole build from the committed files into `build/`: tile to GDS, its post-route fix (`make tile-fix`) and the views written from it, then the cluster to GDS with the fix's GDS merged, and the late change as an ECO on the routed cluster (`make cluster-eco`, variant `eco`) |
| `make signoff` | sign-off from a clean checkout: `make layout`, then `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco` and `make checks`, each run even when another fails; fails if any of them fails |
| `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco` | sign-off of one level on its built databases, the tile on its variant `fix`, the cluster's eco revision with the late change's constraints (`signoff/psc_cluster_eco.toml`) |
| `make checks` | the own checks on the final databases (the tile's variant `fix`): scan shift, four-state reset run, flat timing, floorplan, static drop, SLVT share, clock tree and the XOR of the eco GDS's tiles against the tile's GDS; a missing database, SPEF, plan or view fails it before the first check |
| `make tile-place`, `make cluster-place` | flow of one level through global placement |
| `make views` | the hand-off views of both levels and both revisions, into `build/views/` (see below) |
| `make coverage`, `make four-state`, `make scan-shift`, `make scan-hops` | bench coverage, the four-state reset run, the scan shift simulation, the hop lengths and lockup latches of the top's chains |
| `make slvt-share`, `make physical-check`, `make clock-tree`, `make top-ir`, `make flat-timing` | the own checks of `flow/checks/physical.mk` (`runs/own_checks.rst`) |

`build/` holds every generated file and is never committed.

## Hand-off views

`make views` writes the views of both levels from their final databases, one folder for each design and revision
under `build/views/`. The tile has one revision, which both revisions of the cluster hold. The integration notes
(`doc/integration.rst`) describe the views, their limits and the differences between the revisions.

| Folder | Written by | From the database of |
|---|---|---|
| `build/views/psc_tile/base/` | `make views-tile` | the tile's post-route fix stage (`PSC_TILE_FINAL_VARIANT`, default `fix`) |
| `build/views/psc_cluster/base/` | `make views-cluster-base` | the cluster's final stage (variant `base`) |
| `build/views/psc_cluster/eco/` | `make views-cluster-eco` | the cluster's ECO stage (`PSC_CLUSTER_ECO_VARIANT`, default `eco`), with the mode SDCs in `PSC_ECO_CONSTRAINTS` |

| View | File in each folder |
|---|---|
| layout | `<design>.gds` |
| abstract | `<design>.lef` |
| timing at SS, TT and FF | `<design>_slow.lib`, `<design>_typical.lib`, `<design>_fast.lib` |
| gate netlist | `<design>.v` |
| parasitics by corner | `<design>_slow.spef`, `<design>_typical.spef`, `<design>_fast.spef` |
| constraints by mode | `<design>_func.sdc`, `<design>_shift.sdc` |
| pin order | `<design>_pins.csv` |

The cluster's views read the tile's, so `views-tile` runs first. The logs go to `build/views/logs/`.
