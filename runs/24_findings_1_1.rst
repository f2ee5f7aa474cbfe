Findings on release 1.1
=======================

Runs 55 and 56 answer the two findings on release 1.1 that concern the RTL,
without a change to the RTL or the bench. Runs 50 and 58 cover the byte
comparison. The rows V1 to V4 of ``doc/design_review.rst`` point here.

Round-robin wait (run 55)
-------------------------

*Alanyra-HSB specification* said that a bank's round-robin pointer moves past
a granted read and not past a write-back, and that a ready read waits at most
7 grants. ``hsb_arbiter.sv`` moves the pointer past every grant. A new Murphi
model, ``model/hsb_arbiter.m``, runs one bank's arbitration as the RTL has it:
the priority classes, the order above the last grant and then by index, the
pointer moved by every grant, the write-back of each engine's lowest entry with
data, the lowest free entry for a new read, takeover of an entry that holds
data, 4 entries, and data in an entry 5 cycles after its grant. It counts the
grants to other requesters while the watched read stays eligible, and a second
invariant looks for a repeated state in which the read is eligible and never
granted. Only the watched read is held as a request, because a request that
loses changes nothing in the bank. With every requester held the run had not
ended after 31 minutes.

``make model-arbiter`` ran in 364 s with 4 threads:

===============================  =======================  ======================================
Run                              Size                     Result
===============================  =======================  ======================================
CR0, DR0, DR1, DBG at 5 grants   81,085 to 86,809 states  no error
the same at 4 grants             17,278 to 33,059 states  bound invariant fails, as required
cycle search, CR0                118,283 states           no error
cycle search, CR1                96,432 states            cycle found, as required
pipeline model, RTL pointer      835,425 states           no error (295 s)
replay on the RTL bank           107 cycles               ``REPLAY PASS``
replay, pointer held on WB       7 cycles                 ``REPLAY FAIL CR1 granted``, as required
===============================  =======================  ======================================

CR0, DR0, DR1 and the debug read wait at most 5 grants while eligible, and 5 is
the smallest bound. CR1 can wait without bound. Once the table is full, engine
0 reading a new row of the bank in every second cycle gives the grant sequence
WB0, CR0, WB0, CR0, with a period of 6 cycles over three entries. Each
write-back grant leaves both combine reads below the pointer, so CR0 wins, and
CR1, which has taken over an entry with its own data and is eligible in every
cycle, is never granted. WB1 loses to WB0 in the same way. The replay
(``model/hsb_arbiter_replay.sv``) drives ``hsb_bank`` with this traffic and
prints::

   REPLAY PASS CR1 eligible and not granted for 100 grants up to cycle 107

The specification now states the rule of the RTL and these waits. The
starvation of CR1 is an open defect of ``hsb``, ``hsb_eco`` and ``hsb_b10``,
since the RTL is frozen. The pipeline model's ownership, data, order and drain
results stand for the RTL's pointer.

Not checked: whether the ingress and address generator can give this traffic
(the replay drives the bank directly, and no top-level bench case was run); a
read that is eligible only in some cycles (a replay that was not committed left
such a CR1 ungranted for 115 cycles); waits of write-backs, which have no bound
either. The bench's fairness case allows 7 cycles ahead of a debug read, which
covers the bound of 5, but its comment still describes the old rule. The bench
is locked, so that comment stands in ``tb/pending``.

Bank codes at ten banks (run 56)
--------------------------------

The combine engine and the decoder port read ``bank_busy[9:0]`` with a 4-bit
bank code of their address generator. ``make bank-code-proof`` proves with SBY
and Yices, unit by unit, that every such code stays below 10 in every state
reached from a core reset:

=============================  ============================================  ==========  ============
Unit                           Assumed at its inputs                         Assertions  Induction
=============================  ============================================  ==========  ============
register file with divider     nothing                                       76          k = 1, 3 s
address generator              bank fields of base and start below 10        2           k = 1, 1 s
                               when loaded
decoder port                   bank field of the table base below 10         4           k = 1, 1 s
=============================  ============================================  ==========  ============

The port properties alone are not inductive (``wrap_bank`` can hold 12 until
the next wrap), so each wrapper also proves the invariants that close the step:
``wrap_bank`` below 10, the pending split's bank fields below 10 while valid,
every stored split below 10, and the divider's remainders below 10 while it
runs. Before each proof a copy of its unit with one constant of the split
broken must give a counterexample, and all three do (steps 3, 4 and 7). The
whole target takes about 12 s.

The register file's proof holds for every lookup, which covers the assumptions
of the other two units. That link rests on the connections in ``hsb.sv``, read
and not checked by a tool. Each proof uses one clock, while the engines and
ports run on gated copies of the core clock. States before the first reset and
states loaded by scan shift can hold codes of 10 to 15.

Byte comparison (runs 50 and 58)
--------------------------------

``make release-compare`` now compares the 1.0 listing and then the 1.1 listing,
so ``make signoff`` also holds the derivative's netlist and layout byte for
byte. After the changes to the layout flow's make files (stage scripts of a
level's own, extra inputs of a level), the derivative was built again in run 50
and its netlist, DEF, database and Verilog matched the 1.1 listing.

Mutants at ten banks
--------------------

Two mutants survive the design's bench at ten banks (sign-off's mutant list of
run 45). Mutant 6 leaves the SRAM wrapper's read enable on during a write. The
bank captures read data only for reads, so in the bench's runs no port shows
the difference. Mutant 14 holds decoder port 1's clock gate enable at 1. The
free clock costs power, and in the bench's runs no port shows a difference. The
extra bench's checks in the SRAM macros and clock gates catch both. Better tests for the design's bench
wait until the bench is unlocked.
