Mutant 24 of release 1.0
========================

Every sign-off run of release 1.0 (runs 22 to 24, both revisions) replaced
mutant 24 as proved equivalent and drew another in its place. The verdict had
not been examined. Run 32 examined it, and found the mutant equivalent.

.. code-block:: text

   24,all,equivalent,,"rtl/hsb_arbiter.sv:23: 'above_last[j] != above_last[i]' stuck at 0, in the logic of g_bank[0].u_bank.u_arbiter.beats"

The record names the source expression, but a mutant is one bit of one cell of
the elaborated design, where the loops over i and j are unrolled. In the mutant
netlist of run 22 (``build/signoff/hsb/mutants/mutated.v``, the same for both
revisions) mutant 24 cuts the one compare of ``above_last[2]`` with
``above_last[0]`` in bank 0. It feeds only ``beats[0][2]``, the bit that lets
the write-back of engine 0 (WB0) go ahead of the combine read of engine 0
(CR0). The select of the mux behind it is the compare of the two bits of the
reduced ``preferred`` vector:

.. code-block:: text

   assign _04813_ = _03146_ ? 2'h2 : 2'h1;
   assign _04846_ = _04813_[1] != _04813_[0];
   assign _04857_ = _04041_[2] != _04041_[0];
   assign _06552_ = _04857_ & ~(_06692_[24]);
   assign _05775_ = _06552_ & _04041_[2];
   assign _05776_ = _04846_ ? _04813_[1] : _05775_;

The bank sets ``preferred`` to 7'b0001100 while its table is full and to
7'b1110011 otherwise, so CR0 and WB0 are never in the same class. For that
pair the arbiter always takes the class branch, and the round-robin branch
that holds the mutated compare is never selected, in any state and under any
input. The mutant therefore changes no output, and no internal signal either.

Proof
-----

Each proof matches the registers of the two designs by name and proves every
matched signal with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``). The SRAM macros and clock
gates are black boxes, whose inputs are proved equal and whose outputs are
shared by the two designs. Because the proof holds for
every register state, it does not depend on which states are reachable. Each
proof was also run once on a design that does differ, and failed there. On the
block, the induction step after that failure stopped at the first clock-gate
cell, which has no model, but it had nothing left to prove for mutant 24.

.. list-table:: Equivalence proofs of run 32
   :header-rows: 1
   :widths: 45 30 10 15

   * - Designs compared
     - Result
     - Time
     - Verdict
   * - Block, run 22 mutant netlist, mutant 24 on against off
     - 83,450 of 83,450 proved
     - 556 s
     - equivalent
   * - Block, same netlist, mutant 1 on against off
     - one signal unproven, the mutated bit of bank 1's SRAM address
     - 610 s
     - differs
   * - Bank slice of the RTL, the compare stuck at 0 for i = 0 and j = 2 in
       bank 0
     - 1,464 of 1,464 proved
     - 5 s
     - equivalent
   * - Bank slice of the RTL, the compare stuck at 0 for every pair in bank 0
     - 22 bits of ``beats`` unproven
     - 7 s
     - differs

The wider change, with the round robin off for every pair of bank 0's
arbiter, does alter the block. On a copy of the RTL it fails two runs of the
design's own bench on the outputs alone:

.. code-block:: text

   r1_order: bank 0: a debug read under load waited 169 register cycles, 8 on an idle bank, at most 12 allowed by the round robin
   r7_debug: debug read of word 480 held until the stream into it had ended

The runs ``random`` and ``backpressure`` stop earlier, on the bank's own check
that a fresh pending entry holds the row of its read. Sign-off reads the RTL
without its assertions, and these two runs were not repeated that way.

.. table:: Mutant 24 before and after run 32

   ==========================  =======================  ============================
   Item                        Release 1.0              Run 32
   ==========================  =======================  ============================
   Verdict                     equivalent, unexamined   equivalent, proved
   Bench or design change      none                     none
   Mutant score (run 22)       30 of 30, 18 of 20       unchanged
   ==========================  =======================  ============================

Unchecked
---------

The block proof took the mutant netlist that sign-off built from commit
0919c04. ``hsb_arbiter.sv`` and ``hsb_bank.sv`` have not changed since, and
``hsb.sv`` only takes its bank count from a define. Sign-off's own proof log
for mutant 24 ends in the same ``SATISFIABLE`` line as the logs of mutants
that the bench caught, so the record alone does not show how its verdict was
reached. Run 32 rests on the proofs above instead. No proof was run at ten
banks, where the bank drives the same ``preferred`` vector.
