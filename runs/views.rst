==============================
Hand-off views of both levels
==============================

``make views`` (``flow/views.mk``) writes the views of the tile and of both revisions of the cluster. It was run on
copies of the last routed databases of both levels, the tile's variant ``base`` of ``runs/tile_route.rst`` and the
cluster's final database of ``runs/cluster_route.rst`` (section Third pass, with the renamed port nets). They also
stood in for the tile's fix stage and the cluster's ECO stage:

.. code-block:: text

   make views PSC_CORES=2 PSC_TILE_FINAL_VARIANT=base PSC_CLUSTER_ECO_VARIANT=base PSC_ECO_CONSTRAINTS=$PWD/constraints

It took 9 minutes 38 seconds on two threads, about 40 s for each OpenROAD session of either level, and wrote
1.5 GB, most of it GDS and SPEF. The pin order gave 125 pins on the tile's east edge, and 313 on the cluster's
notch east edge and 131 on its north edge.

Cause and fix
=============

Three faults were found on the way and fixed in the writer.

- ``write_abstract_lef -bloat_occupied_layers`` covers the bounding box, so the cluster's LEF obstructed the notch on
  every layer. The writer now cuts each obstruction to the rectangles of the die outline:

  .. code-block:: text

     [INFO FLW-0977] obstructions of .../psc_cluster.lef cut to 2 rectangles of the outline

- ``write_timing_model`` makes arcs only for clocks defined on the block's ports. The AXI4-Lite registers are
  clocked by ``clk_ctl``, which is generated at the clock gate in ``clk_rst``, so none of the AXI4-Lite ports had an
  arc, and ``axil_clk`` had arcs related to itself. The writer now takes the generated clocks out before the model is
  written, so those registers are timed from ``clk`` through the gate.
- Reading the SDC after the parasitics made the tile's clock-to-output arcs at SS 12 to 17 ps slower (the first table
  value of ``cfg_busy`` 408.5 ps against 391.3 ps), because a load that is set after the parasitics are read is timed
  wrongly until they are read again. The Liberty views read the SDC first, as before, and the tile's views then equal
  byte for byte those that ``make tile-views`` wrote from the same database. The mode SDCs are read after the
  parasitics, since only their reference pins depend on the timing.

.. list-table:: Ports of ``psc_cluster_slow.lib``
   :header-rows: 1

   * - Arcs
     - Before
     - After
   * - setup and hold from ``clk``
     - 96
     - 157
   * - clock to output from ``clk``
     - 167
     - 206
   * - none
     - 180
     - 80 (76 ignored inputs, 2 constant outputs, ``VDD``, ``VSS``)
   * - ``axil_clk``
     - related to ``axil_clk``
     - rising and falling edge from ``clk``

Timing from the views alone
===========================

The netlist, the SPEF and the mode SDC of each level's views were read in OpenSTA with the kit's Liberty of the
corner (and the tile's Liberty view at the cluster), and the worst slack compared with the sign-off runs of the same
databases (``runs/tile_route.rst``, ``runs/cluster_route.rst``).

.. list-table:: Worst slack in ps, views against sign-off
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Hold
   * - tile, ``func``, SS
     - +15.11 against +15.11
     - +24.68 against +24.68
   * - tile, ``func``, FF
     - +143.91 against +147.41
     - +15.40 against +15.40
   * - tile, ``shift``, SS
     - +9,011.91 against +9,015.11
     - +42.15 against +24.68
   * - cluster, ``func``, SS
     - -1,617.59 against -1,617.59
     - -799.95 against -799.95
   * - cluster, ``func``, FF
     - -1,284.08 against -1,284.09
     - -739.74 against -739.74
   * - cluster, ``shift``, SS
     - +283.01 against +280.37
     - -784.45 against -799.95

The functional mode agrees. In the shift mode the views alone miss sign-off's worst tile hold path, which ends on
the scan input of ``u_paths/u_flags/g_bank[8].g_path[9].fine_up`` behind a clock gate: OpenSTA finds no path to that
pin. The kit's ICG view gives its clock arc the condition ``(ENA) + (!ENA * SE)``, and with the test enable held at 1
by case analysis OpenSTA passes no rising edge through the gate, so the registers behind the gates lose their checks.
Sign-off times them. The integration notes say so.

Failing inputs
==============

- With the default variants, which do not exist yet, ``make views-tile`` and ``make views-cluster-eco`` stopped at
  once, with exit status 2:

  .. code-block:: text

     views: psc_tile base has no .../results/asap7/psc_tile/fix/6_final.odb
     views: psc_cluster eco has no .../results/asap7/psc_cluster/eco/6_final.odb
     views: psc_cluster eco has no .../build/eco/constraints/psc_cluster_func.sdc

- With the tile's views moved away, ``make views-cluster-base`` stopped in its first session
  (``cannot read file .../psc_tile_slow.lib``) and left the earlier views of the revision in place.
- ``flow/pin_order.py`` stopped on the tile's synthesized database (``125 ports without a place on the outline``), on
  a copy of the cluster with two result pins moved into the notch, and on one with a pin in the middle of the die.
  On a copy with two result pins on the notch's south-facing edge it named that edge ``notch south``.

Not checked
===========

The views were not read by a chip-level flow. The Liberty views were not compared with flat timing through a
wrapper, and no path of the typical corner was timed. The GDS and the netlist are the flow's files, copied without a
check of their own.
