Clock structure of the top: trials at the tree
==============================================

The own check ``clock-tree`` fails on the base revision's final database (``cluster_fix3``): the clock term of the
crossings between the top and the tiles is 99.7 to 131.2 ps at SS against the 0.10 ns of the budget, with the tiles'
registers 10.6 to 40.7 ps after the top's mean (``runs/cluster_fix.rst``). The term is 5% OCV on the launch and the
capture arrival, plus the difference of the mean arrivals, plus the 30 ps uncertainty
(``flow/checks/clock_tree.tcl``). This record holds what was measured on the tree databases of two rebuilds and three
trials; the last two, a trunk to the tiles and a better chain estimate for the clock gates, are now the flow's clock
structure (sections Trunk to the tiles and Chains counted from where they leave the net).

Rebuild and trial
-----------------

``make cluster-final PSC_CORES=12`` on the tile of the rebuild below (``cluster_cts_11``; its tree step on the
placed database, 6 minutes) logged the balancer's choices (``flow/psc_cluster/clock_balance.tcl``, ``FLW-0960`` and
``FLW-0962``):

.. code-block:: text

   ungated mean 416.0 ps, lift wanted 200.0 ps, 11 buffers ahead of the root give 204.0 ps
   u_tile0/clk from 607.5 ps to psc_clkbal_11_net11261 (5 buffers over 375 um, about 397.5 ps; wanted 337.8)
   u_tile2/clk from 635.1 ps to psc_clkbal_6_net11256 (3 buffers over 162 um, about 337.1 ps; wanted 337.8)
   u_tile7/clk from 790.8 ps to psc_clkbal_11_net11261 (5 buffers over 378 um, about 399.1 ps; wanted 337.8)
   u_tile4/clk from 791.2 ps to psc_clkbal_11_net11261 (5 buffers over 365 um, about 393.1 ps; wanted 337.8)

The lift wanted stood at its cap (``PSC_CLOCK_MAX_LIFT_PS``, 200 ps), and the three farthest tiles were left about
60 ps late by the balancer's own estimate. The trial ``cluster_cts_lift`` ran the same tree step on a copy of the same
placed database with the cap at 300 ps (``FLOW_VARIANT=cts_lift PSC_CLOCK_MAX_LIFT_PS=300 do-4_1_cts``, 2 threads):
the lift wanted was 256.0 ps (14 buffers, 254.1 ps), and every tile's estimate came within 11.5 ps of its wanted
arrival.

Both tree databases were measured across both levels with the tile's tree database (``make clock-tree
PSC_STAGE=4_1_cts PSC_TILE_VARIANT=base PSC_CLUSTER_VARIANT=<variant> PSC_CHECKS=build/checks/clk_<variant>``, wires
estimated from placement, derates taken off):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``cluster_cts_11`` (cap 200 ps)
     - ``cluster_cts_lift`` (cap 300 ps)
   * - top registers, mean
     - 610.2 ps
     - 660.3 ps
   * - tile clock pins, mean (balancer's wanted)
     - 419.5 ps (337.8)
     - 468.5 ps (388.0)
   * - tile registers, mean
     - 686.1 ps
     - 735.1 ps
   * - tiles' registers after the top's mean
     - +70.3 to +86.2 ps
     - +68.7 to +84.7 ps
   * - clock term
     - 164.9 to 181.5 ps
     - 168.2 to 185.0 ps
   * - clock term at FF
     - 112.0 to 128.4 ps
     - 114.6 to 127.6 ps

Reading
-------

- The cap is not the cause. With it raised, every arrival moved 49 to 50 ps later and the balance stayed where it
  was. The cap stays at 200 ps.
- (Withdrawn; see section The tile in the measurement.) The balancer's estimate of its buffer chains is short. It
  counts 25 ps a buffer and 0.45 ps a um (one ``BUFx12f`` per 80 um); on the tree database the tile pins arrive 80
  to 82 ps after the wanted arrival in both runs, near and far tiles alike (``u_tile2``, 3 buffers over 162 um, is
  +74.5 ps at its registers). The five-buffer chains to the far tiles take about 195 ps for 375 um, about 0.52 ps a
  um with the buffers.
- The tree database does not predict the final balance either. In the first routed build (``cluster_cts_4`` and its
  final database, ``runs/cluster_route.rst``) the tiles' registers came 49 to 82 ps after the top's mean at the tree
  and 6 to 50 ps at the final stage; on the base revision's final database they come 10.6 to 40.7 ps after it.
  Routing and the post-route fix move the balance by some 30 to 40 ps.
- OCV leaves little room. At the final stage's arrivals (top 585 ps, tiles up to 626 ps at SS) the 5% on both
  branches alone is about 60 ps, so with the 30 ps uncertainty the balance would have to stay within about 10 ps.
  The specification's allowance assumes about 350 ps of insertion on each branch; here the tile's own insertion
  (about 250 ps) comes on top of chains that reach the far tiles only after about 400 ps, and the top's registers are
  lifted to meet them.

What would close it (not done): a trunk from the clock port to the eight tile clock pins, built and routed ahead of
the tree with placed buffers on the upper layers and faster than the chains' 0.52 ps a um, so that the far tiles'
registers come near 400 ps; the top's tree then fed so that its registers meet them with no lift; and the remaining
balance set on routed parasitics, where the estimate at the tree is 40 ps off. That means the cluster built again
from its tree and closed again, with the late change after it.

The tile in the measurement
---------------------------

``make clock-tree PSC_STAGE=4_1_cts`` reads both levels at that stage, so the trials above were measured with the
tile's own tree database in each slot. There the tile's ``clk`` pin drives the tile's tree directly: 23.9 fF in the
flat check's estimate (``psc_tile.spef``, net ``clk``). The tile's post-route fix puts a ``BUFx12f`` at the pin
(``clock_fix_0``), so on the routed tile the net is 0.27 fF of wire and the buffer's 2.26 fF, the 2.52 fF that
the tile's Liberty view gives and that the cluster's flow and sign-off see. A buffer driving the larger load is much
slower at SS: a ``BUFx2`` takes 46 ps at 20 ps input slew and 10 fF and 76 ps at 40 ps and 20 fF (the kit's LVT SS
tables). The 80 ps by which the tile pins seemed late came from that load, not from the balancer's estimate.

The check was run again with the routed tile in every slot: a tile variant ``final_as_cts`` whose ``4_1_cts.odb``
and ``4_1_cts.spef`` are hard links to the post-route fix's ``6_final.odb`` and ``6_final.spef`` (by hand, in the
build folder; ``make clock-tree PSC_STAGE=4_1_cts PSC_TILE_VARIANT=final_as_cts PSC_CLUSTER_VARIANT=<variant>``).
The own checks now read the tile at a stage of its own (``PSC_TILE_STAGE``, by default the cluster's stage), so the
same measurement is ``make clock-tree PSC_STAGE=4_1_cts PSC_TILE_STAGE=6_final PSC_TILE_VARIANT=fix``; run so on the
trunk's tree database at SS, it printed the same lines as the hard-linked variant.
On the rebuild's tree database with the tiles on the tree (the flow before the trunk; its balancer logged the same
lines as ``cluster_cts_11``, ungated mean 416.0 ps and 11 buffers giving 204.0 ps), the tile pins arrive at 331.1 ps
on average at SS against the 337.8 ps that the balancer wanted, and the terms are 93.2 to 109.7 ps (second column
below). The tree was therefore balanced as the balancer intended, and the terms on the final databases (99.7 to
132.4 ps) grew after the tree.

Trunk to the tiles
------------------

With ``PSC_CLOCK_TRUNK = 1`` (``flow/psc_cluster/config.mk``, now the default) ``flow/psc_cluster/pre_cts.tcl``
takes the eight tile clock pins off the clock net, so that the tree builder clocks the top's registers alone, and
``flow/psc_cluster/clock_trunk.tcl`` (sourced by the balancer after the tree) feeds the tiles from the port by a
trunk of their own: a ``BUFx24`` beside the port and one more every 120 um up and down the spine, each tile pin on
the trunk net that passes it. The balancer does not move the tiles; a far tile that comes late lifts the top's
tree, a near one is padded, and no clock gate is hung on a trunk net. The trial ``cluster_cts_trunk`` ran the tree
step on a copy of the rebuild's placed database at 12 threads (``FLOW_VARIANT=trunk PSC_CLOCK_TRUNK=1
do-4_1_cts``, 13 minutes), and the base build then took over its database, since the flow's default now gives the
same step:

.. code-block:: text

   [INFO FLW-0982] trunk root psc_trunk_0 at (269.1, 303.6) um, port at (277.1, 303.6)
   [INFO FLW-0983] u_tile2/clk on psc_trunk_0_net, 48.5 um from the port along the spine
   [INFO FLW-0983] u_tile4/clk on psc_trunk_2_net, 251.5 um from the port along the spine
   [INFO FLW-0983] u_tile0/clk on psc_trunk_4_net, 256.1 um from the port along the spine
   [INFO FLW-0982] trunk of 5 buffers (BUFx24_ASAP7_75t_L, one each 120.0 um)
   [INFO FLW-0960] ungated mean 340.7 ps, lift wanted 200.0 ps, 11 buffers ahead of the root give 208.4 ps
   [INFO FLW-0966] before: ungated registers 340.7 ps (3492), gated 565.6 ps (8763), tiles' registers 426.7 to 597.1 ps
   [INFO FLW-0966] after: ungated registers 589.7 ps (3492), gated 578.1 ps (8763), tiles' registers 563.7 to 574.4 ps

The five trunk buffers stand in the spine at x = 268.27 um after legalization. ``u_tile2`` and ``u_tile5``, on the
root net, got seven pads (``BUFx2``) in front of their pins, ``u_tile1``, ``u_tile3`` and ``u_tile6`` four, and the
far tiles one. Setup after the tree step's repair is -95.3 ps (-95.7 ps with the tiles on the tree), worst on
``u_tile7/scan_en`` in both.

.. list-table:: Own clock-tree check at the tree, routed tile in place, derates off
   :header-rows: 1

   * - Figure
     - tiles on the tree (rebuild)
     - trunk (``cluster_cts_trunk``)
   * - top registers, mean, SS
     - 610.2 ps
     - 557.0 ps
   * - tile clock pins, mean, SS
     - 331.1 ps
     - 273.6 ps
   * - tile registers, mean, SS
     - 617.6 ps
     - 560.1 ps
   * - tiles' registers after the top's mean, SS
     - +2.1 to +17.8 ps
     - -2.3 to +8.5 ps
   * - clock term, SS
     - 93.2 to 109.7 ps (``u_tile4``, ``u_tile5`` over 100)
     - 85.9 to 94.6 ps
   * - tiles' registers after the top's mean, FF
     - +11.3 to +27.0 ps
     - -16.4 to +5.3 ps
   * - clock term, FF
     - 79.8 to 96.2 ps
     - 65.3 to 80.7 ps

What limits it
--------------

- The lift is for the clock gates now, not for the tiles. Without the tiles the top's tree brings its ungated
  registers at 340.7 ps, but the 8,763 registers behind the 197 clock gates come about 225 ps later (the gate
  and its subtree), and the balancer cannot hang every gate early enough, so the root is still lifted by its 200 ps
  cap. The far tiles, 251 um from the port, are no longer the limit: they arrive at about 274 ps at SS with one pad.
- An SS stage costs 33 to 44 ps for ``BUFx12f`` to ``BUFx24`` at 20 to 40 fF, so the trunk runs at about 0.5 ps a
  um on the tree's M5 estimate; the routed trunk on M6 or M7 would be faster.
- The top's own balance is worse with the trunk. 27 clock gates stay more than 12 ps from their wanted arrival after
  the balancer (FLW-0964; 8 with the tiles on the tree), most of them ``u_payoff``'s result FIFO gates, which the
  balancer hung on the same early tree nets (several on ``clknet_1_1_0_clk``), and which came 76 to 92 ps later
  than its chain estimate in the three lines read (``gen_fifo[2]``, entry 2: 429.3 ps estimated, 508.1 ps after the
  balance; ``gen_fifo[4]``, entry 3: 404.6 and 480.3 ps; ``u_mean_gate``: 444.1 and 536.2 ps). The top's registers spread over 89.3 ps at SS
  (66.7 ps before), and the tree step's hold repair at FF left -67.9 ps on 217 endpoints, scan inputs of those
  FIFO entries the worst (-22.9 ps on 26 before); the flow's later repairs and the post-route fix take them on.
  At global route the flow's own report gives -89.8 ps of setup and 6 units of overflow (-124.6 ps and 2 with
  the tiles on the tree).
- The balance after routing and the post-route fix is not known yet. With the tiles on the tree the terms rose from
  93.2 to 109.7 ps at the tree to 101.9 to 132.4 ps on the final database (run ``psc_cluster_1224``). The base is
  built again from this tree database with the trunk; no routed figure of it exists at this commit.

Chains counted from where they leave the net
--------------------------------------------

The late gates of the trunk trial came from the balancer's chain estimate: it counted each chain from the arrival at
its tree net's driver, though the chain leaves the net at the point nearest the gate, up to a net's length later,
and at 25 ps a buffer, where the kit's SS tables give a ``BUFx12f`` 32 to 40 ps at 20 to 30 fF and 40 to 60 ps of
input slew. With ``PSC_CLOCK_POINT_ARRIVAL = 1`` each chain counts from the arrival at that point, and
``PSC_CLOCK_BUFFER_PS = 38`` (both now defaults of ``flow/psc_cluster/config.mk``). A gate that the estimate puts too
early is padded afterwards (step 4), while nothing corrects one that comes late, so the estimate errs early. The
trial ``cluster_cts_trunk_pa`` ran the tree step with both on a copy of the same placed database at 2 threads
(``FLOW_VARIANT=trunk_pa PSC_CLOCK_POINT_ARRIVAL=1 PSC_CLOCK_BUFFER_PS=38 do-4_1_cts``, 15 minutes), measured as
above with the routed tile in place (``make clock-tree PSC_STAGE=4_1_cts PSC_TILE_STAGE=6_final
PSC_TILE_VARIANT=fix PSC_CLUSTER_VARIANT=trunk_pa``):

.. code-block:: text

   [INFO FLW-0960] ungated mean 340.7 ps, lift wanted 200.0 ps, 11 buffers ahead of the root give 208.4 ps
   [INFO FLW-0965] target after the moves 592.4 ps
   [INFO FLW-0966] after: ungated registers 600.2 ps (3492), gated 591.3 ps (8763), tiles' registers 582.3 to 593.0 ps
   [WARNING FLW-0964] u_payoff/u_mean_gate.u_icg/CLK at 502.6 ps, wanted 489.1

.. list-table:: Trunk with the driver's arrival at 25 ps a buffer, and with the point's arrival at 38 ps
   :header-rows: 1

   * - Figure
     - ``cluster_cts_trunk``
     - ``cluster_cts_trunk_pa``
   * - clock gates more than 12 ps off after the balance (FLW-0964)
     - 27
     - 1
   * - pads put in (step 4)
     - 41
     - 146
   * - top registers at SS: mean, spread
     - 557.0 ps, 89.3 ps
     - 573.5 ps, 47.8 ps
   * - top registers at FF: mean, spread
     - 351.4 ps, 105.7 ps
     - 351.4 ps, 57.1 ps
   * - tiles' registers after the top's mean, SS
     - -2.3 to +8.5 ps
     - -0.3 to +11.5 ps
   * - clock term, SS
     - 85.9 to 94.6 ps
     - 87.6 to 99.4 ps (``u_tile3`` highest)
   * - tiles' registers after the top's mean, FF
     - -16.4 to +5.3 ps
     - -5.8 to +15.6 ps
   * - clock term, FF
     - 65.3 to 80.7 ps
     - 70.1 to 81.5 ps
   * - setup after the tree step (flow's repair), worst
     - -95.3 ps
     - -87.4 ps

The spread of the top's own registers halves, which every path inside the top sees, and only one gate stays late.
The crossing terms still pass at the tree but with less room: ``u_tile3`` and ``u_tile6`` come 10 to 12 ps after the
top's mean, within the balancer's 12 ps tolerance, which is about one pad. With the terms on the final databases 9 to
23 ps above those at the tree in the build before the trunk, the routed base will likely need a balance of the tile
pins on routed parasitics (not in the flow).

The base was then built again from its tree with both settings (``make cluster-final PSC_CORES=12``, variant
``base``). Its tree step at 12 threads logged the same balancer lines and the same setup (-87.4 ps) as the trial at
2. Its hold step at FF alone (``flow/psc_cluster/hold.tcl``) found 580 endpoints from -67.0 ps and left none:
worst hold +18.6 ps after 10,240 buffers, where the trunk without the point arrivals left -67.9 ps on 217
endpoints and the tree with the tiles as sinks -22.9 ps on 26.

.. list-table:: Hold step after the tree, FF alone, 20 ps margin
   :header-rows: 1

   * - Tree
     - endpoints before
     - worst after
     - endpoints after
     - buffers inserted
   * - tiles on the tree (rebuild)
     - 620
     - -22.9 ps
     - 26
     - 10,250
   * - trunk (``cluster_cts_trunk``, built as the base)
     - 1,092
     - -67.9 ps
     - 217
     - 8,508
   * - trunk and point arrivals (base of this flow)
     - 580
     - +18.6 ps
     - 0
     - 10,240

Tiles padded against the whole top, and again after routing
-----------------------------------------------------------

The base was built again from synthesis with the one-descriptor ``job_dispatch`` (``runs/held_write.rst``) on a new
machine (``make cluster-final PSC_CORES=12``). Its first tree step logged the same lift as before (11 buffers, 202.4
ps) but left ``u_tile2`` and ``u_tile5`` at 277 ps where the balancer wanted 305 ps (FLW-0964): step 4 pads a tile
pin against the ungated registers' mean after the moves, up to eight pads, and step 5's leaf buffers then moved the
ungated registers from 587.2 to 601.0 ps. Its tiles' registers ended at 559.3 to 588.5 ps against a top at 592.9 ps
(balancer's figures).

Changes (``flow/psc_cluster/clock_balance.tcl``, ``flow/psc_cluster/tile_balance.tcl``,
``flow/psc_cluster/post_route_fix.tcl``):

- step 6 pads each tile again, after step 5, against the mean of all the top's registers, gated and ungated, while
  it comes more than ``PSC_CLOCK_TILE_TOLERANCE_PS`` (10 ps, about half a pad) early (FLW-0978, FLW-0979);
- the balance's and the trunk's buffers are marked dont_touch once every edit of the step is made, so that the
  repairs that follow treat them as clock cells;
- the post-route fix's setup step balances the tiles once more on the routed database's extraction, with nominal
  timing as in the own check: a tile more than the tolerance late lifts the top's tree by one pad in front of its
  root, and once none is late, a tile more than the tolerance early gets one more pad at its pin, up to eight
  rounds (FLW-1024 to FLW-1026; ``PSC_FIX_TILE_BALANCE``, on by default for the base's fix and not run in the
  late change's round, whose clock tree is frozen).

With step 6 the tree step padded four tiles, then two (``FLW-0978``), and its balancer put the tiles' registers at
582.9 to 601.4 ps against a top at 592.9 ps. The own check on that tree database, with the routed tile in place
(``make clock-tree PSC_STAGE=4_1_cts PSC_TILE_STAGE=6_final PSC_TILE_VARIANT=fix PSC_CLUSTER_VARIANT=base``,
folder ``build/checks/clk_base_v3``), reads otherwise:

.. code-block:: text

   clock_top_registers_ps SS min 553.7 max 601.6 skew 47.9 mean 573.0 over 12189
   clock_top_tile_pins_ps SS min 287.1 max 306.7 skew 19.6 mean 298.7 over 8
   clock_crossing_ps SS u_tile0 balance +16.2 term 104.3
   clock_crossing_ps SS u_tile2 balance +18.9 term 107.2
   clock_crossing_ps SS u_tile4 balance +0.6 term 88.0
   clock_crossing_ps SS u_tile5 balance +20.4 term 108.7
   clock_crossing_ps SS u_tile7 balance +18.9 term 107.1
   clock_crossing_ps FF u_tile7 balance +34.7 term 100.9

So the check puts the top's registers 20 ps earlier than the balancer does, and four tiles over 100 ps at SS (88.0
to 108.7 ps) and one at FF (79.1 to 100.9 ps). The balancer times the top on the placement estimate of OpenROAD
with the flow's SDC; the check times the flat netlist with the tile's routed parasitics and the top's estimate
written out. The cause of the 20 ps was not found. A probe of the same tree database in OpenROAD, timed as the
balancer times it but with the derates off, put the top at 615.0 ps and the tiles at -16 to +39 ps, and the
post-route balance run on it as a trial (estimates, no write) lifted the top's tree by two pads and padded six
tiles. After routing both tools read the same extraction, so the fix's balance and the check should agree more
closely; that has not been measured yet.

After routing, the base's final database before its fix (``make clock-tree PSC_STAGE=6_final PSC_TILE_VARIANT=fix
PSC_CLUSTER_VARIANT=base``, folder ``build/checks/clk_base_route``) had the top's registers at 551.7 ps at SS (573.0
at the tree) and every tile late:

.. code-block:: text

   clock_top_registers_ps SS min 518.2 max 585.5 skew 67.3 mean 551.7 over 12189
   clock_top_tile_pins_ps SS min 278.6 max 303.8 skew 25.3 mean 292.5 over 8
   clock_crossing_ps SS u_tile1 balance +13.2 term 99.1
   clock_crossing_ps SS u_tile7 balance +38.4 term 125.5
   clock_crossing_ps FF u_tile1 balance +24.1 term 88.6
   clock_crossing_ps FF u_tile7 balance +51.9 term 117.8

Crossing terms 99.1 to 125.5 ps at SS and 88.6 to 117.8 ps at FF, seven tiles over 100 ps at SS. The fix's first
setup step (variant ``fix``) read the same +34.1 ps for the latest tile on the extraction and balanced in eight
rounds: four lifts of the top's tree by a pad (about 17.6 ps each) and pads at the tiles, ending with every tile
within 10 ps by its own reading and the top's registers at 613.8 ps (551.7 before). A pad at a tile's pin is worth
about 25 ps, more than twice the tolerance, so a tile 11 ps early became about 15 ps late and lifted the top again;
the lifts added 62 ps of latency, which adds about 6 ps of OCV to every crossing term. A tolerance of half a pad
would stop that; it has not been tried.

The first round of that fix then went on as before (``build/.../reports/.../fix/6_0_fix.txt``, the step's own
figures, both corners loaded unless marked): setup -34.3 ps on 14 endpoints before, -45.7 ps on 31 after the 15
pads, -63.4 ps on 5 after slew, load and setup repair, and -127.5 ps on 968 after the hold step and the recovery;
hold at FF +21.7 ps after the second hold step. A probe of the rehold step's database at SS alone (the source
extraction with estimates for the changed nets) put the worst setup at the ``scan_en`` port's paths: -57.8 ps to
``u_tile0/scan_en`` and about -50 ps to the scan enables of ``u_payoff``'s level sums. Its route stopped once on
DRT-1231 (``u_job_dispatch.head[34]``'s scan input without an access point) and was started again with that net
routed afresh, as the flow provides. Sign-off's two modes hold ``scan_en`` constant (0 in ``func``, 1 in ``shift``),
so those paths are the flow's alone: sign-off's ``slack`` on the first round's final database (``--only
slack,clocks,electrical``, run ``preview_fix1``) read setup -9.3 ps at SS on 5 endpoints and hold -7.1 ps at SS on
12, and ``clocks`` passed.

The second round (variant ``fix2``) read every tile early on the first round's extraction, by 33.6 to 41.2 ps, and
padded all eight, then six once more (11.4 to 14.8 ps early), with the top's registers at 638.7 ps by its reading;
the routed lifts had added about 25 ps to the top. Its closing step followed (``fix3``), and the own check on that
database (``make clock-tree PSC_STAGE=6_final PSC_TILE_VARIANT=fix PSC_CLUSTER_VARIANT=fix3``, folder
``build/checks/clk_fix3``):

.. code-block:: text

   clock_top_registers_ps SS min 604.2 max 671.6 skew 67.4 mean 637.9 over 12189
   clock_crossing_ps SS u_tile0 balance -10.4 term 103.7
   clock_crossing_ps SS u_tile1 balance -12.9 term 106.1
   clock_crossing_ps SS u_tile2 balance +4.6 term 98.6
   clock_crossing_ps SS u_tile3 balance -0.3 term 94.0
   clock_crossing_ps SS u_tile4 balance +2.6 term 96.5
   clock_crossing_ps SS u_tile5 balance +2.8 term 96.7
   clock_crossing_ps SS u_tile6 balance +0.3 term 94.1
   clock_crossing_ps SS u_tile7 balance +2.2 term 96.1
   clock_top_registers_ps FF min 358.4 max 416.0 skew 57.7 mean 379.8 over 12189
   clock_crossing_ps FF u_tile0 balance +20.3 term 89.3
   clock_crossing_ps FF u_tile1 balance +11.8 term 80.4
   clock_crossing_ps FF u_tile2 balance +10.7 term 79.2
   clock_crossing_ps FF u_tile3 balance +22.5 term 91.6
   clock_crossing_ps FF u_tile4 balance +31.3 term 100.9
   clock_crossing_ps FF u_tile5 balance +9.9 term 78.4
   clock_crossing_ps FF u_tile6 balance +22.7 term 91.8
   clock_crossing_ps FF u_tile7 balance +31.1 term 100.7

Two tiles over 100 ps at SS and two at FF. At SS the term is 5% of both means plus the 30 ps uncertainty, 93.7 ps
before any imbalance, so it leaves about 6 ps for the balance; the fix's 10 ps tolerance and its pad of about 25 ps
cannot reach that. The tiles also sit about 20 ps later against the top at FF than at SS, since the trunk's long
wires keep their delay at FF while the top's cells speed up; u_tile4 and u_tile7 at the trunk's far end most.

Clock trim
----------

Every pad in front of a tile's clock pin is a ``BUFx2_ASAP7_75t_L`` with one load. The same buffer of another
threshold voltage has the same outline and pins, so a swap changes the delay with no placement or route. The own
check's flat netlist of ``fix3`` was edited by hand and timed by the check itself (``flow/checks/clock_tree.tcl`` on
the edited copy, not committed):

- two pads of each of ``u_tile0`` and ``u_tile1`` to RVT, and one of each of ``u_tile4`` and ``u_tile7`` to SLVT:
  an RVT pad adds about 5.7 ps at SS and 1.8 ps at FF, an SLVT pad takes off about 3.0 ps at SS and 0.9 ps at FF;
  SS terms 94.0 to 98.6 ps, FF 78.4 to 99.9 ps (``u_tile4``, 0.1 ps from the limit);
- the same with two SLVT pads for each of ``u_tile4`` and ``u_tile7`` and one for each of ``u_tile2`` and
  ``u_tile5``: SS 94.0 to 97.4 ps, FF 77.4 to 98.9 ps.

A swap moves SS about three times as much as FF, so the pads cannot take the FF terms of ``u_tile4`` and
``u_tile7`` much lower without pushing their SS terms over: with a third SLVT pad their SS term would reach about
100.3 ps. The second set is the flow's trim (``PSC_CLOCK_TRIM``, ``flow/psc_cluster/clock_trim.tcl``, variant
``trim``, ``make cluster-clock-trim``), run on the slew round's database (``fix4``, which changes no clock cell).
The trim's six SLVT pads are the top's only SLVT cells, and the trim and the stages after it read the SLVT
library.

The trim run on the closing step's database itself (``make cluster-clock-trim`` with the source set to ``fix3``,
then the own check, folder ``build/checks/clk_trim3``) gave the same terms as the edited netlist: 94.0 to 97.4 ps
at SS and 77.4 to 98.9 ps at FF, with the top's registers at 637.9 ps at SS as before. The step's guards were seen
to stop it on a scratch variant of the same database: a ``BUFx12f`` that drives scan enables (FLW-1032, not a
pad), an instance that does not exist (FLW-1031), and a pad given a ``BUFx4`` (FLW-1032). The guard on outline and
pin shapes (FLW-1033) was not seen to fail, since the kit's three ``BUFx2`` cells agree in both.

On the base revision's final database (the trim on the slew round's database, ``make clock-tree PSC_STAGE=6_final
PSC_TILE_VARIANT=fix PSC_CLUSTER_VARIANT=trim``, folder ``build/checks/clk_trim``) the check passes:

.. code-block:: text

   clock_top_registers_ps SS min 604.2 max 671.5 skew 67.3 mean 637.9 over 12189
   clock_crossing_ps SS u_tile0 balance +1.0 term 94.8
   clock_crossing_ps SS u_tile1 balance -1.9 term 95.6
   clock_crossing_ps SS u_tile2 balance +1.5 term 95.4
   clock_crossing_ps SS u_tile3 balance -0.3 term 94.0
   clock_crossing_ps SS u_tile4 balance -3.4 term 97.0
   clock_crossing_ps SS u_tile5 balance -0.3 term 94.1
   clock_crossing_ps SS u_tile6 balance +0.3 term 94.1
   clock_crossing_ps SS u_tile7 balance -3.8 term 97.4
   clock_top_registers_ps FF min 358.4 max 416.0 skew 57.7 mean 379.8 over 12189
   clock_crossing_ps FF u_tile0 balance +23.9 term 93.1
   clock_crossing_ps FF u_tile1 balance +15.4 term 84.1
   clock_crossing_ps FF u_tile2 balance +9.8 term 78.2
   clock_crossing_ps FF u_tile3 balance +22.5 term 91.6
   clock_crossing_ps FF u_tile4 balance +29.5 term 98.9
   clock_crossing_ps FF u_tile5 balance +8.9 term 77.4
   clock_crossing_ps FF u_tile6 balance +22.7 term 91.8
   clock_crossing_ps FF u_tile7 balance +29.3 term 98.7

The margin is thin at FF: 1.1 ps on ``u_tile4`` and 1.3 ps on ``u_tile7``. A change of the top's tree or of the
trunk after this point must be measured again; the ECO revision keeps both as they are.
