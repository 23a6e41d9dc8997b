=============================
Static IR drop of placed tile
=============================

The tile's grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um, both at a 5.4 um pitch. The M6
straps are the tile's supply pins, 17 for each net, each 267.0 um long across the whole core. The six SRAMs
stand along the south edge and take their supply on M4 bars under the M5 straps. The static drop inside a tile may be
2.0% of the supply (Hyssop-PSC specification, section Power grid and IR drop). This run answers review finding R8,
which expected the tile to use most of that share.

Method
======

The check is ``flow/checks/ir_tile.tcl``, run in OpenROAD 26Q2 on the placed database
``build/psc_tile/results/asap7/psc_tile/base/3_place.odb`` (61,683 instances). It reads the SS libraries (0.63 V,
100 C) of the LVT, RVT and SLVT cells and the typical-only fakeram views, the functional SDC of the tile, and the
placement estimate of the signal wires. Power comes from ``report_power`` with an activity of 0.2 transitions per
1 ns cycle on every net (``set_power_activity -global -activity 0.2``). The clock pins keep the clock's own two
transitions per cycle, which OpenSTA gives them whatever activity is set.

The SRAM power of the specification is set by ``set_pdnsim_inst_power``: 3.5 mW for each ``fakeram_256x64`` and
2.0 mW for each ``fakeram7_256x32``, 16.5 mW in all. In this OpenROAD the value replaces the power that the Liberty
view gives the instance, and PDNSim draws it at the macro's own supply pins. The Liberty views give 17.1 mW for the
six macros at this activity, and the grid power fell from 39.5 to 38.9 mW accordingly.

No source file is given, so PDNSim feeds each net at its block pins, the 17 M6 pins. The layer resistances are those
stored in the database, which the flow took from the platform's ``setRC.tcl`` (M1 1.27 ohm a square, M6 0.38). M8
and M9, which have no resistance in the platform, carry no tile wire.

Note that 1,859 buffers from placement repair have no supply connection in ``3_place.odb`` (3,718 pins, mostly
``BUFx2``). The check applies the database's global connection rules again in its own session and writes nothing
back. Without that step PDNSim leaves those buffers out, which cost 2.0 mW of grid power on an earlier placement.

Results
=======

Both rails stay well inside the tile's share at both corners. The worst cells are SRAMs, whose power enters the
grid through their M4 supply bars.

.. list-table::
   :header-rows: 1

   * - Corner
     - Net
     - Grid power (mW)
     - Worst drop (mV)
     - Drop (%)
     - Limit (%)
     - Worst cell
   * - SS, 0.63 V
     - VDD
     - 38.9
     - 2.68
     - 0.425
     - 2.0
     - ``u_paths/u_sums/u_sums/u_macro``
   * - SS, 0.63 V
     - VSS
     - 38.9
     - 3.06
     - 0.486
     - 2.0
     - ``u_random/u_generator/g_bank[2].u_sram/u_macro``
   * - TT, 0.70 V
     - VDD
     - 42.4
     - 2.41
     - 0.344
     - 2.0
     - ``u_paths/u_sums/u_sums/u_macro``
   * - TT, 0.70 V
     - VSS
     - 42.4
     - 2.75
     - 0.393
     - 2.0
     - ``u_random/u_generator/g_bank[2].u_sram/u_macro``

The SS run is the one that counts. Its own lines were:

.. code-block:: text

   ir_worst_cell VDD u_paths/u_sums/u_sums/u_macro at 96.0560 23.3280 um, 2.68 mV
   ir_grid_power_mw VDD 38.90
   ir_drop_mv VDD 2.68
   ir_drop_pct VDD 0.425
   ir_worst_cell VSS u_random/u_generator/g_bank\[2\].u_sram/u_macro at 35.2840 22.9440 um, 3.06 mV
   ir_grid_power_mw VSS 38.90
   ir_drop_mv VSS 3.06
   ir_drop_pct VSS 0.486
   ir_corner SS supply 0.63 V activity 0.2

Failing inputs
==============

The check was run on a copy of an earlier placement of the tile in which each net kept only its northernmost M6
pin. The SRAMs at the south edge are then fed through the M5 straps alone, and the check stopped with exit
status 1:

.. code-block:: text

   ir_drop_pct VDD 63.968
   ir_drop_pct VSS 61.905
   static drop on VDD VSS exceeds the tile's 2.0% of 0.63 V

The same result shows that the tile depends on every one of its M6 pins being fed. The top's M7 straps must land on
all 17 of them. A run pointed at a missing database stopped at ``[ERROR ORD-0007] ... 3_missing.odb does not exist``,
also with exit status 1.

Open points
===========

The run treats each M6 pin as an ideal source along its whole length, while the top's M7 straps reach it every
10.8 um. The drop in the top grid, current density and the routed database were not checked. The activity is a
default, not the workload's.
