=======================
Tile to GDS and sign-off
=======================

The tile was taken from its placed database through the clock tree, global and detailed routing, fill and the GDS
merge by ``make tile-final`` on 8 threads, from the tile RTL of commit ``0fc7bbb``. The placement of this run gave
+63.1 ps of worst setup slack at SS with estimated wires.

.. image:: psc_tile_final.png

Clock tree
==========

``flow/pre_cts.tcl`` took the six SRAM clock pins off the clock net before the tree, and ``flow/post_cts.tcl`` hung
each on the leaf net of the nearest ungated register after it. The SRAMs then sit 1.9 to 8.1 um from a register of
their own leaf::

   [INFO FLW-0922] u_paths/u_coarse/u_macro/clk on clknet_leaf_29_clk_regs, 1.857 um from its register
   [INFO FLW-0922] u_random/u_generator/g_bank\[0\].u_sram/u_macro/clk on clknet_leaf_34_clk_regs, 8.08 um from its register

Repair after the tree, with the SDC read again, found no setup violation and 6,679 hold endpoints at the FF corner
with the 20 ps margin, and inserted 6,239 hold buffers. Most are on the scan shift paths, which have no logic between
a flop's QN and the next SI. Global routing had no overflow (M2 35%, M3 24%, M4 18% used), fixed the one setup
endpoint that it found and added 329 hold buffers. Detailed routing reached zero violations in five iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 19,904
     - 2,550
     - 1,698
     - 39
     - 0

Most of the first iteration's violations were end-of-line keep-outs, shorts and spacing on M2.

Sign-off of the routed tile
===========================

``signoff run signoff/psc_tile.toml -j 6 --record`` on the routed database (``base`` variant) failed four checks and
passed the rest. Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func``, SS / TT / FF
     - +15.1 / +102.7 / +147.4 ps
   * - Worst hold slack, ``func``, SS / TT / FF
     - +24.7 / +20.3 / +15.4 ps
   * - Clock latency (SS), skew, slew
     - 293 ps, 41.9 ps, 57 ps
   * - Utilization (cells and SRAMs over the core)
     - 51.9%
   * - Static IR drop (default sources, SS)
     - 0.41% (2.85 mV)
   * - Power of the workload
     - 59.0 mW, of which 33.6 mW in the SRAMs
   * - Routing and DRC
     - 0 router violations, 0 DRC markers judged (the deck ran on 54 of 270 windows)

The failures:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst place4088/A 0.321 ns (at most 0.32)
                      port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[3]
   FAIL  gatesim      synth/test=workload: fails from seed3, ones: level_sums.sv:47: Assertion failed
   FAIL  rtl          registers: 429 of 7519 registers' next states differ from the RTL: u_step.slot_a[0][0] ...
   FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught

The gate-level failure was in the top-level RTL around the tile, which the bench simulates with it. A pair-spacing
assertion in ``level_sums`` fired in the first clock cycle of a start from all ones, before the reset had reached
its delay line. The assertion now waits for the first reset, and ``--only gatesim`` then passed 20 of 20 runs on the
same netlists. The scan outputs were tied low when the flow buffered the ports, so the stitched chains end on a flop
at the port. Both electrical items were meant for the post-route fix below, which did not route clean, so they stay
open.

The ``rtl`` check matches registers by name. Its differing and unmatched registers lie in the two-dimensional slot
arrays of ``heston_step`` (``slot_a``, ``slot_b`` and their neighbours, indexed by unit and slot) and in the inverse
CDF converter's pipeline arrays. The same final netlist passed the testbench at gate level from three random starts
and from all ones, but that does not prove the check wrong, so it stays open. Keeping the flop names through
synthesis or packing those arrays is the next step to try. The mutant survivors of the tile's own draw are listed in
``runs/mutants_coverage.rst``.

Post-route fix
==============

``make tile-fix`` (``flow/post_route_fix.tcl``) reads the routed database with its extracted parasitics, removes
the fill, puts a ``BUFx2`` ahead of each scan output and sizes the driver of ``place4088/A`` up by one step, the only
pin within 20 ps of the slew limit::

   [INFO FLW-0941] buffer port_buffer_scan_out_0_ ahead of scan_out[0], driven by command_data\[13\]$_DFF_P_
   [INFO FLW-0944] _784_ from INVx3_ASAP7_75t_R to INVx4_ASAP7_75t_R for place4088/A
   [INFO FLW-0946] 5 cells added or resized, 10 nets to route again

The stage was named ``eco`` (``flow/eco.tcl``, variant ``eco``) when the runs below were made, so their row in
``runs/runs.csv`` is ``tile_eco`` and their logs and result paths read ``eco``. The text gives the present names.

The ten nets lose their wires, and the incremental global route gives them new guides. Every other net keeps its
wires, and the detailed router's first passes route only the nets without wires. The router still visits the whole
block in each pass, about 8 minutes on 4 threads, after 6 minutes of pin access.

First attempt
-------------

The first version of the stage did not route clean. Its detailed route stopped twice on a pin without an access point
(DRT-1231) on nets that the fix had not touched. After each stop the stage destroyed that net's wires and started
the router again in the same session, and each start ended its passes with more violations than the last:

.. list-table::
   :header-rows: 1

   * - Start
     - Stopped on
     - Violations after passes 0, 1
   * - 1
     - ``u_params/g_word[9].word[13]/D``, pass 2
     - 252, 235
   * - 2
     - a pin of ``u_paths/u_flags/net4501``, pass 2
     - 502, 469
   * - 3
     - stopped by hand in pass 2
     - 774, 703

Cause
-----

The edited database was routed again for one pass (``-droute_end_iter 0``) and its markers were read. Of the 252,
233 lie on the roots of the clock tree (``clknet_0_*``, the ``word_clk`` and ``bank_clk`` nets), all over the block
and none near the changed cells, and 201 of those are against the ``VDD`` and ``VSS`` rails on M1 and M2:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_params/g_word\[2\].word_clk net:VDD
           bbox = (105.1020, 48.8430) - (105.1380, 48.8610) on Layer M1

The tree gives its 73 root nets a non-default rule (``CTS_NDR_*``) of default width and double spacing. The flow's
route left them clean, but in their wiring as read back from the database the router finds shapes closer than that to
the rails (18 nm on M1, 27 nm on M2), and counts each as a marker. From the second pass on, the router rips up and
reroutes the nets around every marker. Twice it then found no access point for a pin of a net whose wires it had read
from the database (DRT-1231). The router also keeps its copy of the design across calls in one session, and a second
start carried the first one's markers along, which accounts for the growth to 502 and 774. The other 19 markers were
shorts of the changed nets, most of them of ``command_data[1]``, which the incremental global route guided across
140 um without seeing the existing wires (its usage report reads 0.00% on every layer).

Fix
---

``flow/post_route_fix.tcl`` now lifts the non-default rule from every net before the detailed route and puts it back
before the database is written. The route gets the flow's own arguments (end iteration, via-in-pin layers, pdn via
repair) and a DRC report after every pass. On DRT-1231 the stage writes the net to ``6_0_reroute.txt`` and stops,
and ``make tile-fix`` starts it again in a new session, which destroys the wires of the listed nets with those of
the changed ones (at most four starts). The run on 4 threads:

.. list-table::
   :header-rows: 1

   * - Version
     - Start
     - Violations after passes 0, 1, 2, 3
     - End
   * - first attempt
     - 1
     - 252, 235
     - DRT-1231 on ``net4123`` in pass 2
   * - rule lifted
     - 1
     - 22, 2
     - DRT-1231 on ``net4123`` in pass 2, 22 minutes
   * - rule lifted
     - 2, ``net4123`` routed afresh
     - 38, 2, 1, 0
     - routed, 22 minutes

.. code-block:: text

   [ERROR DRT-1231] Pin u_params/g_word\[9\].word\[13\]$_DFF_P_/D does not have access point
   [WARNING FLW-0948] net4123 added to .../results/asap7/psc_tile/eco/6_0_reroute.txt
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The stage then placed the fill, and the flow wrote the final report, the parasitics and the GDS of the variant
``fix``. A comparison of the wires before and after the stage found 12 signal nets changed: the ten of the fix,
``net4123``, and ``u_random/u_correlator/first_product[23]``, which the router moved to clear a short with
``command_data[1]`` beside the resized inverter. The other 62,110 nets keep their geometry. The 73 clock roots keep
their shapes and their rule, but the router wrote their wires without the rule's tag, which changes nothing while
the rule's widths are the default ones.

A second ``make tile-fix PSC_CORES=4`` repeated both starts pass for pass (22, 2, DRT-1231, then 38, 2, 1, 0) in 50
minutes. Its database has the same placement and wiring as the first (0 of 147,261 instances and 0 nets differ).
Sign-off ran on the first.

Sign-off of the variant fix
---------------------------

``signoff run signoff/psc_tile.toml -D variant=fix -j 4 --out build/signoff/psc_tile_fix`` ran every check on the
database of the fix in about 25 minutes. The slew and port-buffer items now pass, and ``electrical`` fails only
because its two rows in ``signoff/pending`` have nothing left to excuse. The register matching of ``rtl`` stays open
as before:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row psc_tile:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row psc_tile:electrical:port_buffers: remove the row
   OPEN  rtl          5 of 6 items passed
   SIGNOFF FAIL psc_tile (not signed off): 25 passed; failed: electrical; open: rtl

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``fix``
   * - Worst data slew (SS)
     - 0.321 ns at ``place4088/A``
     - 0.2997 ns at ``place4147/A``
   * - Ports without a buffer
     - 4 (``scan_out[0]`` to ``scan_out[3]``)
     - 0
   * - Worst setup slack, ``func``, SS
     - +15.1 ps
     - +15.3 ps
   * - Worst hold slack, ``func``, SS / FF
     - +24.7 / +15.4 ps
     - +24.7 / +15.4 ps
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0 (the deck ran on 54 of 270 windows)
   * - Cell area, utilization
     - 8,476 um2, 51.9%
     - 8,476 um2, 51.9%
   * - Power of the workload, static IR drop
     - 59.0 mW, 0.41%
     - 59.0 mW, 0.41%

The ``base`` column comes from the first sign-off run above.

The views written from the variant ``fix`` (``make tile-views PSC_VIEW_VARIANT=fix``) differ from those of ``base``
mainly at the scan outputs, which are now driven by the buffers: clock to ``scan_out[0]`` at SS grew from 324-562 ps
to 396-688 ps over the table, whose load axis doubled. The outputs ``path_x_coarse[21]`` and ``path_x_fine[21]``,
whose flops also drove a scan output, moved by up to 3.3 ps, five other pins by up to 0.33 ps and the rest by less
than 0.1 ps. The LEF is unchanged.

Open points
-----------

- Why the router found no access point for ``net4123`` is not known. Its pin (``D`` of
  ``u_params/g_word[9].word[13]``) lies 3 um from the resized inverter, and the net failed in the same pass in the
  first attempt and after the fix. With its wires destroyed before the start, it routed.
- The router's stand-alone check (``drt::check_drc``), run on the source database in 70 windows, reports 664
  markers on 266 nets, most of them end-of-line keep-outs on M2 and M3. The router's own passes do not report them,
  and sign-off's deck passed ``base`` and ``fix``. The difference was not looked into further.
- The incremental global route in a new session knows nothing of the existing wires, so the new guides ignore
  congestion. Here that cost 19 markers in the first pass.
- The clock roots' wires lost the rule's tag. A later stage that reroutes them must see the rule on the net, which
  is put back.
- The cluster was built with the views and GDS of ``base``. ``make layout`` now runs ``tile-fix`` and builds the
  cluster from the variant ``fix``, which has not been run.

Second sign-off run
===================

``signoff run signoff/psc_tile.toml -D variant=base -j 4 --out build/signoff/psc_tile_base`` repeated the run on
the same database after the assertion fix and the new corner jobs of the testbench (``runs/mutants_coverage.rst``),
with the RTL of commit ``1a6071b``. It passed 26 checks, gatesim (20 of 20) and mutants (30 of 30 and 18 of 20)
among them, and its figures matched ``runs/signoff.csv`` within 2%. Two checks still fail, and both are listed in
``signoff/pending``:

.. code-block:: text

   FAIL  rtl          registers: 429 of 7519 registers' next states differ from the RTL
   FAIL  electrical   slew/func/SS, slew/shift/SS: place4088/A 0.321 ns (at most 0.32); port_buffers: scan_out[0..3]
   SIGNOFF FAIL psc_tile (not signed off): 26 passed; failed: rtl, electrical
