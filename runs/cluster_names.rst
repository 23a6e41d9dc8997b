========================================
Register names through cluster synthesis
========================================

Sign-off's ``rtl`` check pairs every flop of the final netlist with the RTL register of the same name and proves
that their next states agree. The tiles' inputs are proved in the same way. On the cluster's last whole run it
failed with 207 of 12,095 registers and 87 of 432 tile inputs differing, and 191 RTL and 37 netlist registers had no
partner.

Cause
=====

As in the tile (Register names through tile synthesis, section Cause), the slang front end infers the register
arrays of ``fp32_exp`` as memories, and the memory passes merge their words before they are mapped to flops. The
flops are named after the merged memory. The check maps every array to flops straight after elaboration and keeps
the RTL's words and bits. Both exponentials (``u_payoff.u_coarse_exp`` and ``u_payoff.u_fine_exp``) are affected.

.. list-table::
   :header-rows: 1

   * - RTL register
     - Synthesis before this change
     - Effect in the check
   * - ``special_delay [1:10]`` (3 bits)
     - pairs of words merged into words of 6 bits, numbered 0 to 5, so netlist word 5 holds RTL word 10
     - word 5 paired by name with the wrong word, "differs" (six registers), and words 1 and 6 to 10 unpaired
   * - ``k_delay [2:9]`` (9 bits)
     - one word of 72 bits, numbered 0
     - paired, but ``k_biased``, which it feeds, left undecided
   * - ``s2_exponent_plus_one`` and ``s2_exponent_minus_one`` of the payoff's three adders
     - bit 0 of both merged into one flop
     - ``s2_exponent_minus_one[0]`` unpaired

The other 201 registers and the 87 tile inputs are listed as unmatched, because they are unpaired or an unpaired
register feeds them. They include the far tiles' link stages (``down_top``, ``down_tile``), the tiles' reset
stages, the arbiter's ``last``, which synthesis recodes into seven flops, the exponentials' products and results,
the adders' sums and the dispatcher's job fields. The tile inputs are ``rst_n`` of seven tiles and the 40
configuration inputs of ``u_tile6`` and ``u_tile7``, which those stages drive.

Fix
===

``flow/psc_cluster/canonicalize.tcl``, run as ``SYNTH_CANONICALIZE_TCL``, is the tile's hook applied to the cluster.
It maps every memory with a write port to flops straight after elaboration, so the flops keep the RTL's names, and
leaves the exponent tables to the flow as ROMs. It also sets ``keep`` on the ``s2_exponent_plus_one`` and
``s2_exponent_minus_one`` flops of each adder. No RTL was changed.

Both parts are needed. With the arrays mapped and the exponent bits left free, the check still failed on 198
registers and 87 tile inputs (``u_tile5`` in place of ``u_tile6``). The link stages, the reset stages and ``last``
stayed unpaired as before, and they were paired only once the exponent bits were kept as well. The points file
does not show why the adders' flops decide the pairing of the link registers, and this was not examined further.

Results
=======

Each netlist was synthesized and taken through ``make cluster-floorplan PSC_CORES=2`` in a build folder of its own,
from the same RTL and tile views. The check ran alone (``signoff run ... --only rtl -j 2``) on a copy of
``signoff/psc_cluster.toml`` whose database was the floorplan's. Without the hook the synthesis report matches that
of the last routed build cell for cell, and the check lists the same points as the last whole run, apart from five
undecided ``k_biased`` bits of the routed netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers differing
     - Tile inputs differing
     - Unpaired (RTL, netlist)
     - Cells (logic cells)
     - Cell area with the tiles (um2)
     - Flops
     - Check time
   * - flow settings before this change
     - 207 of 12,095
     - 87 of 432
     - 191, 37
     - 48,005 (44,754)
     - 99,748
     - 11,886
     - 155 s
   * - arrays mapped in the hook
     - 198 of 12,129
     - 87 of 432
     - 167, 18
     - 47,506 (44,325)
     - 99,691
     - 11,885
     - 156 s
   * - hook with exponent bits kept
     - 0 of 12,030 (pass)
     - 0 of 432 (pass)
     - 0, 0
     - 47,709 (44,471)
     - 99,717
     - 11,888
     - 190 s

The last run passes all six items of the check, and every point is proved, so none rests on the random runs::

   PASS  rtl          6 of 6 items passed, 190 s
   registers: 12030 of 12030 registers' next states proved equal to the RTL
   macros: 432 of 432 macro inputs proved equal to the RTL

Cells are counted as in the synthesis report, the eight tiles aside, and logic cells leave out buffers and ties as
sign-off's ``size`` check does. That check on the new netlist gives::

   PASS  size         2 of 2 items passed, 16 s
   cells: 44471 cells (at most 69000), buffers and ties aside; 46000 planned

The top's own cell area goes from 7,151.6 to 7,120.4 um2. The hook changes what ABC is given, and such changes
moved the tile's counts by up to 1.4% (Register names through tile synthesis, section Results), so the 283 fewer
logic cells (0.6%) are not a saving to count on. The floorplan files are the same apart from the synthesized and
planned cell areas in ``floorplan.json``, so the die, the tile places and the pins do not move.

Run times (wall clock on the shared machine, at a load average of about 15 to 18):

.. list-table::
   :header-rows: 1

   * - Step
     - Before this change
     - With this change
   * - synthesis (hook, Yosys, database)
     - 80 s
     - 82 s
   * - plan and floorplan
     - 50 s
     - 45 s
   * - ``make cluster-floorplan`` in all
     - 130 s
     - 127 s
   * - ``rtl`` check alone
     - 155 s
     - 190 s

Not checked
===========

The cluster was not taken past the floorplan, so placement, timing and the other sign-off checks were not run on
the new netlist. The routed database still holds the netlist from before the hook, and the whole run's ``rtl``
check fails on it until the cluster is built again.

Scan lockup latches on the routed cluster
=========================================

The cluster was since rebuilt from this netlist and routed. Sign-off of the post-route fix's database
(``cluster_fix_3``, ``signoff run signoff/psc_cluster.toml -j 10``) failed ``rtl`` again, with the figures of the
arrays-only netlist above::

   fail registers: 198 of 12328 registers' next states differ from the RTL: u_payoff.u_coarse_exp.product_carry[25], ...
   fail macros: 87 of 432 macro inputs differ from the RTL: u_tile7/cfg_addr[0], ...
   note: 164 registers of the RTL have no partner: down_top[40], u_payoff.last[2], gen_link[7].u_reset_stage.data_out, ...
   note: 385 registers of the final netlist have no partner: scan_lockup_32_0, scan_lockup_32_1, ...

``equiv`` passed on the same run (12,085 of 12,085 registers and 432 of 432 tile inputs proved equal to the
synthesized netlist), and the synthesized netlist keeps both parts of the hook (the ``s2_exponent`` flops of all
three adders are in it). To find the step that breaks the pairing, the check ran alone (``--only rtl -j 2``, each in
an ``--out`` of its own) on copies of ``signoff/psc_cluster.toml`` that point at the build's databases in turn:

.. list-table::
   :header-rows: 1

   * - Database
     - What the step adds
     - ``rtl``
   * - ``2_floorplan``
     - scan flops swapped in
     - pass, 6 of 6 (200 s)
   * - ``3_2_place_iop``
     - pins placed
     - pass, 6 of 6 (208 s)
   * - ``3_3_place_gp``
     - lane buffers, placement buffers, spares, scan chains stitched with 367 lockup latches
     - fail: 276 registers, 87 tile inputs; 12 ``k_delay`` points undecided
   * - ``3_place``
     - detailed placement
     - fail: 276 registers, 87 tile inputs
   * - ``4_cts``
     - clock tree, hold buffers
     - fail: 276 registers, 87 tile inputs, and a loop through ``axil_bresp[0]`` and ``axil_rresp[0]`` in the
       netlist alone (not read further; the routed base has none)
   * - ``6_final`` (base)
     - routing
     - fail: 198 registers, 87 tile inputs
   * - ``3_3_place_gp`` without its lockup latches
     - each latch taken out and the scan input it fed wired to the latch's own input
     - pass, 6 of 6 (234 s)
   * - ``cluster_fix_3`` without its lockup latches
     - the same edit on the post-route fix's database
     - pass, 6 of 6 (213 s)

The edit (a probe script on a copy of the database, not part of the flow) changes no register's next state while
``scan_en`` is 0, the value at which the check compares the netlists (``[[inserted]]`` holds it there): a lockup
latch lies only between one chain flop's output and the next flop's scan input. Between ``3_2_place_iop`` and
``3_3_place_gp`` no flop is added, removed or renamed; the latches are the only new storage. With the latches in,
the check leaves the ``k_delay`` words of both exponentials undecided and no longer pairs the registers that
synthesis merged (the far links' down stages, the reset stages, the arbiter's ``last``); without them it proves
every point. The check therefore misjudges a netlist whose scan chains hold lockup latches, which the design needs
where a chain crosses from one clock branch to another (runs/cluster_scan.rst).

The item stays open in ``signoff/pending`` as a ``tool:`` row. What stands in for it: ``equiv`` on the final
netlist against the synthesized one, and ``rtl`` on the databases up to ``3_2_place_iop``, both passing; and the
scan shift simulation for the chains themselves. The lockup latches stay in the design.

Tried again with signoff 1.6d
-----------------------------

The check ran once more on the second post-route fix's first round (``cluster_fixc``, ``signoff run
signoff/psc_cluster.toml --only rtl --out build/signoff/rtl_retry16``, 137 s): 4 of 6 items passed, and the same two
failed with the same figures (198 of 12,328 registers, 87 of 432 tile inputs; 385 registers of the final netlist
without a partner, the lockup latches among them). The row stays a ``tool:`` row.

On the base's final database, signoff 1.6d, once more
-----------------------------------------------------

The check ran again on the base revision's final database (``cluster_fix3``, ``signoff run signoff/psc_cluster.toml
--only rtl --out build/signoff/rtl_retry_1223 -j 2``, 199 s, signoff 1.6d): 4 of 6 items passed, and the same two
failed with the same figures (198 of 12,328 registers' next states, 87 of 432 tile inputs; 164 registers of the RTL
and 385 of the final netlist without a partner, the latter beginning with ``scan_lockup_32_0``). The row stays a
``tool:`` row.
