# Physical implementation

The cluster is built in two levels with OpenROAD-flow-scripts on the ASAP7 kit. `psc_tile` is hardened first, with its
six SRAMs as fixed macros, and its placed database gives the abstract (LEF and one Liberty view per corner) from which
`psc_cluster` places eight copies. Both levels run at 1.0 GHz at the slow corner, repaired at the slow and fast
corners together (`CORNERS = slow fast`).

## Running

The targets live in `flow/flow.mk`, which the top Makefile includes. Each level writes to `build/<design>/`, and the
ORFS results of a level are in `build/<design>/results/asap7/<design>/base/`.

| Target | Result |
|---|---|
| `tile-synth`, `cluster-synth` | `1_2_yosys.v` and `1_synth.odb` |
| `tile-plan`, `cluster-plan` | `plan/floorplan.mk`, `macros.tcl`, `pins.tcl` and the record `floorplan.json` |
| `tile-floorplan`, `cluster-floorplan` | `2_floorplan.odb`, with scan flops, taps and the supply grid |
| `tile-place`, `cluster-place` | `3_place.odb` with stitched chains, and `place_timing.txt` |
| `tile-report`, `cluster-report` | `place_timing.txt` again from the placed database |
| `tile-abstract` | `build/psc_tile/views/psc_tile.lef` and `psc_tile_{slow,fast,typical}.lib` |
| `tile-check`, `cluster-check` | `tests/check_floorplan.py` on the placed database |
| `tile-cts`, `cluster-cts` | `4_cts.odb`: clock tree with the hooks `pre_cts.tcl` and `post_cts.tcl`, repair after it |
| `cluster-grt` | `5_1_grt.odb`: repair ahead of the route (`psc_cluster/pre_global_route.tcl`), CUGR, figures on its parasitics (`psc_cluster/post_global_route.tcl`) |
| `tile-route`, `cluster-route` | `5_route.odb`: global route, repair, antenna check, detailed route, fill cells |
| `tile-final`, `cluster-final` | `6_final.odb`, `6_final.gds` with the macros' layouts merged, `6_final.spef` |
| `tile-fix` | the post-route fix `flow/post_route_fix.tcl` on the routed tile, written as the variant `fix` (`results/.../fix/`) |
| `cluster-fix` | the post-route fix `flow/psc_cluster/post_route_fix.tcl` on the routed cluster: a round in sessions (setup, hold at FF, recovery, hold at FF again, route) as the variant `fix`, a second round from its extraction as `fix2`, the closing step (`cluster-fix-close`, `flow/psc_cluster/close.tcl`: hold buffers stepped down on paths that miss setup, nets over the slew limit routed again over the tiles) as `fix3`, a slew round (`cluster-fix-slew`: slew, load and setup alone, and the route) as `fix4`, and the clock trim (`cluster-clock-trim`, `flow/psc_cluster/clock_trim.tcl`: pads in front of the tiles' clock pins swapped to the regular or super-low threshold voltage, no placement or route changed) as `trim`, the base revision's final database |
| `cluster-fix-round` | one round; `PSC_CLUSTER_FIX_VARIANT`, `PSC_CLUSTER_FIX_SOURCE` and `PSC_CLUSTER_FIX_STEPS` choose its variant, source and sessions |
| `cluster-eco-fix` | the ECO's timing round on the ECO's final database with the re-plan's constraints (the post-route fix's `eco_setup` step and its route, `PSC_CLUSTER_ECO_FIX_STEPS`, with up to three second routes of the nets that a route's report names, `PSC_FIX_MARKED_ROUTE`), as the variant `eco_fix`, then `cluster-eco-swap` and `cluster-eco-clear` |
| `cluster-eco-swap` | cells on the result outputs' missing paths swapped to their SLVT twins on the timing round's extraction (`flow/psc_cluster/output_swap.tcl`, no placement or route changed), as the variant `eco_swap` |
| `cluster-eco-clear` | the nets that the timing round's last route report names routed again on FastRoute's guides, with the blocks' obstructions around their block pins and strips along the notch's edges blocked for that route alone (`flow/psc_cluster/clear_route.tcl`), as the variant `eco_clear`, the ECO revision's final database |
| `cluster-fix-finish` | the route step's end (second routes, fill, report and GDS) on a round's routed database, for a round whose route step stopped |
| `tile-views` | the tile's LEF and Liberty views from the final database of the variant `fix`, one corner a session |
| `eco-constraints` | the late change's mode and flow SDCs in `build/eco/constraints/`, patched from `eco/` |
| `cluster-eco` | the late change as an ECO on the routed cluster (`flow/eco.tcl`), written as the variant `eco` |
| `cluster-eco-trial` | the ECO's edits, global route and a detailed route of the touched nets alone on a copy of an unrouted database (variant `eco_trial`) |
| `tile-xor` | every tile instance in the ECO's GDS against the tile's own GDS, layer by layer (`flow/checks/tile_xor.py`) |
| `layout` | the whole build in order: `tile-final`, `tile-fix`, `tile-views`, `cluster-final`, `cluster-eco` |
| `views` | the hand-off views of both levels and both revisions (`flow/views.mk`), into `build/views/<design>/<revision>/` |

`PSC_CORES` (default 6) sets the thread count of every OpenROAD step. `PSC_RTL` points the flow at a frozen copy of
`rtl/`, so that a long run is not restarted by edits. `cluster-synth` needs the tile views, so `tile-abstract` (in
CI) or `tile-views` (in the full build) must run first. Floorplan files are replaced only when their content changes,
so a later stage's target does not redo the floorplan and placement.

The post-route fix removes the fill, buffers every output port whose driver is not a buffer of that port alone (the
scan outputs, tied low when the flow buffered the ports), sizes up by one step the drivers of pins within 20 ps of
the 320 ps slew limit, legalizes only those cells, and routes the touched nets again. The clock roots lose their
double-spacing rule for that route and get it back after it, because their wiring as read back from the database
breaks the rule at the rails. The router can stop on a pin without an access point on a net that was not touched
(DRT-1231). The net is then written to `6_0_reroute.txt`, and the next start, in a new session, routes it afresh
with the changed nets, at most four starts. On the tile the second start ends with 0 violations. The tile is signed
off on the variant `fix`, its views are written from it, and the cluster merges its GDS (`runs/tile_route.rst`).

The own checks (`slvt-share`, `physical-check`, `clock-tree`, `tile-ir`, `top-ir`, `flat-netlists` and
`flat-timing`) are in `flow/checks/physical.mk`, and the scan shift in `flow/checks/scan.mk`. `PSC_STAGE` (default
`3_place`) picks the database of both levels, `PSC_TILE_VARIANT` (default `base`) the tile's variant,
`PSC_TILE_WORK` and `PSC_CLUSTER_WORK` the levels' work folders, and `PSC_CHECK_THREADS` the thread count.
`make checks` runs all of them and the four-state run on the final databases with the tile's variant `fix`, as
`make signoff` does after the build. What each check measures and where it fails is recorded in
`runs/own_checks.rst`.

## Synthesis

| Setting | Value | Reason |
|---|---|---|
| `CORNER` | `WC` | ABC maps against the slow corner |
| `ADDER_MAP_FILE` | empty | the stock full-adder map gives slow carry chains |
| `SYNTH_ARGS` | `-noabc` | the Yosys fine mapping is skipped, ABC maps once for delay |
| `ASAP7_USE_VT` | `LVT RVT SLVT` (tile), `LVT RVT` (cluster) | SLVT must stay at or below 35% of the cells |
| `DONT_USE_CELLS` | platform list plus `DFFHQx4_ASAP7*` | DFFHQx4 has no scan twin (the list is given on the make command line) |
| `SYNTH_HIERARCHICAL`, `SYNTH_MINIMUM_KEEP_SIZE` | 1, 0 (tile), 1, 10000 (cluster) | the tile keeps every module and its instance names, the cluster only modules above 10,000 gate equivalents, which saves 16% of its cells |
| `SYNTH_MEMORY_MAX_BITS` | 16384 | the cluster's pipeline arrays and all ROMs are inferred as memories and mapped to flops or logic |
| `SYNTH_CANONICALIZE_TCL` | `flow/psc_tile/canonicalize.tcl` (tile), `flow/psc_cluster/canonicalize.tcl` (cluster) | register arrays become flops named by the RTL's words and bits, and the adders' exponent plus and minus one flops are kept apart, so that sign-off's RTL check pairs every register by name |

The first Vt named gives the flops, tie cells and taps, so LVT is listed first. At the cluster the tile is a black
box from its slow view and its RTL top is left out of the file list, so the tile instances must not override a
parameter. The hardened tile is built with its default `STEP_II`.

## Tile floorplan

`flow/floorplan_tile.py` reads the synthesized database and finds the SRAMs by master name. The core is sized for
53% utilization (standard cells, taps and macros over the core) on the final database:

    A_core = (1.25 * A_logic + A_sram + A_tap) / 0.53

`A_logic` is the synthesized standard-cell area without the buffers that ABC leaves, which the flow removes at the
floorplan. The factor 1.25 covers scan flops, the clock tree, hold buffers and timing repair. The core is made about
three times as wide as tall, and the width and height pair on the grid below that comes closest to 53% is taken.

| Figure | Value |
|---|---|
| `A_logic` | 6,832 um2 (buffers left out: 369 um2) |
| `A_sram` | 3 x 8.36 x 42 + 3 x 16.72 x 42 = 3,160 um2 |
| `A_tap` | 285 um2 (estimate, 0.0729 um2 a tap, one per 25 um of row plus two end caps) |
| Die | 266.112 x 90.720 um |
| Core | 261.792 x 86.400 um = 22,619 um2, aspect 3.03 |
| Planned utilization | 53.0% |

The core margin is 2.16 um on every side. The die width is a multiple of 1.728 um (the least common multiple of the
0.054 um site and the 0.048 and 0.064 um track pitches), so a mirrored copy keeps its pins on track at the cluster.
The height is a multiple of 2.16 um (rows of 0.27 um and M4 tracks of 0.048 um), which also puts the SRAM origins on
the M4 track grid, where the SRAM pins then fall.

The six SRAMs stand unrotated in one row on the south core edge, so that no short rows are left below them. The three
generator RAMs (`fakeram7_256x32`) are at the west end and the three state RAMs (`fakeram_256x64`) follow towards the
port edge, near the step unit. All SRAM pins are on the west edge of the macro (M4), and every macro has a channel on
that edge sized for five hold buffers an input at half density plus 3.0 um for pin access:

    w = n_inputs * 5 * 0.0875 um2 / (42 um * 0.5) + 3.0 um, rounded up to 0.432 um

This gives 3.888 um for `fakeram7_256x32` (42 inputs) and 4.752 um for `fakeram_256x64` (74 inputs). Each channel
carries a soft placement blockage, so the global placer keeps the arithmetic out of it and leaves the room to the
buffers that repair and legalization add later. The rows beside the macros are cut with a halo of 0.54 um.

All 125 signal ports sit on the east edge, which faces the spine at the cluster, on M4 and evenly spread. `clk` is in
the middle of the edge, and each chain's `scan_in` and `scan_out` pair is at the middle of its quarter. Signals are
routed on M2 to M6. The supply grid has rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, and the block's
supply pins on the M6 straps. The SRAM supply bars on M4 are joined from the M5 straps by a macro grid.

## Cluster floorplan

`flow/floorplan_cluster.py` finds the tiles by master name and takes their number from the instance name. The die is
an L inside a bounding box of two columns by six slots. The slots are one tile high, stacked 10.8 um apart, and the
columns are separated by the 11.988 um spine. The east column's southern half is cut away, so the south-east quarter
holds no cell, row, wire or supply metal.

| Slot (from the south) | West column | East column |
|---|---|---|
| 5 | `u_tile4` | `u_tile7` (MY) |
| 4 | `u_tile3` | `u_tile6` (MY) |
| 3 | `u_tile2` | `u_tile5` (MY) |
| 2 | top logic, against the inner corner | notch |
| 1 | `u_tile1` | notch |
| 0 | `u_tile0` | notch |

The east tiles are mirrored about their vertical axis, so every tile's port edge faces the spine. Every tile sits
flush with a core edge. The core margin is 2.16 um, as at the tile.

    width  = 2 * 2.16 + 2 * W_tile + 11.988
    height = 2 * 2.16 + 6 * H_tile + 5 * 10.8

With the tile above this gives a bounding box of 538.164 x 602.640 um, and the notch spans x = 277.236 to
538.164 um and y = 0 to 304.560 um. The top slot is 260.928 x 90.720 um (23,671 um2), against about 8,900 um2 of
top logic once it has grown by 25% (the floorplan script's figure for the current netlist).

The four channels between the northern tiles (both columns, above slots 3 and 4) carry soft placement blockages,
so the global placer keeps the top logic in the top slot, the channels around it and the spine, while repair
buffers may still use them. Without them the result pins on the
north edge drew the payoff sums into those 10.8 um strips, where the spread added about 400 ps of buffered wire to
their worst path. A region around the top slot would be the usual fence, but the global placer counts the notch as
fixed area in every region of an L-shaped core and then fails. The cluster places at a target density of 0.60:
at 0.75 the register file's bins reached 85 to 99% after the tree, and detailed routing left 19,820 violations
after its first pass (`flow/psc_cluster/config.mk`). Repair puts some wire buffers over the tiles, so legalization at the
cluster may move a cell up to 120 um.

Clock, reset, AXI4-Lite, job stream and scan pins (313) stand on the notch's east-facing edge, alternating between
M4 and M6, with `clk`, `rst_n` and the AXI4-Lite pins nearest the inner corner. The 131 result stream pins stand on
the north edge above the west column, on M7.

North of the top slot the tiles block M1 to M6, so the spine and M7 over the tiles are the only ways for the buses.
With every upper tile's bus and the result stream in the spine, global routing left 1,300 to 1,600 units of overflow
at its mouth (`runs/cluster_grt.rst`). The floorplan script therefore gives each result bit and each output of
`u_tile3` and `u_tile4` a lane: an M7 track over the west column, with a `BUFx4f` at the lane's x in the top slot's
north rows and in the middle of each channel it crosses. The lanes run from x = 213 um westwards, 0.384 um apart and
clear of the M7 strap pairs, and the result pins stand at their lanes. `flow/psc_cluster/pre_global_place.tcl` puts
the lane buffers in ahead of global placement, fixed, together with the result registers (in a 23.5 x 15.5 um box at
the top slot's north-east corner) and the far links' register stages (in boxes below it), so that the placer arranges
the logic around them; `flow/psc_cluster/post_global_place.tcl` releases them, adds the spares and stitches the scan
chains. The lane buffers stay dont_touch until the flow has buffered its ports, so that each result port keeps its
lane's last buffer as its port buffer. Signals are routed on M2 to M7.
The grid has rails on M1 and M2, straps on M5 and M6 for the cells in the channels and the top slot, light M7 straps
(0.544 um at 10.3 um) that also land on the tiles' M6 pins, with a VSS and VDD pair centred on the middle of every
tile's pins, and a mesh on M8 and M9 (2.0 um at 6.0 um) with the supply pins on M9. `flow/psc_cluster/pdn.tcl` stops
with FLW-0950 when a tile's pin middle lies off the pairs, which a change of the spine or the tile's width causes. The M6 to M7 connections use a cut pitch of 0.078 um and the M8 to M9 ones 0.114 um.

## Scan

The RTL has scan ports but no scan flops. `flow/scan_swap.tcl` runs after the floorplan and replaces each
`DFFHQNx<n>` by `SDFHx<n>` of the same flavour, with `SE` on `scan_en`. The scan flops only have `QN`, so the chains
invert. A flop of any other sequential type stops the flow.

`flow/scan_stitch.tcl` runs after global placement. Each scan flop belongs to the clock branch that reaches its
clock pin through buffers alone: a clock gate, or the clock port's net for the free flops. The flops of one branch
within a 12 um square form a group. The groups are sorted by their bearing from the scan pins and cut into one
sector of about equal count for each chain. In each sector the groups are toured from the pins and back, nearest
first and then shortened by 2-opt, with a change of branch costing as much as 40 um of wire so that a branch's groups
follow each other. Inside a group the flops are laid in strips that are run in alternate directions, and of the
eight ways to do so the one with the shortest wire from the previous group to the next is taken. The joined
sequence is cut into chains of equal count, and the chain with the lowest mean height takes the lowest `scan_in`
pin. A flop whose `D` is reached from an asynchronous port through buffers (the first stage of the reset
synchronizer at the cluster) is moved back one place when it would end a chain.

Where a chain passes from one branch to another, a lockup latch (`SCAN_LOCKUP_CELL`, `DLLx1_ASAP7_75t_R`, open
while its clock is low) is put between the two flops, clocked from the launching flop's clock net and named
`scan_lockup_<port>_<n>`. It holds the launched bit through the high phase, so a capturing branch whose edge comes
later still takes the old bit, and it adds no shift cycle. The latches are listed under `[[allow]]` in the sign-off
configuration.

| Level | Chains | Ports | Flops |
|---|---|---|---|
| `psc_tile` | 4 | `scan_in[3:0]`, `scan_out[3:0]` | 7,294 (1,822 to 1,824 a chain) |
| `psc_cluster` (top logic) | 4 | `scan_in[35:32]`, `scan_out[35:32]` | see the placement results |

## Constraints

The SDC files are in ps and fF and are arranged by clock and interface. The two sign-off modes hold the test inputs
by case analysis. The flow SDC leaves them free, so that shift paths get hold repair together with the functional
ones, and gives them the whole cycle because they are static in every sign-off mode.

| File | Clocks | Case analysis |
|---|---|---|
| `psc_tile_func.sdc` | `clk_core` 1.0 ns on `clk` | `scan_en` = 0, `test_mode` = 0 |
| `psc_tile_shift.sdc` | `clk_scan` 10.0 ns on `clk` | `scan_en` = 1, `test_mode` = 1 |
| `psc_tile_flow.sdc` | `clk_core` | none |
| `psc_cluster_func.sdc` | `clk_core`, `clk_ctl` (edges 1 2 5 at the clock gate under `u_clk_rst`), `axil_clk` on its port | `scan_en` = 0, `test_mode` = 0 |
| `psc_cluster_shift.sdc` | `clk_scan` 10.0 ns, `axil_clk` on its port | `scan_en` = 1, `test_mode` = 1 |
| `psc_cluster_flow.sdc` | as `func` | none |

Every clock has an uncertainty of 30 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and
late, and the SRAMs, which only have a typical view, by 10%. Every port is driven by `BUFx4_ASAP7_75t_R` and loaded
with 5 fF. Port delays count from the mean clock arrival at the registers (`at_mean_arrival`), except for AXI4-Lite,
which is timed against the forwarded `axil_clk` pin.

| Ports | Input delay, max | Output delay, max |
|---|---|---|
| tile, every data port | 700 ps | 700 ps |
| cluster `job_*` | 400 ps | 400 ps |
| cluster `res_*` | 450 ps | 450 ps |
| cluster `axil_*`, against `axil_clk` | 900 ps | 900 ps |
| cluster `scan_in*`, `scan_out*` | 200 ps | 200 ps |
| `scan_en`, `test_mode` (flow SDC only) | 0 ps | |

Every minimum delay is 0. The cluster's `rst_n` is asynchronous and feeds the two-flop synchronizer in `clk_rst`, so
it has a 1.0 ns `set_max_delay -ignore_clock_latency` and no hold check. The tile's views are written from the flow
SDC with `PSC_ABSTRACT` set, which leaves the driver off `clk`, because `write_timing_model` would add it to every arc.
The cluster's views are written the same way, without its generated clocks, for which `write_timing_model` makes no
arcs, so that the AXI4-Lite arcs count from `clk`.

## Late change

The late change is an ECO on the routed cluster, written as the variant `eco`. `make eco-constraints` copies the
three cluster SDCs into `build/eco/constraints/` and applies the patches in `eco/`, which give the job stream's inputs
500 ps and the result stream's outputs 550 ps outside. The committed SDCs stay as the base was signed off with them.
`signoff/psc_cluster_eco.toml` judges the revision with those copies, and its `[frozen]` table holds the ports, the
clock tree, the logic and the outline to the base's final database.

`make cluster-eco` (`flow/eco.tcl`) reads the base's final database with its SPEF and the re-plan's flow SDC, and then
works as follows.

1. The notch's south-facing edge is the south-facing edge of the die outline that is not its bottom, and its inner
   corner is the end away from the bounding box. The `res_*` pins move there on the flow's vertical pin layer
   (`IO_PLACER_V`, M5), one every `PSC_ECO_PIN_PITCH_TRACKS` tracks from 1 um beyond the corner, in their order
   along the north edge; a slot within `PSC_ECO_PIN_STRAP_CLEARANCE_UM` of a vertical supply strap (the top's M7
   straps over the edge) is skipped, so that a net can come down on M7 to its pin.
2. Each result port's chain of buffers and inverters is cut down to the cells on the new route. A cell stays if
   passing it lengthens the route from the register (for `res_tready`, to its loads) by at most the detour allowance.
   A removed odd number of inverters is made up by a spare inverter, and the cell next to the port must be a buffer,
   a spare where one is left.
3. The tile above the edge blocks M1 to M6, so the result nets reach their pins through the gap between the die edge
   and the tile (2.16 um, 138 horizontal tracks on M2, M4 and M6) or on M7 over the tile. Half of the gap's tracks go
   to the nets whose pins lie nearest the corner. Each of the others gets a new buffer in the channel beyond the tile,
   above its pin, and comes down over the tile.
4. Where a stretch of the new route is longer than the wire limit, a spare buffer or a new one is put in it. New and
   moved cells are legalized with every other cell locked, and the stage writes the changed-cell count
   (`reports/.../eco/6_0_eco_changes.txt`).
5. The touched nets lose their wires. The global route is FastRoute's incremental mode (`PSC_ECO_GLOBAL_ROUTER`,
   or CUGR over the whole design), and every touched net gets box guides (`psc_cluster/short_guides.tcl`) with the
   notch cut out on every layer and each block cut out on the layers that it blocks, less a 1 um margin for a net
   with a pin on the block and widened by `PSC_ECO_BLOCK_CLEARANCE_UM` for any other net. Every other net keeps its
   wires and its guides from the base (`PSC_ECO_FULL_ROUTE` = 0, `PSC_ECO_KEEP_GUIDES` = 1), and the detailed route
   takes the touched nets among them; with `PSC_ECO_FULL_ROUTE` = 1 it routes the whole design again instead. The
   route ends after pass `PSC_ECO_ROUTE_PASSES`, before the router's guides-tiles pass, which grew to 49 GB each
   time it started (`runs/cluster_eco.rst`); the nets that the route's report names then lose their wires and are
   routed once more on their own guides (`PSC_ECO_MARKED_GUIDES`). The clock roots lose their double-spacing rule for
   the route, as in the tile's post-route fix, and a start that stops on DRT-1231 is followed by a new one.
6. Fill, the final report and the GDS of the variant follow.

| Setting | Default | Meaning |
|---|---|---|
| `PSC_ECO_PORTS` | `^res_` | ports that move |
| `PSC_ECO_PIN_START_UM`, `PSC_ECO_PIN_SPAN_UM` | 1.0, 100 | the first pin's distance from the inner corner, and the farthest a pin may stand |
| `PSC_ECO_PIN_PITCH_TRACKS` | 10 | tracks from one pin to the next |
| `PSC_ECO_PIN_STRAP_CLEARANCE_UM` | 0.3 | least distance from a pin to a vertical supply strap over the edge |
| `PSC_ECO_BLOCK_CLEARANCE_UM` | 0.3 | distance that a net's box guides keep from a block it has no pin on |
| `PSC_ECO_DETOUR_UM` | 40 | detour allowance for a chain cell to stay |
| `PSC_ECO_GAP_SHARE` | 0.5 | share of the gap's horizontal tracks given to result nets |
| `PSC_ECO_WIRE_UM` | 100 | longest stretch of the new route without a buffer |
| `PSC_ECO_BUFFER` | `BUFx4f_ASAP7_75t_R` | master of new buffers |
| `PSC_ECO_ROUTE_PASSES` | 2 | last detailed-route pass, counted from 0 (`PSC_ECO_TRIAL_PASSES`, 8, in the trial) |
| `PSC_ECO_FULL_ROUTE`, `PSC_ECO_KEEP_GUIDES` | 0, 1 | route the whole design again (1) or the touched nets alone (0); whether the other nets keep their guides |
| `PSC_ECO_MARKED_GUIDES` | `own` | guides of the second route of the nets left with violations: `own` or `box` |

The timing round (`make cluster-eco-fix`, variant `eco_fix`) and the result paths' swaps (`eco_swap`) follow the
stage. `make cluster-eco-clear` (`flow/psc_cluster/clear_route.tcl`, variant `eco_clear`) then routes once more the
nets that the newest route report of the timing round names, each on FastRoute's guides. For that route alone the
obstructions of a block within `PSC_CLEAR_PIN_WINDOW_UM` of such a net's block pin are copied to the top, on the
pin's layer and the two above it, since the router reaches a block pin through the block's own obstructions but keeps
off the top's. The first `PSC_CLEAR_TRACK_LAYER` track with room from the notch's horizontal edge and a strip of
`PSC_CLEAR_SIDE_UM` on `PSC_CLEAR_SIDE_LAYER` along its vertical edge are blocked too. The route ends after pass
`PSC_CLEAR_ROUTE_PASSES`, the copies and strips are taken out, and every pin must be reached.

| Setting | Default | Meaning |
|---|---|---|
| `PSC_CLEAR_PIN_WINDOW_UM` | 0.3 | reach of the copied block obstructions around a block pin |
| `PSC_CLEAR_TRACK_LAYER` | M6 | layer of the blocked track along the notch's horizontal edge |
| `PSC_CLEAR_SIDE_LAYER`, `PSC_CLEAR_SIDE_UM` | M2, 0.03 | layer and width of the blocked strip along its vertical edge |
| `PSC_CLEAR_ROUTE_PASSES` | 2 | last detailed-route pass, counted from 0 |

`make tile-xor` compares every tile instance in the ECO's GDS with the tile's own GDS (the variant `fix`) layer by
layer with KLayout, and fails on any difference, a missing file, a missing cell or a wrong instance count. The runs
are recorded in `runs/cluster_eco.rst`.

## Results at placement

Timing is the functional mode at the slow corner with derates and uncertainty, on estimated parasitics and ideal
clocks (`flow/report_timing.tcl`, one corner loaded). The cluster reads the tile's placement views, so paths inside
the tiles are not part of its figures.

| Figure | `psc_tile` | `psc_cluster` (top logic) |
|---|---|---|
| Synthesized cells (ABC buffers among them) | 57,446 (4,561) | 48,078 (3,239 buffers and ties) |
| SLVT share, synthesized and placed | 30.8%, 25.1% | none used |
| Flops | 7,294 | 11,886 |
| Placed standard cells, taps aside | 54,644 | 50,903 |
| Utilization at placement | 47.7% | 62% of the L, tiles included |
| Worst setup slack | +63 ps | -42 ps |
| Total negative slack, failing endpoints | 0, 0 | -0.04 ns, 2 |
| Synthesis, then floorplan to placement | 5 min, 15 min | 2 min, 14 min (two threads) |

The tile's worst paths are its registered outputs (`path_ko_coarse`, `path_ko_fine`, `cfg_busy`), which reach the
pins with 63 to 71 ps to spare. The worst internal paths are in the first stage of the drift subtractor and the
drift multiplier of the step lanes, with 118 to 125 ps of slack.

The cluster's two failing endpoints are result outputs (`res_tdata[2]` at -42 ps and `res_tdata[8]` at -2 ps),
whose registers sit between the record registers in the top slot and the pins on the north edge. The next paths
are the coarse exponential's k estimate and polynomial tree (+3 and +7 ps). The level sums keep at least 65 ps
(`runs/cluster_place.rst`).

## Open points

The tile runs to GDS, its post-route fix and its views, and signs off (`runs/tile_rebuild.rst`). The cluster runs
to GDS: with the lanes over the west column its global route has 2 units of overflow and its detailed route ends
with no violation (`runs/cluster_grt.rst`, `runs/cluster_route.rst`, section Fourth pass), and its post-route fix
(`make cluster-fix`, `psc_cluster/post_route_fix.tcl`) moves cells off the rails that run unfed along the tiles'
edges (`psc_cluster/rails.tcl`), repairs slew to 250 ps on placement estimates under the SPEF and buffers clock nets
over it (`psc_cluster/clock_slew.tcl`), repairs setup, then hold at FF with setup timed on data delays derated by
2.3, then setup again with the hold buffers kept, then hold at FF again, and routes the changed nets again; a
second round repeats it on the first round's extraction, and a closing step steps hold buffers down and reroutes nets
over the slew limit (`runs/cluster_fix.rst`, section Second round and closing step). After each detailed route an
own check (`psc_cluster/open_pins.tcl`) finds pins that their nets' wires miss, and a second route takes them. The
figures of the final database are in `runs/cluster_fix.rst` and the open items in `signoff/pending`. The
resizer cannot repair on CUGR's routes (RSZ-0074), so the repair before the route runs on placement estimates, and
the repair on routed parasitics is the post-route fix's. The setup repair after the tree may remove lane buffers
(48 in `cluster_cts_10`). ORFS redoes a stage when one of its hook files is newer than its result, even with the same
content. The clock balance (`psc_cluster/clock_balance.tcl`) still lifts the top's root by its 200 ps cap, now for
the clock gates rather than the far tiles.

## Cluster clock

`PSC_CLOCK_TRUNK = 1` (the default in `psc_cluster/config.mk`) gives the tiles a clock trunk of their own.
`psc_cluster/pre_cts.tcl` takes the eight tile clock pins off the clock net before the tree, so the tree builder
clocks the top's registers alone. After the tree, `psc_cluster/clock_balance.tcl` sources
`psc_cluster/clock_trunk.tcl`, which places a `BUFx24` (`PSC_TRUNK_CELL`) beside the clock port and one more every
120 um (`PSC_TRUNK_HOP_UM`) up and down the spine, and connects each tile pin to the trunk net that passes it
(FLW-0980 to 0984). The balancer then moves the clock gates to earlier tree nets as before, but never onto a trunk
net and never a tile: a late far tile lifts the top's root, and a near tile gets pad buffers in front of its pin (up
to `PSC_CLOCK_PAD_ROUNDS`, default 8). A gate's chain is estimated from the arrival where it leaves its tree net
(`PSC_CLOCK_POINT_ARRIVAL = 1`) at 38 ps a buffer (`PSC_CLOCK_BUFFER_PS`); both are set in the cluster's
configuration, and without them the balancer counts from the net's driver at 25 ps. With `PSC_CLOCK_TRUNK = 0` the tiles are sinks of the top's tree, as in the
base of commit `9c1919e`. After the leaf buffers, the tiles are padded again against the mean of all the top's
registers, until none is more than `PSC_CLOCK_TILE_TOLERANCE_PS` (10 ps) early (FLW-0978, 0979), and the balance's
and the trunk's buffers are then marked dont_touch, so that the repairs after the tree leave them; a step that
edits them lifts the mark first (`psc_cb_protect`). The post-route fix's setup step balances the tiles once more on
the extraction (`psc_cluster/tile_balance.tcl`, `PSC_FIX_TILE_BALANCE = 1`): a late tile lifts the top's tree by a
pad at its root, an early one gets a pad at its pin (FLW-1024 to 1026). `runs/cluster_clock.rst` has the trials and
the figures at the tree.
