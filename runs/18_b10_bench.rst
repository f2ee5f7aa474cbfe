Bench, coverage and mutants at ten banks
========================================

Run 34 ran the system testbench, coverage and mutants of the ten-bank
derivative ``hsb_b10``, and the eight-bank bench again with the same
testbench. The bench takes its bank count and chain count from the defines
``HSB_BANKS`` and ``HSB_SCAN_CHAINS`` that size the design, sizes
``deck_cmd_start`` to $clog2(``BANKS`` x 512) bits (13 at ten banks) and builds
its reference model at that bank count. The RTL is that of commit 8a2e337, in
which bank and row of process bases and start offsets are split at register
write and the decoder start has 13 bits.

.. table:: Sign-off checks of run 34 (bench of commit 385d825)

   =======================================================  ================  ================
   Check                                                    Eight banks       Ten banks
   =======================================================  ================  ================
   Bench runs                                               12 of 12 pass     12 of 12 pass
   ``sustained_rate_permille`` (goal 800 or more)           996               1000
   ``read_latency_cycles`` (goal 8 or fewer)                6                 7
   Coverage, lines                                          not run           99.7% (692 of 694)
   Coverage, branches                                       not run           99.3% (304 of 306)
   Mutants, all (bar 26 of 30)                              not run           30 of 30
   Mutants, control (bar 14 of 20)                          not run           19 of 20
   =======================================================  ================  ================

The commands were ``signoff run signoff/hsb.toml --only lock,design,bench``
and ``signoff run signoff/hsb_b10.toml --only
lock,design,bench,coverage,mutants``. The extra bench with the cell checks ran
inside coverage and mutants at ten banks and passed.

Bench at ten banks
------------------

The first run at ten banks failed all twelve runs on the first register read,
because the bench held the chain count at 27:

.. code-block:: text

   ERROR at 378.300 ns (core cycle 45): STATUS 001e0a01: expected bit 0 set,
   6 to 10 banks in 11:8 and 27 chains in 20:16
   ERROR at 124178.300 ns (core cycle 14900): word 904 has no single known
   value before its traced debug write

The second line is the traced debug write of ``r7_debug``, whose process of 8
words at word 896 does not reach banks 8 and 9. That process now has one word
per bank. The single-engine case of ``r4_short_process`` used a process of 13
words, where the first read of a lap meets the write-back of offset size - 5
in one bank only when size mod ``BANKS`` is 5. The process now has ``BANKS`` +
5 words (13 at eight banks, 15 at ten), and at ten banks it counts 40
conflicts in bank 3, one per lap, at 1000 words per 1000 cycles.

The new test ``addressing`` covers the derivative's address split. Process 0
spans words 13 to C - 5, with size C - 17 and start offsets size - 1003,
size - 401 and size - 1, so at ten banks its offsets and the decoder starts
pass 4,095. A first transmission starts on its last word and wraps. Both layers
then combine across the end while both decoder ports read across the end,
across word 4,096 and once round the whole process. Six short processes of
``BANKS`` - 1 to 3 x ``BANKS`` + 1 words are packed down from the top of the
store, half of them with start offsets written before base, and one has its
base moved alone, with a transmission and a command offered as soon as the
write is acknowledged. The test runs after ``r2_first_lap`` in one run, which
keeps the ten-bank list at twelve runs. On the RTL before the split, whose
decoder start had 12 bits, it failed as intended:

.. code-block:: text

   ERROR at 45091.107 ns (core cycle 5411): dec0_out word 0 of its command
   (address 4113, bank 3): expected e9a199f02c1fb605, got dc9c6bdaf1b2edfd

Outside sign-off, the same bench built with the sign-off bench's simulator at
6, 7 and 9 banks passed all twelve runs and ``addressing`` on the RTL of
commit 8a2e337, with sustained rates of 988, 990 and 996 and a read latency of
7.

Survivors
---------

The first coverage and mutants run at ten banks left two survivors:

.. table:: Survivors of the first mutants run

   ======  ========  ===================================================  ======================================
   Number  Draw      Mutant                                               Outcome
   ======  ========  ===================================================  ======================================
   10      all       ``g_layer[1].u_ingress.skid_beat[101]`` inverted     caught by the new skid case of ``r4``
   107     control   ``!conflict_saturated[b]`` stuck at 1                survives, saturation out of reach
   ======  ========  ===================================================  ======================================

Bit 101 of the skid register is the high bit of the redundancy version, which
matters only when a ``sop`` beat waits in the skid buffer. ``r4_short_process``
now alternates streams into a one-word process, which hold up the engine, with
retransmissions of other versions on both layers. The bench counts a ``sop``
beat as taken into the skid buffer when ``llrk_ready`` falls in the cycle after
its accept (15 and 17 at eight banks, 13 and 15 at ten) and fails when there
are none. In the second run mutant 10 fails ``r4_short_process`` on process 9
(``dec1_out word 0 of its command (address 400, bank 0)``).

Mutant 107 lets a ``CONFLICT`` counter wrap instead of stopping at
2\ :sup:`32` - 1. Reaching that takes 2\ :sup:`32` core cycles, far beyond a
simulation, and the same two lines (``hsb_regs.sv`` 311 and 312) are the only
uncovered lines. The other uncovered branch is the reset arm of an assertion
block in ``hsb_combine.sv``, whose clock is gated off in reset.

.. table:: Mutants at ten banks before and after the skid case

   ==========================================  ====================  ====================
   Figure                                      Bench of 70016ae      Bench of 385d825
   ==========================================  ====================  ====================
   All modules, both benches                   29 of 30              30 of 30
   Control logic, both benches                 19 of 20              19 of 20
   All modules, own bench alone                27 of 30              28 of 30
   Control logic, own bench alone              19 of 20              19 of 20
   Survivors                                   10, 107               107
   ==========================================  ====================  ====================

The own bench alone is what binds at a release, because the extra bench with
the cell checks does not count there.

Open items
----------

At ten banks ``STATUS`` reads 0x00200A01. The 32 scan chains do not fit the
field of bits 20:16 that *Alanyra-HSB interface* gives, and carry into bit 21.
The model takes the chain count from bits 21:16, so the bench passes, but the
interface document still gives the narrower field.

Not run here: gate-level simulation of the ten-bank netlist, and coverage and
mutants at eight banks, whose bench changed only by the skid case of
``r4_short_process`` and the exact ``STATUS`` check.
