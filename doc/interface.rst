==============================
Hyssop-PSC interface
==============================

This document gives what is seen at the ports and registers of ``psc_cluster`` and ``psc_tile``. It is complete
enough to verify the cluster from. The function behind it is described in the specification (``doc/spec.rst``).

Cluster ports
=============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz (``clk_core``); scan clock in shift mode (``clk_scan``)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low
   * - ``job_tvalid``, ``job_tready``, ``job_tdata``
     - in, out, in
     - 1, 1, 128
     - ``clk_core``
     - job stream (AXI4-Stream), one beat per descriptor
   * - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``
     - out, in, out, out
     - 1, 1, 128, 1
     - ``clk_core``
     - result stream (AXI4-Stream), two beats per record
   * - ``axil_clk``
     - out
     - 1
     - 
     - forwarded control clock, 500 MHz
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan enable, test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - ``clk_scan``
     - scan chains: index 4t+c is chain c of tile t, indices 32 to 35 are the top's chains

The AXI4-Lite signals are sampled and driven on the rising edge of ``axil_clk``. Every other synchronous port is
sampled and driven on the rising edge of ``clk``. Each rising edge of ``axil_clk`` coincides with a rising edge of
``clk``.

Reset
=====

``rst_n`` must be held low for at least 16 cycles of ``clk``, with ``clk`` running. Its assertion and release may be
asynchronous to ``clk``. During reset ``axil_clk`` runs at half the frequency of ``clk``. Every ready and valid output
is low while the logic behind it is in reset, which starts, after ``rst_n`` falls, no later than the fourth rising
edge of ``clk`` for the job and result streams and the sixth for the AXI4-Lite port. After ``rst_n`` rises:

- the core logic leaves reset within 4 cycles of ``clk``;
- the AXI4-Lite port leaves reset at least two ``axil_clk`` edges after the core logic, and accepts its first
  transfer no later than 16 cycles of ``clk`` after ``rst_n`` rises;
- the job stream is not ready until the generators are seeded.

A reset by ``rst_n`` clears every register to the values in the register table, clears the seeded flags, the level
totals and any job, and drops any result record that has not been completely transferred.

The soft reset (CTRL bit 1) resets the core logic behind the job stream and the tiles for a fixed time of at most 16
cycles of ``clk``. It starts acting no later than 4 cycles of ``clk`` after the write response of the CTRL write is
given. It clears the seeded flags and the level totals and ends any running job without a record. It does
not change the register file, its counters or the AXI4-Lite port, and it does not touch the result stream: a record
that is being offered completes unchanged, beat by beat. The job stream is not ready while the soft reset acts, and
then stays not ready until the next seed command has completed.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``clk_core``
     - ``func``
     - port ``clk``
     - 1.0 ns
   * - ``clk_ctl``
     - ``func``
     - clock gate in ``clk_rst``, edges 1, 2 and 5 of ``clk_core``
     - 2.0 ns
   * - ``axil_clk``
     - ``func``
     - output port ``axil_clk``, forwarded ``clk_ctl``
     - 2.0 ns
   * - ``clk_scan``
     - ``shift``
     - port ``clk``
     - 10.0 ns

Job descriptor
==============

A descriptor is one beat of ``job_tdata``. ``job_tready`` is 1 only when, in the cycle before, every tile was
seeded, no seed command was pending or running, no job was running, no descriptor was taken and the result output
had room for a record (it holds one record, and has room when no record is being offered). ``job_tready`` is
therefore 0 in the cycle after each transfer, and a taken descriptor is checked in the next cycle: no descriptor
waits behind a running job or a record. Descriptors are processed in the order they are taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - level
     - MLMC level 0 to 7, which selects the parameter set and the level totals
   * - 7:3
     - reserved
     - must be 0
   * - 31:16
     - tag
     - returned in the record
   * - 47:32
     - paths
     - path count P
   * - 79:64
     - steps
     - fine step count M
   * - other
     - ignored
     - 

A descriptor is accepted when all of the following hold, and refused otherwise:

- bits 7:3 are 0;
- P is even and 2 <= P <= 2048;
- on level 0, M >= 1;
- on levels 1 to 7, M >= 4 and M is a multiple of 4.

A refused descriptor produces an error record, sets STATUS bit 3 and increments REFUSED. It uses no generator word
and leaves the level totals unchanged. An accepted descriptor increments JOBS.

Paths are split over the tiles in pairs. With Q = P/2 pairs, tile t takes (Q >> 3) pairs, plus one more when t is
less than (Q mod 8).

Result record
=============

A record is two beats. ``res_tlast`` is 1 on the second. Once ``res_tvalid`` is 1 for a beat, the beat stays
unchanged until it is accepted.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - tag of the descriptor
   * - 0
     - 18:16
     - level
   * - 0
     - 24
     - error: 1 for a refused descriptor
   * - 0
     - 63:32
     - level pair count after this job
   * - 0
     - 127:64
     - level sum after this job (signed, Q47.16)
   * - 1
     - 63:0
     - level sum of squares after this job (unsigned, Q48.16)
   * - 1
     - 79:64
     - pairs of this job, P/2
   * - both
     - other
     - 0

An error record carries the tag, bits 2:0 of the descriptor as the level, the error bit and zeros elsewhere. The
level totals are defined in the specification under Numeric formats. Records leave in the order of their
descriptors.

Registers
=========

The register file is reached over AXI4-Lite with 12-bit byte addresses and 32-bit data. Address bits 1:0 are
ignored. Every write must have ``axil_wstrb`` = 4'hF. A write with any other strobe is ignored and answered SLVERR.
An access to an unmapped address reads 0, is ignored when written, and is answered SLVERR. A write to a read-only
register is ignored and answered OKAY. Every other access is answered OKAY. A read of a parameter word answers one
``axil_clk`` cycle later than a read of the other registers. JOBS, REFUSED and STATUS bit 3 are cleared only by
``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50534301
     - identification
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - bit 0 seed command, bit 1 soft reset, bit 2 clear all level totals; write 1 to act
   * - 0x008
     - STATUS
     - RO, bit 3 W1C
     - 0x000X0000
     - bit 0 all tiles seeded, bit 1 job running (from the acceptance of a descriptor until its record has been
       handed to the result output), bit 2 seed command pending or running, bit 3 error (refused descriptor,
       sticky), bits 15:8 seeded flag of each tile, bits 19:16 ``STEP_II``
   * - 0x00C
     - SEED
     - RW
     - 0
     - bits 28:0 seed, bits 31:29 read 0; a seed command uses the value at its write, and a later write does
       not change a command that waits for a job
   * - 0x010
     - JOBS
     - RO
     - 0
     - accepted descriptors, wraps
   * - 0x014
     - REFUSED
     - RO
     - 0
     - refused descriptors, wraps
   * - 0x400 + 0x80 L + 4 W
     - PARAM
     - RW
     - 0
     - level L (0 to 7), word W (0 to 18) of the parameter set below

STATUS bit 0 reads 0 and bit 2 reads 1 from the write of a seed command until seeding has finished in every tile.
A seed command that is written while a job runs waits until the job's record has been handed to the result output,
and then runs. Seeding takes 1,880 cycles of ``clk`` from the command's write when no job runs. The seeded flags of
STATUS bits 15:8 may read 1 for up to 15 cycles of ``clk`` after the command runs, while bit 0 already reads 0 (the
top ignores them for those 15 cycles).

Parameter set
-------------

The host computes every word from the market and option data. All words are FP32 except word 18. h is the fine time
step T/M of the job's level.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Value
   * - 0
     - x0
     - ln S0
   * - 1
     - v0
     - initial variance
   * - 2
     - sqrt_h
     - sqrt(h)
   * - 3
     - corr_z1
     - eta sqrt(h) rho
   * - 4
     - corr_z2
     - eta sqrt(h) sqrt(1 - rho^2)
   * - 5
     - fine_ax
     - r h
   * - 6
     - fine_bx
     - h/2
   * - 7
     - fine_av
     - kappa theta h
   * - 8
     - fine_bv
     - kappa h
   * - 9 to 12
     - coarse_ax, coarse_bx, coarse_av, coarse_bv
     - as words 5 to 8 with 4h
   * - 13
     - fine_beta
     - 0.5826 sqrt(h)
   * - 14
     - coarse_beta
     - 0.5826 sqrt(4h)
   * - 15
     - ln_barrier_up
     - ln B_up, or +inf for no upper barrier
   * - 16
     - ln_barrier_down
     - ln B_down, or -inf for no lower barrier
   * - 17
     - strike
     - K
   * - 18
     - option
     - bit 0: 1 for a put, 0 for a call; other bits read 0

Order of requests
=================

Where requests meet on one register or resource, the outcome is as follows.

- A read and a write of the same address in the same ``axil_clk`` cycle: the read returns the old value.
- Reads and writes proceed independently. Writes complete in order, and so do reads.
- A parameter write to the level of a descriptor: a write whose handshake is at or before the clock edge at which
  the descriptor is taken applies to that job. From then until the set has been copied to the tiles, which starts
  in the next cycle and takes about 20 cycles of ``clk``, writes to that level are held (``axil_awready`` and
  ``axil_wready`` stay low for them, and a write whose ready was already high has its response delayed until the
  copy ends). Later writes apply only to later jobs. No write waits for a running job or for the result output.
- A seed command runs after every descriptor taken before its write, once their records have been handed to the
  result output. Their results are unchanged. ``job_tready`` is low from the cycle of ``clk`` before the handshake
  edge of the command's write until seeding has finished, so every descriptor is taken before the write or after
  seeding. After a reset or a seed command the tiles' seeded flags are ignored for 15 cycles of ``clk``, so that no
  stale flag is taken.
- A CTRL write is held (``axil_awready`` and ``axil_wready`` stay low) while the core logic is in reset.
- A second seed command while seeding runs restarts seeding.
- A soft reset while seeding runs or a job runs ends them. The generators are then unseeded. A soft reset while a
  seed command waits for a running job drops the command (STATUS bits 0 and 2 then read 0), and the host gives it
  again.
- A CTRL write with bit 1 set performs only the soft reset, and its bits 0 and 2 are ignored. A write with bits 0
  and 2 set clears the totals and then gives the seed command.
- Clear totals while a job runs clears the totals no later than 4 cycles of ``clk`` after the write response is
  given, and the job's pairs that reach the totals after that are added to the cleared totals.

Tile ports
==========

The tile is a hardened block. Its ports are seen only by the top. Every input except ``clk`` goes into a flop next
to the pin, and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``tile_id``
     - in
     - 3
     - tile index, tied at the top
   * - ``cfg_valid``, ``cfg_op``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 2, 5, 32
     - broadcast command: op 0 writes parameter word ``cfg_addr``, op 1 starts a job, op 2 seeds, op 3 is ignored
   * - ``cfg_seeded``, ``cfg_busy``
     - out
     - 1 each
     - seeded flag; job running in this tile, from the job command until the tile's last path has been offered
       (with credits withheld, that is after its last write-back)
   * - ``path_valid``, ``path_x_fine``, ``path_x_coarse``, ``path_ko_fine``, ``path_ko_coarse``
     - out
     - 1, 32, 32, 1, 1
     - finished path, one cycle per path
   * - ``path_credit``
     - in
     - 1
     - one pulse returns one credit
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

The job word of op 1 holds the job's path count P in bits 11:0 (each tile forms its own share of the pairs from
``tile_id``, as under Job descriptor), M in bits 27:12 and the coarse flag (level above 0) in bit 28. The seed
word of op 2 holds the seed in bits 28:0. A tile starts with four credits. It offers a path only when it holds a
credit, and the top returns a credit when it has taken the path from its buffer.
