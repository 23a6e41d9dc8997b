# Hyssop-PSC

Hyssop-PSC is one cluster of a Heston-model option-pricing accelerator: a multi-level Monte Carlo path-simulation
engine for barrier options in ASAP7 at 1.0 GHz. Eight copies of a hardened tile (`psc_tile`) each step up to 256
paths through a shared FP32 full-truncation Euler step with a Mersenne Twister, an inverse-CDF Gaussian converter and
antithetic reuse. The top level (`psc_cluster`) holds the AXI4-Lite register file, job dispatch, a payoff unit with
two exponential pipelines and fixed-point level sums, and the 128-bit job and result streams.

![psc_tile after routing, variant fix](runs/psc_tile_final.png)

The design is **not signed off**. The tile is signed off. Both revisions of the cluster pass every sign-off check but
rtl, which misjudges the scan lockup latches (a `tool:` row of `signoff/pending`). The base revision passes every own
check, and the ECO revision fails the own clock-tree check at FF by 0.1 ps.

- The tile (`psc_tile`) is signed off: SIGNOFF PASS with 28 checks passed (29 with `--release`) on the database of
  its post-route fix, on the outline sized for 53% utilization (23,671 um2, 52.8% measured), with setup +11.0 ps at
  SS and hold +13.1 ps at FF (run `tile_rebuild_fix2`; the same figures on three builds from an empty build folder,
  `runs/tile_rebuild.rst`).
- The base revision of the cluster top (`psc_cluster`) is built from synthesis with the present RTL (`make
  cluster-final cluster-fix PSC_CORES=12`): routed with no violation, then its post-route fix in five steps, two
  rounds of slew, setup and hold repair on the extraction with the tiles' clock pads balanced again (variants `fix`
  and `fix2`), the closing step (`fix3`), a slew round (`fix4`) and a trim of ten clock pads by threshold voltage
  (`trim`, the final database) (`runs/held_write.rst`, section Layout; `runs/cluster_clock.rst`, section Clock
  trim). Sign-off of that database (run `psc_cluster_trim2`, `signoff run signoff/psc_cluster.toml -j 6 --record`,
  83 minutes): SIGNOFF OPEN, 28 checks passed, with setup +13.7 ps and hold +9.7 ps at SS (hold +13.7 ps at FF), no
  slew or load over its limit, static drop 1.94% (VDD) and 2.05% (VSS), and routing, drc, lvs, equiv, gatesim, bench,
  mutants and coverage passing; rtl is open as a `tool:` row of `signoff/pending`, since it
  misjudges the scan lockup latches (`runs/cluster_names.rst`). Every own check passes on it (`make checks`, 88
  minutes): SLVT share, floorplan and pin sides, static drop, flat timing across the levels, the clock tree, the scan
  shift through all 36 chains of the final netlists and the four-state run.
- The late change runs as an ECO on that base (`make cluster-eco cluster-eco-fix`, variants `eco`, `eco_fix`,
  `eco_swap` and `eco_clear`). The stage changed 731 of 63,296 top cells (1.15%, its own count) and its timing round
  169 more; 330 cells were added or moved in all (0.52%). The timing round's route left 226 violations at `u_tile2`'s
  south-east corner on its own new nets, and second routes of the named nets on guides clear of the blocks took them
  to 8. The result outputs, which missed their 0.55 ns budget by 34.4 ps on the routed extraction, were brought to
  +10.9 ps by 17 swaps to SLVT twins on their paths. A last route (`eco_clear`, the final database) took three result
  nets away from the notch's edge on FastRoute's guides and drew the wire of `path_x_fine[87]` onto the open end of
  `u_tile2`'s pin, with no violation left (`runs/held_write.rst`, section Layout). Sign-off of that database (run
  `psc_cluster_eco_clear`): setup +10.5 ps and hold +9.9 ps, result outputs included; routing, drc, lvs, frozen, ir, equiv, gatesim, electrical, bench and mutants
  pass, and rtl is open as on the base. That run ended SIGNOFF FAIL on the pending row of the routing violations,
  under which every routing item passed; the row was removed, and a whole run of the same database afterwards ends
  SIGNOFF OPEN with 29 checks passed and rtl open alone (run `psc_cluster_eco_final`). The own checks on it (`make checks-eco`): port budgets, floorplan and pin sides, SLVT share,
  flat timing, static drop, the scan shift through all 36 chains and the XOR of the eight tiles in its final GDS
  against the tile's GDS pass; clock-tree fails at FF by 0.1 ps (`u_tile4` at 100.1 ps), since the top's registers
  come 1.1 ps earlier there than on the base with the tree unchanged: the extraction gives the payoff unit's clock
  nets 12.6 fF less, the ECO having taken wires away from around them. The ECO revision is not signed off.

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
| Core clock, cluster top | as above | base revision's final database (variant `trim`): setup +13.7 ps at SS, hold +9.7 ps at SS and +13.7 ps at FF, both modes, sign-off extraction | `runs/held_write.rst`, section Layout; sign-off run `psc_cluster_trim` |
| Tile utilization | 53% on the final database | 52.8% | `runs/tile_rebuild.rst`, `tests/check_floorplan.py` on the variant `fix` |
| Tile outline | rectangle, about 3:1, at most 23,900 um2 | 260.928 x 90.720 um, 23,671 um2 | `runs/tile_rebuild.rst`, sign-off run `tile_rebuild_fix2` |
| Cluster outline | L around the empty southeast quarter, channels at most 12 um | 538.164 x 602.640 um bounding box, channels 10.8 um, spine 12.0 um, notch empty, no logic in the channels between tiles (own floorplan check passes on `trim`) | `runs/cluster_grt.rst`, `make checks` on `trim` |
| Tile cells | about 27,000 (estimate) | 56,667 in synthesis at `STEP_II` = 3 (sign-off's count) | `runs/first_synthesis.rst`, sign-off run `tile_rebuild_fix2` |
| Issue interval | 2 or 3 | 3 (the count nearest the estimate) | `runs/first_synthesis.rst` |
| Path loop | at most 22 cycles | 19 or 20 | `doc/spec.rst`, Loop and pipeline budget |
| Throughput | at least 95% of 6,400 / `STEP_II` and at least 2,027 fine steps per 1,000 cycles | 2,103 (98.6%) | testbench `test=workload`, `1a6071b` |
| Static IR drop | 3% per rail, tile 0.6%, top 2.4% | tile: sign-off's `ir` passes on the rebuilt tile (`tile_rebuild_fix2`); cluster with the tiles: sign-off's `ir` passes on the base's final database, 1.94% (VDD) and 2.05% (VSS) (run `psc_cluster_trim`); own check top 1.762% (VDD) and 1.873% (VSS), tile 0.451% and 0.486%, total 2.213% and 2.359% (`make checks` on `trim`) | `runs/tile_route.rst`, `runs/cluster_ir.rst`, `runs/held_write.rst` |
| Flat timing across levels | met at SS and FF | base's final database: `func` setup +56 ps and hold +9 ps at SS, setup +360 ps and hold +9 ps at FF; `shift` hold +42 ps at SS and +9 ps at FF (paths between the top and the tiles) | `make checks` on `trim` (`runs/held_write.rst`) |
| Clock balance across levels | 100 ps clock term | base's final database: crossing terms 94.0 to 97.4 ps at SS and 77.4 to 98.9 ps at FF, passes (1.1 ps of margin at FF on `u_tile4`); ECO revision's: 94.4 to 96.5 ps at SS, 79.4 to 100.1 ps at FF, fails on `u_tile4` by 0.1 ps | `runs/cluster_clock.rst`, section Clock trim (`make clock-tree` on `trim`, folder `clk_trim`); `make checks-eco` on `eco_clear` (`runs/held_write.rst`) |
| Coverage | 90% of lines and branches | cluster 99.7% and 99.7%; tile 100% and 100% | `runs/mutants_coverage.rst` |
| Mutants | 26 of 30 and 14 of 20 | cluster 28 of 30 and 18 of 20; tile draw 30 of 30 and 18 of 20 | `runs/mutants_coverage.rst` |
| Scan chains | every chain shifts | final databases of both revisions: tile 4 chains of 1,823 to 1,824 flops; cluster 36 chains, the top's four of 2,955 to 2,958 flops with 360 lockup latches; every chain passes the shift simulation (3,214 shifts, 45,551 output bits compared) | `make checks` on `trim`, `make checks-eco` on `eco_clear` (scan shift passes), `runs/scan_shift.rst` |
| SLVT share | at most 35% of cells | tile 26.8% of cells (23.2% of area) on its final database; top 0.01% (the clock trim's 6 SLVT pads; every other cell LVT or RVT) | `make checks` on `trim` |
| Top cells | 46,000 planned, at most 69,000 in synthesis | 44,478 logic cells (47,702 with buffers and ties) | sign-off run `psc_cluster_trim` (size check) |
| Job / result / AXI4-Lite budgets | 0.40 / 0.45 / 0.90 ns | met at SS and FF in both modes on the base's final database (output setup +27.7 ps at SS on the result outputs; sign-off run `psc_cluster_trim`) | `constraints/`, `runs/held_write.rst` |
| Late change | result pins on the notch's south-facing edge, 0.50 ns job inputs and 0.55 ns result outputs, clock tree and tiles frozen, at most 5% of the top's cells added or moved | ECO revision (stage `eco`, timing round `eco_fix` with its second routes, swaps `eco_swap`, last route `eco_clear`): 330 of 63,296 top cells added or moved (0.52%), 917 changed in all; pins on the new edge in the base's order (own floorplan check passes); frozen check passes; result outputs and every other endpoint meet setup and hold (+10.5 ps and +9.9 ps); routing, drc and lvs pass (run `psc_cluster_eco_clear`; routing also run `routing_eco_clear`); not signed off: rtl as on the base, own clock-tree check fails at FF by 0.1 ps; tile XOR of its final GDS: all eight tiles equal on 45 layers | `runs/held_write.rst`, section Layout |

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
| `make layout` | the whole build from the committed files into `build/`: tile to GDS, its post-route fix (`make tile-fix`) and the views written from it, then the cluster to GDS with the fix's GDS merged and its post-route fix (`make cluster-fix`: two rounds, the closing step, the slew round and the clock trim, variant `trim`), and the late change as an ECO on the routed cluster with its timing round and the result paths' swaps (`make cluster-eco`, `make cluster-eco-fix`, variants `eco`, `eco_fix`, `eco_swap` and `eco_clear`) |
| `make signoff` | sign-off from a clean checkout: `make layout`, then `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco`, `make checks` and `make checks-eco`, each run even when another fails; fails if any of them fails |
| `make signoff-tile`, `make signoff-cluster`, `make signoff-cluster-eco` | sign-off of one level on its built databases, the tile on its variant `fix`, the cluster's eco revision with the late change's constraints (`signoff/psc_cluster_eco.toml`) |
| `make checks` | the own checks on the base revision's final databases (the tile's variant `fix`, the cluster's `trim`): scan shift, four-state reset run, flat timing, floorplan, static drop, SLVT share and clock tree; a missing database, SPEF, plan or view fails it before the first check |
| `make checks-eco` | the own checks on the ECO revision's final database (variant `eco_clear`): the re-plan's port budgets in its SDC files (0.50 ns job inputs, 0.55 ns result outputs, which sign-off's configuration holds only in `shift`; `make port-budgets`), floorplan and pin sides with the result ports on the notch's south-facing edge, flat timing and static drop with the re-plan's constraints, scan shift, and the XOR of the ECO GDS's tiles against the tile's GDS |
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
| `build/views/psc_cluster/base/` | `make views-cluster-base` | the base revision's final database, the clock trim that ends the post-route fix (`PSC_CLUSTER_BASE_VARIANT`, default `trim`) |
| `build/views/psc_cluster/eco/` | `make views-cluster-eco` | the ECO revision's final database, the last route that ends the ECO (variant `eco_clear`), with the re-plan's mode SDCs from `make eco-constraints` |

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
