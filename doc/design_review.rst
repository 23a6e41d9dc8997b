=============
Design review
=============

The plan was reviewed against the statement of work before design work began. Each finding is a failing case
worked through the plan, and cases S1 to S5 come from a second review of the plan and the requirements. Cases T1 to
T6 come from a review of the change of the cluster's clock structure (a trunk to the tiles), which read only the
statement of work and the specification's section Timing budgets. Each was fixed in the plan or the specification
as stated, and each is covered by the test or run named in the last column, or marked as not run yet. A run of the cluster testbench is named by its plusargs (for example
``test=seed_orders``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - In scan shift, with ``test_mode`` held at 1, OpenSTA passes no edge through a clock gate, so the control clock
       domain and every gated flop would be untimed in the flow and shift hold repair would miss them.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free and repair both modes at once. Only the sign-off
       modes hold them by case analysis.
     - ``shift`` mode of the tile's sign-off run (hold +15.4 ps at FF, ``runs/tile_route.rst``); ``make scan-shift``
       through every chain of the tile (placed and routed) and of the placed cluster with the tile in all eight
       copies (``runs/scan_shift.rst``). On the cluster's final database, with the port nets renamed as the final
       report now does, all 36 chains shift (``runs/cluster_route.rst``, section Third pass).
   * - R2
     - high
     - Every reset choice for the control-clock enable flop failed. Held in reset, ``clk_ctl`` stops and the register
       file is never reset, so a stale ``bvalid`` survives. Held on, ``axil_clk`` runs at 1 GHz. With no reset, a
       four-state simulation shows ``axil_clk`` unknown.
     - The enable flop has no reset and toggles in every cycle, through every reset; nothing loads it. The
       synchronized reset is released only in a cycle with the enable low, so the first edge out of reset is a
       ``clk_ctl`` edge. The
       register file stays in reset for at least two ``clk_ctl`` edges after the core logic, driven from the core
       domain. The minimum ``rst_n`` width is 16 core cycles.
     - ``test=resets`` (``rst_n`` pulsed during an AXI4-Lite write with ``bready`` low); in every run of the
       testbench ``axil_clk`` is checked to alternate in every core cycle from its first known value on, through each
       reset and the cycles after each release; ``make four-state`` (``test=registers`` and ``test=resets`` in
       Icarus with every flop unknown at start, each control output, ``axil_clk`` included, checked for unknown
       values in every cycle after reset, ``runs/four_state.rst``); ``tests/test_top_units.py``.
   * - R3
     - high
     - On crossings between the top and a far tile both clock paths are about 350 ps long and share only the root,
       so 5% OCV costs about 35 ps. Budgets of 0.65 ns and 0.32 ns left nothing for it.
     - Top side 0.60 ns, tile side 0.27 ns (tile port budgets 0.70 ns), clock term 0.10 ns.
     - ``make flat-timing`` at SS and FF, ``func`` and ``shift`` (``runs/r3_flat_timing.rst``,
       ``runs/own_checks.rst``), which times the paths that cross between the top and a tile, flat, with both levels'
       netlists, and ``make clock-tree``, which measures the clock term of each crossing. The tiles hang on a trunk of
       their own from the clock port (``flow/psc_cluster/clock_trunk.tcl``), padded at their pins against the top's
       registers at the tree and again on the routed extraction (``flow/psc_cluster/tile_balance.tcl``), and a trim
       of ten pads by threshold voltage ends the post-route fix (``flow/psc_cluster/clock_trim.tcl``). On the base
       revision's final database (variant ``trim``) the clock terms are 94.0 to 97.4 ps at SS and 77.4 to 98.9 ps at
       FF against the 0.10 ns term (``runs/cluster_clock.rst``, section Clock trim), the flat timing passes (``func`` setup +56 ps and hold +9 ps at SS, setup +360 ps and hold +9 ps
       at FF; ``shift`` hold +42 ps at SS and +9 ps at FF; ``make checks`` on ``trim``), and sign-off of the
       same database, which times all paths with the tiles by their views, passes its slack check (setup +13.7 ps,
       hold +9.7 ps at SS; run ``psc_cluster_trim``). The margin of the clock term at FF is 1.1 ps. On the ECO
       revision's final database (``eco_clear``) the term at FF reaches 100.1 ps on ``u_tile4`` (``make checks-eco``,
       ``runs/held_write.rst``, section Layout), a miss listed in ``signoff/pending``.
   * - R4
     - medium
     - Antithetic partners were summed as independent samples. A partner correlation of about -0.45 at level 0 made
       the reported variance 1.7 to 1.9 times too high, and +0.07 to +0.11 on coarse levels made it 7 to 11% too low.
     - The payoff unit accumulates the mean of each partner pair and reports the pair count.
     - ``tests/test_model_levels.py`` (reported variance against pair statistics); ``test=workload`` and
       ``test=level0`` check the record against the model.
   * - R5
     - medium
     - One exponential cannot price the fine and coarse log-prices of one path per cycle, so intake would fall to half
       a path per cycle on every coarse level.
     - Two exponential pipelines.
     - ``test=level1_burst`` (level 1, 2,048 paths, 4 fine steps).
   * - R6
     - medium
     - Jobs could run on an unseeded or half-seeded generator: a job sent before any seed, one sent during seeding, a
       seed written mid-job, or a soft reset mid-job or mid-seed.
     - Each tile has a seeded flag that every reset clears and seeding sets. The job stream is not ready while a flag
       is clear. A seed command waits for the running job.
     - ``test=seed_orders``; ``test=resets`` (soft reset mid-traffic, then a job in the first cycle after it).
   * - R7
     - medium
     - Odd path counts, counts above 2,048 and fine step counts that are not a multiple of four on a coarse level gave
       undefined or silently biased results.
     - Accepted jobs are defined. Others are refused with an error flag and an error record.
     - ``test=refused`` (each refused form, and the edges of 2 and 2,048 paths).
   * - R8
     - medium
     - A tile share of 1.0% of the IR drop could not hold, because the macros alone put 1.15 W/mm2 into a tile, so its
       M1 to M6 grid drops about 2%.
     - Tile 0.6%, top 2.4%, from the measured drops. The tile's grid drops under 0.5%, because its M6 pins cross the
       whole core every 5.4 um, while the top carries every tile's current from the bumps to those pins. The
       earlier split (tile 2.0%, top 1.0%) left the tile four times its drop and the top under half of its own.
     - The routed tile drops 0.444% on VDD and 0.484% on VSS in ``make tile-ir`` at SS, and 0.41% in its sign-off
       run. With the M7 strap pairs centred on the tiles' pin middles, sign-off's run on the routed cluster with its
       grid rebuilt gives 2.211% on VDD and 2.170% on VSS, and ``make top-ir`` gives 1.984% and 1.952% at SS
       (``runs/cluster_ir.rst``). The sum of the worst figures is 2.70%.
   * - R9
     - medium
     - The throughput figure, counted from job accept to the last result beat, cannot reach 3,200 per 1,000 cycles,
       because the final burst of 96 paths drains at one per cycle.
     - The goal holds the figure to at least 95% of 6,400 / ``STEP_II`` at the interval built. The expected value is
       derived in the specification.
     - ``test=workload`` (its FIGURE lines) against the goals.
   * - R10
     - medium
     - Choosing the issue interval by cell count alone can pick 3 and give 2.13 billion fine steps per second, against
       3.2 at plan.
     - No change. The cell count is the size target, and an interval of 2 to 3 is allowed. The chosen interval and its
       throughput are reported.
     - Cell counts at both intervals in ``runs/first_synthesis.rst``.
   * - S1
     - high
     - After a first seed and a job, a second seed command left every seeded flag at 1, so a job sent 100 cycles later
       ran on half-seeded generators.
     - A seed command clears every seeded flag when it is written, and the job stream stays not ready until seeding
       has finished, also while the command waits for a running job.
     - ``test=seed_orders`` (second seed command, then a job 100 cycles later).
   * - S2
     - medium
     - A job with zero fine steps was accepted by the refusal rules and never finished.
     - Level 0 needs at least one fine step and the other levels at least four. Anything else is refused.
     - ``test=refused`` (level 0 and level 1 with zero steps).
   * - S3
     - medium
     - A parameter write during a job could change that job's payoff, because the payoff unit had no copy of the
       strike.
     - The payoff unit captures the strike and option words at job start, and writes to the running level are held
       while its set is copied. A descriptor is taken only when its copy can start in the next cycle, so no write
       waits for a running job or for the result output.
     - ``test=registers`` (parameter writes during a job); ``test=held_write`` (a parameter write and a soft reset
       taken within 100 cycles with the next descriptor behind a record that waits for ``res_tready``, and behind a
       long job).
   * - S4
     - medium
     - If the tile seed were the cluster seed plus the tile index, consecutive cluster seeds would give identical
       streams in different tiles.
     - The tile seed is {SEED[28:0], tile index[2:0]}, and every cluster needs its own seed.
     - ``tests/test_tile_seeds.py`` and ``tests/test_model_tile.py`` (distinct streams over 16 cluster seeds).
   * - S5
     - medium
     - A soft reset could withdraw a result beat that was already offered, against AXI4-Stream, or leave a partial
       record.
     - The result output is not reset by the soft reset, holds the complete record before it asserts valid, and
       holds each beat until it is accepted.
     - ``test=resets`` (soft reset while a record is offered with ``res_tready`` low).
   * - T1
     - high
     - One mean arrival for all eight tiles may leave single tiles outside the clock term: the tiles' own insertion
       spreads by about 40 ps and the far tiles sit two trunk stages beyond the near ones, and the term leaves about
       35 ps for the balance.
     - Each tile pin is balanced on its own: the balancer pads each early tile pin separately, and the own check
       judges each tile's mean against the top's.
     - ``make clock-tree`` gives each tile's balance and term: at the tree, with the routed tile in place, -0.3 to
       +11.5 ps and 87.6 to 99.4 ps at SS with the flow's present balance (``runs/cluster_clock.rst``, section
       Chains counted from where they leave the net). After routing: not run yet.
   * - T2
     - high
     - The 35 ps of OCV in the clock term assumed 350 ps on each side; with the trunk, the lift and the tile's own
       insertion each side nears 575 ps at SS, so OCV alone is about 58 ps and the balance has less room.
     - The own check counts 5% of each side's whole arrival, with no credit for the shared port, and the flat check
       times the crossings with both levels' netlists and parasitics and the SDC's derates.
     - ``make clock-tree`` at the tree (terms above, arrivals 573.5 ps at the top, 579.0 ps at the tiles);
       ``make flat-timing`` on the routed base with the trunk: not run yet.
   * - T3
     - high
     - The balance is set at SS; the trunk's wires, the tiles' trees and the lift scale differently to FF, so hold on
       the crossings at FF, and in shift, where scan paths carry little data delay, is not settled by it.
     - The tree step repairs hold at FF alone, and the post-route fix again at FF on extracted parasitics. Tile
       chains end on cluster ports and do not join the top's chains, so no chain crosses between a tile and the top.
     - ``make clock-tree`` at FF at the tree: -5.8 to +15.6 ps, terms 70.1 to 81.5 ps. ``make flat-timing`` (hold
       at FF in ``func`` and ``shift``) and ``make scan-shift`` on the routed base with the trunk: not run yet.
   * - T4
     - medium
     - The change does not say where the control clock, the forwarded ``axil_clk`` and the shift clock sit in the new
       structure.
     - Unchanged by the trunk: ``clk_ctl`` is generated at the clock gate in ``clk_rst`` on the top's tree,
       ``axil_clk`` leaves from a control clock leaf (``flow/post_cts.tcl``), the tiles take ``clk`` only, and
       ``clk_scan`` enters at the same port.
     - Sign-off's ``clocks``, ``crossings`` and ``sdc`` checks and ``shift`` timing, and ``make scan-shift``, on the
       routed base with the trunk: not run yet.
   * - T5
     - medium
     - The balance is set on the tree's estimates; routing in the spine moves the trunk's arrivals, and in the late
       change no pad or lift may change.
     - The late change keeps the clock tree frozen, which sign-off's ``frozen`` check compares with the base. A
       balance on routed parasitics is not in the flow.
     - ``make clock-tree`` on the routed base with the trunk, and the ECO's ``frozen`` check on it: not run yet.
   * - T6
     - medium
     - The integrator needs the cluster's clock latency, which the trunk and the lift now set.
     - The integration notes give the mean arrival at the cluster's registers from the hand-off views
       (``doc/integration.rst``, section Clocks and resets).
     - ``make views-cluster-base`` on the routed base with the trunk: not run yet.
