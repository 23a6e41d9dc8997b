=============================
Cluster clock tree and routing
=============================

The cluster top was placed again by ``make cluster-place`` on 5 threads with the RTL of commit ``1a6071b``, the
configuration of ``cluster_place_9`` and the routed tile's views. It placed at -253.8 ps worst setup slack at SS
(59 violating endpoints), against -42.4 ps for ``cluster_place_9`` on 2 and 4 threads with the placed tile's views.
The worst paths ran inside the level sums (``level_sumsq[36]`` to ``level_sumsq[56]``), which the placement spread,
so the figure after placement still moves by some 200 ps between runs of nearly equal input.

Clock tree
==========

The first tree, with the stock settings, had a worst setup slack of -2,676 ps before repair. Two causes were found
in the reports of that run and of four trial trees (variants ``probe``, ``pa`` to ``pd``, each stopped after the tree
and timed at SS alone):

- The flow had buffered the ``axil_clk`` output port, and that buffer sat on the control clock net. The tree builder
  skips a clock net that already holds a buffer::

     [WARNING CTS-0105] Net "net5527" already has clock buffer output5528. Skipping...

  The control clock gate then drove every control register itself, 785 ps behind its gate with 39 loads and 2,888 ps
  with 280.
- With the tiles' insertion delay taken into account, the tree builder balanced the gated branches with chains of up
  to 30 delay buffers (``delaybuf_*``), which put the control clock gate 1,157 ps behind the clock pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree options
     - Worst setup slack at SS before repair (ps)
     - Control clock gate output (ps)
   * - ``probe``
     - stock
     - -2,676
     - 1,806
   * - ``pa``
     - ``-delay_buffer_derate 0``
     - -2,676
     - 1,806
   * - ``pb``
     - ``-no_insertion_delay``
     - -3,785
     - 3,341
   * - ``pc``
     - stock, port buffer taken off the control clock net
     - -663 (``axil_clk`` not yet reconnected)
     - 1,157
   * - ``pd``
     - ``-no_insertion_delay``, port buffer taken off
     - -341
     - no delay chains

``flow/psc_cluster/pre_cts.tcl`` now takes the port buffer off the control clock net before the tree and
``flow/post_cts.tcl`` hangs it on the nearest control clock leaf after it (45 um from its register), and the tree is
built with ``-no_insertion_delay``. The tiles are therefore balanced as plain sinks, and their registers come later
than the top's by their own insertion (221 to 282 ps at SS).

Repair after the tree
=====================

Setup repair started from 2,025 violating endpoints and stopped at -248.9 ps, on the scan outputs of the far tiles
(``scan_out[28]``), with the total negative slack down from -171 ns to -54 ns. Hold at the FF corner then showed
18,139 endpoints, the worst -300.6 ps at ``u_axil_regs/gen_level[0].gen_word[7].word_value[21]/SI``, on scan and
functional paths between gated and free branches of the tree. Repair placed about 70 buffers a minute and had cut
the total only from -376 to -358 ns after 1,391 buffers, so that run was stopped. This pass repairs setup only after
the tree and nothing at global route (``PSC_TREE_REPAIR = setup``, ``SKIP_INCREMENTAL_REPAIR = 1``).

The scan chains are stitched by location without regard to the clock branch, and the tree leaves the gated branches
100 to 300 ps late. Both must change before hold can be repaired at the top: lockup latches or chains kept within
one branch, and a tree balanced across its gates and to the tiles' registers.

Global routing
==============

Global routing of the tree database did not converge. After each round of 30 extra iterations the router took the
non-default rules off more gated clock nets (13 in all) and began another round::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_payoff\/u_sums\/gen_level\[7\].store_clk

It was stopped in its fourth round, 79 minutes after the start of global routing. The top slot was placed at a
density of 0.75 (``cluster_place_9`` chose it for timing), which is the most likely cause, but the congestion map
was not written, since the router had not finished. No routed database, GDS or full sign-off run of the cluster
exists yet.

Second pass: spine, notch pins and a balanced tree
==================================================

Spine
-----

The unconverged global route of the first pass (``cluster_grt_1``) left its overflow along the spine. A count on its
tree database showed 6,855 standard cells in the spine above the top slot (37% of its area), 4,780 of them from the
payoff, drawn there by the tiles' pins. The spine now takes the full 12 um that a channel may have (11.988 um, 222
sites), and soft blockages keep the global placer out of it and out of every channel between tiles, so that only
repair and tree buffers land there. The next placement (``cluster_place_11``) left 922 cells in the spine.

Notch pins
----------

A global route of the tree database of ``cluster_place_11`` with two rounds of rip-up (``cluster_grt_2``, a probe
outside the flow) still overflowed, now mostly at x 280 to 300 um and y 80 to 200 um, in the spine beside the
southern tiles:

.. code-block:: text

   Total          9203980       1591818           17.29%            17 / 27 / 137728

The clock, reset, AXI4-Lite, job stream and scan pins had been spread over the whole notch edge (y 3 to 303 um), so
about 300 nets ran north through the spine beside ``u_tile0`` and ``u_tile1`` to reach the top slot. The pins now
stand only on the part of the edge beside the top slot (y 206 to 303 um, 0.31 um apart on alternating M4 and M6). The
same probe on the next placement (``cluster_place_12``) gave a quarter of the overflow, and moved it over ``u_tile2``,
where the northern tiles' buses come down on M7 to the top slot:

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement
     - Rounds, layer adjustment
     - Total overflow
     - Where
   * - ``cluster_grt_2``
     - ``cluster_place_11``, tree
     - 2, 0.25
     - 137,728
     - spine beside the southern tiles
   * - ``cluster_grt_3a``
     - ``cluster_place_12``
     - 2, 0.25
     - 35,573
     - over ``u_tile2`` (x 190 to 280 um)
   * - ``cluster_grt_3b``
     - ``cluster_place_12``
     - 10, 0.25 on M2 and M3, 0.10 above
     - 22,503
     - over ``u_tile2`` (x 190 to 280 um)

``cluster_place_12`` placed at -143 ps worst setup slack at SS (83 endpoints, -3.8 ns in all), against -346 ps for
``cluster_place_11``. The flow now sets the layer adjustments of ``cluster_grt_3b`` just before global routing
(``flow/psc_cluster/pre_global_route.tcl``). They had first been put in the platform's ``FASTROUTE_TCL``, which the
floorplan stores in the database, so the flow's own global route still ran with 0.25 on every layer.

Clock tree balance
------------------

The tree builder balances clock gates and tile clock pins as plain sinks (``-no_insertion_delay``). After it, on
``cluster_place_12`` at SS, the registers behind a clock gate came 225 ps after the ungated ones, and the tiles'
registers (pin arrival plus the tile's insertion of 251 ps from its view) 220 to 380 ps after them.
``flow/psc_cluster/clock_balance.tcl`` runs in the tree step's hook and corrects this at SS:

- each clock gate and tile clock pin moves to the latest tree net from which a chain of buffers still brings it in
  time for its registers to meet the ungated registers' mean, or else to the earliest;
- the farthest tiles need more than the tree offers, so the root gets 11 buffers ahead of it (203 ps), which moves
  every ungated register by as much;
- sinks that come early get small buffers in front of their pins, and leaf nets whose registers come early on
  average (such as the ungated control registers under the control clock gate) a buffer in front of them.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at SS (ps)
     - Ungated registers (3,484)
     - Gated registers (8,402)
     - Tiles' registers (8 copies)
   * - After the tree builder
     - 429.9
     - 654.4
     - 651.1 to 811.1
   * - After ``clock_balance.tcl``
     - 659.7
     - 659.3
     - 645.8 to 657.3

A first version hung the moved sinks directly on the tree nets with long wires, which slowed every net below them and
left the ungated registers 280 ps later instead of 130. Its chains now start with a buffer at the tree net, and the
port net drives the root alone. Inserting a buffer right after a connection is moved stops with ``EST-0104``
(inconsistent parasitics state), so the moves come first, then one estimate, then the chains.

The balance holds at SS only. At FF the control registers, whose branch carries mostly cells, come up to 100 ps before
the clk_core registers of the H-tree, whose branch carries long wires, and hold at FF shows 5,161 violating endpoints
(worst -104 ps, total -90.3 ns) on the tree database (``cluster_cts_3``, timed by a probe with placement parasitics).
Setup after the tree's repair is -140 ps at SS on ``test_mode`` into the enable of a clock gate in
``u_axil_regs``, with -149 ps in all: moving a clock gate earlier takes its enable path's time.

Global routing
--------------

The flow's global route of the balanced tree database (``cluster_grt_4``, FastRoute, adjustments 0.25 on M2 and M3
and 0.10 above) still had 28,455 units of overflow in its report after 20 rounds. Nine tenths of the entries were
single wires in GCell columns with no vertical capacity over ``u_tile2`` and ``u_tile5``, where the 0.544 um M7
straps fill the 0.57 um column:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:net13833
           comment: capacity:0 usage:1 overflow:1
           bbox = (231.4200, 345.4200) - (231.9900, 345.9900)

After its 30th round the router took the non-default rule off two clock nets and began 30 rounds again, and a probe
without clock nets did the same, so that run was stopped after 40 minutes. CUGR (``global_route -use_cugr``) routed
the same database in 16 s:

.. list-table::
   :header-rows: 1

   * - Probe
     - Router, layer adjustment
     - Run time
     - Overflow left
   * - ``cluster_grt_5a``
     - CUGR, 0.25 on M2 and M3, 0.10 above
     - 16 s
     - 415 (wire overflow), worst at the top slot's north-east corner
   * - ``cluster_grt_5b``
     - CUGR, 0.25 on every layer
     - 27 s
     - 1,452

The flow now routes with CUGR and these adjustments, and hands what overflow is left to the detailed router.

Detailed routing
----------------

The first detailed route of the cluster (``cluster_route_1``, 8 threads) took 40 minutes for its first pass and left
19,820 violations, spread over every layer from M2 to M7:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    781      0    657      0    111      0     70      0
   Metal Spacing      312    123      0   1681      0   1079      0    486      0    354      0     39
   Short                0    175     19    411     32    799     79    407     18    332      2     32
   eolKeepOut           0   2346      0    557      0   2301      0    319      0    172      0     12

Its second pass had reached 30% after 15 minutes, so the run was stopped. A density map of the tree database in
10 um bins showed the cause in the top slot: its mean is 38%, but 26 bins of the register file and its neighbours
(x 130 to 180 um, y 220 to 280 um) stood at 70 to 99%, since the placer had packed them to its target of 0.75 before
the tree, repair and the balancing buffers were added. The top slot is now placed at a density of 0.60.

At 0.60 (``cluster_place_13``) the densest 10 um bin of the placed top slot stands at 65%, and the placement's worst
setup slack is -182 ps at SS (95 endpoints, -7.1 ns in all), against -143 ps at 0.75. After the tree and its setup
repair (``cluster_cts_4``) the balance is as before, ungated 667.9 ps, gated 669.0 ps and the tiles' registers 651.0
to 682.9 ps at SS; the worst setup slack is -169 ps (``res_tready`` into the result data clock gate's enable) with
-0.33 ns in all, and hold at FF shows 3,887 violating endpoints, the worst -71 ps and -59.7 ns in all (probe timing
with placement parasitics). Global routing by CUGR left 331 units of overflow, again at the top slot's north-east
corner.

Own checks on the balanced tree
-------------------------------

``make clock-tree PSC_STAGE=4_cts`` on ``cluster_cts_4`` with the tile's ``4_cts`` database (both levels flat, wires
estimated from placement, derates taken off):

.. code-block:: text

   clock_top_registers_ps SS min 611.7 max 699.4 skew 87.6 mean 640.2 over 11886
   clock_top_tile_pins_ps SS min 424.2 max 457.5 skew 33.3 mean 437.8 over 8
   clock_tile_registers_ps SS min 667.2 max 739.5 skew 72.3 mean 702.8 over 58352
   clock_crossing_ps SS u_tile2 balance +82.4 term 180.5
   clock_crossing_ps SS u_tile6 balance +48.9 term 145.3
   clock_top_registers_ps FF min 365.6 max 460.1 skew 94.5 mean 397.5 over 11886
   clock_crossing_ps FF u_tile2 balance +48.6 term 120.8
   clock term of the crossings to u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7 exceeds 100 ps at FF

The tiles' registers now come 49 to 82 ps after the top's mean at SS, against 100 to 290 ps before, but the check
still fails. Part of the gap is the tile's stage: its registers' insertion is 265 ps at ``4_cts`` and 249 ps at
``6_final``, whose view the balancing read. The larger part of each term is the 5% OCV on both branches, which the
lift of the root (188 ps) made longer: with the top at 640 ps and the tiles at 700 ps, OCV alone takes about 67 ps of
the 100 ps term at SS.

``make top-ir PSC_STAGE=3_place PSC_TILE_STAGE=6_final`` on ``cluster_place_13`` with the grid of
``runs/top_grid.rst``:

.. code-block:: text

   ir_top_drop_pct VDD 2.921 limit 1.0
   ir_total_drop_pct VDD 3.365 limit 3.0
   ir_top_drop_pct VSS 2.476 limit 1.0
   ir_total_drop_pct VSS 2.960 limit 3.0

The first grid gave 11.1% on VDD in the same check (``runs/own_checks.rst``).

``make physical-check PSC_STAGE=4_cts PSC_LEVELS=psc_cluster`` on ``cluster_cts_4`` (with the floorplan record that
now lists the spine apart from the channels, since the far links' register stages belong in the spine) stops on its
channel rule:

.. code-block:: text

   FAIL  65 logic cells lie in the channels between tiles

41 of them are result-stream registers of ``u_res_out``, 22 in the channel between ``u_tile1`` and the top slot and
19 in the channel above ``u_tile2``, drawn towards the result pins on the north edge; the other 24 are gates beside
them. The soft blockages keep most logic out but not these.

Detailed routing at density 0.60
--------------------------------

The second detailed route (``cluster_route_2``, 8 threads, from the CUGR guides of ``cluster_cts_4``) left 16,214
violations after its first pass of 34 minutes, against 19,820 at 0.75, with the same spread over the layers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    649      0    472      0    115      0     95      0
   Metal Spacing      262    102      0   1228      0    791      0    325      0    269      0     58
   Short                0    166      8    380     21    685     69    336     19    298      8     47
   eolKeepOut           0   2367      0    410      0   1547      0    228      0    241      0      3

Its second pass took 49 minutes and left 2,347, and the third pass was at 2,175 after 30% of it, so this run
converges, if slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2347.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    162      0     56      0     30      0      8      0
   Metal Spacing       76     12      0    428      0     92      0     36      0     20      0      7
   Short                0    34      1    116      0    130      1     70      1     83      0      0
   eolKeepOut           0    324      0     65      0    272      0     30      0     32      0      0

That run was still in its third pass when it was stopped with the session, so it left no routed database.

Third pass: routed database
===========================

Detailed routing
----------------

``cluster_route_3`` ran the same stage again from the same global route (``make cluster-route PSC_CORES=8``), now
with ``-drc_report_iter_step 1`` so that each pass writes its located violations. At a fixed thread count the router
repeated the earlier run exactly (16,214 after the first pass, 2,347 after the second). It then converged to 292
after the fourth pass and slowed down, and stopped at its limit of 30 passes with 122 violations, after 3 hours 4
minutes (18.3 CPU hours, 21.9 GB peak):

.. list-table::
   :header-rows: 1

   * - After pass
     - 1
     - 2
     - 3
     - 4
     - 10
     - 20
     - 30
   * - Violations
     - 16,214
     - 2,347
     - 1,599
     - 292
     - 233
     - 164
     - 122

After the second pass 1,068 of the 1,599 violations lay in the top slot, most of them spacing and end-of-line rules
on M2 to M4. From the fourth pass on they lay only beside the tiles' pins. Of the 122 left, 116 are shorts, and 102
of those are wires of the top that enter a tile's obstruction on M4 to M6 within 0.3 um of its east edge, where the
tile has its 125 signal pins on M4 at a pitch of 0.672 um. Most sit where the spine meets the top slot's north-east
corner (x 260 to 290 um, y 300 to 350 um), at ``u_tile2`` (44), ``u_tile5`` (31) and ``u_tile3`` (13):

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6
   Short                4      7     41     27     37
   eolKeepOut           0      0      6      0      0

   violation type: Short
        srcs: net:path_x_fine\[77\] inst:u_tile2
        bbox = (268.0690, 311.1840) - (268.2720, 311.2080) on Layer M4

.. image:: psc_cluster_route.png

The picture (``make pictures``) shows the routed top with its cells by unit and the 122 violations as black squares.

The tile's abstract is written with ``-bloat_occupied_layers``, so M4 to M6 are blocked over the whole tile, right
up to its pins. A via onto a pin at the edge then reaches into the blocked area. Access from outside the tile, a
margin between the obstruction and the pins, or a wider pin pitch are the next pass's remedies; none was tried.

Hold repair trial
-----------------

Hold at the top has not been repaired. ``make cluster-hold-trial`` (``flow/psc_cluster/hold_trial.tcl``, 2 threads,
variant ``hold``) ran the flow's hold repair on a copy of ``cluster_cts_4`` with the tree step's clock wire model.
With both corners loaded, as in the flow, it started from -263.7 ps and 5,636 violating endpoints at FF, against
-71 ps and 3,887 in a session with the fast corner alone. The worst paths end on the control clock's registers in
the register file (``u_axil_regs``), mostly at their scan inputs. The control clock is generated at the clock gate
in ``clk_rst``, and with several corners loaded its latency at FF takes the slow corner's delay up to the gate, as
``signoff help closing`` warns, so the flow's repair aims at misses that sign-off, one corner at a time, does not
see. The trial cut the total from -219 to -81 ns in 32 minutes, but stayed at -153.6 ps on
``u_axil_regs/gen_level[1].gen_word[1].word_value[27]`` from its 1,250th iteration to its 9,060th, with 431 cells
resized and 0.4% more area, and was stopped. Hold at the top is therefore to be repaired from the fast corner alone,
or with the control clock's latency set by hand, in the next pass.

Final stage
-----------

``make cluster-final PSC_CORES=8`` filled the rows, extracted the routed top (53,702 nets) and merged the tiles'
GDS. Its final report first stopped on ``ODB-1111``: the L-shaped die leaves 30 obstructions on the threshold-voltage
layers over the notch that the database marks as reserved, and the flow's report deletes every obstruction before
it writes the DEF. ``flow/psc_cluster/final_rc.tcl`` now takes the mark off them first. The stage then took 5.5
minutes. The cluster merges the tile's routed database (variant ``base``), since its views and tree were built from
it; the tile's post-route fix changes only its scan outputs and one driver.

Sign-off
--------

``signoff run signoff/psc_cluster.toml -j 8 --record`` ran every check on the final database in both modes, at SS,
TT and FF. Its figures are in ``runs/signoff.csv``. The function checks pass (design, bench, coverage, mutants with
the known survivors 14, 21 and 90 of ``runs/mutants_coverage.rst``, and gatesim, 20 of 20 on the final netlist), as
do placement, macros, grid, power, corners, parasitics, crossings, constrained, exceptions and sdc. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as it was read
   * - slack
     - setup -1.618 ns at SS (292 endpoints, -179.4 ns), hold -0.800 ns at SS and -0.740 ns at FF (3,864
       endpoints at FF), pulse width -1.262 ns on three result registers
     - the worst setup path runs between the far links' stages in the spine (``gen_link[7]`` to ``gen_link[5]``,
       scan input), the worst hold path into them; hold is not repaired
   * - electrical
     - 1,094 pins over the slew limit at SS, worst 4.227 ns (0.32); 91 pins over their load, worst 216 fF (92)
     - not read yet; the worst nets (``path_x_coarse[92]``, ``down_tile[121]``, ``net13796``) run between the
       tiles' pins and the top slot, and none of them is among the shorted nets
   * - clocks
     - clock slew 1.709 ns on 16 pins (60 ps), port skew 0.524 ns on three result registers (50 ps)
     - ``u_res_out.res_tdata[1]`` to ``[3]`` are clocked at 1.129 ns against a mean of 0.605 ns at SS
   * - routing, lvs
     - 128 rule violations (116 shorts, 6 end-of-line on M4), 14 shorts between nets; the layout trace finds 10
     - the shorts at the tiles' east edges of the detailed route above
   * - ir
     - VDD 3.124% at ``u_tile7`` (3%), VSS within
     - the bump feed and the M8/M9 mesh of ``runs/top_grid.rst``
   * - structure, equiv, rtl (outputs, loops)
     - a loop through the port buffers of ``axil_bresp[0]`` and ``axil_rresp[0]``, two drivers on each
     - port buffering left the tied net under the port's name, see below
   * - structure
     - 76 unread inputs and two constant outputs
     - the fields that the interface ignores; now listed under ``[[allow]]`` with their reasons
   * - rtl (registers, macros)
     - 207 of 12,095 registers differ, 87 of 432 tile inputs differ
     - register arrays of the payoff's exponential pipelines (``special_delay``), renamed by synthesis as in the
       tile (``runs/tile_names.rst``)
   * - size
     - 44,754 cells (42,000)
     - unchanged, see ``runs/top_size.rst``

The drc check passed. Its deck ran on 671 of the die's 3,355 windows, drawn by the check, and it leaves 585,019
markers in 17 rules that stock blocks break too unjudged, so the shorts beside the tiles' pins fall to routing and
lvs. The levels check reads the tile's whole run of the database that the cluster merges (variant ``base``), which
failed rtl and electrical.

Port net names
--------------

The final netlist joined the tie cell of each constant AXI4-Lite response bit to the port through the port's buffer.
The flow buffered the ports while these outputs were tied low: the port moved to the buffer's output net, and the
old net kept the port's name, so the written netlist treats both as one. ``final_rc.tcl`` now renames such a net
(``axil_bresp_0_driver``). On a copy of the final database with that edit, ``--only structure`` (with the new
``[[allow]]`` entries) and ``--only equiv`` passed. ``make cluster-final`` then wrote the final database again with
the edit (the same routing and GDS), and ``signoff run signoff/psc_cluster.toml --only structure,equiv,rtl -j 4``
on it passed structure (7 of 7) and equiv (6 of 6). rtl kept only its register and tile-input items (207 registers,
87 tile inputs). The other checks of the full run were not repeated on the renamed database.

Own checks on the final databases
---------------------------------

Each ran with ``PSC_STAGE=6_final`` on the cluster's final database and the tile's routed database (variant
``base``), with 4 threads:

.. code-block:: text

   slvt_share: PASS psc_tile 22.28% <= 35%
   slvt_share: PASS psc_cluster 0.00% <= 35%
   FAIL  utilization 0.519 at 6_final is outside 0.53 +- 0.01                      (psc_tile)
   FAIL  65 logic cells lie in the channels between tiles                         (psc_cluster)
   flat_setup_ns SS func -2.123
   flat_hold_ns SS func -0.740
   flat_setup_ns FF func -1.486
   flat_hold_ns FF func -0.692
   clock_top_registers_ps SS min 583.0 max 1470.4 skew 887.4 mean 619.5 over 11886
   clock_tile_registers_ps SS min 600.7 max 685.4 skew 84.7 mean 642.4 over 58352
   clock_crossing_ps SS u_tile2 balance +50.1 term 144.6
   clock_crossing_ps FF u_tile2 balance +32.8 term 103.5
   ir_top_drop_pct VDD 2.921 limit 1.0
   ir_total_drop_pct VDD 3.365 limit 3.0

The floorplan check first counted 50,306 cells in the channels at this stage: it took the fill and decap cells,
which the final stage places in every free row, for logic. It now leaves them out, and the 65 cells of the tree
database remain (41 result registers and 24 gates). The flat timing fails at both corners in both modes on paths
across the tiles' boundary. The tiles' registers come 6 to 50 ps after the top's mean at SS, and the clock terms are
98 to 145 ps at SS and 82 to 104 ps at FF, against 145 to 181 and 104 to 121 ps on the tree database. The top's
latest register arrives at 1,470 ps at SS; the check does not name it, and sign-off's clock check names three result
registers clocked 0.52 ns late. The own drop check
gives the same figures as on the placed top, since it models the grid and the tiles' current alone, while sign-off
gives 3.12% on VDD.

``make scan-shift-cluster PSC_STAGE=6_final`` stopped in its chain tracer: the written netlist drove
``port_net_axil_bresp_0_`` from both the tie cell and the port buffer, the same name clash as above. On the copy of
the final database with the nets renamed, the tracer found all 36 chains (11,886 scan flops of the top, lengths 1,822
to 2,972, no inversion), and the tile's four chains shifted at ``6_final``. The shift simulation of the whole
cluster, with the tile's routed netlist in all eight copies, then passed in 43 minutes on one core::

   SCAN PASS 36 chains of 1822 to 2972 flops, 3228 shifts, 46006 output bits compared

It was run as ``make scan-shift-cluster PSC_STAGE=6_final PSC_CLUSTER_RESULTS=<copy>``, on that copy, whose netlist
differs from the final database written since only in the two renamed nets.

Second whole run
----------------

With the pending rows of the first run's failures, the renamed final database and the ``[[allow]]`` entries,
``signoff run signoff/psc_cluster.toml -j 8 --out build/signoff/psc_cluster_open`` (RTL of commit ``ae10445``, before
the change after the freeze) ended::

   SIGNOFF OPEN psc_cluster (not signed off): 21 passed; open: size, rtl, routing, ir, lvs, slack, clocks, electrical, levels

Every failure is on the pending list. Its record check matched all 18 figures of ``runs/signoff.csv``.

Fourth pass: lanes over the west column
=======================================

The floorplan of ``cluster_place_21`` (``runs/cluster_grt.rst``, section Lanes over the west column) routed globally
with 2 units of overflow (``cluster_grt_16``). Its detailed route (``cluster_route_4``, ``make cluster-route
PSC_CORES=12``) ended with no violation after 7 passes, in 1 hour 40 minutes (14.2 CPU hours, 34.2 GB peak), with
586,353 um of wire and 671,498 vias:

.. list-table::
   :header-rows: 1

   * - After pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 14,269
     - 1,388
     - 721
     - 61
     - 2
     - 2
     - 0
   * - Minutes
     - 24
     - 32
     - 15
     - 10
     - 15
     - 0
     - 1

Of the 1,388 violations after pass 1, 1,175 lay in the top slot's logic and 132 in the spine, 85 of those within
1.5 um of a tile's pin edge; the later passes cleared all of them, where the earlier build had ended with 102 shorts
at the tiles' pins.

Post-route fix
--------------

``make cluster-fix`` (``flow/psc_cluster/post_route_fix.tcl``, variant ``fix``) reads the routed base's final
database with its extracted parasitics. It repairs slew, load and setup with both corners loaded, then hold in a
session with the fast corner alone, then legalizes the new and resized cells with every other cell locked and routes
their nets again. Figures from the flow's own timing on the extracted parasitics (nets changed by an earlier step on
estimates), from ``build/psc_cluster/reports/asap7/psc_cluster/fix/6_0_fix.txt`` of ``cluster_fix_1``:

.. list-table::
   :header-rows: 1

   * - Step
     - Corners
     - Setup (ps, endpoints)
     - Hold (ps, endpoints)
     - Slew violations
   * - before
     - SS and FF
     - -54.9, 90
     - -183.3, 1,552
     - 579
   * - after slew, load and setup
     - SS and FF
     - -54.9, 4
     - -183.3, 1,629
     - 15
   * - before hold
     - FF
     - +218.9, 0
     - -45.8, 130
     - 15
   * - after hold
     - FF
     - +192.0, 0
     - +20.0, 0
     - 15

Hold read with both corners loaded is not sign-off's figure: there the control clock, generated at its gate, takes
the slow corner's latency at the fast corner too (``flow/psc_cluster/hold.tcl``). The four setup endpoints left end
at ``u_tile7/scan_en``, where the repair found no move. The fix added 1,128 cells (43 slew buffers, the rest hold
buffers), resized 6 and moved 4, of 62,059 top cells, and 2,188 nets were routed again.

The first route of ``cluster_fix_1`` ran CUGR over the whole design with the other nets keeping their wires, and
stopped on nets of new hold buffers without guides::

   [ERROR GRT-0076] Net _0124_ does not have route guides.

The route step now uses FastRoute's incremental mode and connects each changed net again inside its window, so that
the router takes it as changed. In ``cluster_fix_2`` the detailed route then ended with no violation after 6 passes
(2,262, 119, 26, 2, 2, 0; 40 minutes on 12 threads), but the stage stopped on its own check, since nets were left
unrouted, and wrote no database. A stop after the global route showed 327 of the 2,188 changed nets without guides:
short nets of new hold buffers, within a gcell or two, for which the incremental router writes none. The step now
gives each such net the guides that a full global route gives a short net (its pins' gcells widened by one, on M1
to M4), and writes the routed database before it checks (``cluster_fix_3``).

In ``cluster_fix_3`` the route step gave those 327 nets their guides, and the detailed route ended with no
violation after 4 passes (2,670, 134, 21, 0; about 23 minutes on 12 threads); the routed check passed, and the
flow's final report and GDS of the variant ``fix`` followed. The picture ``runs/psc_cluster_route.png`` shows that
database's cells (``make pictures``).

Sign-off of this database (``signoff run signoff/psc_cluster.toml -j 10 --out build/signoff/psc_cluster_fix``)
had, when this record was written, passed lock, size, placement, structure, crossings, design, bench, coverage,
grid, parasitics, corners, gatesim, power, macros, exceptions, constrained, sdc, equiv and mutants. Clocks, lvs and
routing failed only on their pending rows, under which nothing failed any more (the rows are removed). Open:

- slack: setup -0.171 ns at SS in ``func``, 50 of 24,704 endpoints (``u_axil_regs/select_onehot[15]`` to
  ``gather_value[5][10]``); hold passed.
- electrical: 22 pins over the 0.32 ns slew limit at SS, worst 0.606 ns on ``u_payoff/gen_fifo[3]`` entry 39.
- ir: 59.1% on VSS at ``clkbuf_1_1_0_clk`` (111.618, 306.18), a clock buffer in the row just below ``u_tile2``; a
  figure of that size points at a cell off the rail, which was not yet read.
- rtl: 198 of 12,328 registers and 87 of 432 tile inputs differ from the RTL.

The run ended SIGNOFF FAIL with 21 checks passed. Levels also failed only on its pending row (removed). The record
check failed because ``runs/signoff.csv`` still holds the earlier routed build's figures (setup -1.618 ns, hold
-0.800 ns), since this run was not made with ``--record``. Antenna, frozen, rebuilt and faults were not applicable.

