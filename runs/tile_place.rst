======================
Tile through placement
======================

The tile was taken through synthesis, the designed floorplan, scan swap, global placement with scan stitching,
placement repair and detailed placement by ``make tile-place`` on 6 threads. Timing was then reported at the SS
corner by ``flow/report_timing.tcl`` on the placed database with estimated wires, 5% derates and 30 ps setup
uncertainty. The first run had ``STEP_II`` = 2. The second ran after the interval was set to 3 (run record
``first_synthesis.rst``).

The outline is 271.3 x 92.9 um (core 267.0 x 88.6 um), sized by ``flow/floorplan_tile.py`` from the synthesized cell
area (7,284 um2) grown by 25% plus the six SRAMs (3,160 um2) and the taps, for a planned utilization of 53.1%. The
six SRAMs stand in a row along the south edge, unrotated, each with a channel at its pin edge.

.. list-table::
   :header-rows: 1

   * - Run
     - ``STEP_II``
     - Instances
     - Cell area (um2)
     - Utilization at placement
     - Worst setup slack (ps)
     - Violating endpoints
   * - ``tile_place_ii2``
     - 2
     - 63,315
     - 11,472
     - 46%
     - +97.8
     - 0
   * - ``tile_place_ii3``
     - 3
     - 61,683
     - 11,315
     - 48%
     - +81.6
     - 0

The report's first lines of the second run::

    design psc_tile, stage 3_place, corner SS, functional mode
    Design area 11315 um^2 48% utilization.
    instances 61683
    worst slack max 81.63
    tns max 0.00

.. image:: psc_tile_place.png

The picture is drawn by ``make pictures`` from the placed database of the second run: SRAMs in dark grey, the step
unit in red, the random chain in blue, the path state in green, other logic in purple and taps in light grey. The
path state sits along the north edge, away from the state SRAMs that it reads, which is worth moving toward them
before routing.

The worst paths end at the tile's output ports, whose budget is 0.70 ns of the 1.0 ns period, and inside the step
unit's increment multiplier and adder. Both leave about 80 to 130 ps. Utilization will rise toward 53% with the clock
tree, hold buffers and repair.

Not checked at this stage: hold (no clock tree yet), the fast corner, the ``shift`` mode, routing congestion.
