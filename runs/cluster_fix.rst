==========================================
Cluster post-route fix: slack and slew
==========================================

Sign-off of the first post-route fix's database (``cluster_fix_3``, ``runs/cluster_route.rst``, section Post-route
fix) left two classes open besides ``ir`` (``runs/cluster_ir.rst``, section Rails along the tiles' edges) and
``rtl`` (``runs/cluster_names.rst``, section Scan lockup latches on the routed cluster)::

   fail setup/func/SS: -0.17068 ns (at least 0), u_axil_regs/select_onehot[15]$_DFF_P_/QN to
        u_axil_regs/gather_value[5][10]$_DFF_P_/D; 50 of 24704 endpoints miss, by 1.959 ns in all
   fail slew/func/SS: 22 pins over; worst u_payoff/gen_fifo[3].u_fifo.gen_entry[2].entry[39]$_DFF_P_/D 0.6062 ns
        (at most 0.32)

Both were read on that database with the flow's own SPEF in OpenSTA, one corner loaded (probe scripts, not part of
the flow). The flow's figures equal sign-off's: -170.7 ps on the same path, and the same slew at each of the 22
pins to the picosecond.

Setup against hold
==================

Cause
-----

All 22 register-to-register paths that miss at SS run through hold buffers (``HB4xp67``, 0.11 ns each at SS): up to
five on the worst path, four of them added by the fix's hold step. Two groups:

- ``u_axil_regs/select_onehot`` to ``gather_value``: the hold miss at FF comes from another branch into the same
  gates, ``gen_level[5].gen_word[5].word_value[10]`` on the control clock, clocked at 309 ps at FF against 438 ps at
  the capturing ``gather_value`` register (a skew of 129 ps between the control clock's tree and the core clock's).
  The repair put its buffers on the shared end, next to the endpoint, which the slow path also crosses.
- ``u_job_dispatch.job_level_field`` to ``u_payoff/u_sums/level_pairs`` and ``level_sum``: the same pattern, with
  two or three hold buffers.

The hold step runs with the fast corner alone, since with both corners loaded the control clock, generated at its
gate, takes the slow corner's latency at the fast corner too (``flow/psc_cluster/hold.tcl``). Alone, the fast
corner has over 200 ps of setup slack on these paths, so the repair sees no cost in buffering them.

Attempts
--------

Each was run from the same routed base (``base/6_final``) and judged on the fix's own figures before routing,
slow setup with both corners loaded, fast hold with the fast corner alone (``reports/.../6_0_fix.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold step
     - FF hold after it
     - SS setup after it
     - SS setup after a setup repair that keeps hold buffers
   * - ``cluster_fix_3``
     - fast corner alone
     - +20.0 ps
     - sign-off: -170.7 ps, 50 endpoints
     - (no such step)
   * - ``cluster_fix_4`` (its route step stopped on a placement check, DPL-0004 on taps under the first rail
       blockages; not routed)
     - nets whose driver has less than 150 ps of slow setup slack marked dont_touch (6,872 nets)
     - +9.0 ps (margin of 20 ps not reached; 80 buffers)
     - -176.0 ps, 2,034 endpoints
     - +1.4 ps, but the repair swapped 59 of the 80 hold buffers for plain ones, so that hold is lost
   * - ``cluster_fix_5`` (stopped in routing, superseded)
     - setup timed with data delays derated late by 2.3, the ratio of slow to fast delay on the worst path
       (1,121 ps against 523 ps)
     - +21.7 ps
     - -88.9 ps, 268 endpoints
     - -49.5 ps, 66 endpoints (hold buffers marked dont_touch during the repair)
   * - ``cluster_fixb`` (trial, not routed)
     - as ``cluster_fix_5``, then the hold buffers on the worst slow path of each of the 66 endpoints taken out
       (120), their 82 drivers marked dont_touch, and a second hold round and recovery
     - -56.0 ps, 6 endpoints left (``u_job_dispatch.slot_data[1][28]`` and others, fed from the job ports)
     - -89.0 ps, 86 endpoints
     - -91.0 ps, 7 endpoints

The derated hold step with a recovery that keeps the hold buffers (``cluster_fix_5``) is the only one that meets
hold at FF and leaves the least setup miss, and the fix now runs it: setup step, hold step (fast corner, data
derated by ``PSC_CLUSTER_FIX_HOLD_SETUP_DERATE`` = 2.3), recovery step (both corners, ``repair_timing -setup
-skip_buffer_removal`` with every ``HB*`` cell dont_touch), route step. The second round of ``cluster_fixb`` was
taken out of the flow again.

What limits it: a derate stands in for the slow corner's delays but not for its clock latencies, so paths whose
fast and slow skews differ still take hold buffers that the slow corner cannot afford, and the conflict itself comes
from the skew between the control clock's tree and the core clock's at the register file and the level sums
(finding 7 of the closure issue, the clock structure of the top, not started). A tree built from the floorplan that
clocks both groups alike would take the hold buffers off these paths. With the clock tree of this base, the best
figure is the one below.

Slew
====

Cause
-----

Of the 22 pins, the worst six lie on two nets that the first fix's ``repair_design`` itself made: it drove
``u_payoff/net22041`` (143 um, from the channel above ``u_tile2`` down to ``u_payoff/wire7448``) with a ``BUFx2``,
because a net made in the session had no parasitics and was timed on wire-load models, which give no wire
(EST-0027 in the log). The rest sat just over the limit (0.320 to 0.348 ns), since the repair's target was the
library's 320 ps, sign-off's limit, with no room for the reroute. One is on a clock net, which ``repair_design``
does not touch: ``clknet_4_15_0_clk`` runs 175 um from ``clkbuf_4_15_0_clk`` below ``u_tile2`` across the tile to
``wire11251`` in the channel above it (0.480 ns).

Fix
---

- Every session of the fix estimates all nets from placement before it reads the SPEF, so that a net changed in
  the session is estimated from its Steiner tree; the extracted nets keep their SPEF values (the two orders gave
  the same 579 slew violations on the base in a probe).
- The setup step repairs slew to ``PSC_CLUSTER_FIX_SLEW_PS`` = 250 ps (``set_max_transition``).
- ``flow/psc_cluster/clock_slew.tcl`` gives each clock net with a sink over that target a ``BUFx24`` for those
  sinks, halfway between the driver and the sinks, or just outside the nearest tile edge where that point lies on a
  tile::

     [INFO FLW-0988] clock pin wire11251/A on clknet_4_15_0_clk: 479.0 ps
     [INFO FLW-0989] 1 clock buffers added for 1 nets over 250 ps

In ``cluster_fixc`` the setup step found 1,766 pins over 250 ps and left none.

Route of the changed nets
=========================

The fix of this record (``cluster_fixc``) changed 1,886 of 62,059 top cells (1,593 added: 1,078 hold buffers, 479
slew buffers, 31 load buffers, 4 rebuffers and the clock buffer; 193 resized; 100 moved, 32 of them off the unfed
rails) and routed 3,275 nets again (``reports/.../6_0_fix_changes.txt``). FastRoute's incremental mode leaves most
changed nets with the guides they had before the change, and those miss a pin wherever a cell moved or a new one
joined. The route step then had three starts:

.. list-table::
   :header-rows: 1

   * - Start
     - Guides of a changed net that misses a pin
     - Detailed route
   * - 1 (6 threads)
     - replaced by its pins' box, on M1 to M4 (1,291 nets)
     - 19,067, 897, 567 violations; stopped in the fourth pass on DRT-0206 (``checkConnectivity break, net
       _2193_``)
   * - 2 (12 threads)
     - replaced by its pins' box, up to M7 for a net over 20 um (1,247 nets)
     - 22,087, 902, 641, 495, 473, 464 violations, most of them shorts on M6 with ``u_tile2`` and ``u_tile3`` and
       their supply pins (clock trunk nets ``psc_clkbal_*`` of the moved trunk buffers, tile outputs); stopped
   * - 3 (12 threads)
     - kept, with a patch from the missed pin to the nearest guide (1,782 pins); box guides only for the 346 nets
       without any, and for ``_2193_``
     - 9,874, 263, 150, 59, 1, 1, 1, 0 violations in 24.7 minutes (peak 30.1 GB); one net left without wires
       (``_2192_``, beside ``_2193_``), so the routed check stopped the step

A second detailed route on that database (the finish step, ``PSC_FIX_STEP=finish``) routed ``_2192_`` with no
violation, and the final report and GDS followed. The script now makes that second call itself when the first
leaves a net without wires, and make reads a DRT-0206 net from the log for the next start.

The setup, hold and recovery steps ran as ``make cluster-fix PSC_CORES=6 PSC_CLUSTER_FIX_VARIANT=fixc``, the route
step at 12 threads, and the results were copied into the variant ``fix`` that sign-off reads. The script changed
between the starts as the table says; the committed script is that of the third start with the finish logic.

.. code-block:: text

   after slew, load and setup (slow fast): setup -56.7 ps, 4 endpoints; hold -183.3 ps, 1554 endpoints; slew 0, load 0
   after hold (fast): setup 257.5 ps, 0 endpoints; hold 21.7 ps, 0 endpoints; slew 14, load 0
   after recovery (slow fast): setup -49.5 ps, 66 endpoints; hold -183.3 ps, 1442 endpoints; slew 39, load 0

Hold read with both corners loaded (the -183.3 ps) is not sign-off's figure, as in the first fix. The slew counts of
the hold and recovery sessions are against the library's limits, not the 250 ps target.

Sign-off
========

``signoff run signoff/psc_cluster.toml -j 7 --record --out build/signoff/psc_cluster_fixc`` on this database, with
the pending rows of ``cluster_fix_3``. It wrote its 16 figures to ``runs/signoff.csv`` and ended::

   SIGNOFF FAIL psc_cluster (not signed off): 22 passed; failed: routing, ir, lvs, parasitics; open: rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` failed only on its stale pending row (removed); routing, lvs and parasitics failed on the new open net, which
now has its rows. drc (3 of 3 items, 3,993 s), mutants, levels and goals passed.

.. list-table::
   :header-rows: 1

   * - Item
     - ``cluster_fix_3``
     - ``cluster_fixc``
   * - setup at SS, func
     - -0.171 ns, 50 endpoints
     - -0.041 ns, 4 endpoints (``u_axil_regs/select_onehot[11]`` to ``gather_value[2][11]``)
   * - hold at FF
     - passes (+17.1 ps)
     - -9.5 ps, 19 endpoints (scan inputs, ``u_payoff/u_fixed.fixed[6]`` to ``fixed_first[11]/SI``); -2.6 ps at TT
       on 3
   * - slew at SS
     - 22 pins, worst 0.606 ns
     - 31 pins, worst 0.568 ns at ``u_payoff/wire22348/A`` (a buffer of this fix's slew repair)
   * - static drop
     - VSS 59.1% at ``clkbuf_1_1_0_clk``
     - VSS 2.054% at ``u_tile5``, VDD 1.941% at ``u_tile4`` (passes; limit 3%)
   * - opens (routing, lvs) and parasitics
     - none
     - 1 net, ``net11508`` (``_4142_/B1`` to ``_4163_/A``), beside ``_2192_`` and ``_2193_``
   * - rtl
     - 198 registers, 87 tile inputs
     - the same (``runs/cluster_names.rst``)
   * - clocks, equiv, grid, power, gatesim, sdc, constrained, exceptions, macros, corners, placement, structure,
       crossings, design, bench, coverage, size, mutants
     - pass
     - pass

So the class fixes hold for ``ir`` and for the worst setup, while the reroute of this fix brought a new slew
worst case, a hold miss on scan inputs at FF and one open net next to the nets that stopped its route. None of
these three was read further, and the fix was not run again.

Own checks
==========

``make checks PSC_CORES=4`` on the final databases (tile ``fix``, cluster ``fix`` = ``cluster_fixc``), in the order
of ``PSC_OWN_CHECKS``. The checks after ``clock-tree`` had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slvt-share``
     - pass: tile 16,420 of 61,353 cells SLVT (26.8%), top 0 of 63,652
   * - ``physical-check``
     - tile passes; cluster fails: one logic cell in a channel between tiles, ``clkload58`` (``CKINVDCx9p33``, a
       load cell of the tree) at (262.494, 98.01), which the move off the unfed rails put there
   * - ``top-ir``
     - pass: top 1.762% (VDD) and 1.873% (VSS) against 2.4%, tile 0.451% and 0.486% against 0.6%, total 2.213% and
       2.359% against 3%
   * - ``flat-timing``
     - pass: ``func`` setup +42 ps and hold +40 ps at SS, setup +334 ps and hold +12 ps at FF; ``shift`` hold +68 ps at
       SS and +12 ps at FF
   * - ``clock-tree``
     - fails: clock terms of the crossings 99.8 to 131.5 ps at SS and 85.0 to 122.8 ps at FF against 100 ps; the top's
       registers at 550 to 627 ps at SS, the tiles' at 565 to 672 ps (finding 7, not started)

Second round and closing step
=============================

Reading of the misses on ``cluster_fixc``
-----------------------------------------

Each miss of the sign-off above was read on ``cluster_fixc``'s database with the flow's own SPEF and with sign-off's,
in OpenSTA with one corner loaded (probe scripts, not part of the flow):

- Hold at FF: both extractions give the same -9.5 ps on ``u_payoff/u_fixed.fixed[6]`` to ``fixed_first[11]/SI``.
  The capture leaf ``clkbuf_leaf_196_clk`` arrives 60 ps after the launch leaf. The fix's hold step had ended at
  +21.7 ps, timed on placement estimates for the nets that the fix itself changed, and the setup recovery that
  followed it was not checked at FF.
- Open net: ``net11508`` is a net of the fix's own buffering of ``_2192_``. Its wire reaches every pin but
  ``_4142_/B1``: an M4 segment runs over the M1 pin with no via down. The detailed router's connectivity check
  passed it.
- Slew: ``u_payoff/net23703`` and ``net22345`` join buffers on both sides of ``u_tile2``. Their routes go round the
  tile on M4 and M2 (168 um of M4 on the first, 150 um of M2 on the second) instead of over it on M7. The repair's
  new nets had lost the M7 lanes of the base.

Changes to the flow
-------------------

- Rounds: ``make cluster-fix`` runs a second round (variant ``fix2``) from the first round's final database and its
  extraction, so that every net that the first round changed is timed on extracted wires.
- A second hold session (``rehold``, the fast corner alone) follows the setup recovery.
- The rail move's cells are taken out of the channels between tiles again (``psc_clear_channels`` in
  ``flow/psc_cluster/rails.tcl``, the channels from the floorplan record). In the second round it moved
  ``clkload58`` (``FLW-0996``).
- After the detailed route an own check (``flow/psc_cluster/open_pins.tcl``) tests every pin of every routed net
  against its net's wire boxes on the pin's layers. Run on ``cluster_fixc``'s database, it finds ``net11508`` at
  ``_4142_/B1`` and nothing else (17 s), the net that sign-off found open. The nets that it finds lose their wires
  and are routed by a second detailed route, and a pin still missed stops the step.
- Closing step (``make cluster-fix-close``, variant ``fix3``, ``flow/psc_cluster/close.tcl``): on each path that
  still misses setup at SS, each hold buffer is stepped down the ``HB4``, ``HB3``, ``HB2``, ``HB1`` ladder as long
  as the hold slack through it stays at or above ``PSC_FIX_CLOSE_HOLD_MARGIN_PS`` = 10 ps. A step that breaks the
  margin is taken back. Nets over ``PSC_FIX_CLOSE_SLEW_PS`` = 300 ps at a load are routed again on box guides, with
  the blocks cut out of the guides on the layers that they block, so that only M7 is left over a tile. The same
  guide cut is now used for every box guide of the route step and of the ECO.

Runs
----

Both ran at ``PSC_CORES=12``. ``cluster_fix2`` is ``make cluster-fix-round PSC_CLUSTER_FIX_VARIANT=fix2
PSC_CLUSTER_FIX_SOURCE=.../fix/6_final`` at commit ``05a03d3``. ``cluster_fix3`` is ``make cluster-fix-close`` from
``fix2``. The flow's figures (``reports/.../6_0_fix.txt``; the flow SDC gives the job inputs the late change's
0.50 ns, against sign-off's 0.40 ns, and hold read with both corners loaded is not sign-off's figure):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's figures
     - Cells changed, route
   * - ``cluster_fix2``
     - setup -51.2 ps on 162 endpoints before, +0.4 ps after the setup step, -106.6 ps on 41 after the hold step,
       -100.0 ps on 33 after the recovery; fast hold +21.7 ps after both hold sessions; slew 1 over 250 ps
     - 142 added, 48 removed, 24 resized, 9 moved of 63,652 top cells; 322 to 331 nets routed again. Starts 1 and 2
       stopped on DRT-0206 (8 and 1 nets, written to ``6_0_reroute.txt``). Start 3 ended at 0 violations; the
       open-pin check then found 21 pins on its nets (``net11508`` among them), the second detailed route ended at 0
       violations, and every pin was reached
   * - ``cluster_fix3``
     - setup -119.1 ps on 100 endpoints before, -12.7 ps on 28 after 57 hold buffers were stepped down; 2 nets over
       300 ps listed (``u_payoff/net22345``, ``net23703``)
     - 57 resized of 63,746 top cells, 116 nets routed again; the detailed route ended at 0 violations after 2
       passes, and every pin was reached. About 30 minutes

Sign-off of the second round and of the closing step
----------------------------------------------------

``signoff run signoff/psc_cluster.toml -j 7 --record --out build/signoff/psc_cluster_fix2`` on ``fix2`` (the
pending rows of ``cluster_fixc``) ended::

   SIGNOFF FAIL psc_cluster (not signed off): 23 passed; failed: routing, lvs, parasitics; open: rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

routing, lvs and parasitics failed only on their pending rows, under which nothing failed any more: the open net was
gone. drc passed (3 of 3 items, 4,057 s).

``signoff run signoff/psc_cluster.toml -j 7 --record --out build/signoff/psc_cluster_fix3`` on ``fix3``, with the
same pending rows. It wrote its 16 figures to ``runs/signoff.csv`` (``setup_slack_ns`` 0.000214, ``hold_slack_ns``
0.00595) and ended::

   SIGNOFF FAIL psc_cluster (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical; open:
   rtl; not applicable: frozen, antenna, rebuilt, faults, record

slack, electrical, parasitics, routing and lvs failed only on those rows (``nothing fails under the pending row
...: remove the row``). The rows were removed, and ``signoff run signoff/psc_cluster.toml --only
slack,electrical,parasitics,routing,lvs -j 3 --out build/signoff/fix3_rows`` passed all five (30 of 30, 13 of 13,
3 of 3, 6 of 6 and 7 of 7 items). drc (3 of 3 items, 4,127 s), mutants, levels and goals passed. The whole
configuration was not run again with the rows removed; rtl stays open as a ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Item
     - ``cluster_fixc``
     - ``cluster_fix2``
     - ``cluster_fix3``
   * - setup at SS, func
     - -0.041 ns, 4 endpoints
     - -0.023 ns, 4 endpoints (``job_tdata[33]`` to ``u_job_dispatch.slot_data[1][25]``)
     - +0.2 ps (``u_axil_regs/select_onehot[17]`` to ``gather_value[2][11]``)
   * - hold at FF
     - -9.5 ps, 19 endpoints
     - passes (+19.1 ps, the run's ``hold_slack_ns``)
     - passes; worst +6.0 ps in ``shift`` (``job_tdata[3]`` to ``slot_data[0][3]``), +13.5 ps in ``func``
   * - slew at SS
     - 31 pins, worst 0.568 ns
     - 2 pins: ``u_payoff/wire22348/A`` 0.492 ns, ``wire7448/A`` 0.384 ns
     - none; worst 0.272 ns at ``u_payoff/place9998/A``
   * - opens and parasitics
     - 1 net (``net11508``)
     - none
     - none
   * - static drop
     - VSS 2.054%, VDD 1.941%
     - passes
     - passes: VSS 2.05%, VDD 1.94%
   * - rtl
     - 198 registers, 87 tile inputs
     - the same
     - the same (``runs/cluster_names.rst``)

The setup and hold figures of ``cluster_fix3`` are the worst slack lines of the run's ``setup.rpt`` and ``hold.rpt``
for each mode and corner.

Own checks on the closing step
------------------------------

``make checks`` on the final databases (tile ``fix``, cluster ``fix3``), in two runs side by side
(``PSC_OWN_CHECKS="physical-check slvt-share top-ir clock-tree flat-timing" PSC_CORES=4`` and
``PSC_OWN_CHECKS="scan-shift four-state" PSC_CORES=3``; four-state was then started alone with ``make
four-state``). ``tile-xor`` needs the ECO revision's GDS, which was not built.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``physical-check``
     - pass, both levels: the cluster's 6 channels between tiles hold no logic (``clkload58`` was moved out by
       the second round), no cell, row, supply metal or wire of 63,466 routed nets in the notch, 63,746 cells
       within 30 um of a tap, 4 chains hold all 11,888 scan flops
   * - ``slvt-share``
     - pass: tile 16,420 of 61,353 cells SLVT (26.8%, 23.2% of area), top 0
   * - ``top-ir``
     - pass: top 1.762% (VDD) and 1.873% (VSS) against 2.4%, tile 0.451% and 0.486% against 0.6%, total 2.213% and
       2.359% against 3%
   * - ``flat-timing``
     - pass: ``func`` setup +42 ps and hold +40 ps at SS, setup +333 ps and hold +25 ps at FF; ``shift`` hold
       +76 ps at SS and +25 ps at FF
   * - ``clock-tree``
     - fails: crossing terms 99.7 to 131.2 ps at SS (``u_tile7``) and 84.9 to 122.7 ps at FF against 100 ps; the
       top's registers at 550.0 to 627.2 ps at SS (mean 585.2), the tiles' at 565.3 to 671.9 ps (finding 7, the
       clock structure of the top, not started)
   * - ``scan-shift``
     - pass: tile 4 chains of 1,823 to 1,824 flops (2,080 shifts, 1,029 output bits compared); cluster 36 chains of
       1,823 to 2,972 flops with 367 lockup latches, 8 inverting (3,228 shifts, 45,996 output bits compared)
   * - ``four-state``
     - pass: ``test=registers`` and ``test=resets``, BENCH PASS

Built again from an empty build folder
======================================

The cluster was built again from synthesis on the tile of the repeat build (``runs/tile_rebuild.rst``), with
``make cluster-final PSC_CORES=12`` and then ``make cluster-fix PSC_CORES=12``, all stages at 12 threads. Synthesis
to the tree took 13 minutes, global routing 6, the detailed route 1 hour 40 minutes (7 passes: 14,269, 1,388, 721,
61, 2, 2, 0 violations; 34.2 GB peak), the final report 7. The routed base repeats the earlier one: the first round's
starting figures are the same as in ``cluster_fix_1`` (setup -54.9 ps on 90 endpoints with both corners, 579 pins
over the 250 ps slew target).

The rounds of the post-route fix ran all their steps at 12 threads, where the earlier ones ran their setup, hold and
recovery steps at 6 threads (``cluster_fixc``); their results differ a little:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed (this build)
     - Cells changed (earlier build)
     - Flow's figures after the round's last step, this build
   * - first (``fix``)
     - 1,599 added, 0 removed, 193 resized, 102 moved of 62,059; 3,285 nets routed again; route ended at 0
       violations after 5 passes, then one net whose wire missed a pin (``net11508``, as in ``cluster_fixc``) was
       routed again
     - 1,593 added, 1,886 changed in all (``cluster_fixc``)
     - setup -49.5 ps on 66 endpoints with both corners after the recovery; hold +21.7 ps at FF alone
   * - second (``fix2``)
     - 144 added, 50 removed, 26 resized, 6 moved of 63,658; 329 nets routed again; starts 1 to 3 stopped on
       DRT-0206 (after 3, 3 and 4 passes; 7, 1 and 1 nets named, which the next start routed afresh with box
       guides); start 4 (338 nets) reached 0 violations after 4 passes in 26 minutes, then one net whose wire
       missed 14 pins (``u_axil_regs/net10517``) lost its wire and was routed again: 0 violations after 4 passes
       and 22 minutes, every pin reached. The session was cut after the database of start 4's route was written,
       and the finish step (``PSC_FIX_STEP=finish``, the same code from that database on) did the second call
     - 142 added, 48 removed, 24 resized, 9 moved of 63,652 (``cluster_fix2``)
     - setup -100.1 ps on 32 endpoints with both corners after the recovery; hold +21.7 ps at FF alone
   * - closing step (``fix3``)
     - 0 added, 0 removed, 58 resized (hold buffers stepped down), 0 moved of 63,752; 2 nets over 300 ps listed
       (``u_payoff/net22345``, ``u_payoff/net23712``); 118 nets routed again, 0 violations after 2 passes (29,
       0) in 21 minutes, every pin reached; 34 minutes for the step with its report and GDS
     - 57 resized of 63,746; 2 nets listed (``u_payoff/net22345``, ``net23703``); 116 nets routed again
     - setup -118.9 ps on 118 endpoints before, -21.0 ps on 41 endpoints after the step-down, both corners (the
       earlier build: -119.1 ps on 100, then -12.7 ps on 28)

Sign-off of the rebuilt base
----------------------------

``signoff run signoff/psc_cluster.toml -j 6 --record --out build/signoff/psc_cluster_1224`` on the closing step's
database of this build (``fix3``), beside other runs, in 90 minutes (drc 5,400 s). It wrote its figures to
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN psc_cluster (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's reports)
     - This build (``psc_cluster_1224``)
     - Earlier build (``psc_cluster_fix3``)
   * - worst setup, SS
     - +6.4 ps (``func``; ``shift`` +295.0 ps)
     - +0.2 ps
   * - worst hold, FF
     - +6.2 ps (``shift``; ``func`` +13.1 ps)
     - +6.0 ps
   * - worst hold, SS
     - +32.6 ps
     -
   * - static drop (ir)
     - VDD 1.94%, VSS 2.05%, against 3%
     - within 3%
   * - slew, load, routing, lvs, drc
     - pass (13 of 13, 6 of 6, 7 of 7 and 3 of 3 items; drc on 659 of 3,294 windows)
     - pass
   * - wire length
     - 587,962 um
     - 587,944 um

rtl stays open with the same 198 of 12,328 registers and 87 of 432 tile inputs as on the earlier build, with the 385
lockup latches of the final netlist among the registers without a partner (the ``tool:`` row of ``signoff/pending``;
``runs/cluster_names.rst``). Every other check passes, so this database is the base revision's, built from the
committed files.

``make checks PSC_CORES=2`` on the same database: slvt-share, physical-check, top-ir, flat-timing, scan-shift and
four-state pass; clock-tree fails. Figures from its output:

- drop: top 1.762% (VDD) and 1.873% (VSS), tile 0.451% and 0.486%, total 2.213% and 2.359%, against 2.4%, 0.6% and
  3%.
- flat timing across the levels (``func``): setup +47 ps and hold +44 ps at SS, setup +339 ps and hold +12 ps at FF;
  ``shift``: hold +68 ps at SS and +12 ps at FF.
- scan shift: 36 chains of 1,823 to 2,972 flops (11,888 scan flops, 367 lockup latches), every chain passes.
- clock tree: crossing clock terms 101.9 to 132.4 ps at SS and 85.0 to 123.7 ps at FF against 100 ps; the tiles'
  registers 12.7 to 41.8 ps after the top's mean at SS (finding 7, the clock structure of the top,
  ``runs/cluster_clock.rst``).
