===============================
Hyssop-PSC integration notes
===============================

The cluster is delivered as one hardened block, ``psc_cluster``, which holds eight copies of the hardened tile
``psc_tile`` and the top logic. It is delivered in two revisions. The base revision has the pins and budgets of the
specification (``doc/spec.rst``). The eco revision is the late change (specification, section The late change),
made as an ECO on the routed base database. The tile has one revision, which both revisions of the cluster hold.
Ports, registers and the protocol at the ports are given in the interface document (``doc/interface.rst``).

Hand-off views
==============

``make views`` writes the views of every level and revision from the final databases into
``build/views/<design>/<revision>/``, in the order tile, base, eco. A missing database or mode SDC stops it, and a
revision's folder is replaced only once every view of it has been written.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - ``<design>.gds``
     - layout, with the tiles merged into the cluster
     - the flow's ``6_final.gds``
   * - ``<design>.lef``
     - abstract with pins and obstructions
     - ``write_abstract_lef`` on the final database
   * - ``<design>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``write_timing_model``, one OpenROAD session for each corner
   * - ``<design>.v``
     - final gate netlist, flat, with the tiles as instances of ``psc_tile``
     - the flow's ``6_final.v``
   * - ``<design>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block
     - the flow's ``6_final.spef``
   * - ``<design>_func.sdc``, ``<design>_shift.sdc``
     - constraints by mode, with the port delays' reference pins resolved
     - the revision's mode SDC, read on the extracted database and written back by ``write_sdc``
   * - ``<design>_pins.csv``
     - pin order: each signal port with its edge, order along the edge, layer and centre
     - ``flow/pin_order.py`` on the final database

The variants come from make variables. The tile's views are written from its post-route fix stage
(``PSC_TILE_FINAL_VARIANT``, default ``fix``), the base revision from the clock trim that ends the cluster's
post-route fix (``PSC_CLUSTER_BASE_VARIANT``, default ``trim``) and the eco revision from the last route that ends
the ECO (variant ``eco_clear``), with its mode SDCs from ``make eco-constraints``. The cluster's
Liberty views read the tile's views of the same corner from ``build/views/psc_tile/base/``.

Outline and placement
=====================

Both levels have their origin at the lower left corner of the bounding box. The tile is a rectangle of
|tile-outline|. The cluster is an L inside a bounding box of |cluster-outline|. The south-east quarter of the box is
the notch, which holds the chip's job scheduler and contains no cell, wire or supply metal of the cluster. With the
tile's width W and height H (um), the cluster's outline is

    width  = 2 x 2.16 + 2 W + 11.988

    height = 2 x 2.16 + 6 H + 5 x 10.8

and the notch spans x = W + 16.308 to the east edge and y = 0 to 3 H + 32.4 (|notch-span|). The inner corner is
the notch's north-west corner.

LEF has no polygon outline and the kit defines no overlap layer, so ``psc_cluster.lef`` gives the bounding box as
its size. Its obstructions are cut back to the L, so the notch is free on every layer. The chip's placer must still
be told that the notch may hold other cells, because it takes a block's size for its footprint.

Inside the cluster the tiles stand in two columns, unrotated in the west column and mirrored about their vertical
axis (``MY``) in the east one, so that every tile's port edge faces the spine between the columns. The tile's pins
are on track in both orientations.

Pins
----

Signal pins are flush with their edge, on M4 to M7: the cluster's are 0.192 um long, and the tile's 1.2 um,
reaching past its pin-access strip. ``<design>_pins.csv`` gives every one. Its order
column counts along each edge from the lower coordinate (south to north on an east edge, west to east on a north or
south edge). The pins on the notch edges are reached from the notch, so the chip must leave its wires room beside
those edges.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Ports
     - Edge
     - Layers and spacing
   * - ``psc_tile``
     - all 125 signal ports
     - east
     - M4, spread evenly, ``clk`` in the middle, each chain's ``scan_in`` and ``scan_out`` at the middle of its
       quarter
   * - ``psc_cluster``, both
     - ``clk``, ``rst_n``, ``axil_*``, ``job_*``, ``scan_en``, ``test_mode``, ``scan_*`` (313)
     - notch east, beside the top slot only, ``clk`` and ``rst_n`` nearest the inner corner, then ``axil_*``,
       ``job_*``, the test controls and the scan ports
     - M4 and M6 alternating, evenly spread over |notch-pin-span|
   * - ``psc_cluster``, base
     - ``res_*`` (131)
     - north, above the west column, from x = 213 um westwards, every other lane of the west column's M7 lanes
       (``flow/floorplan_cluster.py``): ``res_tready``, ``res_tvalid``, ``res_tlast``, then ``res_tdata[0]`` to
       ``res_tdata[127]``
     - M7, 0.768 um apart where no strap pair of the grid lies between two pins, more where one does; the exact
       positions are in the pin-order view
   * - ``psc_cluster``, eco
     - ``res_*`` (131)
     - notch south, within the 100 um of that edge nearest the inner corner: x = 278.268 to 358.908 um at
       y = 304.56 um, ``res_tdata[127]`` to ``res_tdata[0]``, then ``res_tlast``, ``res_tvalid`` and
       ``res_tready``, from the inner corner eastwards (the base revision's order from west to east)
     - M5, 0.48 um apart, with no pin within 0.3 um of the top's M7 supply straps over the edge (38 slots left
       free, in pairs of gaps every 10.5 um; the ECO stage of this build, FLW-0965); the eco revision's pin-order
       view puts these 131 pins on ``notch south``

Supply
======

Each level has one supply, ``VDD`` and ``VSS`` at 0.63 V at the slow corner. The tile's supply pins are its 17 M6
straps of each rail, 0.288 um wide and 5.4 um apart, which run across the whole core. The cluster joins every one of
them with M7 straps (0.544 um at a 10.497 um pitch for each rail) that drop from a mesh of 2.0 um straps at a 6.0 um
pitch for each rail on M8 and M9. The cluster's supply pins are its M9 straps, which cover a third of the layer for
each rail. M8 and M9 carry no signal.

The cluster is fed from bumps in a square array at a 43.2 um pitch, centred on the bounding box, with VDD and VSS
alternating like a checkerboard. Each 16 um pad feeds every M9 strap of its rail under it, at points 2 um apart over
the pad's height. Sites over the notch, and sites whose pad would reach past the die edge, are left empty, which
gives 70 bumps for each rail (1,488 feed points on VDD and 1,512 on VSS). ``flow/bumps.py`` writes the feed points
from the floorplan database into ``signoff/psc_cluster.power.toml``, which sign-off uses as the supply sources. The
chip's bumps must stand at those sites, because the drop figures below rest on them.

The static drop limit is 3% of the supply for each rail, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Measured
     - Run
   * - tile grid, M1 to M6
     - 0.6%
     - |drop-tile|
     - sign-off of the tile, check ``ir``
   * - cluster grid, bumps to the tiles' M6 pins
     - 2.4%
     - |drop-top|
     - ``make top-ir PSC_STAGE=6_final``
   * - cluster and tiles together
     - 3.0%
     - |drop-total|
     - sign-off of the cluster, check ``ir``

The load counts 3.5 mW for each ``fakeram_256x64`` and 2.0 mW for each ``fakeram7_256x32``. The own check draws each
tile's power at the centres of its M6 pins, which overstates the drop along the pins, while sign-off reads each
tile's power from the tile's own run (``runs/top_grid.rst``).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Mode
     - Clock
     - Use
   * - ``clk``
     - in
     - ``func``
     - ``clk_core``, 1.0 ns
     - every register of the top and the tiles, directly or through a clock gate
   * - ``clk``
     - in
     - ``shift``
     - ``clk_scan``, 10.0 ns
     - every scan flop, with every clock gate passing
   * - ``axil_clk``
     - out
     - ``func``
     - ``clk_ctl`` forwarded, 2.0 ns
     - clock of the AXI4-Lite partner; each of its rising edges follows a rising edge of ``clk``
   * - ``axil_clk``
     - out
     - ``shift``
     - equal to ``clk``
     - 
   * - ``rst_n``
     - in
     - both
     - asynchronous
     - reset, active low, at least 16 cycles of ``clk`` with ``clk`` running

``clk_ctl`` is ``clk`` passed on alternate cycles by the clock gate in ``clk_rst``. It runs through every reset, so
``axil_clk`` never stops. ``rst_n`` enters a two-flop synchronizer. Its path to the first stage is bounded to 1.0 ns
without clock latency and has no hold check. At the tile, ``rst_n`` is a synchronous input, registered in the top and
again next to each tile, and ``tile_id`` is tied at the top.

The cluster's clock tree is balanced to the tiles' registers, not to the tiles' clock pins, and the mean clock arrival
at the cluster's registers is |latency-cluster| after the ``clk`` pin at SS. A chip register that exchanges data with
the cluster must be balanced to that arrival, because the port budgets count from it. The tiles hang on a trunk of
their own, each behind a chain of ``BUFx2`` pads; ten of those pads are of the regular or super-low threshold
voltage (the clock trim), and they are the top's only SLVT cells, so a chip flow that reads the cluster's netlist
needs the kit's SLVT library as well.

Constraints
===========

Each level has three SDC files in ``constraints/``, in ps and fF. The two sign-off modes hold the test inputs by
case analysis. The flow's own SDC leaves them free, so that one repair covers both modes, and the timing views are
written from it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func``
     - ``clk_core``, and at the cluster ``clk_ctl`` and ``axil_clk``
     - 0, 0
   * - ``shift``
     - ``clk_scan``, and at the cluster ``axil_clk``
     - 1, 1
   * - flow
     - as ``func``
     - free

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late, and the
tile's SRAMs by 10%. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. The budgets
below are the delays outside the block, maximum in and out, and apply in both modes of a revision. Every minimum
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - Eco
     - Counted from
   * - tile, every data port
     - 700 ps
     - 700 ps
     - the tile's mean register clock arrival
   * - ``job_*``
     - 400 ps
     - 500 ps
     - the cluster's mean register clock arrival
   * - ``res_*``
     - 450 ps
     - 550 ps
     - the cluster's mean register clock arrival
   * - ``axil_*``
     - 900 ps
     - 900 ps
     - the ``axil_clk`` pin
   * - ``scan_in*``, ``scan_out*``
     - 200 ps
     - 200 ps
     - the cluster's mean register clock arrival

The mean clock arrival is the mean over the block's registers of the latency of their active edge, and the SDC names
the register clock pin nearest that mean at every corner as the reference pin of each port delay. In the mode SDCs
of the views that pin is written out, so they read without the sign-off helpers that the committed files source.

Timing views
============

The Liberty views are written from the flow SDC after the tree, with the clocks propagated and no driver on ``clk``,
because ``write_timing_model`` would add the driver to every arc. Each arc therefore counts from the ``clk`` pin and
carries the block's own insertion delay, and the ``clk`` pin carries the shortest and longest insertion as clock tree
path arcs. Because ``scan_en`` and ``test_mode`` are free, the views hold the scan arcs as well as the functional
ones. Each corner is written in a session of its own, because with several corners loaded the fast view got the slow
clock-to-output.

Their limits:

- ``write_timing_model`` sets the port delays, loads and derates aside, so the views hold no on-chip variation. The
  chip applies its own derates to them.
- Setup and hold arcs are single values, independent of the input slew. Clock-to-output arcs are tables over the
  output load.
- The model makes no arcs for a clock generated inside the block, so the cluster's views are written without
  ``clk_ctl`` and ``axil_clk``. The AXI4-Lite arcs then count from ``clk`` through the control clock gate, but only
  the rising edges of ``clk`` at which ``axil_clk`` rises launch or capture them. The chip must therefore time these
  paths over two cycles of ``clk`` (a multicycle of 2 counted on ``clk``). ``axil_clk`` has a rising-edge arc from
  ``clk``, which gives its delay, and a falling-edge arc for its fall, whose rise table has no meaning.
- Inputs that the interface ignores (``job_tdata`` bits 15:8, 63:48 and 127:80, ``axil_awaddr[1:0]`` and
  ``axil_araddr[1:0]``) and the constant outputs ``axil_bresp[0]`` and ``axil_rresp[0]`` have no arcs.
- The kit's SRAMs have a typical view only, which the tile reads at every corner. Every figure of a path through an
  SRAM is therefore an estimate. The tile's ports are registered next to the pins, so no arc of the tile's views
  crosses an SRAM, but the tile's own slack at SS and FF rests on these models.
- The kit has one set of extraction rules, so the three SPEF files are the same extraction, named by corner for the
  chip's flow. Sign-off extracts the layout again with the same rules and via resistances.
- In the ``shift`` mode OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, because
  the kit's ICG view gives its clock arc the condition ``(ENA) + (!ENA * SE)``. Timed from the views with the kit's
  Liberty, the registers behind the gates then lose their checks, and the tile's worst shift hold reads 42.2 ps
  where sign-off, which times them, reads 24.7 ps (``runs/views.rst``). A chip-level timing of the shift mode needs
  an ICG view without that condition. The functional mode from the views agrees with sign-off.
- The LEF's obstructions cover every used layer right up to the pins. A wire that reaches a pin must come straight
  from outside, since a via beside the pin lands in the obstruction.

The timing of the routed blocks at sign-off:

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Setup and hold slack
     - Sign-off
   * - ``psc_tile``
     - |slack-tile|
     - |signoff-tile|
   * - ``psc_cluster``, base
     - |slack-base|
     - |signoff-base|
   * - ``psc_cluster``, eco
     - |slack-eco|
     - |signoff-eco|

Scan
====

The design is fully scanned with ``SDFHx1`` flops, which have only an inverted output, so each flop inverts the bit
it passes on. A chain with an odd number of inversions returns its pattern inverted (|scan-inversion|). Every clock
gate passes the clock while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
   * - tile t, chain c (t = 0 to 7, c = 0 to 3)
     - ``scan_in[4t+c]``, ``scan_out[4t+c]``
     - |scan-tile|
   * - top, chain c (c = 0 to 3)
     - ``scan_in[32+c]``, ``scan_out[32+c]``
     - |scan-top|

Shift runs on ``clk_scan`` (10 ns) with ``scan_en`` and ``test_mode`` at 1. A full load takes as many cycles as the
longest chain. ``make scan-shift`` simulates a shift through every chain of the final netlists.

The late change
===============

The eco revision differs from the base as follows.

- The 131 ``res_*`` pins leave the north edge for the notch's south-facing edge, within the 100 um of it nearest the
  inner corner, beside the chip's router, in the same bit order. No other pin moves, and no other pin stands on that
  edge.
- The budgets tighten to 500 ps for the job stream's inputs and 550 ps for the result stream's outputs. The slack on
  them is |eco-job| and |eco-res|.
- The result nets are routed again from the result output registers near the inner corner to the new pins, through
  spare cells placed along that route in the base and through new buffers.
- The clock tree, the tiles and the RTL are unchanged, and the ECO netlist is equivalent to the frozen RTL. At most 5%
  of the top's cells may be added or moved, and the ECO changes |eco-changed|. The tiles' layout in the eco GDS is
  compared with the base tile GDS (|eco-xor|).

The eco revision's views come from the ECO's final database (``eco_clear``) and its own mode SDCs. Its Liberty views are written
from the same flow SDC as the base's, because ``write_timing_model`` sets the port budgets aside.

Open points
===========

- The design is not signed off. The items that are still open at each level are listed in ``signoff/pending``, and
  the README's table gives the measured results against the targets.
- The figures of this document come from the final databases: the tile's variant ``fix``, the base revision's
  ``trim`` and the eco revision's ``eco_clear`` (ECO stage, timing round with its second routes, the result paths'
  swaps and the last route of this build, sign-off run ``psc_cluster_eco_clear``). ``make views PSC_CORES=2`` wrote
  the views of both levels and both revisions (10 minutes), and ``make views-cluster-eco PSC_CORES=1`` wrote the eco
  revision's again from ``eco_clear``; no chip flow has read them.
- The AXI4-Lite arcs of the cluster's views need the multicycle described above at the chip. A view with
  ``axil_clk`` as a clock of its own would need a characterizer that keeps clocks generated inside a block.

.. |tile-outline| replace:: 260.928 x 90.720 um
.. |cluster-outline| replace:: 538.164 x 602.640 um (``SIZE`` in the base revision's ``psc_cluster.lef``, ``make views PSC_CORES=2`` on ``trim``; the eco revision's is the same)
.. |notch-span| replace:: x = 277.236 to 538.164 um and y = 0 to 304.56 um, the part of the bounding box that the obstruction rectangles of the base revision's ``psc_cluster.lef`` leave free
.. |notch-pin-span| replace:: y = 206.220 to 303.564 um (pin centres at x = 277.140 um in the base revision's ``psc_cluster_pins.csv``)
.. |latency-cluster| replace:: 637.9 ps (mean of the top's registers, 604.2 to 671.5 ps; ``make clock-tree`` on the base's final database, variant ``trim``)
.. |drop-tile| replace:: 0.445% on VDD and 0.398% on VSS (tile sign-off, run ``tile_rebuild_fix2``)
.. |drop-top| replace:: 1.762% on VDD and 1.873% on VSS (``make checks`` on the base's final database, ``trim``)
.. |drop-total| replace:: 1.94% on VDD and 2.05% on VSS (cluster sign-off of the base, run ``psc_cluster_trim2``)
.. |slack-tile| replace:: +11.0 ps setup at SS and +13.1 ps hold at FF (tile sign-off, run ``tile_rebuild_fix2``)
.. |slack-base| replace:: +13.7 ps setup at SS, +9.7 ps hold at SS and +13.7 ps at FF (cluster sign-off of the base's final database, run ``psc_cluster_trim2``)
.. |slack-eco| replace:: ECO revision's final database: +10.5 ps setup at SS, result outputs included, and +9.9 ps hold (run ``psc_cluster_eco_clear``)
.. |signoff-tile| replace:: SIGNOFF PASS, 28 checks passed, and 29 with ``--release`` (run ``tile_rebuild_fix2``)
.. |signoff-base| replace:: SIGNOFF OPEN, not signed off (run ``psc_cluster_trim2``): 28 checks passed and rtl is open as a ``tool:`` row (``signoff/pending``)
.. |signoff-eco| replace:: SIGNOFF OPEN, not signed off (run ``psc_cluster_eco_final``): 29 checks passed and rtl is open as a ``tool:`` row (``signoff/pending``)
.. |scan-inversion| replace:: one of each tile's four chains inverts and one of the top's four, 9 of the cluster's 36; chain count of ``make checks`` on the final databases
.. |scan-tile| replace:: 1,823 to 1,824 (7,295 in the tile's four chains; ``make checks`` on the tile's final database)
.. |scan-top| replace:: 2,955 to 2,958 (11,829 in the top's four chains, with 360 lockup latches; chain count of ``make checks`` on ``trim``)
.. |eco-job| replace:: not read out for the job inputs alone; the setup check inside the block, which holds those paths, passes at SS (run ``psc_cluster_eco_clear``)
.. |eco-res| replace:: met: the result outputs are among the endpoints of the +10.5 ps setup at SS (run ``psc_cluster_eco_clear``), after the swaps of ``eco_swap`` on their paths
.. |eco-changed| replace:: 177 cells added, 507 removed and 47 moved by the ECO stage, 731 of the base's 63,296 top cells (1.15%, the stage's own count), then 88 added, 63 resized and 18 moved by its timing round and 17 swapped to SLVT on the result paths, and the wires of four nets changed by its last route; 330 cells added or moved in all (0.52%) (``runs/held_write.rst``, section Layout)
.. |eco-xor| replace:: every one of the eight tiles is equal on all 45 layers, ``make tile-xor`` on the ECO revision's final GDS (variant ``eco_clear``)
