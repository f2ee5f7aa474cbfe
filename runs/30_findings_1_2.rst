Findings on release 1.2: bench, mutants and the listed miss
============================================================

The bench was opened again for the functional ECO. This record covers the
reachability case of the CR1 starvation, the bench patch of ``hsb_feco``,
the survivors of the mutants and the low-power revision's listed miss.

Reachability at the ports (run 84)
----------------------------------

``cr1_wait`` drives the block's ports only. Layer 0 sends 800 three-beat
retransmissions into eight processes whose first words lie in bank 3,
decoder port 0 reads a three-word process of bank 3 for 2,400 words, and
layer 1 streams 2,000 beats. The case runs after ``r1_order`` in one run,
since the bench already has the 12 runs that sign-off's time allows.

Layer 0 alone does not give the specification's traffic, because an engine
or a decoder port reaches one bank at most once in three cycles: its bank-busy
bit clears only on the grant. With two- to four-beat transmissions on layer 0
alone ``llr1_ready`` fell for one cycle at most. With decoder port 0 reading
the bank as well, the bank grants DR0, CR0 and WB0 in turn with the table
full, and CR1 loses every cycle. This held for every decoder gap from 0 to 5
cycles and every lead of layer 0 from 0 to 3 cycles that was tried.

The wait is measured at the ports in two ways. The grants of bank 3 during the
stall are counted from the words that reach it (a layer-0 word is a read and
a write-back, a decoder-0 word a read). One-word commands on decoder port 1
every 37 cycles are held by rule 6 until the combine reads ahead of them are
granted, so their first-word latency, less that under layer 1 alone, is the
extra wait of CR1. A probe inside the bank, in a scratch build only, agreed
exactly.

.. table:: cr1_wait (run 84)

   ==========================  ======================  ====================  ====================
   Level                       ``llr1_ready`` longest  Bank-3 grants in it   Decoder-1 extra wait
                               low (cycles)            (from the ports)      (cycles)
   ==========================  ======================  ====================  ====================
   Released RTL, 8 banks       2,369                   2,364                 2,371
   Released RTL, 10 banks      2,367                   2,361                 2,369
   ``hsb_feco``                2                       0                     4
   ==========================  ======================  ====================  ====================

On the released levels the case fails when the stall is shorter than 1,200
cycles, and it failed so on the patched RTL. ``eco/feco_bench.patch`` turns
it into a check of the new rule: both waits must stay within 15 cycles, five
grants in each of the three banks that engine 1 crosses (CR0 and DR0 once in
the reads' turn, DR0 once more while no entry holds data, and two write-backs
while the table is full). The patch also gives the fairness case the new
rule's debug-read bound of 7 grants. On the released RTL the patched bench
fails::

   ERROR at 58241.460 ns (core cycle 6697): llr1_ready low for 2369 cycles in a row, at most 15 allowed by the round robin of each class

and on ``hsb_feco`` it passes (16 of 16 runs, sustained rate 998, read
latency 6). The bound of 5 grants is this case's own, derived for its
requesters. The arbiter model's bound for CR1 over every traffic is 6 grants
(run 83).

Mutants (run 85)
----------------

Coverage and mutants ran on every level with ``-j 4``, 7 to 8 minutes a
level. The first ``hsb_feco`` run left a new survivor, the debug lookup's
hit-with-data bit of entry 3 stuck at 0: under the new rule
``debug_read_under_stream`` put its word in entry 2. The case now starts its
stream 0 to 5 cycles late, and ``r7_debug`` catches it.

.. table:: Mutants caught (run 85)

   ==============  ============  ============  ============  ============  ================
   Level           All, both     Control,      All, own      Control,      Lines, branches
                   benches       both          bench         own bench
   ==============  ============  ============  ============  ============  ================
   ``hsb``         30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ``hsb_eco``     30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ``hsb_b10``     30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ``hsb_b10_lp``  30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ``hsb_feco``    30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ==============  ============  ============  ============  ============  ================

The rows of ``hsb_eco``, ``hsb_b10`` and ``hsb_b10_lp`` come from runs before
the late starts of ``debug_read_under_stream`` and were not run again.

Three survivors change no port. The SRAM read enable left on in a write
(mutant 4 at eight banks, 6 at ten) gives a word that no capture takes, and
decoder port 1's clock gate enable stuck at 1 (13 and 14) clocks registers
that are loaded again before use. The extra capture after a debug write
(108) returns a word before a new debug read can cross from the register
clock. ``tools/mutant_equiv.sh`` proved none of them: the first differs at the
SRAM's read-enable pin, which the checker compares, and the other two ended
without an answer after 9.5 and 21 minutes. The script was seen to fail on a
mutant that holds the pointer on a grant. They stay survivors of the design's
bench, caught by the extra bench's checks in the SRAMs and clock gates
(mutants 4, 6, 13, 14) or by neither (108). The conflict counter's saturation
(103 to 107) shows only after 2\ :sup:`32` conflict cycles and no register
preloads it. Sign-off can list a whole module under ``mutants.keep`` but not
one mutant as proved, so none is listed.

The listed miss
---------------

The floorplan check of ``hsb_b10_lp`` keeps the specification's 56% and fails
at 51.4%, because the revision keeps the 1.1 outline. The miss stands in
``signoff/pending`` under ``lp-check-floorplan``, sign-off's only list of open
items now that ``tb/pending`` is gone, and ``make signoff`` ends with the
failures that the list holds and those that it does not.
