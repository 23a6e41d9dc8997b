=================================
Four-state reset check of cluster
=================================

The cluster RTL is simulated in Icarus Verilog 13.0 with every flop and memory starting unknown, so a register
without a reset keeps an unknown value until logic with known inputs writes it. The check is ``make four-state``,
which builds the RTL of the design file ``designs/psc_cluster.json`` with the cluster testbench
``tb/psc_cluster_tb.sv`` and the simulation models of the clock gate and the two SRAMs in ``tb/cells``. It runs the
testbench's ``registers``, ``resets`` and ``held_write`` tests side by side. The first has the power-up reset alone.
The second adds two resets by ``rst_n`` in the middle of a job and of a held write response, and three soft resets
(during a job, while seeding and during a record). The third adds two soft resets with a descriptor waiting on the
job stream, one while a record waits for ``res_tready`` and one during a long job.

Checks
======

From the cycle in which the power-up reset ends (``rst_n`` rises), the testbench samples the outputs a quarter cycle
after every rising edge of ``clk``, for the rest of the test and through every later reset. It fails on any of these:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be known
   * - ``job_tready``, ``res_tvalid``, ``res_tlast``
     - always
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - always
   * - ``axil_clk``
     - always
   * - ``res_tdata``
     - while ``res_tvalid`` is 1
   * - ``axil_bresp``
     - while ``axil_bvalid`` is 1
   * - ``axil_rresp``, ``axil_rdata``
     - while ``axil_rvalid`` is 1

The sample falls in the high phase of ``clk``, where the clock gate passes its latched enable, so ``axil_clk`` is
seen in both of its states on alternate cycles. The testbench's other checks are unchanged: ``job_tready`` and
``res_tvalid`` must be 0 from 12 cycles after ``rst_n`` falls, the AXI4-Lite ready and valid outputs too on a reset
after power-up, and ``axil_clk`` must toggle at every core cycle from four cycles after the release.

Before this change the unknown check started 18 cycles after the power-up release and covered the seven ready and
valid outputs only. Icarus 13.0 returns 1 from ``$isunknown`` on a concatenation even when every bit is known
(``$isunknown({2'b01, 1'b1})`` gives 1), so each group of outputs is first assigned to a wire of its own. Icarus
also has no ``$past``, which the assertions in ``level_sums`` use, so the build is made with ``-gno-assertions``
and those two assertions are left to the two-state testbench.

Results
=======

Both tests pass on the RTL of this branch. The registers test runs 10,174 cycles of ``clk`` and the resets test
20,132, and every one of them after the power-up release is sampled. Each takes about 3 to 4 minutes on one core.

.. code-block:: text

   four-state registers: BENCH PASS
   four-state resets: BENCH PASS

Before this change, ``make four-state`` stopped at the start of simulation with ``rtl/level_sums.sv:47: Error:
System task/function $past() is not defined by any module``.

Failing run on a bad input
==========================

The reset of ``res_tlast`` was deleted from a copy of ``rtl/res_out.sv`` in a scratch folder, and the check was
run on it with ``make four-state PSC_RTL=<scratch folder> PSC_FOUR_STATE_TESTS=registers``. ``res_tlast`` then
stays unknown until the first record is loaded, while ``res_tvalid`` is 0, so the stream protocol is unaffected
and the rest of the testbench does not notice it.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL without the ``res_tlast`` reset
   * - before this change (with ``-gno-assertions``)
     - ``BENCH PASS``
   * - this change
     - fails from cycle 21, the first sample after the release

.. code-block:: text

   BENCH FAIL registers: control output unknown after reset (job_tready 0, res_tvalid 0, res_tlast x,
   axil_clk 0, aw 0 w 0 b 0 ar 0 r 0) (cycle 21, power-up reset)
   four-state registers: FAIL

Not checked
===========

The scan ports are not checked, because ``scan_out`` is tied low in the RTL until the chains are stitched. The
check runs on RTL only, not on a gate netlist, and it runs two of the ten tests. ``res_tdata``, ``axil_rdata`` and
the responses are checked only while valid. The outputs are sampled once a cycle, so an unknown value that lasts
less than a cycle between two samples is not seen.

The rhythm of ``axil_clk`` in the testbench
===========================================

The testbench (``tb/psc_cluster_tb.sv``) checks in every core cycle, from the first cycle in which ``axil_clk`` is
known, that it differs from its value one core cycle before, through the power-up reset, every later reset and the
cycles after each release. Before, the check began only after the power-up reset and skipped the four cycles after
each release of ``rst_n``.

.. list-table:: ``signoff run signoff/psc_cluster.toml --only bench -j 2``
   :header-rows: 1

   * - RTL and check
     - Run
     - Result
   * - RTL as built, check in every cycle
     - ``bench_rhythm``
     - 13 of 13 items passed
   * - enable loaded with 0 while the synchronized reset is released (a copy of ``rtl/clk_rst.sv``), check in every
       cycle
     - ``bench_broken``
     - 0 of 10 runs passed: ``axil_clk does not run at half the core clock (cycle 24, power-up reset)`` in each
   * - the same copy, the check as before
     - ``bench_broken_old``
     - 12 of 13 items passed: only ``test=resets`` failed, at cycle 2,881 after a reset by ``rst_n``

With the change of ``job_dispatch`` (one descriptor at a time, ``runs/held_write.rst``) and the restored check,
``make four-state`` with the three tests gave ``BENCH PASS`` for each of ``registers``, ``resets`` and
``held_write``.
