============================================
Parameter writes behind a waiting descriptor
============================================

An RTL change after the freeze (Hyssop-PSC specification, section RTL freeze), in ``job_dispatch``.

Failure
=======

``job_tready`` comes from a flop. Before this change it stayed 1 in the cycle after a transfer, and a second slot
took the descriptor of that cycle. That descriptor waited for the running job to end and for the result output to
have room, and for all that time it held its level's parameters (``capture_lock``). A parameter write to that level
was then held (``aw_held`` in ``axil_regs``), and since AXI4-Lite writes complete in order, every later write waited
behind it: the soft reset, the seed command, SEED and the other levels. With ``res_tready`` low the wait did not end.

Change
======

One descriptor register replaces the two slots, and the flop of ``job_tready`` also takes the transfer of its own
cycle, so ``job_tready`` is 0 in the cycle after each transfer. ``job_tready`` is 1 only when, in the cycle before,
the sequence was idle with no descriptor, no job and room in the result output, so a taken descriptor is checked in
the next cycle and its copy starts at once. Writes to its level are held for the copy alone (about 20 cycles). The
ordering rule stays: a write whose handshake is at or before the take edge applies to that job.

Test
====

``test=held_write`` in the cluster testbench, with expected records from ``tests/cases/make_cases.py``:

1. Levels 1 and 2 written, seeded. With ``res_tready`` low, job 0 (level 1, 32 paths, 4 fine steps) is sent with
   job 1 (level 2) right behind it, ``job_tvalid`` held at 1. Once job 0's record is offered, a write to level 2
   word 0 and then a CTRL write with the soft reset must both be taken within 100 cycles, and STATUS must then
   read no seeded flag. Job 1 must not be taken before the next seed command; after it, it runs and its record
   is checked.
2. With the result stream flowing, job 2 (level 1, 2,048 paths) is sent with job 3 (level 2) right behind it; 300
   cycles into job 2 the same two writes must be taken within 100 cycles, job 2 ends without a record, and job 3
   runs after the next seed command.

The unit bench ``tests/unit/top_control_tb.sv`` checks that the second of two back-to-back descriptors is not taken
in the cycle after the first and not before the first job's record has left; before this change it checked that it
was taken. ``python3 -m pytest tests/test_top_units.py``: 4 passed with this change; on the RTL before it, the
control bench fails in Verilator and Icarus with "second beat taken in the cycle after the first" and "second beat
taken before the first job's record".

Runs
====

Sign-off's ``bench`` check, ``signoff run signoff/psc_cluster.toml --only bench`` (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``bench_before``
     - before this change (commit ``06b5275``), with this testbench
     - 13 of 14 items; ``test=held_write`` fails: "parameter write and soft reset with res_tready low not taken
       within 100 cycles", and in the second part "parameter write and soft reset during a long job not taken
       within 100 cycles"
   * - ``bench_held``
     - this change
     - 14 of 14 items, ``bench_fine_steps_per_kcycle`` 2,103 and ``bench_issue_interval`` 3 as before

``signoff run signoff/psc_cluster.toml --only mutants -j 4 --out build/signoff/mutants_held`` on this change: all
93.3% (28 of 30 caught), control 90% (18 of 20 caught), with the same survivors as before it (14, 21, 90 and 107,
``runs/mutants_coverage.rst``).

``signoff run signoff/psc_cluster.toml --only coverage -j 4 --out build/signoff/coverage_held``: lines 99.751%
(1,600 of 1,604), branches 99.711% (689 of 691); the points not covered are in ``job_counters``, as before.

Layout
======

The change touches the top alone, so the tile stayed as signed off (``runs/tile_rebuild.rst``) and the base revision
of ``psc_cluster`` was built again from synthesis with it, on one machine, at 12 threads
(``make cluster-final cluster-fix PSC_CORES=12``): 2 hours 35 minutes to the routed database with no violation. The
clock figures of each step are in ``runs/cluster_clock.rst`` (section Tiles padded against the whole top, and again
after routing, and section Clock trim). The post-route fix's figures below are the steps' own
(``reports/.../6_0_fix.txt``), both corners loaded; their setup includes the ``scan_en`` port's paths, which the flow
times and sign-off's modes hold constant.

.. list-table::
   :header-rows: 1

   * - Step, variant
     - What it did
     - Result
   * - first round, ``fix``
     - 15 tile pads and 4 lifts of the top's tree, slew, setup, hold at FF, recovery, hold again; 1,147 cells
       added, 299 resized; route restarted twice on DRT-1231
     - flow: setup -127.5 ps (968 endpoints), hold at FF +21.7 ps; sign-off ``--only slack,clocks,electrical``
       (run ``preview_fix1``): setup -9.3 ps at SS (5 endpoints), hold -7.1 ps at SS (12), 4 slew pins, clocks pass
   * - second round, ``fix2``
     - 14 tile pads, slew, setup, hold, recovery, hold; 152 added, 60 removed, 23 resized; the session that ran
       it ended during its route, which was started again from its rehold database (kept as ``6_0_kept.odb``,
       ``PSC_FIX_ROUTE_FROM``); one more start on DRT-1231 (5 nets)
     - flow: setup -48.5 ps (61), hold at FF +21.6 ps; sign-off ``--only slack,electrical`` (run
       ``preview_fix2``): slack passes (setup +13.7 ps, hold +9.7 ps), 23 slew pins at SS up to 0.389 ns
   * - closing step, ``fix3``
     - 58 hold buffers stepped down, 2 nets over 300 ps routed again (``u_axil_regs/net10021``,
       ``u_payoff/net21686``); 91 violations after the first pass, 0 after the second
     - sign-off (run ``psc_cluster_1225``): slack passes; electrical fails on 41 pins at SS, up to 0.340 ns, all
       scan enables of level 6's words behind one ``BUFx12f`` (``u_axil_regs/net10021``, 112 loads); own
       clock-tree check: terms up to 106.1 ps at SS and 100.9 ps at FF
   * - slew round, ``fix4``
     - slew, load and setup alone (``make cluster-fix-slew``): 3 cells added (among them a buffer that splits the
       scan-enable net), 7 resized, 2 moved; the 20 changed nets routed again, 361, 39, 15 and 0 violations after
       passes 0 to 3
     - flow: 41 pins over its 250 ps slew target before, none after
   * - clock trim, ``trim``
     - 4 pads to RVT, 6 to SLVT (``make cluster-clock-trim``); no placement or route changed
     - own clock-tree check: terms 94.0 to 97.4 ps at SS and 77.4 to 98.9 ps at FF (``runs/cluster_clock.rst``,
       section Clock trim)

The closing step's sign-off (run ``psc_cluster_1225``) ran every check but drc, which was stopped when the slew
round's database replaced it: electrical failed as in the table, and slack, routing, lvs, ir, gatesim, equiv and
mutants passed.

Sign-off of the base revision's final database (``trim``): ``signoff run signoff/psc_cluster.toml -j 4 --record
--out build/signoff/psc_cluster_trim``, 1 hour 50 minutes beside the ECO. Its lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed   (worst slew 0.2487 ns at SS)
   PASS  slack        30 of 30 items passed   (setup +13.7 ps and hold +9.7 ps at SS, hold +13.7 ps at FF)
   PASS  ir           2 of 2 items passed     (1.941% VDD, 2.054% VSS)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   ERROR routing      5 of 6 items passed
         error rules: openroad exited with -15: ... see .../routing/tile17-2.log
   OPEN  rtl          4 of 6 items passed   (276 of 12,269 registers, 87 of 432 tile inputs; tool: row)
   SIGNOFF FAIL psc_cluster (not signed off): 27 passed; failed: routing; open: rtl

The routing check's session for one window was ended by hand (SIGTERM) when the machine's free memory had fallen
to about 0.6 GB, with the ECO's router beside it. ``signoff run signoff/psc_cluster.toml --only routing -j 3 --out
build/signoff/routing_trim`` on the same database then passed (6 of 6 items, 12 minutes). So every check of the
base revision passes but rtl, whose row in ``signoff/pending`` is a ``tool:`` row. A whole run on the same database
followed in a later session (``signoff run signoff/psc_cluster.toml -j 6 --record --out
build/signoff/psc_cluster_trim2``, 83 minutes, most of it drc, with the ECO's last route beside the drc alone):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 216 s
   OPEN  rtl          4 of 6 items passed, 1245 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 4938 s
   SIGNOFF OPEN psc_cluster (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

with the same setup, hold, slew, drop and cell figures as run ``psc_cluster_trim``.

The late change was then run again as an ECO on that base (``make cluster-eco PSC_CORES=8``, variant ``eco``, 72
minutes; an earlier start on the closing step's database, before the slew round and the trim, was killed for
memory beside a sign-off run and a clock check): 177 cells added, 507 removed, 47 moved, 731 of 63,296 top cells
(1.15%, the stage's own count); the 429 touched nets routed among the base's wires, 13,677, 771 and 55 violations after passes 0 to 2, then the 26 nets with
violations routed again on their own guides, 803, 70 and 60 violations, every pin reached.

Its timing round (``make cluster-eco-fix PSC_CORES=8``, variant ``eco_fix``, 40 minutes, with the supply layers of
the blocks cut out of the box guides, ``PSC_FIX_SUPPLY_KEEPOUTS`` = 1): setup at SS from -190.0 ps (580 endpoints)
to -54.8 ps (5) and slew from 21 pins over to none, by the step's own count; 88 cells added, 63 resized, 18 moved;
the 243 changed nets routed again (20 with box guides), 9,006, 235 and 226 violations after passes 0 to 2. 218 of
the 226 lay at x = 240 to 280 um, y = 300 to 320 um, at ``u_tile2``'s south-east corner beside the spine, on the
round's new nets (``net22982`` to ``net23031``). Most were shorts between those nets at x = 262.2 um, y = 308.4 um,
inside the 0.96 um strip along the tile's east edge that its abstract leaves free on M3 to M5 for its pins, where
FastRoute's guides had taken them, and with the tile's M6. Its sign-off follows.

Sign-off of the timing round's database as its route left it (``signoff run signoff/psc_cluster_eco.toml -j 8
--record --out build/signoff/psc_cluster_eco_1225``), lines of the checks that did not pass:

.. code-block:: text

   OPEN  slack        29 of 30 items passed
         fail output_setup/func/SS: -0.034441 ns (at least 0), u_res_out.res_tdata[4]$_DFF_P_/QN to res_tdata[4];
              9 of 206 endpoints miss
   OPEN  routing      4 of 6 items passed
         error rules: openroad exited with -9 ... (the window's session was killed for memory)
         fail shorts: 63 shorts: net23012 to net23031 on M3 at 262.161 308.244 um, net22982 to net22990 on M3 at
              262.197 308.364 um, ...
   OPEN  lvs          6 of 7 items passed
         fail shorts: 2 shorts: VDD to VSS to net22982 to net22990, psc_lane_result_42_0_logic to
              u_payoff/u_sums/_05900_
   OPEN  rtl          4 of 6 items passed   (as on the base; tool: row)
   OPEN  drc          3 of 8 items passed
         fail rule/M5.S.2: 2 ... at (262.28, 308.39); rule/M6.AUX.3: 8 ... at (259.88, 309.25) and 7 more;
              rule/V4.S.1-2-3: 2; rule/V5.S.1-2-3: 1 at (236.60, 306.22); rule/V6.S.1-2-3: 2 at (254.32, 309.52)
   SIGNOFF OPEN psc_cluster_eco (not signed off): 25 passed; open: rtl, routing, drc, lvs, slack

The 15 drc markers lie within 30 um of the same corner but one (V4 at 273.40, 320.36, in the spine). Setup inside the block now
passes (the earlier revision missed it by 25.7 ps); hold is +9.9 ps at SS and +12.4 ps at FF; electrical, frozen
(no change to ports, clock tree, logic, outline, pins or pin order but the result pins that the configuration
excepts), ir, equiv, gatesim, bench and mutants pass; the result outputs miss their 0.55 ns budget by up to 34.4 ps
on 9 of 206. The routing check's rules item, which did not end in the whole run, was run on its own (``signoff
run signoff/psc_cluster_eco.toml --only routing -j 3 --out build/signoff/routing_eco``, 18 minutes): 242
violations, 238 of them within x = 230 to 280 um, y = 295 to 325 um, among them 85 M6 shorts and M3 shorts of
``net22998`` to ``VDD``. Every failure lay on a row of ``signoff/pending``, so the run ended OPEN.

Own checks on the same database (``make checks-eco PSC_CORES=3``, beside its sign-off, variant ``eco_fix``): port
budgets, floorplan and pin sides, SLVT share, flat timing (``func`` setup +57 ps and hold +9 ps at SS, setup +358
ps and hold +16 ps at FF; ``shift`` hold +51 ps at SS and +16 ps at FF) and static drop (2.213% and 2.359% in
total) pass. The clock-tree check fails at FF: ``u_tile4`` at 100.2 ps and ``u_tile7`` at 100.0 ps (printed to one
decimal, over the limit), since the top's registers come at 378.8 ps instead of 379.8 ps with the clock tree
unchanged (636.8 against 637.9 ps at SS); the base leaves those two tiles 1.1 and 1.3 ps. What moved the top's
registers by 1.0 ps was not looked into; the clock cells and nets are the base's (sign-off's frozen check). ``make tile-xor`` on the final GDS (run by itself, 3 minutes): every
one of the eight tiles equal on all 45 layers to the tile's GDS. Its scan shift simulation passes: 36 chains of
1,823 to 2,958 flops, 3,214 shifts, 45,551 output bits compared.

Second routes. The nets that a route's report names now lose their wires and are routed again, in rounds, on box
guides that keep 0.3 um off every block and off the notch (``PSC_FIX_MARKED_ROUTE``, in
``flow/psc_cluster/post_route_fix.tcl``), as the ECO stage's own second route does. They were run on the timing
round's routed database with ``make cluster-fix-finish PSC_CLUSTER_FIX_VARIANT=eco_fix ... PSC_CORES=8``, about 25
minutes a round, most of it in the router's pass 0 over the whole die:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets
     - Violations after passes 0, 1, 2
     - Left
   * - 1, box guides, notch cut out at its edge
     - 24, every net of the report
     - 607, 11, 10
     - 3 shorts of ``path_x_fine[87]`` with ``u_tile2`` at its M4 pin (x = 261.9 um, y = 382.0 um), 5 spacings of
       ``res_tdata[78]``, ``[102]`` and ``[108]`` to the notch's obstructions at its edge, a V5 spacing of
       ``net8112`` and a V4 spacing of ``net23026``
   * - 2 and 3 (trial), notch widened by 0.3 um, guides across the band at the result pins
     - 6, then 4
     - 292, 11, 9; then 250, 24, 20
     - ``res_tdata[108]`` cleared, the others moved onto ``res_tdata[121]`` and ``[84]``; database of round 1 taken
       back
   * - 2, result nets kept as they are (``PSC_FIX_MARKED_KEEP`` = ``res_*``), a net with a block pin on FastRoute's
       guides
     - 3
     - 251, 14, 8
     - ``net8112`` and ``net23026`` clean; ``path_x_fine[87]``'s 3 shorts and the 5 spacings to the notch
   * - 3 (trial), top-level obstructions over the part of ``path_x_fine[87]``'s pin under the tile's M5 and M6
       obstructions
     - 1
     - 188, 12, 12
     - the net came down through the tile just west of them; database of round 2 kept

On box guides and on FastRoute's alike, the router reaches ``path_x_fine[87]``'s pin, which runs 0.24 um under the
tile's own M4 to M6 obstructions, by a stack of vias at its west end, inside the tile. Its route from the ECO stage,
before the round's nets crowded the corner, had reached it from beside the tile (one V3 spacing with ``net23029``
then). The 5 spacings to the notch were left by the ECO stage and stay as it left them. The fill and the final
report followed from round 2's database (``PSC_FIX_MARKED_FIRST`` = 4, no further round).

Result outputs. On the timing round's routed extraction the result outputs still missed their 0.55 ns budget, since
the round had repaired them on placement estimates of its new nets: the routes through the spine and the channel
north of ``u_tile5`` came out longer. ``make cluster-eco-swap PSC_CORES=8`` (variant ``eco_swap``, the ECO
revision's final database, ``flow/psc_cluster/output_swap.tcl``, about 20 minutes with its extraction and GDS)
swaps each combinational cell on a missing path to its SLVT twin, which has the same outline, pins and wires, worst
endpoint first, until each result output has 10 ps of slack at SS. It swapped 17 cells (the channel buffers and
repeaters of 13 result ports), and the worst result output went from -34.2 ps (8 missing) to +10.9 ps by its own
timing; no placement or route changed. On the database before the second routes the same step swapped 21 cells
and sign-off's timing read +10.4 ps setup and +9.9 ps hold (``signoff run signoff/psc_cluster_eco.toml --only
timing --out build/signoff/timing_swap_test``).

Sign-off of the ECO revision's final database (``eco_swap``): ``signoff run signoff/psc_cluster_eco.toml -j 8
--record --out build/signoff/psc_cluster_eco_1226``, with ``make checks-eco`` and the scan shift beside it. Its
lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed   (setup +10.5 ps, hold +9.9 ps)
   PASS  frozen       7 of 7 items passed
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row psc_cluster_eco:lvs: remove the row
   PASS  ir           2 of 2 items passed
   OPEN  rtl          4 of 6 items passed   (276 of 12,269 registers, 87 of 432 tile inputs; tool: row)
   OPEN  routing      5 of 10 items passed
         fail rules/Metal_Spacing/M2: 1 (res_tdata[108] at 277.230 300.699 um, to the notch's obstructions)
         fail rules/Metal_Spacing/M5: 4 (res_tdata[102] and res_tdata[78] at y 304.595 um)
         fail rules/Short/M4, M5, M6: 1 each (u_tile2 and path_x_fine[87] at 261.88 to 261.91, 381.97 to 382.00 um)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row psc_cluster_eco:drc: remove the row
   SIGNOFF FAIL psc_cluster_eco (not signed off): 26 passed; failed: drc, lvs; open: rtl, routing

Electrical, equiv, gatesim, bench, coverage, mutants, grid, placement, power and the port budgets passed too. The drc
and lvs checks passed all their items (drc on 659 of the die's 3,294 windows, as the command draws them); the run
failed because the pending list still held a row for each, and both rows were then removed. ``signoff run
signoff/psc_cluster_eco.toml --only lvs -j 4 --out build/signoff/lvs_eco_1226`` then passed (7 of 7 items, 9
minutes); drc was not run again, for lack of time (72 minutes at ``-j 8``). The routing check's 8 violations are
those that the second routes left.

Own checks on it (``make checks-eco PSC_CORES=3`` with the scan shift run by itself, ``make scan-shift`` with the
same variables): port budgets, floorplan and pin sides, SLVT share (0.09% of the top's cells), flat timing (``func``
setup +58 ps and hold +2 ps at SS, the hold from ``u_tile2``'s ``path_x_coarse[15]`` into a payoff FIFO register,
setup +357 ps and hold +16 ps at FF; ``shift`` hold +51 ps at SS and +16 ps at FF) and static drop (2.213% and 2.359%
in total) pass. ``make tile-xor`` on its final GDS: every one of the eight tiles equal on all 45 layers to the tile's
GDS. Its scan shift simulation passes: 36 chains of 1,823 to 2,958 flops, 3,214 shifts, 45,551 output bits compared
(run by itself, about 70 minutes). The clock-tree check fails at FF on ``u_tile4`` at 100.1 ps (``u_tile7`` 99.9 ps),
with the top's registers at 378.7 ps against the base's 379.8 ps and the tiles' pins 0.3 ps later; at SS every term
is 94.4 to 96.5 ps. The clock cells and wires are the base's but one net that the ECO routed again
(``clknet_4_4_0_u_res_out.data_clk``), and the extraction gives the payoff unit's 698 clock nets 12.6 fF less in all
than the base's: their neighbours changed, since the ECO took the result chains' cells and wires away from around
them (not traced net by net). The base leaves ``u_tile4`` 1.1 ps at FF, and the clock tree is frozen in the ECO. More
margin would have to come from the base: a pad of ``u_tile4``'s chain swapped to SLVT takes 0.9 ps off at FF but 3.0
ps at SS (``runs/cluster_clock.rst``, section Clock trim), where the tile's term, 97.0 ps on the base, would then
pass 100 ps, so the threshold-voltage trim alone cannot give both corners room.

Last route. The 8 violations were cleared by a last stage on that database (``make cluster-eco-clear``, variant
``eco_clear``, the ECO revision's final database, ``flow/psc_cluster/clear_route.tcl``), which takes the nets of the
timing round's newest route report. What each net showed:

- ``res_tdata[102]`` and ``[78]`` ran on the first M6 track above the notch (y = 304.656 um) and dropped to M5 there.
  A VIA56 on that track ends its M5 0.069 um from the notch's obstructions, which the router's rules flag, while no
  M6 wire alone on that track was flagged. Their box guides held them to one gcell (0.57 um) along the notch's
  edge, for 17 um, where that track was the only free one.
- ``res_tdata[108]`` climbed on the last M3 track before the notch's west edge (x = 277.209 um) and was joined to it
  by an M2 stub that ended 0.018 um from the edge.
- ``path_x_fine[87]``: the router takes ``u_tile2``'s pin at its covered end (x = 261.9 um), under the tile's M4 to M6
  obstructions, and reaches it by a via stack from M7 over the tile.

.. list-table::
   :header-rows: 1

   * - Run
     - What it changed
     - Violations after passes 0, 1, 2
     - Left
   * - 1 (8 threads)
     - the four nets on FastRoute's guides; for the route alone the first M6 track above the notch and a 0.03 um M2
       strip along its west edge blocked, and ``u_tile2``'s obstructions within 0.3 um of the pin copied to the top
     - 264, 15, 9
     - ``res_tdata[102]`` and ``[78]`` clean; ``path_x_fine[87]`` by the same via stack, now through the copies as
       well, so the router's choice of the pin's access point does not heed the top's obstructions;
       ``res_tdata[108]`` joined to the same M3 track by an M4 stub 0.007 um from the edge
   * - 2
     - the M3 strip added
     - stopped in pass 0 for run 3
     -
   * - 3 (8 threads)
     - copies dropped; ``path_x_fine[87]`` drawn instead of routed after the route, on M5 up the strip that the tile's
       abstract leaves free along its east edge onto the pin's open end, as the base's route does
       (``flow/psc_cluster/eco_wires.tcl``)
     - 70, 14, 3
     - the three result nets clean; the check of the drawn wire (the router's check over its box, run after the
       route) named the old wire's three shorts (FLW-1054), although the same check had passed the drawn wire on run
       1's database, so it is taken to have read the router's state from before the drawing (not traced); the stage
       stopped before writing its database
   * - 4 (14 threads), final
     - the wire drawn before the route, so that the route's report covers it; FLW-1054 reads that report
     - 67, 11, 0
     - none; every pin reached

The drawn wire was first tried on run 1's database with the router's check over its box: an M7 descent east of the
tile at x = 263.184 um gave an M6 spacing of 0.069 um to the tile's M6 obstruction and shapes that are not
rectangles, and the wire on M5 at x = 262.812 um gave no violation. Its check fails on a bad input: given run 1's
report, which names ``path_x_fine[87]``, FLW-1054 lists its 6 violations. No cell changed, and the stage changes the
wires of four nets. The final database came from ``make cluster-eco-clear PSC_CORES=14`` (about 25 minutes to the
routed database, 8 more for the report and the GDS); the router repeats exactly only at a fixed thread count, so a
rebuild at another count can route these nets differently.

Sign-off of the ECO revision's final database (``eco_clear``): ``signoff run signoff/psc_cluster_eco.toml -j 8
--record --out build/signoff/psc_cluster_eco_clear``, with the own checks beside it. Its lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 266 s    (setup +10.5 ps, hold +9.9 ps)
   PASS  frozen       7 of 7 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 1127 s
   FAIL  routing      6 of 7 items passed, 1256 s
         fail pending/*: nothing fails under the pending row psc_cluster_eco:routing: remove the row
   OPEN  rtl          4 of 6 items passed, 1382 s   (276 of 12,269 registers, 87 of 432 tile inputs; tool: row)
   PASS  drc          3 of 3 items passed, 4103 s
   SIGNOFF FAIL psc_cluster_eco (not signed off): 28 passed; failed: routing; open: rtl; not applicable: antenna, rebuilt, faults, record

Every item of the routing check passed; the run failed because ``signoff/pending`` still held the row of the 8
routing violations, which was then removed, and ``signoff run signoff/psc_cluster_eco.toml --only routing -j 3 --out
build/signoff/routing_eco_clear`` passed (6 of 6 items, 14 minutes). A whole run followed (``--out
build/signoff/psc_cluster_eco_final``, 76 minutes at ``-j 8``): ``SIGNOFF OPEN psc_cluster_eco (not signed off): 29
passed; open: rtl``, with the same setup and hold. The own checks (``make checks-eco PSC_CORES=3``
without the scan shift, which ran by itself with the same variables) on it: port budgets, floorplan and pin sides,
SLVT share (0.09% of the top's cells), flat timing (``func`` setup +58 ps and hold +9 ps at SS, setup +357 ps and
hold +16 ps at FF; ``shift`` hold +51 ps at SS and +16 ps at FF), static drop (2.213% and 2.359% in total), the tile
XOR (all eight tiles equal on 45 layers) and the scan shift (36 chains, 3,214 shifts, 45,551 output bits compared)
pass. The clock-tree check gives the same terms as on ``eco_swap``, 94.4 to 96.5 ps at SS and 79.4 to 100.1 ps at FF,
and fails on ``u_tile4``.

Own checks on the base revision's final database (``make checks PSC_CORES=3``, 88 minutes beside the ECO's runs):
all pass. SLVT share 0.01% of the top's cells (the trim's six pads) and 26.76% of the tile's; floorplan and pin
sides; static drop 1.762% and 1.873% at the top, 2.213% and 2.359% in total; flat timing (``func`` setup +56 ps and
hold +9 ps at SS, setup +360 ps and hold +9 ps at FF; ``shift`` hold +42 ps at SS and +9 ps at FF); the clock tree
as in ``runs/cluster_clock.rst``, section Clock trim; the scan shift through all 36 chains (3,214 shifts, 45,551
output bits compared); and the four-state run (``test=registers``, ``resets`` and ``held_write``).
