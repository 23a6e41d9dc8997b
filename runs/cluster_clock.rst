Clock structure of the top: trials at the tree
==============================================

The own check ``clock-tree`` fails on the base revision's final database (``cluster_fix3``): the clock term of the
crossings between the top and the tiles is 99.7 to 131.2 ps at SS against the 0.10 ns of the budget, with the tiles'
registers 10.6 to 40.7 ps after the top's mean (``runs/cluster_fix.rst``). The term is 5% OCV on the launch and the
capture arrival, plus the difference of the mean arrivals, plus the 30 ps uncertainty
(``flow/checks/clock_tree.tcl``). This record holds what was measured on the tree database of a rebuild, and one
trial; no change to the flow came of it.

Rebuild and trial
-----------------

``make cluster-final PSC_CORES=12`` on the tile of the rebuild below (``cluster_cts_11``; its tree step on the
placed database, 6 minutes) logged the balancer's choices (``flow/psc_cluster/clock_balance.tcl``, ``FLW-0960`` and
``FLW-0962``):

.. code-block:: text

   ungated mean 416.0 ps, lift wanted 200.0 ps, 11 buffers ahead of the root give 204.0 ps
   u_tile0/clk from 607.5 ps to psc_clkbal_11_net11261 (5 buffers over 375 um, about 397.5 ps; wanted 337.8)
   u_tile2/clk from 635.1 ps to psc_clkbal_6_net11256 (3 buffers over 162 um, about 337.1 ps; wanted 337.8)
   u_tile7/clk from 790.8 ps to psc_clkbal_11_net11261 (5 buffers over 378 um, about 399.1 ps; wanted 337.8)
   u_tile4/clk from 791.2 ps to psc_clkbal_11_net11261 (5 buffers over 365 um, about 393.1 ps; wanted 337.8)

The lift wanted stood at its cap (``PSC_CLOCK_MAX_LIFT_PS``, 200 ps), and the three farthest tiles were left about
60 ps late by the balancer's own estimate. The trial ``cluster_cts_lift`` ran the same tree step on a copy of the same
placed database with the cap at 300 ps (``FLOW_VARIANT=cts_lift PSC_CLOCK_MAX_LIFT_PS=300 do-4_1_cts``, 2 threads):
the lift wanted was 256.0 ps (14 buffers, 254.1 ps), and every tile's estimate came within 11.5 ps of its wanted
arrival.

Both tree databases were measured across both levels with the tile's tree database (``make clock-tree
PSC_STAGE=4_1_cts PSC_TILE_VARIANT=base PSC_CLUSTER_VARIANT=<variant> PSC_CHECKS=build/checks/clk_<variant>``, wires
estimated from placement, derates taken off):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``cluster_cts_11`` (cap 200 ps)
     - ``cluster_cts_lift`` (cap 300 ps)
   * - top registers, mean
     - 610.2 ps
     - 660.3 ps
   * - tile clock pins, mean (balancer's wanted)
     - 419.5 ps (337.8)
     - 468.5 ps (388.0)
   * - tile registers, mean
     - 686.1 ps
     - 735.1 ps
   * - tiles' registers after the top's mean
     - +70.3 to +86.2 ps
     - +68.7 to +84.7 ps
   * - clock term
     - 164.9 to 181.5 ps
     - 168.2 to 185.0 ps
   * - clock term at FF
     - 112.0 to 128.4 ps
     - 114.6 to 127.6 ps

Reading
-------

- The cap is not the cause. With it raised, every arrival moved 49 to 50 ps later and the balance stayed where it
  was. The cap stays at 200 ps.
- The balancer's estimate of its buffer chains is short. It counts 25 ps a buffer and 0.45 ps a um (one
  ``BUFx12f`` per 80 um); on the tree database the tile pins arrive 80 to 82 ps after the wanted arrival in both
  runs, near and far tiles alike (``u_tile2``, 3 buffers over 162 um, is +74.5 ps at its registers). The five-buffer
  chains to the far tiles take about 195 ps for 375 um, about 0.52 ps a um with the buffers.
- The tree database does not predict the final balance either. In the first routed build (``cluster_cts_4`` and its
  final database, ``runs/cluster_route.rst``) the tiles' registers came 49 to 82 ps after the top's mean at the tree
  and 6 to 50 ps at the final stage; on the base revision's final database they come 10.6 to 40.7 ps after it.
  Routing and the post-route fix move the balance by some 30 to 40 ps.
- OCV leaves little room. At the final stage's arrivals (top 585 ps, tiles up to 626 ps at SS) the 5% on both
  branches alone is about 60 ps, so with the 30 ps uncertainty the balance would have to stay within about 10 ps.
  The specification's allowance assumes about 350 ps of insertion on each branch; here the tile's own insertion
  (about 250 ps) comes on top of chains that reach the far tiles only after about 400 ps, and the top's registers are
  lifted to meet them.

What would close it (not done): a trunk from the clock port to the eight tile clock pins, built and routed ahead of
the tree with placed buffers on the upper layers and faster than the chains' 0.52 ps a um, so that the far tiles'
registers come near 400 ps; the top's tree then fed so that its registers meet them with no lift; and the remaining
balance set on routed parasitics, where the estimate at the tree is 40 ps off. That means the cluster built again
from its tree and closed again, with the late change after it.
