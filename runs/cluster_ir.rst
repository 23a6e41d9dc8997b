======================================
Cluster static drop at the tiles' pins
======================================

Sign-off's run on the routed cluster failed its static drop on VDD at 3.124% (21.9 mV of 0.7 V, limit 3%) at
``u_tile7``, and passed VSS at 2.709% at ``u_tile5``. The drop sat in the tiles' own M6 supply pins, between the
nearest M7 strap and the middle of each pin. The M7 straps now come in VSS and VDD pairs centred on the pins'
middles of every tile, which takes the cluster to 2.211% on VDD and 2.170% on VSS.

Where the drop sat
==================

Sign-off's PDNSim gives each tile one supply node, tied to the middle of each of its 16 M6 pins a net, and draws the
tile's 59.0 mW (84.3 mA) there. A pin is 0.288 um wide, 1.32 ohm/um at 0.38 ohm a square. The current therefore
runs along the pin from the nearest M6 to M7 via into its middle. The pins are centred in the tile, so the middle
lies at x = 135.216 um in the west column and 413.316 um in the mirrored east column. With the M7 pairs at 10.8 um
from x = 4.16 um, the nearest VDD strap was 0.368 um from the middle in the west and 2.332 um in the east.

The drop map is the sign-off run's ``VDD.current.csv`` and ``VSS.current.csv``, with the resistance of each
element from ``write_pg_spice`` on the same database at sign-off's sheet and cut values. At the middle of one pin of
``u_tile7``:

.. code-block:: text

   M6,413.3160,556.0170,M6,415.6480,556.0170,3.616e-03     2.332 um of pin, 3.08 ohm: 11.1 mV
   M6,415.6480,556.0170,M7,415.6480,555.7450,3.302e-03     V6 array, 0.29 ohm: 1.0 mV

The table splits each tile's drop into the pin from the nearest via to the middle (median over the 16 pins) and the
rest, which is the drop at that via from the bumps down through M9, M8, M7 and V6.

.. list-table:: Sign-off drop at each tile (mV of 0.7 V), before the change
   :header-rows: 1

   * - Rail
     - Tiles
     - Nearest strap (um)
     - Tile drop
     - In the pin
     - Bumps to the via
   * - VDD
     - ``u_tile0`` to ``u_tile4``
     - 0.368
     - 13.1 to 14.6
     - 1.9 to 2.5
     - 11.2 to 12.6
   * - VDD
     - ``u_tile5`` to ``u_tile7``
     - 2.332
     - 21.3 to 21.9
     - 11.1 to 12.4
     - 9.5 to 10.2
   * - VSS
     - ``u_tile0`` to ``u_tile4``
     - 1.456
     - 17.8 to 18.5
     - 7.5 to 8.2
     - 9.6 to 10.9
   * - VSS
     - ``u_tile5`` to ``u_tile7``
     - 1.244
     - 17.8 to 19.0
     - 6.5 to 7.5
     - 10.8 to 11.7

The path from the bumps to the vias differs little between the columns. The east tiles lost about 9 mV more in
their pins only because the mirror moved their pin middles against the strap pattern. The top cells are not the
limit: the worst of them drops 6.7 mV on VDD and 6.5 mV on VSS, and about as much after the change.

The change
==========

The M7 pitch is 10.3 um and the offset 8.912 um, so a VSS strap lies 0.544 um west and a VDD strap 0.544 um east of
every tile's pin middle. The column middles are 278.1 um apart (tile width 266.112 um and the 11.988 um spine), 27
pitches. On the rebuilt floorplan (tile 260.928 um wide) the script derives pitch and offset from the columns'
middles instead: 272.916 um apart, 26 pitches of 10.497 um (FLW-0951). ``flow/psc_cluster/pdn.tcl`` first checked the phase of every tile's VDD pins against the pairs before it
defines the grid and stops with FLW-0950 otherwise. With the former pitch and offset it stopped on ``u_tile0``
(0.912 um off), and with the offset alone changed, 3.388 um off.

Over ``u_tile0`` the straps take 563 of 4,158 M7 tracks (13.5%, a track lost within 0.072 um of a strap), against
562 before, and 559 over ``u_tile7``. Widths, spacings and cut pitches are unchanged. The bumps stand on M9 only, so
``flow/bumps.py`` writes the same ``signoff/psc_cluster.power.toml`` from the new floorplan database.

Runs
====

``make cluster-floorplan PSC_CORES=2`` ran on the synthesis results of the routed cluster with the tile's routed
views, and pdngen built the grid without a warning. ``make cluster-bumps`` left the committed feed points
unchanged.

For the drop, the routed cluster (``6_final.odb`` of the last sign-off run) was copied, its supply wires and M9 pins
were deleted and ``pdngen`` ran on ``flow/psc_cluster/pdn.tcl``. Signal wires were left as routed, so that copy
has shorts against the new straps and serves the drop analysis only. Sign-off ran ``--only ir`` on a scratch
configuration that points at the copy, with the tile's power from its own sign-off run (59.01 mW a copy). The own
check ran as ``make top-ir PSC_STAGE=6_final`` with the routed tile.

.. list-table:: Static drop (%), before and after
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Worst tile (VDD, VSS)
   * - sign-off, whole cluster run, 0.7 V
     - M7 at 10.8 um
     - 3.124
     - 2.709
     - ``u_tile7``, ``u_tile5``
   * - sign-off ``--only ir``, 0.7 V (``ir_p103``)
     - M7 pairs on the pin middles
     - 2.211
     - 2.170
     - ``u_tile0``, ``u_tile5``
   * - ``make top-ir``, top only, SS 0.63 V
     - M7 at 10.8 um
     - 2.921
     - 2.476
     - ``u_tile7``, ``u_tile5``
   * - ``make top-ir``, top only, SS 0.63 V
     - M7 pairs on the pin middles
     - 1.984
     - 1.952
     - ``u_tile0``, ``u_tile5``
   * - ``make tile-ir``, routed tile, SS 0.63 V
     - tile grid
     - 0.444
     - 0.484
     - 

The own check passes on the new grid with the limits of the next section, and fails on the former one.

.. code-block:: text

   drop/VSS  2.1703 % (at most 3), 15.2 mV at u_tile5 (413.316, 349.893)
   drop/VDD  2.2109 % (at most 3), 15.5 mV at u_tile0 (135.216, 45.717)

   ir_top_drop_pct VDD 1.984 limit 2.4
   ir_total_drop_pct VDD 2.428 limit 3.0
   ir_top_drop_pct VSS 1.952 limit 2.4
   ir_total_drop_pct VSS 2.436 limit 3.0

After the change every tile loses 2.7 to 3.7 mV in its pins, and 9.7 to 12.5 mV from the bumps to the vias. The west
tiles lost about 1 mV on VDD, whose strap moved from 0.368 to 0.544 um, and the rest gained.

Split between the levels
========================

The tile's own grid drops under 0.5% and the top carries the rest, so the split of the 3% is now 0.6% inside a tile
and 2.4% in the top (Hyssop-PSC design review, finding R8). ``ir_tile.tcl`` and ``ir_top.tcl`` hold these limits.
On the former grid the own check fails with them (top 2.921% on VDD against 2.4%, total 3.365% against 3.0%).

Not checked
===========

- The grid has not been through placement, routing or a whole sign-off run. The routed copy keeps its old signal
  wires, so DRC and LVS on it mean nothing, and the new pitch's effect on M7 routing is judged only by the track
  count.
- The drop in a tile's pin is a property of the analysis, which draws a tile's current at its pin middles. A real
  tile draws it along the pins through its M5 straps every 5.4 um, so the 2.7 to 3.7 mV still counted in the pins is
  mostly not there.
- Neither the bump pitch nor a wider M7 pair over the tiles was tried. The 9.7 to 12.5 mV from the bumps to the vias
  is now the larger part of the drop.
- The alignment holds only for the present spine and tile width. FLW-0950 stops the floorplan otherwise, and the
  pitch and offset must then be derived again.

Rails along the tiles' edges
============================

Sign-off of the post-route fix's database of the current floorplan (``cluster_fix_3``) failed ``ir`` on VSS::

   drop/VSS  59.147 % (at most 3), 414 mV at clkbuf_1_1_0_clk (111.618, 306.18)
   drop/VDD  1.941 % (at most 3), 13.6 mV at u_tile4 (132.624, 553.317)

Cause
-----

Sign-off's voltage file (``ir/VSS.voltage.csv`` of that run) puts every point over 2% on three VSS rails: y 306.18 um
(274 instances, the row just below ``u_tile2``), 397.98 um (231, just above it) and 407.70 um (233, just below
``u_tile4``). 30 of them are cells that draw current, most of them the clock trunk (``clkbuf_0_clk``,
``clkbuf_1_0_0_clk``, ``clkbuf_1_1_0_clk`` and ``psc_clkbal_*`` buffers) and repair buffers. The database shows why
(a probe reading the supply wires around ``clkbuf_1_1_0_clk``): the M5 VSS straps stop at y 305.663 um, above the
rail at 305.64 um and short of the rail at 306.18 um, which is the cell's top rail. pdngen puts no via stack on a
rail that runs along a tile's edge, since it would enter the tile's halo, and trims the strap at its last via. Such
a rail is fed only where the tile does not cover it, at its ends, up to 260 um from a cell on it. The grid of the
earlier build had no row that close to a tile edge, and its drop was 2.2%.

A scan of the database for every follow-pin rail farther than 10 um from an M5 strap of its net found 12 stretches,
all on VSS, along the north and south edges of the tiles in the west column, with 32 to 35 cells on them.

Fix
---

The floorplan is not changed in this revision (its routed base stays as it is). The post-route fix
(``flow/psc_cluster/rails.tcl``, called at the start of its setup step) finds the stretches of rail farther than
``PSC_RAIL_REACH_UM`` (10 um) from every M5 feed, puts a placement blockage over the rows on either side of each
stretch (between the tap cells that stand in them; a tap under a blockage fails the placement check, DPL-0004), and
moves the cells on them out with every other cell locked. A placement check and a second scan follow, and the step
stops if a cell is left on an unfed rail. The moved cells' nets are routed again with the fix's other changes. The
lasting fix belongs to the floorplan (rows cut back from the tiles' edges, or a strap via that the halo allows) at
the next rebuild of the base.

.. code-block:: text

   [INFO FLW-0992] 12 rail stretches farther than 10 um from an M5 feed, 32 cells on them: ...
   [INFO FLW-0994] 132 row blockages; 32 cells moved off unfed rails

Result
------

Sign-off of the fix's database (run ``psc_cluster_fixc``, ``runs/cluster_fix.rst``) passed both rails; its
pending row is removed. The figures are the largest drops in that run's ``ir/VSS.voltage.csv`` and
``ir/VDD.voltage.csv`` against 0.7 V:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``cluster_fix_3``
     - ``cluster_fixc``
   * - VSS
     - 59.147%, 414 mV at ``clkbuf_1_1_0_clk``
     - 2.054%, 14.4 mV at ``u_tile5`` (405.540, 349.893)
   * - VDD
     - 1.941%, 13.6 mV at ``u_tile4``
     - 1.941%, 13.6 mV at ``u_tile4`` (132.624, 553.317)
