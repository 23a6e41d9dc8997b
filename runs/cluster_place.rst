=========================
Cluster top after placement
=========================

The top was placed on the L-shaped floorplan of ``flow/floorplan_cluster.py`` (bounding box 557.3 x 615.6 um, the
southeast quarter empty, eight tile abstracts from the placed tile, the top logic in the slot against the inner
corner) by ``make cluster-place``, and timed at the SS corner by ``flow/report_timing.tcl`` with estimated wires, 5%
derates and 30 ps setup uncertainty. The tiles are timed by their placement-stage views.

.. list-table::
   :header-rows: 1

   * - Run
     - Payoff RTL
     - Cell area (um2)
     - Worst setup slack (ps)
     - Total negative slack (ns)
     - Violating endpoints
   * - ``cluster_place_1``
     - one-stage squarer, shift-register path buffers
     - 212,517
     - -429.5
     - -34.7
     - 192
   * - ``cluster_place_2``
     - two-stage squarer, circular path buffers, gated level store
     - 203,362
     - -341.4
     - -47.9
     - 234

The first run's worst paths all ran from ``u_payoff/mean`` into the 32-row squarer, which was one pipeline stage::

    u_payoff/mean[12]$_DFF_P_/QN  u_payoff/u_sums/square_carry[42]$_DFF_P_/D  -429.47

The squarer was then split over two cycles. In the second run the worst paths are inside the exponential's range
reduction and still in the squarer's first stage, where the sign of the pair mean fans out to 31 fold gates::

    u_payoff/u_coarse_exp/range_value[31]$_DFF_P_/QN  u_payoff/u_coarse_exp/segment_u[22]$_DFF_P_/D  -341.44
    u_payoff/mean[31]$_DFF_P_/QN  u_payoff/u_sums/first_sum[8]$_DFF_P_/D  -301.13

The next RTL changes are a register on the folded operand of the squarer (or a copy of the sign flop) and one more
stage between the exponential's range value and its segment offset. Both change only latency inside the payoff unit.
The top is therefore not yet within 5% of the period after placement. The tiles' own timing is not part of this
figure (``runs/tile_place.rst``).
