=====================================
First synthesis and the issue interval
=====================================

The tile was synthesized with the flow's own settings (``flow/psc_tile/config.mk``: slang front end, WC corner,
LVT, RVT and SLVT cells, no adder map, hierarchical synthesis) at both allowed values of ``STEP_II``. The only
difference between the two runs was the top parameter, given as ``VERILOG_TOP_PARAMS="STEP_II 2"`` or ``3`` on the
flow's make command line, with ``WORK_HOME`` set to ``build/sizing/ii2`` and ``build/sizing/ii3``.

.. list-table::
   :header-rows: 1

   * - ``STEP_II``
     - Cells
     - Cell area (um2, SRAMs included)
     - Fine steps per cycle per tile
     - Cluster at 1.0 GHz
   * - 2
     - 60,624
     - 10,760
     - 0.40
     - 3.20 billion fine steps per second
   * - 3
     - 57,192
     - 10,275
     - 0.27
     - 2.13 billion fine steps per second

The counts are from ``synth_stat.txt`` of each run. The interval is set to the value whose tile cell count is
nearest the planned 27,000, which is 3, so ``ISSUE_INTERVAL`` in ``rtl/psc_step_pkg.sv`` is 3. The interval of 2
would cost 3,432 more cells per tile (6%) and give 1.5 times the throughput. The choice follows the size rule of
the plan and its review (finding R10), which accepts an interval of 2 to 3.

Both counts are about twice the planned 27,000. The step unit alone is about 31,000 cells at an interval of 3
(rough Yosys count of the unit kept as separate FP modules), because its lanes are served by three FP32 multipliers,
four adders and a correctly rounded square root, and the random chain (generator, converter and correlator with its
own multiplier and adder) is about 10,800. The specification's size estimate is corrected to these figures. No
function was removed and none added.
