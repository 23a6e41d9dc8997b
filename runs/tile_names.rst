=====================================
Register names through tile synthesis
=====================================

Sign-off's ``rtl`` check pairs every flop of the final netlist with the RTL register of the same name and proves
that their next states agree. On the tile it failed with 429 of 7,519 registers differing, 213 RTL and 139 netlist
registers having no partner. Almost all of them belong to register arrays.

Cause
=====

The slang front end infers every unpacked register array as a memory. The flow's memory passes then reshape the
memories before they are mapped to flops. They drop bit columns that are constant in every word and widen or merge
words. The flops are named after the reshaped memory, so a name can stand for another bit of the RTL. The check
reads the RTL with each memory mapped to flops straight after elaboration and keeps the RTL's words and bits.

.. list-table::
   :header-rows: 1

   * - RTL array
     - Synthesis before this change
     - Effect in the check
   * - ``heston_step`` ``slot_a``, ``slot_b`` (two words of 3 x 32 bits)
     - the last slot's 32 bits are constant and were dropped, so netlist bits 0 to 63 are RTL bits 32 to 95
     - matched by name to the wrong bit, "differs"
   * - ``gauss_icdf`` ``offset [2:5]`` (four words of 11 bits)
     - widened to two words of 22 bits, numbered 1 and 2
     - unpaired on both sides
   * - lane delay lines (``y_delay``, ``a_delay``, ``scale_delay``, ``nan_delay``), ``fp32_sqrt`` stage arrays,
       ``gauss_icdf`` ``address`` and ``magnitude``
     - widened or narrowed in the same way
     - unpaired, and the registers they feed unmatched (``partial``, ``scale``, ``s1_sum``, ``s1_carry``,
       ``product``, ``curve``)
   * - word FIFO entries with a registered read
     - the read register was merged into the memory and lost its name (``_2402_``)
     - unpaired

Two smaller cases are not about arrays. Synthesis merges bit 0 of each adder's ``s2_exponent_plus_one`` with bit 0
of ``s2_exponent_minus_one``, as both load the inverted exponent bit. The check paired that merge in four adders and
not in ``u_sub_drift``, whose ``sum[23]`` stayed unmatched. In ``heston_step`` the unit-scale flag of each unit's
last slot only ever loads a constant, and it had no reset, so synthesis tied it to that constant. The RTL register
stays a free state in the check, and the flags shifted from it were unmatched.

Fix
===

``flow/psc_tile/canonicalize.tcl``, run as ``SYNTH_CANONICALIZE_TCL``, maps every memory with a write port to flops
straight after elaboration, as the check does, so the names are those of the RTL. ROMs stay memories for the flow.
The same hook sets ``keep`` on the ``s2_exponent_plus_one`` and ``s2_exponent_minus_one`` flops of each adder. A
``keep`` does not stop Yosys from tying a flop with a constant input to that constant (``opt_dff`` ignores it), so
the unit-scale flags in ``rtl/heston_step.sv`` are now cleared by the synchronous reset. This is the only RTL
change. It gives the flags a known value before the first issue, where they were unknown, and changes no output,
because a lane reads the flag only with an issued operation. ``slot_a``, ``slot_b`` and ``offset`` needed no RTL
change once the hook was in place.

Results
=======

Each netlist was synthesized by ``make tile-synth`` and taken through ``make tile-floorplan`` in a build folder of
its own. The check ran alone (``signoff run ... --only rtl -j 2``) on a copy of ``signoff/psc_tile.toml`` whose
database was the floorplan's.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers differing
     - Unpaired (RTL, netlist)
     - Cells
     - Cell area (um2)
     - Flops
     - Check time
   * - flow settings before this change
     - 429 of 7,519
     - 213, 139
     - 57,452
     - 10,297
     - 7,294
     - 91 s
   * - arrays mapped in the hook
     - 3 of 7,712
     - 10, 0
     - 57,071
     - 10,260
     - 7,289
     - 82 s
   * - hook, unit-scale flags and exponent bits kept
     - 2 of 7,716
     - 7, 0
     - 57,495
     - 10,321
     - 7,296
     - 79 s
   * - hook with exponent bits kept, flags reset in the RTL
     - 0 of 7,717 (pass)
     - 5, 0
     - 56,673
     - 10,269
     - 7,295
     - 102 s

The last run passes all seven items of the check::

   PASS  rtl          7 of 7 items passed, 102 s
   registers: 7647 of 7717 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 70 of 22860 compare points rest on 20000 random cycles

The 70 points left to the random runs are the 48 bits of ``u_random.u_pairs.entry``, the correlator's multiplier
operand and first stage, and ``u_random.half``, which were undecided before the change as well. The five RTL
registers without a partner are ``u_step.u_sqrt.s2_estimate[0][4:0]``, low bits of the carry-save estimate that
only ever load zeros. Synthesis ties them to 0, and the check passes with them listed in ``points.txt``.

With the reset in ``heston_step``, ``python3 -m pytest -q tests`` passes (87 tests) and so does the bench
(``signoff run signoff/psc_tile.toml --only lock,design,bench``, 13 of 13 items). The logs of its ten runs are the
same as with the RTL before the change, apart from Verilator's timing lines, and both give
``bench_fine_steps_per_kcycle`` = 2103, where ``runs/signoff.csv`` holds 2104.

The cell counts move by up to 1.4% from one run to the next. Most of that comes from ABC: the five adders, which
come from the same RTL, map to between 1,919 and 2,084 cells in these runs. With the hook, synthesis logs 98 warnings of
read-multiplexer inputs with no driver in the tag store and the correlator's output FIFO. They are the words past
the end of an array whose depth is not a power of two, left undefined as in the RTL, and the final check of
synthesis reports no problem.

Run times (wall clock on the shared machine). The synthesis with this change ran on one thread beside another
synthesis, the others on two threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Before this change
     - With this change
   * - ``make tile-synth``
     - 116 s
     - 119 s
   * - ``make tile-floorplan`` (plan included)
     - 58 s
     - 56 s
   * - ``rtl`` check alone
     - 94 s
     - 105 s

Not checked
===========

The tile was not taken past the floorplan. The lower synthesized area makes ``flow/floorplan_tile.py`` choose a die
of 264.384 x 90.720 um in place of 266.112 x 90.720 um, one grid step narrower, so the next tile build changes the
abstract that the cluster places. Placement, timing and the other sign-off checks were not run on the new netlist.
The cluster's synthesis is unchanged and has no such hook.
