==========================================
Tile rebuild on the 53% outline, sign-off
==========================================

The tile was built again from synthesis by ``make tile-final PSC_CORES=8`` on the outline that
``flow/floorplan_tile.py`` now sizes from the routed tile's own area (growth 1.24 from synthesis to the final
database, 53% planned utilization), with the pin-access margin of the abstract and the name-keeping synthesis hook.
Synthesis to the final report took 51 minutes, and the detailed route ended with 0 violations. The post-route fix
(``make tile-fix``) then ran on that database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier build (``tile_eco``)
     - This build, variant ``fix``
   * - Die
     - 266.1 x 90.7 um, 24,141.7 um2
     - 260.928 x 90.720 um, 23,671.4 um2 (goal at most 23,900)
   * - Utilization of the final database (``tests/check_floorplan.py``)
     - 51.9%
     - 52.8% (planned 53.0%)
   * - Cells in synthesis (sign-off's count)
     - 57,446
     - 56,667
   * - Setup at SS, hold at FF (sign-off)
     - +15.3 ps, +15.4 ps
     - +11.0 ps, +13.1 ps
   * - Sign-off verdict
     - SIGNOFF FAIL (``rtl``, clock slew)
     - SIGNOFF PASS, 28 checks passed

Clock slew
==========

The first sign-off run on this build (before the change below) failed only ``clocks``::

   fail slew/func/TT: 158.79 ps (at most 60), u_paths/coarse_enable$_SDFF_PN0_/CLK; 4 of 7295 pins over

A reading of the routed database at the typical corner with the flow's extraction gave the cause. Three cases
exceeded 60 ps:

.. list-table::
   :header-rows: 1

   * - Clock sink
     - Net and cause
     - SS (ps)
     - TT (ps)
   * - ``u_paths/coarse_enable/CLK``, ``u_paths/u_coarse/u_macro/clk``
     - ``clknet_leaf_260_clk_regs``: the tree clustered an SRAM clock pin (25 fF) and one register 54 um away with
       registers next to the leaf buffer
     - 163.1, 125.4
     - 158.8, 122.1
   * - ``clkbuf_regs_0_clk_core/A``, ``clkbuf_0_clk/A``
     - ``clk``: the port drives 110 um of wire to the two roots of the tree (17.3 fF)
     - 141.7, 140.7
     - 119.4, 118.2
   * - ``u_random/u_generator/next[5]/CLK`` and five more registers
     - ``clknet_leaf_36_clk_regs``: a leaf with two SRAM clock pins and 25 registers (65 fF)
     - 68.1 to 71.5
     - up to 60.8

The post-route fix (``flow/post_route_fix.tcl``) now gives every clock sink over ``PSC_FIX_CLOCK_SLEW_PS`` at the
slow corner a ``BUFx12f`` of its own. A clock port's net gets the buffer just inside the port, driving every load,
and a leaf net gets one at the centre of the sinks over the limit, driving only those. The sinks are listed in
``6_0_clock_slew.txt`` of the variant.

A first limit of 80 ps at SS caught the first two cases, and sign-off then failed on the third::

   fail slew/func/TT: 60.849 ps (at most 60), u_random/u_generator/next[5]$_SDFFE_PP0P_/CLK; 2 of 7295 pins over

With 68 ps the fix inserted three buffers (``clock_fix_0``, ``u_paths/clock_fix_1``,
``u_random/u_generator/clock_fix_2``, for 2, 2 and 6 sinks), routed incrementally with 0 violations, and
``signoff run signoff/psc_tile.toml -j 4 --record`` gave::

   SIGNOFF PASS psc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The same configuration with ``--release`` (``--out
build/signoff/psc_tile_release``) passed as well::

   SIGNOFF PASS psc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Margins and open points
=======================

- The flow's own extraction at the typical corner reads 64.6 ps at the inputs of the two clock roots, now driven by
  ``clock_fix_0`` over the same 110 um, and 60.3 ps at ``clkbuf_leaf_241_clk_regs/A``. Sign-off passed its clock
  slew items on the same database, so it reads those pins differently or not at all. A larger buffer at the port
  or the roots moved next to it would remove the doubt.
- Setup slack fell from +15.3 to +11.0 ps and hold from +15.4 to +13.1 ps with the smaller outline. Flat timing
  across both levels was not run on this build.
- The views were written from this database (``make tile-views``) after the cluster's runs of this session, which
  used the views of the same build before the clock buffers (``runs/cluster_grt.rst``). Their Liberty files differ
  in the clock pin's capacitance and in arcs by about 0.1 ps, and the abstract is identical.

Built again from an empty build folder
======================================

``make tile-final tile-fix tile-views PSC_CORES=8`` from an empty build folder (54, 18 and 2 minutes), then
``signoff run signoff/psc_tile.toml -j 3 --record --out build/signoff/psc_tile_1224`` (33 minutes, beside the
cluster's placement and tree): SIGNOFF PASS, 28 checks passed. Its figures equal those above: setup +11.0 ps at SS
(0.010996 ns), hold +13.1 ps at FF (0.013086 ns), 56,667 cells in synthesis, 8,444.02 um2 of cells, 23,671.4 um2 of
die and 295,800.9 um of wire. At a fixed count of 8 threads the tile's build repeats.

The same build on two other machines, each from an empty build folder on 2026-12-25: ``make tile-final tile-fix
tile-views PSC_CORES=8`` (158 minutes on the first, 85 on the second), then the tile's sign-off at ``-j 3`` (65
and 67 minutes): SIGNOFF PASS with 29 checks passed each time, setup +11.0 ps at SS and hold +13.1 ps at FF.
