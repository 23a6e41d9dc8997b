=========================================
Cluster rebuild to global route
=========================================

The cluster top was built again from synthesis with the views of the rebuilt tile (``runs/tile_rebuild.rst``,
before its clock buffers), the name-keeping synthesis hook, the M7 straps on the tiles' pin middles, the result
registers, far-link stages and spares placed by the floorplan script, the chains stitched by location with lockup
latches, and hold repaired with the fast corner alone. Every run used 6 or 8 threads. The placement of ``cluster_grt_12`` was run again after the spare tie nets were
renamed and gave the same figures as ``cluster_place_16`` and ``cluster_cts_7``. None reached detailed
routing: the global route overflows at the spine's mouth, and by the rule of the flow no detailed route starts
with overflow.

Synthesis and size
==================

Sign-off's size check (``signoff run signoff/psc_cluster.toml --only size``, folder ``cluster_size``) passes on the
rebuilt netlist::

   pass cells: 44471 cells (at most 69000), buffers and ties aside; 46000 planned
   figures: synth_cells=47709 logic_cells=44471 registers=11888

Placement
=========

Timing at SS after placement, ideal clocks, from ``make cluster-place`` (``build/psc_cluster/place_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ps)
     - TNS (ns)
     - Violating endpoints
   * - ``cluster_place_14``
     - rebuild; result registers, their drivers and the port buffers in the result box
     - -163.3
     - -5.54
     - 114
   * - ``cluster_place_15``
     - the buffer on each result port placed below its pin at the spine's north end
     - -107.5
     - -0.62
     - 23
   * - ``cluster_place_16``
     - result box inside the top slot's north-east corner, spares south of the spine's mouth
     - -105.7
     - -0.55
     - 21

In ``cluster_place_14`` the 131 result outputs were driven across 314 um of unbuffered wire (``output343`` at y 288
to ``res_tdata[87]`` at y 602, 911 ps of slew on placement estimates). The resizer leaves a net that drives an output
port as it is: a repair of the tree database on placement estimates removed every other slew violation but left
all 128 ``res_tdata`` nets. With the port buffers below the pins the long wire is an inner net, and the resizer
buffers it. The worst paths left are ``res_tready`` into the result registers and ``res_tvalid`` out of them, over
the 300 um between the result box and the north pins.

Clock tree and hold
===================

The tree's balance (``flow/psc_cluster/clock_balance.tcl``) gave at SS, for ``cluster_place_16``::

   [INFO FLW-0966] before: ungated registers 446.3 ps (3495), gated 670.7 ps (8726), tiles' registers 719.6 to 785.3 ps
   [INFO FLW-0966] after: ungated registers 673.2 ps (3495), gated 675.6 ps (8726), tiles' registers 652.3 to 668.8 ps

Setup repair after the tree ended at -153.8 ps (225 endpoints, on ``u_tile4/scan_en``), and at -180.3 ps in
``cluster_place_14``. Hold was repaired at FF alone with a margin of 20 ps (``flow/psc_cluster/hold.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints below 0 before
     - Hold buffers
     - Worst hold after (ps)
     - Endpoints below the margin after
   * - ``cluster_cts_5`` (place 14)
     - 844
     - 9,550
     - -39.6
     - 30
   * - ``cluster_cts_6`` (place 15)
     - 540
     - 9,699
     - +18.3
     - 0
   * - ``cluster_cts_7`` (place 16)
     - 708
     - 9,465
     - -43.2
     - 23

Most hold endpoints are scan inputs between neighbouring flops, whose slack at FF lies between 0 and 20 ps. The
repair of ``cluster_cts_7`` stopped with 23 endpoints below the margin, worst on
``u_payoff/gen_fifo[1].u_fifo.gen_entry[0].entry[30]/SI``, which was not looked into.

Global route
============

CUGR routes the tree database in about 16 s after 144 s of pin access.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Wire overflow
     - Worst setup on global-route parasitics (ns)
     - Slew violations
     - Outcome
   * - ``cluster_grt_6``
     - ``cluster_cts_5``
     - 1,341
     - -2.993
     -
     - repair on global-route parasitics stopped on RSZ-0074
   * - ``cluster_grt_7``
     - ``cluster_cts_6``
     - 1,369
     - -2.287
     -
     - RSZ-0074, then a crash in detailed placement
   * - ``cluster_grt_8``
     - ``cluster_cts_7``
     - 1,615
     - -2.810
     - 1,327 (108 load)
     - repair on placement estimates ended at -168.7 ps, then the same crash
   * - ``cluster_grt_9`` to ``_11``
     - ``cluster_cts_7``
     - 1,615
     - -2.810
     - 1,327
     - incremental route: GRT-0265; a second route in the session: 90,036 overflow, GRT-0076
   * - ``cluster_grt_12``
     - ``cluster_cts_7``
     - 1,508
     - -3.440
     - 1,374 (100 load)
     - repair on placement estimates ahead of the route

The resizer stops when it builds a net's tree from CUGR's routes::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_payoff/u_sums/_15342_/Y' and net
   'u_payoff/u_sums/second_carry_next\[38\]' at grid (196935, 288135): found route to 1 pins, expected 2

With the repair on placement estimates, a detailed placement inside ``global_route -start_incremental`` crashed in
``grt::GlobalRouter::addDirtyNet`` on a removed buffer's net, and the incremental end stopped on
``[ERROR GRT-0265] Segment 90 of net u_axil_regs/_05696_ is not a horizontal/vertical line or via``. The repair
therefore now runs in ``PRE_GLOBAL_ROUTE_TCL``, and ``POST_GLOBAL_ROUTE_TCL`` only reports.

Where the overflow lies
=======================

On placement estimates the repair ahead of the route of ``cluster_grt_12`` found 32 slew violations and ended
setup at -172.0 ps (29 endpoints). On the global route's parasitics the same database then read 1,374 slew
violations and -3.440 ns (623 endpoints, TNS -219.3 ns, against -526.4 ns and 5,050 endpoints before the repair in
``cluster_grt_8``). The gap between the two estimates points to nets that the router detoured. A FastRoute run of five rip-up rounds on the placed database of
``cluster_place_16`` (congestion report binned in 20 um squares) put all of its overflow in the band y 300 to
400 um and x 180 to 320 um, mostly on M3 (44,105 of 53,430), in the gcells of ``u_tile2`` and ``u_tile5`` beside the
spine and of the notch, where the capacity is zero. That is the spine's mouth: the nets of the six upper tiles and
the 131 result nets pass there in the 12 um between ``u_tile2`` and ``u_tile5``.

A count from the floorplan agrees. By the pitches and the layer adjustments, the spine's 12 um hold 250 tracks on
M3, 225 on M5 and 168 on M7, less the straps, so about 600. Each tile has 124 signal pins (read from the global-route
database), so the six upper tiles and the 131 result nets bring 875 nets to the mouth.
M7 over the west column is free (4.5% of M7 is used), but a net reaches it only through the channels between the
tile rows, since the tiles block M1 to M6.

Two probes on the tree database before hold repair of ``cluster_cts_7`` measured other suspects:

.. list-table::
   :header-rows: 1

   * - Probe
     - Wire overflow
   * - as built
     - 1,433
   * - M7 straps removed
     - 1,307
   * - hold buffers (``cluster_grt_7``: tree database with and without them)
     - 1,174 and 1,097
   * - the 971 nets of the result outputs' chains removed (tree database of ``cluster_cts_7`` with hold buffers,
       1,615 as built)
     - 564

The result outputs alone account for about two thirds of the overflow. The resizer buffers each of their 300 um
wires from the result box to the north pins with repeaters on the only rows between them, which are the spine's,
so every result bit climbs the spine's whole length.

Repeaters in the west channels
==============================

A first attempt at that cause gave each result bit a repeater in each of the two channels of the west column above
the top slot (``BUFx4f``, spread over 60 um of each channel beside the spine), so that its wire could run on M7
over ``u_tile2`` to ``u_tile4``. It made things worse and was taken out again:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after placement (ps, endpoints)
     - Hold endpoints at FF before repair
     - Wire overflow
     - Worst setup on global-route parasitics (ns)
     - Slew violations
   * - ``cluster_grt_12`` (without)
     - -105.7, 21
     - 708
     - 1,508
     - -3.440
     - 1,374
   * - ``cluster_grt_13`` (with)
     - -152.1, 142
     - 1,010
     - 1,617
     - -4.391
     - 1,687

Where the repeaters' wires were routed was not read, so it is not known whether they left the spine.

Supply of the spares
====================

The placement hook's ``global_connect`` skips cells marked dont_touch::

   [WARNING ODB-0383] spare_BUFx4f_ASAP7_75t_R_35 is marked do not touch and will be skipped in global connections.

A count on the placed database of ``cluster_grt_12`` found all 68 spares and ties with their supply pins
unconnected. The hook now lifts the mark around that call. No build has run with the change yet.

Lanes over the west column
==========================

Probes on the tree database of ``cluster_cts_7`` (CUGR, 4 threads, nets taken out of the database before the route)
measured how much of the overflow each group of nets brings to the spine:

.. list-table::
   :header-rows: 1

   * - Probe
     - Wire overflow
   * - as built
     - 1,312
   * - the result outputs' nets taken out
     - 314
   * - and the far links' stages moved out of the spine
     - 246
   * - the result outputs', ``u_tile3``'s and ``u_tile4``'s nets taken out
     - 108
   * - all three, and the stages moved
     - 89

The tiles block M1 to M6, so north of the top slot the spine and M7 over the tiles are the only ways, and M7 over the
west column was almost unused. The floorplan script now gives each result bit and each output of ``u_tile3`` and
``u_tile4`` (69 each, scan aside) a lane: an M7 track over the west column, from x = 213 um westwards in steps of
0.384 um, clear of the M7 strap pairs, taken in turn by a result bit, a ``u_tile3`` output, a result bit and a
``u_tile4`` output (131 + 138 lanes, down to x = 81.7 um). Each lane has a ``BUFx4f`` in the top slot's north rows
and in the middle of each channel that it crosses; a result lane's last buffer, in the channel below ``u_tile4``, is
its port's buffer. The result pins moved to the north edge above the west column, on M7 at the result lanes. The far
links' stages moved from the spine into the top slot, below the result box.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after placement (ps, endpoints, TNS ns)
     - Wire overflow
     - Setup on global-route parasitics (ps, endpoints)
     - Slew violations
   * - ``cluster_place_17``, ``cluster_grt_14``
     - lanes put in after global placement
     - -228.4, 169, -16.90
     - 680
     - -716.0, 456
     - 881
   * - ``cluster_place_18``
     - lanes put in ahead of global placement, fixed; port buffers and result chains moved after it
     - -587.6, 145, -56.45
     -
     -
     -
   * - ``cluster_place_19``, ``cluster_grt_15``
     - port buffers and result chains left where the placer put them
     - -635.9, 144, -39.49
     - 317
     - -704.2, 215
     - 1,008
   * - ``cluster_place_20``
     - result box and stages also placed and fixed ahead of global placement
     - -542.5, 185, -40.68
     -
     -
     -
   * - ``cluster_place_21``, ``cluster_grt_16``
     - and each result lane ends in its own buffer, which serves as the port's buffer
     - -135.2, 80, -3.14
     - 2
     - -124.6, 443
     - 649

In ``cluster_place_17`` the lanes sat between the placer's own buffer trees, which still ran down the spine: a
``u_tile4`` output went west to its lane and then back east to the spine and down it. In ``cluster_place_18`` to
``_20`` the flow's ``buffer_ports`` added a port buffer behind each result lane, and the placer's repair buffers on
that net drifted into the top slot, so that the last buffer before ``res_tdata[122]`` stood 350 um from its pin. The
lanes are therefore marked dont_touch until the flow has buffered its ports (a wrapper around ``buffer_ports`` in
``flow/psc_cluster/pre_global_place.tcl`` lifts the mark), so that the port keeps the lane's buffer; with the mark on
during the placer's timing repair, that repair stopped (RSZ-3006, in a first attempt that left no placement).

The worst path after placement in ``cluster_place_21`` is inside the coarse exponential
(``u_payoff/u_coarse_exp/segment_u[24]`` to ``poly_sum[15]``). After the tree (``cluster_cts_10``) setup was at
-95.7 ps on 7 endpoints (``u_tile7/scan_en``), and the tree's balance put the top's registers at 634.9 to 642.4 ps and
the tiles' at 623.7 to 638.7 ps at SS. Hold at FF: 620 endpoints below 0 before repair (worst -71.6 ps), 10,250 hold
buffers, 26 endpoints left below the 20 ps margin, worst -22.9 ps.

The setup repair after the tree removed lane buffers where that helped a path: in ``cluster_cts_9`` 89 of the 131
result lanes lost their channel buffer and 35 their top-slot buffer, and those nets then left their lanes. In
``cluster_cts_10`` it removed 48 buffers in all; the overflow was 2.

The slew violations on global-route parasitics (649, worst 593 ps against 320 ps) sit on nets that the repair on
placement estimates left within the limit, among them the scan enable's tree in the register file
(``u_axil_regs/gen_level[4]`` flops, 522 ps) and the ``u_tile3`` lane into ``u_payoff/gen_fifo[3]`` (564 ps). They
are left to the post-route fix, which repairs on extracted parasitics.

Next steps
==========

Not run in this session:

- Give the upper west tiles' buses (``u_tile2`` to ``u_tile4``) their way down over the west column on M7 from the
  channels between the tile rows, for example by region adjustments that lower the spine's capacity in the global
  route, or by link stages in the channels, so that the spine carries the east tiles and the result nets.
- Move the result nets off the spine. A script can place each result bit's repeaters in the channels of the west
  column (y 397 to 408 and 499 to 510 um) and the top margin, so that its wire runs on M7 over ``u_tile2`` to
  ``u_tile4`` in segments of about 100 um, as the far links' stages are placed now.
- Then route in detail, and repair on the routed database with sign-off's parasitics.
