======================================
Flat timing across the tile boundaries
======================================

The cluster contains eight copies of ``psc_tile`` (``u_tile0`` to ``u_tile7``), and every bus between the top and a
tile is registered on both sides. The budget of such a crossing is split between the levels (Hyssop-PSC
specification, section Timing budgets): 0.60 ns on the top side, 0.27 ns on the tile side and 0.10 ns for the
clock. Each level is closed on its own, the tile against its port budgets and the top against the tile's timing
view, so this run times both levels together in one netlist to check the sum. It answers review finding R3.

Method
======

``flow/checks/level_netlist.tcl`` reads each level's placed database (``3_place.odb``) in OpenROAD 26Q2 and writes
its netlist, without taps, and the placement estimate of its wires as SPEF (``estimate_parasitics -placement`` with
the platform's ``setRC.tcl``). Nothing is extracted yet, so every wire at both levels is an estimate. The tile's
database is the one whose views the cluster was placed with.

``flow/checks/flat_timing.tcl`` then runs in OpenSTA 3.1.0 (``sta``) once for each corner. It reads the LVT, RVT and
SLVT libraries of the corner and the typical-only fakeram views, and no view of the tile. Both netlists are read and
``psc_cluster`` is linked with ``-no_black_boxes``, so each tile copy is its own netlist (61,683 instances in the
tile's database and 80,300 in the top's). The top's SPEF is read once and the tile's once for each copy
(``read_spef -path u_tileN``). Of all drivers, 76 carry no parasitics, all of them top input ports without loads
(72 bits of ``job_tdata`` and 4 address bits of the AXI4-Lite bus).

The constraints are ``constraints/psc_cluster_func.sdc``: ``clk_core`` at 1000 ps, 30 ps setup and 8 ps hold
uncertainty, and a derate of 0.95 early and 1.05 late. The 10% derate that the tile's own SDC gives the fakeram
macros is repeated, because the cluster's SDC does not carry it. There is no clock tree yet, so the clocks are
ideal.

A top register is any register outside the eight tile instances. Inward paths start at a top register and pass a
tile input pin, and outward paths pass a tile output pin and end at a top register. Scan paths from the cluster's
pins straight into a tile are not crossings in this sense and are left out.

Results
=======

Every crossing meets setup and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Inward (ns)
     - Outward (ns)
     - Worst (ns)
   * - SS
     - setup
     - 0.119
     - 0.215
     - 0.119
   * - SS
     - hold
     - 0.078
     - 0.088
     - 0.078
   * - FF
     - setup
     - 0.529
     - 0.550
     - 0.529
   * - FF
     - hold
     - 0.036
     - 0.040
     - 0.036

The check's own lines were:

.. code-block:: text

   flat_setup_inward_ns SS 0.119
   flat_setup_outward_ns SS 0.215
   flat_setup_ns SS 0.119
   flat_hold_inward_ns SS 0.078
   flat_hold_outward_ns SS 0.088
   flat_hold_ns SS 0.078
   flat_setup_inward_ns FF 0.529
   flat_setup_outward_ns FF 0.550
   flat_setup_ns FF 0.529
   flat_hold_inward_ns FF 0.036
   flat_hold_outward_ns FF 0.040
   flat_hold_ns FF 0.036

The worst setup path runs from ``u_payoff/tile_credit[4]`` to ``u_tile4/credit_return``. On the top side the credit
passes a buffer tree with fanouts of 28, 58 and 36 and leaves the top's last buffer at 668.5 ps, which is beyond the
top side's 0.60 ns. The path still meets with 119 ps because the tile side, from the wire into the tile to the
register's input, takes 151 ps of its 0.27 ns. The worst hold paths at FF pass the extra stages of the far tiles,
from ``gen_link[5].gen_far.u_down_stage`` to ``u_tile5/command_data[8]`` (35.7 ps) and from
``u_tile7/u_paths/path_x_fine[29]`` to ``gen_link[7].gen_far.u_up_stage`` (40.0 ps).

Each corner took 3.6 minutes and 3.8 GB with four threads.

Failing inputs
==============

Before the cluster was placed, the script was developed on the tile alone (``PSC_TOP=psc_tile``), with the tile's
functional SDC and its ports standing in for the top's registers. That run stopped with exit status 1, because
hold from ``scan_in[0]`` to the scan input of ``command_data[20]`` misses by 7.2 ps at SS before any hold repair:

.. code-block:: text

   flat_hold_inward_ns SS -0.007
   flat_hold_ns SS -0.007
   negative slack at SS on paths across the psc_tile boundary

A tile netlist whose module had been renamed left the tile copies without a definition. The link refused to make
them black boxes, and the run stopped with exit status 1 at ``psc_cluster does not link with psc_tile as a
netlist``.

Open points
===========

With ideal clocks the run does not see the OCV on the two clock branches of a crossing, nor the balancing of the
top's tree to the tiles' register arrival. The clock term of 0.10 ns is meant for both, and the 119 ps of setup
margin at SS covers it, but hold at FF (36 ps) must be checked again after the tree and hold repair. Wires are
estimated from placement, without coupling. The run must be repeated on the routed databases with their extracted
SPEF.
