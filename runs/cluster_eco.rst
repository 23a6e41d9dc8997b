=====================================
Late change as an ECO on the cluster
=====================================

The late change moves the 131 result pins (``res_*``) from the north edge to the notch's south-facing edge and
tightens the job stream's input budget to 0.50 ns and the result stream's output budget to 0.55 ns, with the clock
tree and the tiles frozen and at most 5% of the top's cells added or moved (Hyssop-PSC specification, section The
late change). ``make cluster-eco`` (``flow/eco.tcl``) makes it on the routed base and writes the variant ``eco``.
The flow's README describes the stage and its settings.

The routed base did not exist while the stage was written. The stage was therefore tried first on unrouted copies of
the rebuilt cluster with ``make cluster-eco-trial``, which makes the same edits, runs the same global route, and then
detail-routes the touched nets alone, with every other net unrouted and left out. ``make cluster-eco`` then ran on
the routed base's databases (sections Routed base to ECO to GDS); the first run to reach the GDS is
``cluster_eco_21``.

Every run in this record is on a base built before ``job_dispatch`` took one descriptor at a time. The ECO revision
on the present base, with the same stage and timing round, is recorded in ``runs/held_write.rst``, section Layout.

Trials
======

All trials ran on 4 threads. The first two and the FastRoute run without congestion were made with earlier versions
of the stage, whose global route was FastRoute's incremental mode with congestion allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Nets through the gap
     - Global route
     - Overflow
     - Violations after passes 1, 2, 3, 4, last
   * - ``cluster_eco_trial_1``
     - ``3_place``
     - 131
     - FastRoute, incremental
     - 897
     - 2,290, 815, 622, 385, 331 (8)
   * - ``cluster_eco_trial_2``
     - ``3_place``
     - 69
     - FastRoute, incremental
     - 790
     - 3,866, ..., 319 (8)
   * - ``cluster_eco_trial_strict``
     - ``3_place``
     - 69
     - FastRoute, incremental, no congestion allowed
     - stopped after 15 minutes
     -
   * - ``cluster_eco_trial_3``
     - ``3_place``
     - 69
     - CUGR, whole design
     - 1,440 (every net)
     - 552, 52, 35, 2, 2 (6)
   * - ``cluster_eco_trial_cts``
     - ``4_cts``
     - 69
     - CUGR, whole design
     - 1,906 (every net)
     - 1,143, 180, 138, 117, 103 (9)
   * - ``cluster_eco_trial_cts_gap``
     - ``4_cts``
     - 131
     - CUGR, whole design
     - 1,517 (every net)
     - 2,952, 206, 56, stopped in pass 4 at 10.7 GB

The overflow of the CUGR runs is that of the whole design, which is unrouted in the trials; it says nothing about
the result nets alone.

Cause and fix
=============

The tile above the south-facing edge (``u_tile5``) blocks M1 to M6 over its whole outline, and the notch is blocked
on every layer. The only way to the new pins is the gap between the die edge and the tile, 2.16 um high, and M7 over
the tile::

   [INFO FLW-0961] notch south-facing edge at y 304.56 um, inner corner at x 277.236 um
   [INFO FLW-0965] 131 pins of ^res_ on M5 from x 278.268 to 284.508 um
   [INFO FLW-0975] u_tile5 leaves a gap of 2.16 um with 138 horizontal tracks; 69 result nets use it, 62 come down from y 397.44 um

The gap holds 138 horizontal tracks on M2, M4 and M6 for 131 nets. FastRoute's incremental mode led every net
through it, overflowed into the tile and the notch, and the detailed router, which stays within the guides, left
331 violations after 8 passes, 112 of them in the notch against its obstruction and 180 over ``u_tile5`` or at its
west edge (``Short net:res_tdata[75] inst:u_tile5``). Half of the gap's tracks were then given to the 69 nets nearest
the corner, and each of the other 62 got a new buffer in the channel north of the tile, above its pin. FastRoute
still overflowed (319 violations): it routed the channel nets back down the spine and through the gap, because in
its view every way to the pins was over capacity. Without congestion allowed, its rip-up rounds had not ended after
15 minutes and were stopped.

CUGR, which the flow uses for the cluster's global route, routes the whole design in 15 s and led the channel nets
down over the tile on M7. The stage therefore routes globally with the flow's own settings. Only the touched nets
lose their wires, so only they are detail-routed. On the placed database the detailed route of the touched nets then
ended with 2 violations, both on one spot at a pin of ``u_tile2`` on M4 (``net313``, a spacing and an end-of-line
rule), the kind of marker that the base's route left beside the tiles' pins (``runs/cluster_route.rst``).

On the tree database the same stage left 103 violations after 9 passes. Only 2 lie in the gap. The others lie where
the channel nets climb the spine: 75 at ``u_tile5``'s west edge (x 275 to 277 um, y 321 to 397 um) and 26 at
``u_tile2``'s east edge, shorts and spacing against the tiles' pins and obstructions, for example
``Short inst:u_tile5 net:eco_net_res_tdata_47__5`` on M5 at (276.3, 369.7). With every result net through the gap
(``PSC_ECO_GAP_SHARE=1.0``) the tree database fell faster, to 56 violations after 3 passes with 14 cells removed and
none added, but the router's fourth pass (its first with widened guides) rose from 7.3 to 10.7 GB on 4 threads and
again on 3, and was stopped both times at the 10 GB this work was allowed. Which share routes clean among the base's
wires is therefore open. The default stays at 0.5, which peaked at 8.5 GB.

Changed cells
=============

The stage counts the changes against the cells of the source database other than fill, taps and decaps
(``reports/.../6_0_eco_changes.txt``)::

   [INFO FLW-0970] added 124, removed 16, resized 0, moved 0: 140 of 50297 top cells (0.28%)    (3_place)
   [INFO FLW-0970] added 123, removed 14, resized 0, moved 0: 137 of 62836 top cells (0.22%)    (4_cts)

On ``4_cts`` the 123 new cells are the 62 channel buffers and 61 repeaters between the result registers and the
channel buffers, where that stretch is longer than the 100 um wire limit. Three spare inverters served, each in a
chain whose removed cells held an odd number of inverters. Nothing was resized or moved. The 5% limit allows about
3,100 changes on ``4_cts``.

Sign-off's frozen check agrees with the count. It ran on the routed trial of ``4_cts`` against its source::

   signoff run signoff/psc_cluster_eco.toml --only frozen -D variant=eco_frozen -D stage=6_0_detailed_route \
       -D start=.../eco_frozen/start.odb -j 4 --out build/signoff/eco_trial_frozen
   PASS  frozen       7 of 7 items passed, 37 s
           note: pins: frozen.except allows 131 changes
           note: pin_order: frozen.except allows 131 changes

Its figures are ``cells_added`` 123, ``cells_removed`` 14, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 259. The first attempt stopped before any comparison, because the netlist written from the
database names a spare's tie cell and its net alike, which Yosys refuses::

   ERROR: Cannot add cell `\spare_tie_BUFx4f_ASAP7_75t_R' because a signal with the same name was already created

The placement hook now names the tie nets ``spare_tie_<master>_net``. The passing run above used copies of both
databases with the four tie nets renamed that way, since the tree database had been built before the fix. The base
being built now still has the old names, so its sign-off and the frozen check against it will stop the same way
until the cluster is placed again.

Tile XOR
========

The tile's GDS of its post-route fix (``build/psc_tile/results/asap7/psc_tile/fix/6_final.gds``) was copied into the
build. Since the ECO's GDS does not exist yet, a stand-in cluster was written with KLayout: the tile's own layout,
placed eight times as the base floorplan places the tiles (five upright, three mirrored). A copy of the tile GDS had
the first M2 shape of its top cell moved by one track (0.036 um)::

   make tile-xor PSC_CORES=4 PSC_ECO_GDS=build/eco/xor_demo/cluster_identical.gds
   tile_xor: PASS build/eco/xor_demo/cluster_identical.gds against .../fix/6_final.gds, 0 differences or missing items

   make tile-xor PSC_CORES=4 PSC_ECO_GDS=build/eco/xor_demo/cluster_identical.gds \
       PSC_TILE_GDS_BASE=build/eco/xor_demo/tile_altered.gds
   FAIL psc_cluster/psc_tile at (2.160, 2.160) 0 deg: layer 20/0 differs in 3 polygons, within (107.136, 46.701) - (260.928, 46.755)
   FAIL psc_cluster/psc_tile at (536.004, 306.720) 180 deg mirrored: layer 20/0 differs in 3 polygons, within (277.236, 351.261) - (431.028, 351.315)
   tile_xor: FAIL build/eco/xor_demo/cluster_identical.gds against build/eco/xor_demo/tile_altered.gds, 8 differences or missing items

Each run took about 2 minutes and compared 35 layers. ``tests/test_tile_xor.py`` holds the check to small layouts:
it passes on identical ones and fails on a moved shape, a missing instance, a missing cell and a missing file.

Sign-off configuration
======================

``signoff/psc_cluster_eco.toml`` passes ``signoff validate``. Its budgets were to be shown failing on the base's
constraints with a run of the ``sdc`` check alone. That run needs a routed database, and the only databases were
unrouted::

   signoff run signoff/psc_cluster_eco.toml --only sdc -D constraints=constraints -D variant=eco_trial \
       -D stage=6_0_global_route -j 4 --out build/signoff/eco_sdc_base
   ERROR sdc          0 of 1 items passed, 4 s
           error run: extraction found no routed net

Routed base
===========

The stage ran on copies of the first post-route fix's final database (``cluster_fix_3``), at 3 to 6 threads. No
run reached the end of its detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Stop
   * - ``cluster_eco_1``
     - CUGR, whole design
     - GRT-0076: ``Net eco_net_res_tdata_120__0 does not have route guides`` (two adjacent spares)
   * - ``cluster_eco_3`` to ``_6``
     - CUGR; the GRT-0076 stop taken, short touched nets given box guides
     - DRT-0222: ``Pin spare_tie_INVx2_ASAP7_75t_R/L is not visited by any guide``; the change takes all eight spare
       inverters, which leaves their tie net with the tie cell alone
   * - ``cluster_eco_7``
     - as above; the tie net left with its driver alone is taken off it
     - stopped: 37,009 violations a fifth of the way through the first pass, 20 GB on 6 threads
   * - ``cluster_eco_9``
     - FastRoute's incremental mode, as in the post-route fix
     - stopped: 82,222 violations halfway through the first pass
   * - ``cluster_eco_10``
     - as ``_9``, with the guides of every untouched net cleared, so that the router takes the touched nets alone
     - stopped: 82,328 violations halfway through the first pass
   * - ``cluster_eco_11``
     - as ``_10``, stopped after the global route to read the guides
     - 398 of the 400 touched nets given box guides

The guides were the cause. Neither global route leaves the touched nets with fresh guides on the routed base (CUGR
stops on GRT-0076 before it writes any, and the incremental FastRoute keeps each net's old ones), so 398 of the
400 touched nets failed the stage's pin check and got a box over their pins on M1 to M5. For the 62 result nets that
come down from the channel north of ``u_tile5`` to the notch, that box lies over the tile, which blocks M1 to M6, and
the router drew them through it. The same check, with the same boxes, cost the post-route fix its second start
(``runs/cluster_fix.rst``, section Route of the changed nets).

The guide helper (``flow/psc_cluster/short_guides.tcl``) now keeps a net's own guides and patches each pin or port
that they miss to the nearest guide, and a box for a net without any guides reaches M7 when the net is longer than
20 um. The post-route fix's third start routed clean with it. The stage has not run on a routed base since, so
whether the 62 channel nets now take M7 over the tile is not known. The stage's own count on ``cluster_fix_3``'s
database, before the route (``FLW-0970``): 124 added, 451 removed, 0 resized, 57 moved, 632 of 63,187 top cells
(1.00%).

Guides of the moved result nets
-------------------------------

The stage ran again up to its global route on the first round's database of the second post-route fix
(``cluster_eco_gr16``, ``PSC_ECO_STOP=global_route``, 3 threads), and the guides of its 400 touched nets were read
from the database. The incremental FastRoute had kept the base's guides of the moved ports: ``res_tdata[66]`` still
ran to its old pin at the die's north edge (y 602.6 um), and the patch from its new pin on the notch edge to the
nearest old guide was a box from x 146.5 to 282.2 um and y 303.8 to 505.0 um on M1 to M7, across ``u_tile2`` and
``u_tile3``. Every touched net now gets box guides in place of the global route's, with each block cut out of them
on the layers that it blocks (``psc_block_keepouts`` in ``flow/psc_cluster/short_guides.tcl``; the block's outline
less 1 um). In the second trial, ``res_tdata[66]`` has one box of 20 x 36 um beside the notch, and ``res_tdata[10]``,
which comes down from the channel north of ``u_tile5``, has M7 over the tile and M1 to M6 only in the 3.7 um strips
at both ends.

Detailed route of the touched nets on the second round's database
------------------------------------------------------------------

``make cluster-eco PSC_CORES=4`` on the second round's final database (``fix2``), with those guides
(``cluster_eco_16``): 124 added, 451 removed, 0 resized, 57 moved, 632 of 63,746 top cells (0.99%, ``FLW-0970``).
The detailed router's first pass, with only the touched nets routed among the base's wires and every other net's
guides cleared, ended at 129,090 violations, and the second stood at 104,596 at 80% after 20 minutes (19 GB). The
run was stopped. The violations came in jumps at 20%, 50%, 70% and 100% of the pass, in a few worker regions; no
report of them was written before the stop, so their kind was not read.

The stage now keeps every net's guides and takes every wire off (``PSC_ECO_FULL_ROUTE`` = 1, the default), so that
the detailed router routes the whole design again, as the base's route did (1 h 40 min at 12 threads).

Whole-design route on the closing step's database
-------------------------------------------------

``make cluster-eco PSC_CORES=12`` on the base's final database (``fix3``, ``runs/cluster_fix.rst``), in that mode
(``cluster_eco_17``; 62,787 nets lost their wires, ``FLW-1017``). Violations after each pass of the detailed
router: 119,759, 7,831, 8,040, 3,393, 2,525, 2,032, 1,834, 1,705, 1,347 and 1,130 after the tenth (the base's own
route: 14,269 after the first, 0 after the seventh). The report of the tenth pass (``6_0_eco_drc.rpt-9.rpt``) holds
694 shorts, 214 end-of-line keep-outs, 101 cut spacings and 70 metal spacings, in two places:

- on M6 at x 250 to 260 um, y 300 to 310 um, beside the notch's inner corner, where the 131 new result pins stand on
  M5 within 6.2 um (x 278.268 to 284.508 um);
- on M4, M6 and M7 at x 270 to 280 um, y 370 to 400 um, in the spine beside ``u_tile5``, where the 62 result nets
  from the channel north of the tile come down. 330 of the markers are shorts with a tile, such as
  ``eco_net_res_tdata_56__1`` with ``u_tile5`` on M4 at x 276.036 um. The box guides' cut leaves the block's outer
  1 um inside the guides on M1 to M6, so that a net can reach the block's edge pins, and nets that have no pin on the
  block are routed into it there.

The passes after the tenth gave 770, 718 and 621 violations. The run died with the session in its fourteenth pass
(621 at 20%), so its end is not known. Two changes follow from the report: no margin on a block that the net has no
pin on, and the new pins spread over more of the 100 um that the specification allows beside the inner corner.

Pins spread, margins for own blocks only
----------------------------------------

Both changes were made (``PSC_ECO_PIN_PITCH_TRACKS`` = 10: one pin every ten M5 tracks, 0.48 um apart; and
``psc_block_keepouts`` with ``per_net`` set, which leaves a block's 1 um margin in the guides only of nets with a pin
on that block). ``make cluster-eco PSC_CORES=13`` on ``fix3`` (``cluster_eco_18``): the 131 pins stand from x =
278.268 to 340.668 um (``FLW-0965``); 147 added, 451 removed, 0 resized, 57 moved, 655 of 63,746 top cells (1.03%;
23 more repeaters than before, for the longer runs to the pins further out). Violations after each pass: 45,947,
4,481, 2,661, 1,682, 1,586, 1,524, 1,483, 1,448, 1,318 and 1,269 after the tenth. The first pass ended at less than
half the earlier figure, and the markers beside ``u_tile5`` and at the inner corner were gone. The tenth pass's
report held 1,146 shorts on M2, V2 and M3 with obstructions at x 270 to 310 um, y 270 to 304 um, inside the notch:
result nets such as ``res_tdata[100]`` ran through it at (286.38, 295.56) um. The box from a result register
(about x 250 um, y 288 um) to a pin further along the edge covers a corner of the notch, where the database holds
obstructions on every layer, and nothing cut the notch out of the boxes. The run was stopped in its eleventh pass,
since the count had fallen by 4% a pass over the last five and these shorts sat in the guides themselves.

The notch is now cut out of every touched net's box guides on every layer up to the top routing layer
(``flow/eco.tcl``).

Notch cut out of the guides
---------------------------

``make cluster-eco PSC_CORES=13`` on ``fix3`` with that cut (``cluster_eco_19``; the same 655 changed cells).
Violations after each pass: 41,226, 2,993, 1,021, 160, 147, 143, 136, 132, 123, 123, 116, 103, 102 and 90 after
the fourteenth, 50 minutes in. In the fifteenth pass, the router's first guides-tiles pass (iteration 14), at
30.6 GB, the detailed router stopped with ``vector<bool>::_M_fill_insert`` (a length error inside the router), and
the stage failed. A sign-off run of the
base (``-j 2``) ran beside it and ended without a verdict about ten minutes before, during its drc check, with
6 GB of the machine's 47 GB free at the last reading; what ended it was not found, and it is not counted. The next start (``cluster_eco_20``, 14 threads, nothing beside it) gave the same
figure after every pass and stopped with the same error at the same point of the fifteenth.

The fourteenth pass's report (``6_0_eco_drc.rpt-13.rpt``) holds 90 markers: 34 on ``clknet_4_15_0_clk_fix22041``,
a clock net of the post-route fix whose guides from the base run over ``u_tile2`` on M6 (shorts with the tile and
its VSS straps at x 150 to 180 um, y 314 to 391 um), and the rest shorts and spacings on M4 to M7 of single nets
beside ``u_tile2``, ``u_tile4`` and ``u_tile5``. The route now ends after 13 passes (``PSC_ECO_ROUTE_PASSES``, before
the pass that stops), and every signal net that the final report names then loses its wires and gets box guides
with the blocks cut out, for a second route (``flow/eco.tcl``).

ECO to GDS
----------

``make cluster-eco PSC_CORES=14`` on the base's final database (``fix3``), with the route ending after 13 passes and
the reported nets routed again (``cluster_eco_21``, 75 minutes):

- pins: the 131 ``res_*`` pins on M5 from x = 278.268 to 340.668 um, 0.48 um apart, on the notch's south-facing
  edge at y = 304.56 um (``FLW-0965``), in the base's order;
- cells: 147 added, 451 removed, 0 resized, 57 moved, 655 of 63,746 top cells (1.03%, ``FLW-0970``);
- route: the same figure after each of the first 14 passes as ``cluster_eco_20`` (90 after the fourteenth); the 29
  signal nets that the report named were routed again on box guides (``FLW-1019``), and the second route ended at
  144 violations after its fourteenth pass (3,425, 441, 229, then down to 144); the open-pin check found every pin
  reached (``FLW-1011``); fill, final report and GDS followed.

The 144 markers of the second route's report (``6_0_eco_drc_marked.rpt``): 110 shorts, 16 metal spacings, 10 cut
spacings and 8 end-of-line spacings, 81 of them on M6. 34 lie on ``clknet_4_15_0_clk_fix22041``, which runs over
``u_tile2`` on M6 and shorts with the tile's VSS straps there even on box guides. A likely cause, not checked: the
boxes are cut up to the highest layer of the tile's obstructions, and the tile's M6 straps are pins, not
obstructions, so M6 over the tile stays in the guides. The rest sit along the tiles' spine edges (38 with
``u_tile4``, 22 with ``u_tile5``, 12 with ``u_tile3``) and on the result nets ``res_tdata[14]``, ``[16]`` and
``[17]`` beside the inner corner. The picture below shows them as black squares.

.. image:: psc_cluster_eco_route.png

Own checks on this database, run by hand with the variant ``eco`` (``make checks-eco`` runs them on ``eco_fix``,
which was not built):

- floorplan and pin sides against the ECO's record from ``flow/eco_plan.py`` (``tests/check_floorplan.py``): PASS,
  444 ports on their planned edges, the 131 result ports on the south-facing edge within 100 um of the inner corner
  in the base's order, nothing in the notch. The same check fails on the base's final database (``res_tready`` at
  (212.992, 602.448) um, not on that edge).
- flat timing across both levels with the re-plan's constraints (``make flat-timing``, variant ``eco``): ``func``
  setup +41 ps and hold +34 ps at SS, setup +330 ps and hold +20 ps at FF; ``shift`` hold +69 ps at SS and +20 ps
  at FF. The scan shift was still running when this record was written; the static drop was not run.
- tile XOR (``make tile-xor`` on the ECO's GDS): PASS, each of the eight tiles 45 layers equal to the tile's GDS. On
  the base's GDS it passes as well (4 minutes). ``tests/test_tile_xor.py`` shows it failing on an altered copy.

Sign-off of the ECO stage's database
------------------------------------

``signoff run signoff/psc_cluster_eco.toml -j 8 --record -D variant=eco --out build/signoff/psc_cluster_eco21``
(the configuration names the timing round's variant ``eco_fix``, which was not built; ``-D variant=eco`` points it at
the ECO stage's database). The lines of the failed checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst eco_repeater_74/A 0.3636 ns (at most 0.32), _2489_/Y 0.3558 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed
         fail setup/func/SS: -0.060081 ns (at least 0), res_tready to u_res_out.u_data_gate.u_icg/ENA; 16 of 24704 endpoints miss
         fail output_setup/func/SS: -0.10692 ns (at least 0), u_res_out.res_tdata[25]$_SDFF_PN0_/QN to res_tdata[25]; 39 of 206 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail shorts: 2 shorts: res_tdata[37] to res_tdata[38], res_tdata[16] to res_tdata[17]
   FAIL  routing      4 of 17 items passed
         64 violations: shorts of cfg_busy[4] with u_tile4 on M2 to M6 at (261.4, 519.8) um, of res_tdata[16] and
         res_tdata[17] on M7 at (331.2, 355.5) um, spacings of res_tdata[14] to VDD on M7, cut spacings on V6 at the
         result nets near (332, 313) um, spacings of single nets with u_tile2 and u_tile4 at their edges
   FAIL  rtl          4 of 6 items passed   (the same 198 registers and 87 tile inputs as on the base)
   FAIL  drc          3 of 4 items passed
         fail rule/M7.S.1: 4 of 'Min. horizontal spacing between M7 : 32nm' at (331.25, 355.25) in psc_cluster, ... and 1 more
   SIGNOFF FAIL psc_cluster_eco (not signed off): 24 passed; failed: rtl, routing, drc, lvs, slack, electrical; not applicable: antenna, rebuilt, faults, record

``frozen`` passes 7 of 7 items with no change to ports, clock tree, logic, outline, pins or pin order beyond the 131
``res_*`` pins that its ``except`` allows. Its figures: 147 cells added, 452 removed, 0 resized, 57 moved (the
stage's own count gives 451 removed), 30,731 nets routed again; added and moved together are 204 of the base's
63,746 top cells (0.32%), and all changed cells 656 (1.03%). Hold is +4.6 ps at FF. ``equiv``, ``ir``, ``sdc``,
``constrained``, ``clocks``, ``parasitics``, ``corners``, ``gatesim``, ``bench``, ``mutants``, ``levels``, ``goals``
and the other checks pass: 24 in all.

Causes as read from the paths and the route, not yet acted on: the result outputs now run from the registers near
the inner corner either along the gap under ``u_tile5`` (up to 63 um beside the pins) or up the spine, over the
channel north of ``u_tile5`` and down over the tile on M7, and the stage sized no cell for it; ``res_tready`` comes in
at the new edge and reaches the result clock gate's enable. The timing round written for this (``make
cluster-eco-fix``, the post-route fix's closing step) steps hold buffers down and routes slow nets again, but does
not repair setup on the outputs; a setup round of the post-route fix on the ECO's extraction is the next step. The
two shorts and most routing violations are between result nets beside the pins and on the M7 descent over
``u_tile5``, and at the tiles' edges in the spine.

Budgets in the configuration
----------------------------

The configuration should fail on the base's constraints. ``signoff run signoff/psc_cluster_eco.toml --only sdc -j 2
-D variant=eco -D constraints=constraints --out build/signoff/eco_base_constraints`` passed (20 of 20 items): the
base's SDC, with 0.40 ns on the job inputs, met the configuration. The late change's entries stood after the shift
mode's functional entries, and the first entry that matches binds. They now stand ahead of them; the same run with
``--out build/signoff/eco_base_constraints2`` (``-j 4``) fails:

.. code-block:: text

   FAIL  sdc          18 of 20 items passed
         fail input_delay/shift: job_tdata[0], job_tdata[16], job_tdata[17] and 54 more: [0, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
         fail output_delay/shift: res_tdata[0], res_tdata[100], res_tdata[101] and 127 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.55)

In ``func`` it still passes: the locked limits' entries for ``job_*`` and ``res_*`` (0.40 and 0.45 ns, ``modes =
["func"]``) come first in the included file and bind. The configuration therefore holds the SDC to the late change's
budgets in ``shift`` only. In ``func`` the re-plan's SDC (``eco/``) carries 0.50 and 0.55 ns, and sign-off's slack
is timed against what the SDC gives, but a looser SDC would not be caught there. It is not a row of ``signoff/pending``, since nothing fails under it;
the README lists it among the open points.

Job stream at 0.50 ns on the base
=================================

The base revision should already meet the re-plan's 0.50 ns input budget on the job stream. A probe (OpenSTA in
OpenROAD, one corner loaded, the final database of ``cluster_fix_3`` with its SPEF and the re-plan's
``psc_cluster_func.sdc`` from ``make eco-constraints``, read twice so that its port budgets follow the propagated
tree) timed the paths from ``job_tvalid`` and ``job_tdata*``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup from the job inputs
     - Worst hold from the job inputs
   * - SS
     - -150.0 ps at ``u_job_dispatch.slot_data[0][2]/D`` (5 of the worst endpoints under -138 ps)
     - +117.6 ps
   * - FF
     - +183.7 ps
     - +25.7 ps at ``u_job_dispatch.slot_data[0][28]/D``

So the base misses the 0.50 ns budget by 150 ps at SS. Each of these paths runs through two hold buffers
(``HB4xp67``, about 0.11 ns each at SS): one from the tree stage's hold repair, one from the post-route fix's. With
a minimum input delay of 0 ns the fast corner needs them, and its 25.7 ps of hold slack is less than one such
buffer at FF, so taking one out would trade the setup miss for a hold miss. The rest of each path, from the port through
its input buffer and wire to the slot register, takes about 0.31 ns at SS. This was not run on ``cluster_fixc`` or by sign-off.

On the base's later databases, with the same probe and the re-plan's ``psc_cluster_func.sdc``:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup from the job inputs at SS
     - Worst hold from the job inputs at FF
   * - ``fix2`` (second round)
     - -123.1 ps at ``u_job_dispatch.slot_data[1][25]/D``, four ``HB4xp67`` on the path (0.45 ns of its 0.51 ns)
     - +27.4 ps at ``slot_data[0][31]/D``
   * - ``fix3`` (closing step, hold buffers stepped down)
     - -4.7 ps at ``slot_data[0][17]/D``
     - +13.5 ps at ``slot_data[0][3]/D``

The capture registers' clock arrives up to 100 ps after the input budget's reference pin at FF, and 62 ps before it
at SS on the worst path (with OCV), so the job paths need about 100 ps of delay at FF and may take at most about
390 ps at SS. The window is met on the closing step's database to within 4.7 ps at SS.

Route ended before the guides-tiles pass
========================================

On the rebuilt base (``fix3`` of the build from an empty folder, sign-off run ``psc_cluster_1224``) the ECO ran with
the tiles' supply-pin layers kept out of its box guides. ``cluster_eco_22`` (``make cluster-eco PSC_CORES=14``):
the same edits as ``cluster_eco_21`` (147 added, 451 removed, 57 moved, 655 of 63,752 top cells, 1.03%), and the
whole-design route stood at 40,820, 2,614, 908 and 98 violations after passes 0 to 3, against 90 after 14 passes
before. Its fifth pass, the router's first guides-tiles pass, grew from 24 GB to 49 GB and the process was killed
for memory. A probe on the tile's global-route database (``detailed_route -droute_end_iter 1``, 4 threads) ran
passes 0 and 1 and stopped, so the option names the last pass. ``PSC_ECO_ROUTE_PASSES`` is now 3.

``cluster_eco_23`` (``make cluster-eco PSC_CORES=8``, 1 hour 35 minutes): the same edits, the same four passes
(40,820, 2,614, 908, 98), then the 49 nets of the route's report lost their wires and were routed again on box
guides: 3,718, 443, 240 and 213 violations after four passes, every pin reached. So the second route leaves more
than the first, and the ECO stage's database is not clean; sign-off did not run on it.

The ECO's timing round (``make cluster-eco-fix``) stopped in its first step, 72 s in, with EST-0104 (inconsistent
parasitics state) in repair_design: removing the fillers leaves the estimator behind the SPEF, as in the base's
setup step. The step now reads the placement estimate and the SPEF again before its repair, as the setup step does;
that change has not run.

Touched nets routed among the base's wires
==========================================

The specification asks for an incremental route of the touched nets only. The stage now routes them among the
base's wires, with every other net keeping its wires and its guides from the base's global route, as the post-route
fix does (``PSC_ECO_FULL_ROUTE`` = 0, ``PSC_ECO_KEEP_GUIDES`` = 1). The earlier trials of this mode
(``cluster_eco_9``, ``_10``, ``_16``) ran before the notch was cut out of the box guides and before the pins were
spread.

``cluster_eco_24`` (``make cluster-eco PSC_CORES=8`` in this mode, on the rebuilt base; the same 655 changed cells,
1.03%): 31,183, 999 and 67 violations after passes 0 to 2, against 40,820, 2,614 and 908 for the whole-design
route. Pass 3 was the router's first guides-tiles pass, and the process was killed for memory at 49 GB (maximum
resident size 49,001,840 kB). The report after pass 2 held 67 markers:

- shorts and spacings of ``res_tdata[14]``, ``[16]``, ``[17]``, ``[37]`` and ``[38]``, which come down over
  ``u_tile5`` on M7, with each other, with the top's M7 supply straps and, where they drop to M6 at y 309.7 um, with
  the tile and its M6 straps;
- 21 end-of-line and metal spacings of result nets in the spine whose M6 and M4 wires end 25 nm from ``u_tile5``'s
  west edge (x 275.076 um);
- 8 spacings between result wires and the notch's obstructions at the pins, and 7 markers at ``u_tile2``'s east
  edge.

The supply straps were read from the database: the top's M7 straps stand in pairs every 10.5 um over the edge
(VSS from x 278.766 to 279.310 um, VDD from 279.854 to 280.398 um, and so on), down to two M6 straps that run the
die's width inside the 2.16 um gap (VSS from y 304.929 to 305.217 um, VDD from 305.313 to 305.601 um). With one pin
every 0.48 um, some pins stood under an M7 strap: ``res_tdata[14]`` at x 332.496 um lies under the VDD strap from
332.339 to 332.883 um, so its net could not come down on M7 to it.

Changes (``flow/eco.tcl``, ``flow/psc_cluster/short_guides.tcl``, ``flow/eco.mk``):

- a pin slot within 0.3 um of a vertical supply strap on the pin layer up to the top routing layer is skipped
  (``PSC_ECO_PIN_STRAP_CLEARANCE_UM``): 38 slots, and the 131 pins now stand from x 278.268 to 358.908 um, 81.7 um
  from the inner corner (``FLW-0965``). The first version also counted the M9 straps and stopped with ``FLW-0964``
  (a pin 102.3 um from the corner); the straps are now taken up to the top routing layer only;
- a net's box guides keep 0.3 um off each block that it has no pin on (``PSC_ECO_BLOCK_CLEARANCE_UM``);
- the route ends after pass 2 (``PSC_ECO_ROUTE_PASSES``), and the nets that its report names lose their wires and
  are routed again on their own guides (``PSC_ECO_MARKED_GUIDES`` = ``own``); on box guides the second route had
  left 213 violations after 98 (``cluster_eco_23``).

A start with these changes and half of the gap's tracks given to result nets was stopped by hand in its first pass,
to give the gap more of the nets; it is not counted. ``cluster_eco_25`` (``PSC_CORES=12``, ``PSC_ECO_GAP_SHARE`` =
0.7: 96 nets through the gap, 35 from the channel; 124 added, 451 removed, 57 moved, 632 of 63,752 top cells,
0.99%): 18,559, 91 and 91 violations after passes 0 to 2. None was left at the tiles' edges or under the straps;
85 of the 91 lay in the gap within 18 um of the inner corner (x 276.9 to 295.3 um, y 304.4 to 305.6 um), where all
96 nets enter it, 80 of them between result nets and 5 with the notch's obstructions; 4 more were spacings with
the notch's obstructions at the pins and 2 lay west of the corner. The 45 reported nets were routed again, and the second call stood at 7,972
violations after its pass 0; the run was stopped in its pass 1. With the M6 straps and the clearance taken off,
the gap holds about 100 horizontal tracks on M2, M4 and M6, so 96 nets fill it; the share is 0.5 again.

``cluster_eco_26`` (``make cluster-eco PSC_CORES=12`` with the variant named ``eco_inc`` on the command line and the
settings that are now the defaults: gap share 0.5, 69 nets through the gap and 62 from the channel; 171 added, 451
removed, 0 resized, 57 moved, 679 of 63,752 top cells, 1.07%, ``FLW-0970``; 70 minutes): 15,945, 924 and 44
violations after passes 0 to 2, the fewest that any ECO route has left. The 19 nets of its report were routed again
on their own guides: 1,050, 84 and 61 after the second call's three passes, every pin reached (``FLW-1011``). As on
box guides (``cluster_eco_23``: 98, then 213), the second route leaves more than the first. Of the 61 markers of
its report (``6_0_eco_drc_marked.rpt``):

- 34 are metal spacings and end-of-line spacings on M6 between result nets and ``u_tile5``'s west edge: their M6
  wires end at x 275.051 um, 25 nm from the tile's obstruction, outside their guides, which end 0.3 um from it;
  the shapes were not read, but the pattern fits the M6 enclosure of a via from the M7 track nearest the edge;
- 13 lie in the spine west of it (shorts and spacings of result nets with other nets and with the M3 rails' supply
  wires at x 272.5 to 273.7 um), 10 in the gap at the pins (spacings with the notch's obstructions at the edge), and
  4 elsewhere.

This database is the ECO stage's result (the variant ``eco`` in the build folder).

ECO timing round
================

The timing round's steps were run by hand, one session each at 4 threads, on the ECO stage's final database of
``cluster_eco_23`` with its SPEF, as the variant ``eco_fix_t`` (the commands of ``make cluster-eco-fix`` without its
route). Figures are the steps' own (``reports/.../6_0_fix.txt``): both corners loaded for the setup steps, the fast
corner alone for the hold steps.

.. list-table::
   :header-rows: 1

   * - Setup step
     - Setup at SS after it
     - Hold at FF before the hold step
     - Setup at SS after hold and recovery
   * - with buffer removal
     - -102.1 ps (118 endpoints) to -34.5 ps (1)
     - -24.2 ps (19)
     - -109.8 ps (55)
   * - no buffer removal
     - -34.5 ps (1)
     - -10.6 ps (4)
     - -109.8 ps (68)
   * - no buffer removal, hold buffers kept as they are
     - -34.5 ps (12)
     - +10.5 ps (0)
     - -109.8 ps (63)

The first setup step removed 12 buffers (``RSZ-0059``), among them hold buffers of the job stream. The job stream's
window at the re-plan's 0.50 ns is narrow: about 100 ps of delay are needed at FF and at most about 390 ps fit at SS
(section Job stream at 0.50 ns on the base). A probe of the rehold step's database (OpenSTA, both corners, the
source SPEF with placement estimates for the changed nets) put the worst setup at
``u_job_dispatch.slot_data[1][17]/D``, -110.3 ps, with 40 job-stream endpoints under -43 ps: the hold step had put
a hold buffer (about 110 ps at SS) on each. With the hold buffers kept as they are, the setup step left hold at FF
at +10.5 ps with no endpoint missing, but the hold step's 20 ps margin still buffered the job stream. The timing
round is therefore the setup step alone, in its third form, followed by the route of the changed cells' nets
(``PSC_CLUSTER_ECO_FIX_STEPS`` = ``eco_setup``); hold at FF is left to sign-off to confirm. The route ends after
pass 2 (``PSC_ECO_FIX_ROUTE_PASSES``), as the ECO's own route does.

The worst setup endpoints left after the setup step were result outputs that come down from the channel north of
``u_tile5`` (``res_tlast``, and ``res_tdata[0]`` to ``[7]`` in the probe of the setup step's database), and job-stream
endpoints within 4 ps.

ECO revision
============

``make cluster-eco-fix PSC_CORES=12`` on the ECO stage's database of ``cluster_eco_26``. The first start
(``cluster_eco_fix_1``) ran the setup step and then stopped in the route with ORD-0007: the route read the rehold
step's database, which a round of the setup step alone does not write; it now starts from the setup step's
(``PSC_FIX_ROUTE_FROM``). The second (``cluster_eco_fix_2``, 40 minutes):

- setup step: setup at SS from -145.0 ps (120 endpoints) to -54.8 ps (13), slew from 5 pins over to none, by the
  step's own count; 73 cells added, 63 resized, 10 moved (``6_0_fix_changes.txt``);
- route of the 220 changed nets: 5,241, 131 and 88 violations after passes 0 to 2, every pin reached; fill, final
  report and GDS.

``signoff run signoff/psc_cluster_eco.toml -j 11 --record --out build/signoff/psc_cluster_eco_1224`` (59 minutes).
Lines of the checks that did not pass:

.. code-block:: text

   OPEN  slack        28 of 30 items passed
         fail setup/func/SS: -0.025717 ns (at least 0), u_res_out.res_tlast$_SDFFE_PP0P_/QN to u_res_out.u_data_gate.u_icg/ENA; 19 of 24704 endpoints miss
         fail output_setup/func/SS: -0.029144 ns (at least 0), u_res_out.res_tdata[33]$_DFF_P_/QN to res_tdata[33]; 14 of 206 endpoints miss
   OPEN  lvs          6 of 7 items passed
         fail shorts: 4 shorts: VDD to VSS to net23871 to net23872, eco_net_res_tready_1 to u_payoff/_13126_, ...
   OPEN  rtl          4 of 6 items passed   (198 registers and 87 tile inputs, as on the base)
   OPEN  routing      4 of 25 items passed   (90 violations)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row psc_cluster_eco:electrical: remove the row
   OPEN  drc          3 of 5 items passed
         fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (254.13, 309.25) in psc_cluster, ...
         fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (271.52, 400.24) in psc_cluster
   SIGNOFF FAIL psc_cluster_eco (not signed off): 24 passed; failed: electrical; open: rtl, routing, drc, lvs, slack; not applicable: antenna, rebuilt, faults, record

So the slew and load items pass now (the row is removed), and ``frozen``, ``equiv``, ``ir``, ``bench``,
``gatesim``, ``mutants``, ``sdc``, ``clocks``, ``constrained`` and 15 more pass (24 in all). Hold is +7.8 ps at FF
(``runs/signoff.csv``). The frozen check's figures (``--only frozen -v``, run ``eco_frozen_1224``): 244 cells added,
452 removed, 31 resized, 63 moved and 909 nets routed again, so 307 of the base's 63,746 top cells (0.48%) added
or moved. The drc markers lie on the same new nets over ``u_tile2`` (6) and in the spine (1). Against the
ECO stage's database of ``cluster_eco_21`` (run ``psc_cluster_eco21``) the inner setup went from -60.1 to -25.7 ps and
the output setup from -106.9 to -29.1 ps (39 to 14 of 206 endpoints).

Of the 90 routing violations, 74 lie on the timing round's new nets (``net23871`` to ``net23909``) at ``u_tile2``'s
north-east corner (x 250 to 264 um, y 300 to 312 um): M6 shorts with the tile's straps and V3 cut spacings at
x 262.2 um. These nets got box guides, and the fix round cuts only the blocks' obstruction layers out of them, up to
M5 for the tile, whose M6 straps are pins. The round now cuts the supply layers out as well
(``PSC_FIX_SUPPLY_KEEPOUTS`` = 1 for the late change); this has not run. 7 violations lie in the gap at the new
pins, 4 at ``u_tile5``'s west edge and 5 elsewhere. The picture shows them as black squares (``make pictures``).

.. image:: psc_cluster_eco_route.png

Own checks on this database (``make checks-eco PSC_CORES=4``, beside the sign-off run): port-budgets,
physical-check-eco (floorplan and pin sides with the new result edge) and flat-timing pass; flat timing across both
levels with the re-plan's constraints gives ``func`` setup +43 ps and hold +41 ps at SS, setup +338 ps and hold
+13 ps at FF, and ``shift`` hold +69 ps at SS and +13 ps at FF. Flat timing times the database on placement
estimates, not on its SPEF, which is why it passes where sign-off's slack on the extraction does not.

Not run
=======

- A detailed route of the ECO that ends with no violation, and a timing round that closes the result outputs'
  setup: the ECO revision is not signed off.
- The timing round with the supply layers cut out of its box guides (``PSC_FIX_SUPPLY_KEEPOUTS``).
- ``make views-cluster-eco`` on the ECO revision's final database.
