======================================
Top power grid against the 1.0% share
======================================

The cluster's grid exceeded its 1.0% share of the static drop elevenfold (``runs/own_checks.rst``, section Static
drop). This record finds the cause, compares candidate grids and bump arrangements, and gives the chosen one. The
chosen grid meets the share only when each tile draws its power along its M6 pins. With the power drawn at the pin
centres, as ``ir_top.tcl`` does today, no candidate within a quarter of the M7 tracks meets it.

Method
======

Each candidate was built on a copy of the placed cluster (``3_place.odb``, placed with the 11.988 um spine). The
supply nets' special wires and M9 pins were deleted, ``pdngen`` ran on the candidate's ``pdn.tcl``, and
``flow/bumps.py`` wrote the feed points from the result. ``flow/checks/ir_top.tcl`` then ran as ``make top-ir``
calls it, with ``PSC_RESULTS`` and ``PSC_SOURCES`` pointed at the copy and the routed tile's IR log (46.30 mW a
tile, 0.444% and 0.484% inside the tile). The cluster's ORFS flow was not run.

For quick comparisons, a shorter session drew only the tiles' power on VDD (370 of the 396 mW). It ran with two
load models. In the first, the tile's power is drawn as ``ir_top.tcl`` draws it. In the second, each tile's M6 pin
is cut in the session into segments of 5.4 um, the pitch of the tile's own M5 straps, so the power is drawn along
the pins.

Cause
=====

PDNSim draws a macro's power at the centre of each of its pin shapes. The tile has 16 M6 pins a net, each 262 um
long, so all of a tile's 73.5 mA enters at 16 points on the tile's centre line. The current then runs along the
0.288 um M6 pins (1.3 ohm/um) from the nearest M6-M7 vias, each an array of 28 cuts (0.29 ohm). The tile's own check feeds the
same pins as ideal sources, so this lateral drop inside the tile's pins is counted by neither level as it really
occurs, and the top check counts it in its worst form.

On the first grid, cutting the pins into segments took the tiles-only drop on VDD from 67.3 to 21.0 mV. Two thirds of
the reported drop therefore lay in the tiles' own pins, and the rest, about 3.3%, in the top grid and the bumps. That
rest came from the sparse mesh (1.6 um straps at 21.6 um, 7% of each layer a rail, about 0.35 ohm a square) and from
the bump array, which was not tied to the mesh. With the 11.988 um spine the die is 548.5 um wide, and the centred
array put no VSS bump over a VSS strap, so ``flow/bumps.py`` gave VSS no source at all.

Candidates
==========

All candidates keep the M1, M2, M5 and M6 straps. The new mesh has 2.0 um straps at 1.0 um spacing (the rule for
wires of 1 um and wider) and a 6.0 um pitch on M8 and M9. Its bumps stand at 43.2 um, and each pad feeds every M9
strap of its rail under it at points 2 um apart (70 bumps a rail, 1,488 points on VDD and 1,512 on VSS). M7 share is
the share of M7 tracks over ``u_tile0`` within the 0.072 um wide-metal spacing of a strap.

.. list-table:: Tiles only, VDD, worst drop in mV (0.63 V, so 6.3 mV is 1.0%)
   :header-rows: 1

   * - Grid
     - M7 straps
     - M7 share (%)
     - Mesh
     - Pin centres
     - Along the pins
   * - first
     - 0.544 um at 10.8 um
     - 13.5
     - 1.6 um at 21.6 um, 57 bumps, 3 points each
     - 67.3
     - 21.0
   * - c3
     - 0.544 um at 21.6 um
     - 6.9
     - 2.0 um at 6.0 um
     - 21.0
     - 2.18
   * - c4
     - 0.288 um at 10.8 um
     - 8.7
     - 2.0 um at 6.0 um
     - 20.2
     - 1.89
   * - c1 (chosen)
     - 0.544 um at 10.8 um
     - 13.5
     - 2.0 um at 6.0 um
     - 18.4
     - 1.44
   * - c5
     - 0.544 um at 7.2 um
     - 19.6
     - 2.0 um at 6.0 um
     - 16.3
     - 0.92
   * - c2
     - 0.544 um at 5.4 um
     - 26.2
     - 2.0 um at 6.0 um
     - 14.4
     - 0.99

With the pins cut into segments, the dense mesh takes the whole path from bumps to pins below 0.35% even with half
the M7 straps. With the power at the pin centres, the drop follows the distance from each pin's centre to its nearest
M7 strap, and even M7 at 26% of the tracks stays at 2.3%.

The full check, with the top cells' power as well:

.. list-table:: ``ir_top.tcl``, top drop in % (limit 1.0)
   :header-rows: 1

   * - Grid
     - Load model
     - VDD
     - VSS
     - Worst node
   * - first (committed bumps)
     - pin centres
     - 10.794
     - 9.095
     - ``u_tile0``
   * - c3
     - pin centres
     - 3.333
     - 2.714
     - ``u_tile7`` (VDD), ``u_tile0`` (VSS)
   * - c1
     - pin centres
     - 2.921
     - 2.476
     - ``u_tile7`` (VDD), ``u_tile5`` (VSS)
   * - c5
     - pin centres
     - 2.587
     - 2.317
     - ``u_tile7`` (VDD), ``u_tile5`` (VSS)
   * - c1
     - along the pins
     - 0.975
     - 0.986
     - ``u_clk_rst.u_ctl_gate.u_icg`` in the top slot

.. code-block:: text

   ir_worst_cell VDD u_clk_rst.u_ctl_gate.u_icg at 247.9680 252.9900 um, 6.14 mV
   ir_top_drop_pct VDD 0.975 limit 1.0
   ir_worst_cell VSS u_clk_rst.u_ctl_gate.u_icg at 247.9680 253.2600 um, 6.21 mV
   ir_top_drop_pct VSS 0.986 limit 1.0

Chosen grid
===========

The chosen grid is c1: the mesh of 2.0 um straps at 6.0 um on M8 and M9, the first grid's M7 straps (0.544 um at
10.8 um, 13.5% of the M7 tracks over a tile), and bumps at 43.2 um that feed every strap of their rail under the pad.
``signoff/psc_cluster.power.toml`` was written from the floorplan database (``2_3_floorplan_tapcell.odb`` with this
grid built by ``pdngen``), and equals the file written from the placed copy. Fewer M7 straps (c3, c4) also meet the
share along the pins, but their drop at the pin centres passes 3%, which is sign-off's limit for the cluster if
sign-off draws the tiles' power the same way. M7 is therefore kept as it was.

Open points
===========

- ``ir_top.tcl`` as committed still fails, at 2.92% on VDD and 2.48% on VSS. It passes only with the tiles' pins cut
  into segments in the session, and that change to the check is not made here. Neither model is exact. The
  segments are joined through the tile's one supply node, so the tile acts as a short between its pins, while the
  pin centres put the whole current at one point of each pin.
- With the power along the pins the worst node is a clock gate in the top slot, 6.1 mV below the rail, and the
  margin to 1.0% is 0.09 mV on VSS. That drop lies in the top slot's own rails and straps, so the mesh does not change it.
- How sign-off draws a hardened block's power is not known here. If it uses the pin centres, c1 sits just under its
  3% and c5 or c2 would give more margin.
- The grid's DRC was not checked by sign-off or by the deck. The V7 arrays between the 0.544 um M7 and the 2.0 um
  M8 straps and the 2.0 um wires' minimum-cut rule are unchecked.
- ``ir_top.tcl`` takes every instance whose name starts with ``u_tile`` for a tile, so top cells such as
  ``u_tile1_9`` can be reported as the worst tile.
