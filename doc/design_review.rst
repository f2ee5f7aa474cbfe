=========================
Alanyra-HSB design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults that
they could show with a failing case. Findings R1 to R9 come from that review.
The ordering rules, the register crossing and the reset behaviour were changed
as a result. A second reading of the changed plan against the requirements,
with no runs, gave S1 to S5. The fixes are part of *Alanyra-HSB specification* and
*Alanyra-HSB interface*.

Bench runs are named by their ``+test`` argument to the top-level testbench
(tb/hsb_tb.sv). The Murphi models run with ``make model``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A decoder read of word 3 waits in bank 3 while the read of word 4 is
       granted at once in bank 4. Two words reach the port in one cycle, and
       one is lost or the two swap. The engines fail the same way and pair
       LLRs with the wrong stored word.
     - high
     - Reads carry a sequence tag and are granted in issue order, one word per
       requester per cycle. The engine queues 8 beats.
     - model/hsb_pipeline.m, ``r1_order``, ``workload``
   * - R2
     - A first transmission of 450 words into a process of 300 overwrote
       offsets 0 to 149 on its second lap and lost the soft bits of the first.
     - high
     - The overwrite applies to the first lap only. Later laps combine.
     - ``r2_first_lap``
   * - R3
     - Rounding with floor((c + 2) / 4) sends ties upward. Four transmissions
       of -2 store 0 and four of +2 store 4, a bias of half an LLR per
       combine.
     - medium
     - Round half away from zero, so that r(-c) = -r(c).
     - ``r3_rounding``
   * - R4
     - With base 3 and size 13 at 8 banks, the second lap's read of word 3
       meets the write-back of word 11 in bank 3. Write-backs had priority, so
       one engine lost a cycle per lap, and sizes of 4 or fewer ran at size/5
       words per cycle.
     - medium
     - Reads win over write-backs, which wait and forward. Write-backs go first
       only when the table is full. 5 words is the smallest full-rate process
       of one layer (run 115).
     - ``r4_short_process``
   * - R5
     - A register-domain reset while the core completes a withdrawn debug read
       lets the next access start before the old acknowledge arrives. That
       acknowledge is taken for the new access, giving a wrong read value or a
       lost write.
     - high
     - Request and busy levels across the crossing. After its reset the
       register side waits until busy is low.
     - ``r5_resets``
   * - R6
     - About 8,800 flops at 8 banks do not fit 16 chains of 500, and the scan
       pins are frozen for the ECO.
     - high
     - ceil(flops / 450) chains, fixed at the first synthesis: 27 for its
       12,056 flops.
     - scripts/check_floorplan in CI, scan shift simulation of each chain
   * - R7
     - A debug write granted while an engine's read-modify-write of the same
       word is in flight is overwritten by the write-back of the old value. A
       first-transmission write without a table entry could be lost the same
       way.
     - medium
     - A debug write waits while its row has an entry. A first-transmission
       read reserves an entry like any combine read.
     - ``r7_debug``, model/hsb_messages.m
   * - R8
     - Beside four rows of two SRAMs only 271 um of width was left for both
       zones and a central gap, and their 0.34 mm2 of logic filled 99 to 116%
       of it before the clock tree. The gap through row C led only to the back
       of row B.
     - high
     - The zones take the street ends, no gap runs through rows A to C, row D
       has a 20 um clock gap, and halos are 5 um on pinless edges.
     - first placement run record in runs/, scripts/check_floorplan
   * - R9
     - 0.7 mm2 of cells leaves 6.5 um2 per non-flop cell, less than a NAND2.
       About 0.81 mm2 is realistic, which in the planned 1,920 x 1,280 um is
       64.5% utilization instead of 56%.
     - medium
     - Area derived from the flop count, core about 1,990 x 1,330 um, outline
       set from the first synthesis.
     - scripts/check_floorplan in CI
   * - S1
     - Engine 0 has two write-backs waiting, tag 4 in bank 1 and tag 5 for row
       r in bank 2. Engine 1's read of row r takes the forwarded data and the
       entry, and write-back 5 is dropped. The next-tag counter stays at 5, so
       no later write-back of engine 0 is granted and the engine hangs.
     - high
     - Tags on reads only. A bank grants any write-back whose entry holds
       data.
     - model/hsb_pipeline.m, ``review2``
   * - S2
     - Block B's first transmission sends 100 words into a process of 256 that
       held block A. Version 2 at offset 128 then combines with block A's soft
       bits.
     - high
     - A first transmission must supply at least size words, with zero LLRs
       where nothing was sent. The bench's stimulus checker refuses a shorter
       one.
     - ``review2``
   * - S3
     - The combine reads of a transmission's last beats wait behind the other
       engine's entry, and a decoder command for the next word finds no entry
       and returns the old word. Nothing at the ports tells the user when a
       read is safe.
     - high
     - Ordering rule 6. A decoder command's reads are held until every beat
       accepted up to the command's accept has had its combine read granted,
       against a snapshot of the accept counts taken in the command's first
       cycle in the port.
     - ``review2``; ``entry_at_accept``, whose commands wait behind two others
       while 20 to 30 later beats are granted and must not wait for the counts
       to come round again
   * - S4
     - A core reset during a register access drops busy, which looks like
       completion, so the port gives a false acknowledge or hangs.
     - high
     - A done level beside busy. The register side holds the request until
       done. A core reset clears both in the core and, released on
       ``clk_reg``, the request and the synchronizer of both on the register
       side, so a completion already crossing is not acknowledged and the
       standing request runs again after the reset.
     - ``r5_resets`` under the bench's rule of no ``reg_ack`` after the first
       ``clk_reg`` edge of a core reset; ``short_core_reset`` and
       ``core_reset_access``
   * - S5
     - Stored words were taken as defined after a core reset, although SRAM
       pins driven from request registers can change inside the SRAM's window
       when the reset is asserted, and write-backs in the pending tables are
       lost.
     - medium
     - A core reset makes every stored word undefined until a first
       transmission writes it. The reference model invalidates all words at a
       core reset, and the integration notes state the rule.
     - ``r5_resets``

A reading of the signed-off base and its records before the ECO gave T1 to T5.

.. list-table:: Findings on the signed-off base
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The floorplan derived the die from the netlist's cell area on every
       run, so a changed scan swap list gave another outline after RTL freeze
       (run 11 missed the die goal that way).
     - medium
     - The frozen core and die are numbers in the floorplan settings. The
       floorplan check compares the outline with them and holds the
       utilization to 56%.
     - run 15 (same netlist and DEF as run 14), ``make check-floorplan``
   * - T3
     - Eight mutants survived: the SRAM read enable during writes, a clock-gate
       enable, a lookup that only delays a read, counter saturation, arbiter
       fairness and three debug-handshake bits.
     - low
     - Better tests, with the design unchanged. An assertion bound to each
       SRAM requires the read enable low on every write, and a count at each
       clock gate requires no edge while its unit is idle. A debug write into
       a streamed word must fit one place among the beats read, a debug read
       beside a stream must finish while it runs, a debug read behind every
       other requester waits within the round-robin bound, and a debug read
       standing through a core reset returns the word it names. Banks given the
       same traffic must count alike. Two survive: counter saturation needs
       2\ :sup:`32` conflict cycles, and the extra capture after a debug write
       reaches no port.
     - extra bench ``workload`` with the cell checks, ``r1_order``,
       ``r4_short_process``, ``r5_resets``, ``r7_debug``, ``registers``;
       mutants 30 of 30 and 18 of 20 in run 22, and 28 of 30 by the
       design's own bench at a release (runs 23 and 24)
   * - T4
     - Placement was seed-sensitive: seeds 1 to 3 gave global-route WNS of
       -11.5 to -0.2 ns on one netlist.
     - medium
     - Cause found: about 500 nets between the streets were placed as if they
       crossed the 10 um gaps between the SRAMs of rows A to C, and were then
       routed round through a zone. The gaps are closed in the current
       floorplan. Bank-slice regions per street and a seed chosen over five
       seeds wait for the next base revision.
     - run 16 (seeds 1 to 3 within 0.4 ns of each other at global route)
   * - T5
     - The stricter antenna deck of the kit's notes, which counts a net as
       protected only by a diode of its own, had never been run, so antenna
       faults at the SRAM inputs could be hidden.
     - medium
     - Run as an own check outside CI. It found no marker on the base, so no
       diode was added.
     - run 17, ``make strict-antenna``

A reading of release 1.0 and its sign-off records gave the U rows. None of
their fixes changes a 1.0 layout.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The kit's extra DRC rules had never run on either revision, since a
       release of over 10,000 cells leaves them out and the configurations
       turn them off.
     - medium
     - They ran once on each 1.0 GDS with a run-time copy of the configuration
       (``make drc-extra-hsb``, ``make drc-extra-hsb_eco``).
     - runs 27 and 28; run 47 on the derivative's GDS, also with no marker
   * - U2
     - The IR figure of 0.11% fed the supply along every TopMetal1 strap of
       the block, which shows little about the chip's grid.
     - medium
     - The configurations give sign-off the chip's feed points where its
       TopMetal2 straps, one a net every 200 um, cross the TopMetal1 pins
       (``scripts/feed_points.py``). The drop is 0.12% on VDD and 0.10% on VSS
       in the base and 0.13% and 0.10% in the ECO revision, and
       ``make current-density`` holds the supply currents to the LEF's limits
       (worst 0.85 of its limit, in the via stacks). No layout changed.
     - runs 29 and 30
   * - U3
     - The ECO rounds timed on the flow's extraction, which read the
       read-return paths 70 to 110 ps faster than sign-off, and round 2 took a
       blanket margin of 0.25 ns to cover it.
     - medium
     - Cause found on the worst 200 setup and hold paths of both revisions:
       the platform's RC script gives vias a tenth of the LEF's resistance, and
       the flow read the kit's Liberty where sign-off reads the platform's.
       The derivative reads sign-off's Liberty, extracts with the LEF's via
       resistance (``flow/parasitics.tcl``) and repairs with margins of
       0.10 ns for setup and 0.05 ns for hold, from the measured worst
       differences of 0.082 ns and 0.020 ns. The 1.0 layouts are unchanged.
     - run 31
   * - U4
     - Every sign-off run of release 1.0 replaced mutant 24, the round-robin
       compare of rtl/hsb_arbiter.sv line 23 stuck at 0 in bank 0, as proved
       equivalent, and the verdict had not been examined.
     - low
     - None needed. The mutant cuts the one compare of ``above_last[2]`` with
       ``above_last[0]``, which only decides whether WB0 goes ahead of CR0.
       The bank's ``preferred`` vector always puts CR0 and WB0 in different
       classes, so that decision follows ``preferred`` and the round-robin
       branch is never selected. The bench and the design are unchanged.
     - run 32 (proofs of the block and of a bank slice in every state)

The plan of the ten-bank derivative was reviewed with the requirements, the
plan and the figures of release 1.0, and gave the D rows.

.. list-table:: Findings on the ten-bank derivative
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Five rows of two SRAMs leave about 580 um for three streets at 56% and
       3:2, so four bank slices would fill 73 to 90% of a street, where the
       base's fill about half and still overflowed.
     - high
     - Rows A and D of three SRAMs on the north and south edges, rows B and C
       of two in the middle, two streets of five bank slices. Trial
       placements at 8.333 ns gave streets of 417 um filled to 64% and 66%
       at global route and an overflow of about 210 tracks, which routed with
       no violation. Soft blockages keep the zones' mouths free of logic.
     - runs 33 and 35 to 37 (``runs/19_b10_floorplan.rst``)
   * - D2
     - Every ``sop`` beat and decoder command divided base and start by 10 in
       the one-cycle address load, a path that already failed at eight banks
       and 115 MHz.
     - high
     - Bank and row of bases and start offsets are computed by a serial
       divider at register write and stored; the decoder port splits its
       start in a stage of its own. No address path is among the 200 worst
       ends at synthesis. Decoder command to first word is 7 cycles.
     - run 26; ``latency`` and the ten-bank bench cases of run 34
   * - D3
     - The grant and next-tag loop, which can't be pipelined, would lengthen
       in the wider die.
     - high
     - The counters and the logic that drives only them are fenced in the
       middle of the south street. The loop still crosses rows B and C
       through a zone for the north street's banks, about 5,100 um of net
       bounding boxes against 2,500 um in the base, so the plan's rule that
       no bank is farther from the counters than in the base is not met. A
       channel through rows B and C, which would meet it, overflowed by 3,233
       tracks (run 37). The loop meets timing after routing.
     - runs 36 and 37; the derivative's sign-off, runs 40 and 45
   * - D4
     - Parameterized widths or shared flow changes could pass equivalence at
       eight banks and still move the 1.0 placement.
     - high
     - The derivative's RTL lies in generate branches that eight banks do not
       elaborate, and its flow settings in ``flow/settings_b10.tcl``, which
       the base never reads. ``make release-compare``, part of
       ``make signoff``, holds the eight-bank netlist and both 1.0 layouts to
       the digests of release 1.0.
     - ``make release-compare`` in ``make signoff``, run 45 (all nine files
       the same)

A reading of release 1.1 and its records gave the V rows. None of their fixes
changes a released layout.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - *Alanyra-HSB specification* said that the round-robin pointer moves
       past a granted read and not past a write-back, that the RTL follows
       this, and that a ready read waits at most 7 grants. The RTL moves the
       pointer past every grant.
     - high
     - The specification now gives the RTL's rule and the waits that the
       arbiter model shows: CR0, DR0, DR1 and the debug read wait at most 5
       grants while eligible, and CR1 can wait without bound when engine 0
       reads a new row of the bank in every second cycle of a full table.
       The RTL and the bench are unchanged, so this starvation is an open
       defect of all three released levels.
     - ``make model-arbiter``: the arbiter model at bounds 5 and 4, its loop
       search, the pipeline model with the RTL's pointer, and the replay of
       CR1's loop on the RTL bank (run 55)
   * - V2
     - At ten banks two reads of ``bank_busy`` could pass its end if a bank
       code reached 10 to 15, which rested on a reading of the RTL.
     - medium
     - Proof by k-induction, unit by unit, that every bank code stays below
       10 in every state reached from a core reset.
     - ``make bank-code-proof`` (run 56)
   * - V3
     - ``make release-compare`` held the 1.0 listing only, so the
       derivative's netlist and layout were not compared at a release.
     - medium
     - It compares the 1.0 and the 1.1 listings, and the 1.2 listing,
       which adds the low-power revision's netlist and layout.
     - ``make release-compare`` in ``make signoff`` (runs 58, 64, 72 and
       76); the 1.2 listing written in run 76 and matched by run 78
   * - V4
     - Two ten-bank mutants that the design's bench leaves alive were not
       named: 6, the SRAM wrapper's read enable left on in a write, and 14,
       decoder port 1's clock gate enable stuck at 1.
     - low
     - Named in the README with the reason each survives. Their better tests
       wait for the bench, which is locked during the low-power work.
     - README

The plan of the low-power revision ``hsb_b10_lp`` was reviewed with the
requirements, the plan and a build of the 1.1 layout, and gave the L rows.

.. list-table:: Findings on the low-power revision
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The first plan's levers (tree clusters, buffer removal, downsizing,
       hold) summed to 6 to 9 mW, and the flops' own clock pins, about
       36 mW, were untouched.
     - high
     - Register clock gating inferred at synthesis is the first lever.
       Sign-off's power by group and unit was read for 1.1 and for each
       routed attempt. The power recovery stage after routing saved
       0.15 mW and is not part of the layout; the tree's skew bound saved
       0.9 mW alone but was adopted for timing, with the SRAM hold aim,
       at +0.33 mW.
     - runs 51 to 54 and 58 (*Low-power revision of the derivative*), runs
       65 to 70 (*Levers of the low-power revision*)
   * - L2
     - The 1.1 flow places pins from a first global placement, so any change
       before it would move the 554 signal pins unnoticed.
     - high
     - The revision's global placement places every pin as the released
       layout has it and places none of its own.
     - sign-off ``frozen`` (pins, pin order, outline) from the released
       derivative's DEF, and ``make lp-check-layout`` (SRAMs, grid, die),
       runs 58, 64 and 72
   * - L3
     - Power corner, mode and window were the configuration's to choose.
       Figures from a placed netlist leave out the tree and hold repair.
     - high
     - Locked mode, corner and workload length. Attempts are judged on
       routed, extracted layouts.
     - the locked limits; sign-off's power of attempts 1 and 2 beside the
       project's estimate (runs 53, 54)
   * - L4
     - Moving an SRAM clock pin away from its slice's registers loses the
       common path credit of the one-cycle paths into the SRAM.
     - medium
     - The bank's request registers, pending table and arbiter and the
       next-tag counters keep free clocks (no inferred gate), so they share
       the SRAM's branch. That left read return and fast hold at the SRAM
       pins worse than in 1.1 (run 64). The tree may now spend 0.3 ns of
       skew, and the layout flow aims hold at the SRAM clock pins at
       0.11 ns, so that each SRAM is clocked earlier against its bank's
       registers: read return +0.879, setup into the SRAMs +0.103 and fast
       hold at the SRAM pins +0.159 ns, each above 1.1's.
     - routed SRAM path groups of 1.1 and of attempts 1 and 2 (runs 53, 54,
       57), the tree trials and the adopted revision (runs 64 to 70)
   * - L5
     - New commands in shared stage scripts would make the released levels'
       byte equality rest on every new branch doing nothing.
     - medium
     - Stage scripts and settings of its own (``flow/lp/``,
       ``flow/settings_b10_lp.tcl``, ``tools/synth_lp.tcl``); shared scripts
       unchanged.
     - ``make release-compare`` after each flow change (runs 50, 58, 64
       and 72)
   * - L6
     - The plan asked for the derivative's outline and for every check of
       ``hsb_b10``, 56% utilization among them. Gating took about 17,000
       cells out, so the revision reads 51.4% at its floorplan.
     - medium
     - The outline stays, so that a chip floorplan made from 1.1 takes the
       revision unchanged. The floorplan check keeps 56% and fails with the
       figure, and the miss is listed under ``lp-check-floorplan`` in
       ``signoff/pending`` and in the README. ``make signoff`` ends by naming
       the failures that the list holds and those it does not.
     - ``make lp-check-floorplan`` failing at 51.4% (runs 72, 76 and 87)

The finding that the README showed the layout of run 8 changed no design or
check, and the README now shows the signed-off layouts.

The review also checked and found sound: the SRAM read path at 120 MHz (about
0.9 ns for wire and capture, so the planned early SRAM clock was dropped), the
SRAM address and write-data setup, the latencies of 7 and 6 cycles (combine
unit bench tb/hsb_combine_tb.sv and ``latency``), the port budgets with
registers at the pins, Metal3 and Metal5 capacity in the streets and over the
banks, and static IR drop with TopMetal1 pins. A cycle model with rule 4 in
place gave about 0.98 words per cycle per stream at 8 banks and 0.88 at 6,
which ``workload`` measures on the RTL.

The tests have also found faults of the RTL where a finding applies. The first
RTL failed ``r5_resets``: the register side's busy and done synchronizers left
a register-domain reset at 0, so the register side took a new access at once
and the completion of the access cut off by the reset was acknowledged as the
new one, which is the hazard of R5. The synchronizer now leaves reset showing
busy, and the run passes. Neither Murphi model found a counterexample to the
ordering rules as built.

A reading of release 1.2 and its records gave the W rows. None of their
fixes changes a released layout.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The low-power revision's utilization miss stood in the README alone,
       and ``make signoff`` did not say which failures were listed.
     - medium
     - Row L6.
     - Row L6
   * - W2
     - The bench, locked during the low-power work, described the old
       round-robin rule in the fairness case, and left mutants 6 and 14 at
       ten banks, the extra capture after a debug write at eight banks and
       mutant 107 (counter saturation) without a test of the design's
       bench.
     - medium
     - The fairness comment gives the released rule and its allowance of 5
       grants, and ``tb/pending`` is gone. ``debug_read_under_stream``
       starts its stream 0 to 5 cycles late, which catches a new survivor of
       ``hsb_feco`` (the debug lookup's hit-with-data bit of entry 3). The
       SRAM read enable left on in a write, decoder port 1's gate enable
       stuck at 1 and the extra capture after a debug write change no port,
       and the equivalence checker proved none of them: the first differs at
       the SRAM's pins, which it compares, and the other two ended without
       an answer. They stay listed as survivors. The counter saturation needs
       2\ :sup:`32` conflict cycles, which no test reaches and no register
       preloads. Sign-off has no way to list a single mutant as proved.
     - mutants on all five levels (run 85): 30 of 30 and 18 or 19 of 20 with
       both benches, 28 of 30 by the design's bench alone; the proofs of
       ``tools/mutant_equiv.sh`` (run 85)
   * - W3
     - The low-power revision's synthesis kept its inferred gates only under
       constraints that time the register port and resets on the core clock,
       for a cause that was not found.
     - medium
     - The cause is found: synthesis keeps the enable multiplexer behind a
       clear that is neither timed nor a reset, and the core clear depends on
       ``rst_core_n`` and ``test_mode``, which the functional constraints do
       not time against a clock. Two lines after the functional constraints
       give the released gate groups. The released netlist keeps its
       constraints, which only synthesis reads.
     - run 82 (*Clock gates under the functional constraints*)

The plan of the functional ECO ``hsb_feco`` was reviewed with the
requirements, the plan and the project as released in 1.2, and gave the F
rows.

.. list-table:: Findings on the functional ECO
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Copying the pointer registers' fan-in cones from a new synthesis
       copies the whole grant decision, about 3,200 cells against the 2,377
       left in the budget, and gives each bank two grant decisions.
     - high
     - The patch is cut at the existing grant nets: one select gate and
       seven multiplexers a bank in front of the pointer registers, 64
       cells, and the grant logic stays as routed. The grant nets are found
       by function, and the patched database is proved equal to the patched
       RTL.
     - ``make feco-patch`` and ``make feco-check``: 64 instances added, no
       move, pointer slack +0.914 ns or more after the patch (run 80);
       sign-off of ``hsb_feco`` (runs 81, 86 and 87)
   * - F2
     - A bound on every eligible write-back cannot hold while reads win over
       write-backs with room in the table.
     - medium
     - Reads are bounded in grants while eligible, and write-backs in grants
       over the cycles in which their bank's table is full.
     - ``make model-feco`` (run 83): CR0 6, CR1 6, DR0, DR1 and DBG 7 grants
       while eligible, WB0 and WB1 1 grant over full-table cycles, each the
       smallest bound that passes; the bounds of CR1 and WB1 fail on the
       released rule, and those of CR0, DR0, DR1, DBG and WB0 hold there
       too, so no failing run exists for them; cycle searches find no
       starvation under the new rule; the pipeline model's ownership, data,
       order and drain checks pass under it; the replay grants CR1 within 6
       grants on the patched bank and fails on the released one
   * - F3
     - ``hsb_bank`` loads the row of the combine read that the arbiter would
       pick into the free entry, from the pointer's CR1 bit. A rule that
       orders CR0 and CR1 otherwise gives the entry the wrong row.
     - medium
     - The new rule orders CR1 ahead of CR0 exactly when the pointer's CR1
       bit is set, as before, so ``free_row`` is unchanged. Bit 0 of the
       pointer is never set under either rule.
     - the bench's entry checks and the reachability case on the patched
       RTL (run 84), the pipeline model under the new rule (run 83)
   * - F4
     - Spare cells break the rule that every cell serves the function, and a
       directed case that fails to show the starvation proves nothing.
     - medium
     - No spare cells. The bench's ``cr1_wait`` case, at the ports only,
       shows the stall on the released RTL: three-beat retransmissions on
       layer 0 into one bank, with decoder port 0 reading that bank, hold
       ``llr1_ready`` low for 2,369 cycles at eight banks and 2,367 at ten,
       and a decoder-1 command waits 2,371 cycles more behind CR1. The
       ECO went ahead. Layer 0 alone stalls it for 1 cycle at most, because
       an engine reaches one bank at most once in three cycles.
     - ``cr1_wait`` on every level (run 84); with ``eco/feco_bench.patch``
       it holds both waits within 15 cycles on ``hsb_feco`` (2 and 4
       cycles) and fails on the released RTL

A reading of release 1.3 and its records gave the X rows. None of their fixes
changes a released layout.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The layout of ``hsb_feco`` had not been through the kit's extra DRC
       rules, the stricter antenna deck or the density rules.
     - medium
     - Each ran once on its GDS, as on the other levels, and the stricter
       antenna deck has a target for it (``make strict-antenna-feco``).
     - extra DRC rules: 862 rules, no marker (run 92); stricter antenna
       deck: no marker (run 93); density rules: the minima unmet as on the
       other levels without fill, no maximum exceeded (run 94)
   * - X2
     - Layout stage rules named the constraints and netlist files
       directly, so a fresh checkout redid every layout although no content
       had changed.
     - medium
     - Every stage, check and hand-off view depends on one stamp of what it
       reads, the database of the stage before it included, so a stage that
       writes the same bytes stops the chain. Inputs that no rule named are
       hashed too.
     - a full build from empty matched the 1.0 to 1.3 listings (run 89);
       touching every committed file redid nothing, and one changed byte in
       ``constraints/hsb_b10_lp_flow.sdc`` redid exactly the low-power
       revision's layout stages and the two patched source copies (run 90)
   * - X3
     - The mutant rows of ``hsb_eco``, ``hsb_b10`` and ``hsb_b10_lp`` came
       from runs before the last change to ``debug_read_under_stream``.
     - low
     - The mutants ran again on every level with the bench as locked.
     - coverage and mutants on all five released levels (run 95), and on
       the second stepping (run 103): every figure equals run 85's, 30 of 30
       and 18 or 19 of 20 with both benches, no new survivor
   * - X4
     - The header comment of ``constraints/hsb_synth_gating.sdc`` gave the
       reason that run 82 disproved.
     - low
     - The comment gives run 82's cause. Only comment lines changed.
     - the low-power synthesis ran again from the changed file and its
       netlist equals the 1.2 listing (run 91)
   * - X5
     - In the sub-make that measured ``hsb_feco``'s combine latency, the
       Makefile's synthesis rules named the reference synthesis's files, so
       make warned that ``eco/feco.mk`` overrode three recipes.
     - low
     - The sub-make keeps the base's build folder and writes its figure to
       the functional ECO's folder. No make of the project warns of an
       overridden recipe.
     - ``make -n`` of the sign-off, hand-off and CI targets, and the logs of
       run 89

The plan of the second stepping ``hsb_b10_s2`` was reviewed with the
requirements, the whole plan, the locked limits and the project as released
in 1.3. Two faults were shown, and the plan and the limits were corrected for
each.

.. list-table:: Findings on the second stepping
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - At 3:2 alone the core is about 2,465 um wide, and the south edge beside
       row D then has about 108 tracks for its 144 pins.
     - high
     - The core is 2,485.92 um wide, set by row D and the south pins, with a
       west end of 70.1 um, and 1,629.18 um high for 56%. The pins are
       placed anew in the order of release 1.1 along each stretch of edge.
     - the floorplan stage's count: 112 pins in 115 tracks west of row D and
       32 in 36 east of it (run 98); the floorplan check's pin sides and
       56.0% (run 104); the trial global routes of runs 97 and 98 with
       their congestion map
   * - N2
     - The first die goal passed an outline that reads 54.9% at the
       floorplan.
     - low
     - The goal is the die at 55% for the gated netlist's cell area, at most
       4,182,000 um2.
     - sign-off's goal on ``die_area_um2`` (4,139,674 um2) beside the
       floorplan check's 56.0% (run 104)

The second stepping's locked power measurement fixes the workload's length
to within half a percent of 32,373.4 ns, which the mended rules keep.

A reading of release 1.4 at the ports gave the Y rows. Each was run at the
ports on the RTL as released, and their fixes changed the RTL of every level,
so every level was laid out again from it in release 1.5.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A ``sop`` beat or a decoder command looked its process entry up when it
       left its input register, which can be many cycles after its accept
       while the engine or the port is backed up. A size written after the
       accept sent a transmission's beats outside its process, and a third
       command owed read the new base.
     - high
     - A ``sop`` registers its process and version at the accept and reads its
       entry in the next cycle into one of two entry registers, and a command
       reads its entry and the rule 6 snapshot in its first cycle in the port.
     - ``entry_at_accept``: fails on the 1.4 RTL at both bank counts (run 115)
   * - Y2
     - A register access that the core completed just before a core reset was
       acknowledged 2.8 ``clk_reg`` cycles into the reset, and after a 5 ns
       reset a standing read returned the value from before it, because the
       register side's status synchronizer saw only its own reset.
     - high
     - The core reset also resets the register side's request and status
       synchronizer, asserted with its pin and released on ``clk_reg``. The
       port is disarmed by its own acknowledge.
     - ``short_core_reset``, ``core_reset_access`` and ``r5_resets`` under
       the restored check (Y5), all failing on the 1.4 RTL (run 115)
   * - Y3
     - An engine or decoder port reached one bank at most once in three
       cycles, and the wait stood in the port, where ``CONFLICT`` did not see
       it: a process of 9 words ran at 818 per mille with no conflict.
     - high
     - A bank keeps a second request register per requester behind the first,
       and a port issues while fewer than two of its reads wait in a bank.
     - ``full_rate``: 38 cycles lost on each 1.4 case, 0 after (run 115)
   * - Y4
     - ``hsb``, ``hsb_eco``, ``hsb_b10`` and ``hsb_b10_lp`` kept the arbiter
       rule under which combine read CR1 starves (``cr1_wait``: 2,369 and
       2,367 cycles).
     - high
     - The per-class rule of ``hsb_feco`` is in the RTL of every level.
     - ``cr1_wait`` with its bound derived for two reads a bank (12 cycles)
       on every level
   * - Y5
     - The bench let ``reg_ack`` through for four ``clk_reg`` edges of a core
       reset, which hid Y2.
     - medium
     - Only the first ``clk_reg`` edge after the fall may show an acknowledge
       registered before it.
     - the bench's register monitor, which fails ``r5_resets`` on the 1.4 RTL
       (run 115)
   * - Y6
     - Seven points of the interface were open to a reader: ``DEBUG_CMD``'s
       upper bits, the ready delay after a core reset, a command on an
       unwritten table, a debug write against an accepted beat, the ten-bank
       entry-write window, the smallest full-rate process and the outputs
       before the first reset.
     - low
     - Each is stated in the interface as the RTL does it, the smallest
       full-rate process as measured (5 words on one layer).
     - a short simulation of the reset, unwritten-table and ``DEBUG_CMD``
       points at both bank counts; ``full_rate``'s rate of sizes 1 to 10
       (run 115)

The own checks and the mutant run of release 1.5 gave the Z rows.

.. list-table:: Findings on release 1.5
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The mended RTL is 3 to 5% larger, and in the outlines that the chip
       keeps, whose die areas are locked, the base, the derivative and the
       second stepping read 59.0%, 58.8% and 59.0% at the floorplan against
       56% within one point.
     - medium
     - The floorplan check counts the logic that placement starts from, so
       the synthesis buffers that a level removes before placement are left
       out. The base and the derivative remove them at the floorplan (55.4%
       and 55.2%) and the second stepping at global placement (56.2%). Without
       them repair took out input port buffers, left outputs with weak
       drivers and built long detoured nets whose far-end slew the flow read
       at a quarter of sign-off's, so the flow now keeps the input port
       buffers, repairs the outputs once more against the hand-off views'
       measure, audits far-end slew with OpenSTA after routing, and keeps
       0.5 ns of setup in hand after the tree and at global route. The
       low-power revision reads 51.6% in the derivative's outline and stays
       listed.
     - the floorplan check of each level, seen to fail on a list that claims
       a kept buffer; sign-off's electrical check (port buffers, slew) and
       ``make port-timing`` on the layouts of run 156
   * - Z2
     - A bank that kept taking a granted debug request (``dbg_seen`` never
       set) survived the bench: a debug write taken again after a stream
       resumed would overwrite every beat combined since.
     - medium
     - None in the design, which takes the request once. The bench writes a
       word of every bank by the debug port in a pause of a stream into it
       and resumes 24 to 28 cycles later.
     - ``debug_write_in_gap`` in ``r7_debug``, failing on the mutant in bank 2
       and in the last bank at both bank counts; caught by sign-off's mutant
       check on ``hsb`` (run 151)
