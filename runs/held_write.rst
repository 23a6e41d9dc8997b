==========================================
Parameter writes behind a waiting descriptor
==========================================

An RTL change after the freeze (Hyssop-PSC specification, section RTL freeze), in ``job_dispatch``.

Failure
=======

``job_tready`` comes from a flop. Before this change it stayed 1 in the cycle after a transfer, and a second slot
took the descriptor of that cycle. That descriptor waited for the running job to end and for the result output to
have room, and for all that time it held its level's parameters (``capture_lock``). A parameter write to that level
was then held (``aw_held`` in ``axil_regs``), and since AXI4-Lite writes complete in order, every later write waited
behind it: the soft reset, the seed command, SEED and the other levels. With ``res_tready`` low the wait did not end.

Change
======

One descriptor register replaces the two slots, and the flop of ``job_tready`` also takes the transfer of its own
cycle, so ``job_tready`` is 0 in the cycle after each transfer. ``job_tready`` is 1 only when, in the cycle before,
the sequence was idle with no descriptor, no job and room in the result output, so a taken descriptor is checked in
the next cycle and its copy starts at once. Writes to its level are held for the copy alone (about 20 cycles). The
ordering rule stays: a write whose handshake is at or before the take edge applies to that job.

Test
====

``test=held_write`` in the cluster testbench, with expected records from ``tests/cases/make_cases.py``:

1. Levels 1 and 2 written, seeded. With ``res_tready`` low, job 0 (level 1, 32 paths, 4 fine steps) is sent with
   job 1 (level 2) right behind it, ``job_tvalid`` held at 1. Once job 0's record is offered, a write to level 2
   word 0 and then a CTRL write with the soft reset must both be taken within 100 cycles, and STATUS must then
   read no seeded flag. Job 1 must not be taken before the next seed command; after it, it runs and its record
   is checked.
2. With the result stream flowing, job 2 (level 1, 2,048 paths) is sent with job 3 (level 2) right behind it; 300
   cycles into job 2 the same two writes must be taken within 100 cycles, job 2 ends without a record, and job 3
   runs after the next seed command.

The unit bench ``tests/unit/top_control_tb.sv`` checks that the second of two back-to-back descriptors is not taken
in the cycle after the first and not before the first job's record has left; before this change it checked that it
was taken. ``python3 -m pytest tests/test_top_units.py``: 4 passed with this change; on the RTL before it, the
control bench fails in Verilator and Icarus with "second beat taken in the cycle after the first" and "second beat
taken before the first job's record".

Runs
====

Sign-off's ``bench`` check, ``signoff run signoff/psc_cluster.toml --only bench`` (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``bench_before``
     - before this change (commit ``06b5275``), with this testbench
     - 13 of 14 items; ``test=held_write`` fails: "parameter write and soft reset with res_tready low not taken
       within 100 cycles", and in the second part "parameter write and soft reset during a long job not taken
       within 100 cycles"
   * - ``bench_held``
     - this change
     - 14 of 14 items, ``bench_fine_steps_per_kcycle`` 2,103 and ``bench_issue_interval`` 3 as before

``signoff run signoff/psc_cluster.toml --only mutants -j 4 --out build/signoff/mutants_held`` on this change: all
93.3% (28 of 30 caught), control 90% (18 of 20 caught), with the same survivors as before it (14, 21, 90 and 107,
``runs/mutants_coverage.rst``).

``signoff run signoff/psc_cluster.toml --only coverage -j 4 --out build/signoff/coverage_held``: lines 99.751%
(1,600 of 1,604), branches 99.711% (689 of 691); the points not covered are in ``job_counters``, as before.
