==================
Top-level size
==================

The sign-off size check holds the top's synthesized netlist to 1.5 times the planned 28,000 cells, buffers and ties
aside, so to 42,000. The tiles are hardened blocks and do not count. The check was run alone
(``signoff run ... --only size``) on netlists from the flow's synthesis of ``psc_cluster``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis
     - Cells in the netlist
     - Logic cells (sign-off)
   * - before the payoff rework
     - hierarchical (the flow's setting)
     - 65,279
     - 60,822
   * - after the payoff rework
     - hierarchical
     - 56,591
     - 53,305
   * - after the payoff rework
     - flat (``SYNTH_HIERARCHICAL=0``)
     - 46,699
     - 43,588

The tool's line for the last run::

    FAIL  size         1 of 2 items passed, 31 s
            fail cells: 43588 cells (at most 42000), buffers and ties aside; 28000 planned

In the hierarchical netlist the largest parts were the register file (10,566 cells, of which 4,864 are parameter
flops), the level sums with their squarer (16,457), the two exponential pipelines (about 7,600 each), the three FP32
adders of the payoff (2,000 each) and the eight path buffers (1,347 each). The payoff rework (circular path buffers
with a clock gate per entry, a two-stage squarer and clock-gated level stores) took 7,500 logic cells off and moved
the squarer out of the worst placed path (-429 ps).

The check still fails. The next steps are to flatten the top's synthesis, which the tiles' timing does not depend
on, once the payoff timing has been checked after placement, and to cut the path buffers to two entries, which the
pair-wise arbitration allows (a tile holding one half of a pair keeps a credit for the other). The size stays in
``signoff/pending`` until then.
