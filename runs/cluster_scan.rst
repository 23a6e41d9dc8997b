=====================================================
Cluster scan chains stitched by location and branch
=====================================================

The top logic of the cluster has 11,886 scan flops in four chains on ``scan_in[35:32]`` and ``scan_out[35:32]``.
The chains are stitched after global placement by ``flow/scan_stitch.tcl``. The 32 tile chains run from the cluster
pins straight into the tiles, and no top flop feeds a tile chain, so at this level no chain passes from the top into
a tile.

Cause
=====

The worst setup path of the routed cluster at SS is a scan hop timed in the functional mode at 1.0 ns. The
endpoint is the scan input of a link stage of tile 5, launched by a link stage of tile 7
(``timing/func/SS/setup.rpt`` of the last sign-off run):

.. code-block:: text

   Startpoint: gen_link[7].gen_far.u_up_stage.data_out[42]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: gen_link[5].gen_far.u_up_stage.data_out[33]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
        1  130.5515    0.0174    0.0370    0.5784 ^ clkbuf_5_31_0_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.3915    0.1024    0.9175    1.4958 ^ wire16201/Y (BUFx24_ASAP7_75t_L)
        2  139.5161    1.3432    0.1847    1.7280 v gen_link[7].gen_far.u_up_stage.data_out[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       3.4678    1.1479    2.8759 v gen_link[5].gen_far.u_up_stage.data_out[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                -0.3495    1.2583   library setup time
                                           -1.6176   slack (VIOLATED)

The functional mode holds ``scan_en`` at 0 by case analysis, yet the path is timed there. The SS Liberty of
``SDFHx1`` gives ``SI`` three setup arcs against ``CLK``, two with ``when : "(D * SE)"`` and ``"(!D * SE)"`` and a
third without a condition. Case analysis can disable only the conditional ones, so every scan hop is checked
against the functional clock. In the shift mode (``clk_scan``, 10 ns) the same path has 7.38 ns of slack.

The hop itself came from the stitch order. The flops are 99.6 um apart (at 269.4, 390.4 um and 266.7, 294.3 um), in
the spine between the tile columns, which is about 40 um wide and 160 um tall. The old stitch cut the flops into
horizontal bands and ordered each half band by x alone, so in the spine consecutive flops jumped up and down. The
hop carries 139.5 fF, and its wire takes 1.15 ns at a slew of 3.47 ns. The fourth worst path (tile 7 to tile 6,
104.8 um, -1.420 ns) is another such hop. The launching flop is also clocked 0.92 ns late, behind ``wire16201`` on
a tree net of 130.5 fF, which alone would fail a short hop in the functional mode. That is a clock tree fault and is
not changed here.

The old chains also changed clock branch at 8,679 of their 11,890 hops, with no lockup latch. The worst hold path
of both modes (-0.800 ns at SS) is such a change: from a flop behind the clock gate of
``u_payoff/gen_fifo[6].u_fifo.gen_entry[1]`` to the scan input of
``gen_link[7].gen_far.u_up_stage.data_out[39]``, whose clock arrives 0.99 ns later behind the same late tree net.

Fix
===

``flow/scan_stitch.tcl`` now orders each chain by location and clock branch. A branch is the clock gate, or the
clock port's net for the free flops, that reaches a flop's clock pin through buffers. The flops of one branch in a
12 um square form a group (1,789 groups in 198 branches). The groups are cut by their bearing from the scan pins into
four sectors of about equal count, and each sector is toured from the pins and back, nearest first and then by
2-opt, with a change of branch costing as much as 40 um of wire. Inside a group the flops are laid in strips run in
alternate directions. The joined sequence is cut into four chains of equal count, which keeps the ports and the
chain lengths that ``tests/scan/scan_chains.py`` expects. At each remaining change of branch a ``DLLx1_ASAP7_75t_R``
(open while its clock is low, present in the LVT and RVT libraries) is put between the two flops and clocked from
the launching flop's clock net. It holds the launched bit through the high phase and adds no shift cycle.

The group size and the cost of a change of branch were chosen on the old global placement:

.. list-table::
   :header-rows: 1

   * - Group size (um)
     - Cost of a change (um)
     - Lockup latches
     - Flop to flop wire (um)
     - Longest hop (um)
   * - 20
     - 0
     - 1,007
     - 44,102
     - 72
   * - 20
     - 20
     - 440
     - 46,408
     - 103
   * - 20
     - 40
     - 338
     - 47,691
     - 103
   * - 20
     - 80
     - 316
     - 48,494
     - 105
   * - 12
     - 40
     - 341
     - 45,809
     - 84
   * - 30
     - 40
     - 319
     - 48,184
     - 125

Hop lengths
===========

``make scan-hops`` (``flow/checks/scan_hops.py``) traces the top's chains in a database and measures each hop
between chain elements (pins, flops and latches) as the Manhattan distance between the driving and the receiving
pin. It fails where a chain changes clock branch without a lockup latch, or where a latch is clocked from another
branch than its launching flop. It failed on every old database with 8,679 such changes. The new databases come
from ``make cluster-place PSC_CORES=3``. Synthesis and global placement repeated the old ones exactly (the old
global placement re-stitched by the new script gave the same 341 latches and 45,809 um).

.. list-table::
   :header-rows: 1

   * - Database
     - Hops
     - Median (um)
     - 90% (um)
     - 99% (um)
     - Longest (um)
     - Over 50 um
     - Total (um)
     - Branch changes, latched
   * - old, global placement
     - 11,890
     - 3.7
     - 8.1
     - 31.5
     - 109.5
     - 71
     - 57,161
     - 8,679, none
   * - old, ``3_place``
     - 11,890
     - 3.3
     - 7.6
     - 24.5
     - 110.4
     - 77
     - 53,248
     - 8,679, none
   * - old, ``6_final``
     - 11,890
     - 3.6
     - 8.0
     - 24.8
     - 110.4
     - 77
     - 57,376
     - 8,679, none
   * - new, global placement
     - 12,231
     - 3.0
     - 7.8
     - 17.0
     - 43.3
     - 0
     - 47,713
     - 341, all
   * - new, ``3_place``
     - 12,231
     - 2.3
     - 6.6
     - 16.0
     - 78.8
     - 6
     - 40,079
     - 341, all

The chains on ``scan_in[32]`` to ``scan_in[35]`` hold 2,972, 2,972, 2,972 and 2,970 flops and 49, 65, 123 and 104
lockup latches. The hops over 50 um at ``3_place`` all lie in the result register (branch
``u_res_out.u_data_gate``, 128 flops over 262 um along the result pins), where placement repair moved flops after
stitching. The latches add 74.6 um2. The placed top has 201,774 um2 of cells (62%) against 201,700, and its worst
functional setup slack at SS is -182.5 ps against -181.8, with -5.69 ns of total negative slack against -7.06, all
on the result outputs as before. With the functional SDC and ideal clocks, the latest scan input reached from a
flop arrives at 216 ps against 250 ps before (of the 4,000 worst scan-input endpoints). The least slack on a scan
input is now 322 ps, from a lockup latch, which opens at the falling edge and so leaves half a cycle.

The tile uses the same script. Re-stitched in a scratch session on the old tile's global placement, its chains need
47 lockup latches for 34 branches, and their wire falls from 25,187 to 14,359 um (longest hop 95.0 to 72.2 um,
1,280 unlatched changes of branch before).

Shift simulation
================

``make scan-shift-tile`` and the cluster commands of ``make -n scan-shift-cluster`` were run with
``PSC_CLUSTER_STAGE=3_place`` on the new placed top and ``PSC_TILE_STAGE=6_final`` on a read-only copy of the old
routed tile, whose views the placement read. The tracer now passes through lockup latches, which add no length and
no inversion. For a run that must fail, ``PSC_TILE_SCAN_BREAK`` or ``PSC_CLUSTER_SCAN_BREAK`` names a cell whose clock
pin is disconnected in the written netlist.

.. list-table::
   :header-rows: 1

   * - Level and database
     - Chains and lengths
     - Lockup latches
     - Shifts
     - Result
   * - tile, old ``6_final``
     - 4: 1,822 to 1,824
     - none
     - 2,080
     - ``SCAN PASS``, 1,030 bits compared
   * - tile, old global placement re-stitched
     - 4: 1,822 to 1,824
     - 47
     - 2,080
     - ``SCAN PASS``, 1,030 bits compared
   * - the same, clock of ``scan_lockup_1_5`` cut
     - 4: 1,822 to 1,824
     - 47
     - 2,080
     - ``SCAN FAIL 0 mismatches and 257 unknown of 1030 output bits``, on chain 1 from its first compared shift (1,824)
   * - cluster, new ``3_place``, tile old ``6_final``
     - 32 through the tiles, 4 of the top (2,970 and 2,972)
     - 341
     - 3,228
     - ``SCAN PASS``, 46,006 bits compared
   * - the same, clock of ``scan_lockup_33_10`` cut
     - as above
     - 341
     - 3,228
     - ``SCAN FAIL 0 mismatches and 257 unknown of 46006 output bits``, on chain 33 from its first compared shift (2,972)

The cut latch is the eleventh of the chain on ``scan_in[33]``. The tracer passed both cluster runs
(``scan_chains psc_cluster: 11886 scan flops, 36 chains, lengths 1822 to 2972, inverting 0, 341 lockup latches``).
Each cluster simulation took about 50 minutes on one core, with the two run side by side after the tile step had
passed. The cut-clock runs were each made once, and the make target exited with an error in both.

Not checked
===========

Only placement was run. The clock tree, hold repair with the latches, routing and sign-off were not, so neither
the 1.0 ns functional check on scan inputs nor the late tree net behind ``wire16201`` has been seen on the new
chains. The functional mode keeps timing every scan hop through the unconditional ``SI`` arc. A latch hop gets half
a cycle there, and any late branch still shows as a functional setup or hold failure on a path that the
functional mode never uses. The tile was not rebuilt with the new stitch, and its sign-off configuration has no
entry for the lockup latches it will get. The simulation has no delays, so it shows the chain order and the latch
phase, not the hold margin that the latches give.
