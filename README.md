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
  +11.0 ps at SS and hold +13.1 ps at FF (`runs/tile_rebuild.rst`, sign-off figures in `runs/signoff.csv`). Built
  again from an empty build folder at 8 threads, it gave SIGNOFF PASS with the same figures (run `psc_tile_1224`),
  and once more on a new machine from an empty build folder (`make tile-final tile-fix tile-views PSC_CORES=8`, 158
  minutes, then `make signoff-tile PSC_CORES=3`, 65 minutes, on 2026-12-25): SIGNOFF PASS, 29 passed, setup +11.0 ps
  and hold +13.1 ps; and again on a third machine (the same targets, 85 minutes, then `signoff run
  signoff/psc_tile.toml -j 3`, 67 minutes): SIGNOFF PASS, 29 passed, setup +11.0 ps and hold +13.1 ps.
- The top's RTL changed after every layout below: `job_dispatch` takes a descriptor only when its parameter copy can
  start in the next cycle, so that no AXI4-Lite write, the soft reset included, waits for a running job or for the
  result stream (`runs/held_write.rst`; testbench run `bench_held`, 14 of 14). The tile's RTL is unchanged. The base
  revision is being built again with it from synthesis (`make cluster-final cluster-fix PSC_CORES=12`): routed with
  no violation (2 hours 35 minutes), its post-route fix was running at this commit, and it is not signed off. On
  its routed database before the fix the own clock-tree check gives crossing terms of 99.1 to 125.5 ps at SS, every
  tile late (`runs/cluster_clock.rst`); the fix now balances the tiles on the extraction. The ECO revision has not
  been built on this base. Every other cluster figure below is of the RTL before the change.
- The cluster's clock structure changed at commit `5e9734b`: the tiles now hang on a trunk of their own from the clock
  port up and down the spine, the tree builder clocks the top's registers alone, and the balancer counts each clock
  gate's chain from where it leaves its tree net (`PSC_CLOCK_TRUNK`, `PSC_CLOCK_POINT_ARRIVAL`,
  `runs/cluster_clock.rst`, sections Trunk to the tiles and Chains counted from where they leave the net). At the
  tree, with the routed tile in place, the own clock-tree check gives crossing terms of 87.6 to 99.4 ps at SS and
  70.1 to 81.5 ps at FF, with the top's own registers spread over 47.8 ps at SS (trial `cluster_cts_trunk_pa`),
  against 93.2 to 109.7 ps, 79.8 to 96.2 ps and 66.7 ps with the tiles on the tree; the tree step's hold repair
  at FF then leaves no endpoint (worst +18.6 ps, against -22.9 ps on 26 before). The base built with the trunk
  alone reached global route (overflow 6, the flow's report -89.8 ps of setup against -124.6 ps before). The base
  built by this commit's flow has not been routed, fixed or signed off; every cluster figure below is of the flow
  at commit `9c1919e`, whose tree held the tiles as sinks.
- The cluster top (`psc_cluster`) runs to GDS and through its post-route fix (`make cluster-fix`): two rounds of
  slew, setup and hold repair on extracted parasitics with the changed nets routed again (`cluster_fixc`,
  `cluster_fix2`), and a closing step that steps hold buffers down on paths that still miss setup and routes nets
  over the slew limit again over the tiles (`cluster_fix3`, `runs/cluster_fix.rst`, section Second round and
  closing step). Sign-off of that database (run `psc_cluster_fix3`, commit `5b1f06f`): setup +0.2 ps at SS and
  hold +6.0 ps at FF, no slew or load over its limit, no open net, static drop within 3%, drc passes. The run ended
  SIGNOFF FAIL only on the pending rows of the earlier database, under which nothing failed any more (removed); with
  them removed, those five checks pass (run `fix3_rows`). Still open: the RTL check, which misjudges the scan lockup
  latches (`signoff/pending`, `runs/cluster_names.rst`), and the own clock-tree check, whose crossing terms reach
  131.2 ps against 100 ps (the clock structure of the top; `signoff/pending`). The other own checks pass on it:
  floorplan, SLVT share, drop, flat timing across the levels, scan shift through every chain and the four-state run.
  Its synthesized netlist passes sign-off's size check (44,471 logic cells).
- Built again from an empty build folder at 12 threads (`make cluster-final cluster-fix`), the base revision's final
  database gives SIGNOFF OPEN with 28 checks passed and only rtl open (run `psc_cluster_1224`, the `tool:` row of
  `signoff/pending`): setup +6.4 ps at SS, hold +6.2 ps at FF, static drop 1.94% (VDD) and 2.05% (VSS), slew,
  load, routing, lvs and drc pass (`runs/cluster_fix.rst`, section Sign-off of the rebuilt base). The own checks on
  it (`make checks`) pass but for clock-tree, whose crossing terms reach 132.4 ps at SS against 100 ps.
- The late change runs as an ECO on the base's final database to GDS (`make cluster-eco`, run `cluster_eco_26`,
  `runs/cluster_eco.rst`, section Touched nets routed among the base's wires): 171 cells added, 451 removed, 57
  moved, 679 of 63,752 top cells (1.07%, the stage's own count); the 131 result pins on M5 on the notch's
  south-facing edge from x = 278.268 to 358.908 um in the base's order, kept 0.3 um off the top's M7 straps. The
  route takes the touched nets alone among the base's wires and ends before the router's guides-tiles pass, which
  grew to 49 GB each time it started: 44 violations after three passes, 61 after the second route of 19 nets. The
  ECO's timing round (`make cluster-eco-fix`, run `cluster_eco_fix_2`, variant `eco_fix`) is the post-route fix's
  setup step with the hold buffers kept as they are (a hold step cost 110 ps of setup at SS on the job stream in
  trials) and the route of its 220 changed nets (88 violations after three passes). Sign-off of that revision (run
  `psc_cluster_eco_1224`): SIGNOFF FAIL with 24 checks passed, setup -25.7 ps at SS inside (19 endpoints,
  from `res_tlast`'s register to the result clock gate) and -29.1 ps on the result outputs against the 0.55 ns
  budget (14 of 206), down from -60.1 and -106.9 ps on the ECO stage's database of run `cluster_eco_21`; 90 routing
  violations, 74 of them on the timing round's new nets over `u_tile2`'s corner, 4 shorts (lvs) and 7 drc markers
  on the same nets and in the spine; rtl as on the base; electrical failed only on a pending row under which
  nothing fails any more (removed); hold +7.8 ps at FF; frozen, equiv, ir, bench, gatesim, mutants, sdc and clocks
  pass.
  The own checks on it (`make checks-eco`) pass for port budgets, floorplan and pin sides, flat timing (func setup
  +43 ps at SS, hold +13 ps at FF) and drop (2.213% and 2.359%). The ECO revision is not signed off. Its sign-off
  configuration fails on the base's constraints in `shift` (run `eco_base_constraints2`), but not in `func`, where
  the locked limits' entries for `job_*` and `res_*` (0.40 and 0.45 ns) match first and bind; there the re-plan's
  SDC carries the 0.50 and 0.55 ns budgets, and sign-off does not hold it to them (`runs/cluster_eco.rst`, section
  Budgets in the configuration); `make port-budgets` holds the SDC to them.

The RTL is frozen at commit `1a6071b` (Hyssop-PSC specification, section RTL freeze). Two changes followed: the
unit-scale flags of `heston_step` are cleared by reset, so that the RTL check can pair them (`runs/tile_names.rst`),
and `job_dispatch` holds one descriptor at a time (`runs/held_write.rst`). Open items are listed in `signoff/pending`.

The locked limits give 54,000 planned cells for the tile and 46,000 for the top. The statement of work estimated
27,000 and 14,000. The top's estimate left out most of the register file's parameter sets and read multiplexer, the
payoff unit's path buffers and the level sums, which hold three quarters of its cells (Hyssop-PSC specification,
section Size). The build follows the estimates where they choose a setting (the issue interval) and is judged
against the locked limits by sign-off.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +11.0 ps setup (SS), +13.1 ps hold (FF), both modes, routed database of the post-route fix, sign-off extraction | `runs/tile_rebuild.rst`, sign-off run `tile_rebuild_fix2` |
| Core clock, cluster top | as above | base revision (closing step's database), rebuilt: setup +6.4 ps at SS, hold +6.2 ps at FF (sign-off run `psc_cluster_1224`); earlier build: setup +0.2 ps at SS, hold +6.0 ps at FF, both modes, sign-off extraction; second round: setup -23.1 ps at SS on 4 job-input endpoints, hold met | `runs/cluster_fix.rst`, sign-off runs `psc_cluster_fix3` and `psc_cluster_fix2` |
| Tile utilization | 53% on the final database | 52.8% | `runs/tile_rebuild.rst`, `tests/check_floorplan.py` on the variant `fix` |
| Tile outline | rectangle, about 3:1, at most 23,900 um2 | 260.928 x 90.720 um, 23,671 um2 | `runs/tile_rebuild.rst`, sign-off run `tile_rebuild_fix2` |
| Cluster outline | L around the empty southeast quarter, channels at most 12 um | 538.164 x 602.640 um bounding box, channels 10.8 um, spine 12.0 um, notch empty, no logic in the channels between tiles (own floorplan check passes on `cluster_fix3`) | `runs/cluster_grt.rst`, `runs/cluster_fix.rst` |
| Tile cells | about 27,000 (estimate) | 56,667 in synthesis at `STEP_II` = 3 (sign-off's count) | `runs/first_synthesis.rst`, sign-off run `tile_rebuild_fix2` |
| Issue interval | 2 or 3 | 3 (the count nearest the estimate) | `runs/first_synthesis.rst` |
| Path loop | at most 22 cycles | 19 or 20 | `doc/spec.rst`, Loop and pipeline budget |
| Throughput | at least 95% of 6,400 / `STEP_II` and at least 2,027 fine steps per 1,000 cycles | 2,103 (98.6%) | testbench `test=workload`, `1a6071b` |
| Static IR drop | 3% per rail, tile 0.6%, top 2.4% | tile: sign-off's `ir` passes on the rebuilt tile (`tile_rebuild_fix2`); cluster with the tiles: sign-off's `ir` passes on the base's final database (run `psc_cluster_fix3`); own check top 1.762% (VDD) and 1.873% (VSS), tile 0.451% and 0.486%, total 2.213% and 2.359% (`make checks` on `cluster_fix3`) | `runs/tile_route.rst`, `runs/cluster_ir.rst`, `runs/cluster_fix.rst` |
| Flat timing across levels | met at SS and FF | base's final database: `func` setup +42 ps and hold +40 ps at SS, setup +333 ps and hold +25 ps at FF; `shift` hold +76 ps at SS and +25 ps at FF (paths between the top and the tiles) | `runs/cluster_fix.rst` (`make checks` on `cluster_fix3`) |
| Clock balance across levels | 100 ps clock term | base's final database (tiles on the tree, commit `9c1919e`): crossing terms 99.7 to 131.2 ps at SS (the tiles' registers 10.6 to 40.7 ps after the top's mean); fails. At the tree, with the routed tile in place: 93.2 to 109.7 ps with the tiles on the tree, 87.6 to 99.4 ps at SS and 70.1 to 81.5 ps at FF with the trunk and the flow's present balance (passes at the tree; not yet measured after routing). The earlier 164.9 to 181.5 ps at the tree were measured with the tile's tree database, whose clock pin drives 23.9 fF | `runs/cluster_fix.rst` (`make checks` on `cluster_fix3`), `runs/cluster_clock.rst` (`cluster_cts_11`, `cluster_cts_lift`, `cluster_cts_trunk`, `cluster_cts_trunk_pa`) |
| Coverage | 90% of lines and branches | cluster 99.7% and 99.7%; tile 100% and 100% | `runs/mutants_coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 18 of 20; tile draw 30 of 30 and 18 of 20 | `runs/mutants_coverage.rst` |
| Scan chains | every chain shifts | final databases: tile 4 chains, cluster 36 chains (367 lockup latches), every chain passes the shift simulation | `runs/cluster_fix.rst` (`make checks` on `cluster_fix3`), `runs/scan_shift.rst` |
| SLVT share | at most 35% of cells | tile 26.8% of cells (23.2% of area) on its final database; top 0% (LVT and RVT only) | `runs/cluster_fix.rst` (`make checks` on `cluster_fix3`) |
| Top cells | 46,000 planned, at most 69,000 in synthesis | 44,471 logic cells (47,709 with buffers and ties) | `runs/cluster_grt.rst` (size check) |
| Job / result / AXI4-Lite budgets | 0.40 / 0.45 / 0.90 ns | met at SS and FF in both modes on the base's final database (sign-off run `psc_cluster_fix3`) | `constraints/`, `runs/cluster_fix.rst` |
| Late change | result pins on the notch's south-facing edge, 0.50 ns job inputs and 0.55 ns result outputs, clock tree and tiles frozen, at most 5% of the top's cells changed | ECO revision (stage `cluster_eco_26`, timing round `cluster_eco_fix_2`): 244 added, 452 removed, 31 resized, 63 moved (sign-off's frozen figures, run `eco_frozen_1224`), 307 of 63,746 top cells (0.48%) added or moved; pins on the new edge in the base's order (own floorplan check passes); frozen check passes; not signed off: setup -25.7 ps inside and -29.1 ps on the result outputs at SS, 4 shorts, 90 routing violations, 7 drc markers (run `psc_cluster_eco_1224`); the tile XOR passed on the ECO stage's GDS of `cluster_eco_21` | `runs/cluster_eco.rst` |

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
| `make layout` | the whole build from the committed files into `build/`: tile to GDS, its post-route fix (`make tile-fix`) and the views written from it, then the cluster to GDS with the fix's GDS merged and its post-route fix (`make cluster-fix`: two rounds and the closing step, variant `fix3`), and the late change as an ECO on the routed cluster with its timing round (`make cluster-eco`, `make cluster-eco-fix`, variants `eco` and `eco_fix`) |
| `make signoff` | sign-off from a clean checkout: `make layout`, then `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco`, `make checks` and `make checks-eco`, each run even when another fails; fails if any of them fails |
| `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco` | sign-off of one level on its built databases, the tile on its variant `fix`, the cluster's eco revision with the late change's constraints (`signoff/psc_cluster_eco.toml`) |
| `make checks` | the own checks on the base revision's final databases (the tile's variant `fix`, the cluster's `fix3`): scan shift, four-state reset run, flat timing, floorplan, static drop, SLVT share and clock tree; a missing database, SPEF, plan or view fails it before the first check |
| `make checks-eco` | the own checks on the ECO revision's final database (variant `eco_fix`): the re-plan's port budgets in its SDC files (0.50 ns job inputs, 0.55 ns result outputs, which sign-off's configuration holds only in `shift`; `make port-budgets`), floorplan and pin sides with the result ports on the notch's south-facing edge, flat timing and static drop with the re-plan's constraints, scan shift, and the XOR of the ECO GDS's tiles against the tile's GDS |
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
| `build/views/psc_cluster/base/` | `make views-cluster-base` | the base revision's final database, the closing step of the post-route fix (`PSC_CLUSTER_BASE_VARIANT`, default `fix3`) |
| `build/views/psc_cluster/eco/` | `make views-cluster-eco` | the ECO revision's final database, the ECO's timing round (variant `eco_fix`), with the re-plan's mode SDCs from `make eco-constraints` |

| View | File in each folder |
|---|---|
| layout | `<design>.gds` |
| abstract | `<design>.lef` |
| timing at SS, TT and FF | `<design>_slow.lib`, `<design>_typical.lib`, `<design>_fast.lib` |
| gate netlist | `<design>.v` |
| parasitics by corner | `<design>_slow.spef`, `<design>_typical.spef`, `<design>_fast.spef`; the flow extracts with the kit's one set of rules, so the three files are the same extraction under each corner's name |
| constraints by mode | `<design>_func.sdc`, `<design>_shift.sdc` |
| pin order | `<design>_pins.csv` |

The cluster's views read the tile's, so `views-tile` runs first. The logs go to `build/views/logs/`.
