Four RTL defects at the ports and the restored reset check
==========================================================

Release 1.4 had four defects that show at the ports of every level: a process
entry read long after its accept, a register acknowledge inside a core reset,
rate lost to the bank-busy rule without a counted conflict, and combine read
CR1 starving under the arbiter rule of ``hsb``, ``hsb_eco``, ``hsb_b10`` and
``hsb_b10_lp``. The bench also let ``reg_ack`` through for four ``clk_reg``
edges of a core reset, which hid the second. All four are mended in the RTL
that every level builds from (commits 8482bcf, e3b35d0 and 71096b6), and the
bench has a case for each (d9b4d96).

Causes and fixes
----------------

.. table:: Defects and mends

   ===========================  ==========================================  ==========================================
   Defect                       Cause                                       Mend
   ===========================  ==========================================  ==========================================
   Entry after the accept       The ingress looked the process table up     A ``sop`` registers its process and version
                                with the beat in its output register, and   at the accept and reads its entry in the
                                the decoder port with the command in its    next cycle into one of two entry registers
                                pending register, many cycles after the     taken in turn, with a bypass for a beat
                                accept while the engine or port was backed  that the engine takes at once. A command
                                up. The rule 6 snapshot was taken at the    reads entry and accept counts in its first
                                same late point.                            cycle in the port and keeps them.
   Acknowledge in a core reset  The register side's status synchronizer     The core reset, asserted with its pin and
                                was reset by ``rst_reg_n`` alone, so a      released by a synchronizer on ``clk_reg``,
                                ``done`` already in it still completed the  also resets the request and the status
                                access.                                     synchronizer. The port disarms on its own
                                                                            acknowledge.
   Bank-busy rule               A port issued to a bank only with its busy  Each bank keeps a second request register
                                bit clear, cleared the cycle after the      per requester; a port counts its reads per
                                grant was seen, so it reached one bank at   bank and issues while fewer than two wait
                                most once in three cycles, and the wait     there (or two, in the cycle it sees one
                                stood in the port.                          granted).
   CR1 starvation               The round-robin position moved past every   The per-class rule of ``eco/feco_arbiter.
                                grant, write-backs included.                patch`` is in ``rtl/hsb_arbiter.sv``.
   ===========================  ==========================================  ==========================================

The first form of the entry mend looked the table up from the pins at the
accept (8482bcf, e3b35d0). Laid out (runs 111 and 112), it missed setup by up
to 0.12 ns from ``llrk_process`` into the entry flops at ten banks, and the
placer pulled the table's multiplexers to the LLR and decoder edges: the
derivative's global route overflowed on 2,138 tracks around the position
tables. The registered lookup of 71096b6 keeps the table's select in flops as
in 1.4. A register write requested after the accept needs several cycles to
cross into the core, so it cannot reach the entry; one acknowledged before the
accept always applies. The bench's new core-reset cases then found that a
core reset re-armed the port, so a write acknowledged before the reset ran a
second time after it; the reset now leaves the arm and the acknowledge alone.

Bench cases (run 115)
---------------------

Each new case was run on the RTL as released (0bdd6e3) and as mended
(71096b6), at eight and ten banks.

.. table:: New and changed cases

   ======================  ============================================  ======================================  =========
   Case                    Checks                                        On the 1.4 RTL                          Mended
   ======================  ============================================  ======================================  =========
   register monitor        no ``reg_ack`` after the first ``clk_reg``    ``r5_resets`` fails: reg_ack 3          pass
                           edge of a core reset                          clk_reg edges into a core reset
   ``short_core_reset``    a read and a write standing over a 5 ns       fails: PROC_BASE[6] read 00001006       pass
                           core reset at 29 points, one acknowledge,     after the reset, expected 0
                           reset values
   ``core_reset_access``   the reset 2, 3 and 4 ``clk_reg`` cycles       fails: reg_ack 3 edges into the reset   pass
                           after the request, at 4 core phases
   ``entry_at_accept``     a sop's entry rewritten 1 to 11 cycles after  fails: wrong words in the decoder read  pass
                           its accept with the engine backed up; a       back; all 4 command variants return
                           command's entry rewritten with two commands   17 wrong words
                           owed ahead of it
   ``full_rate``           one layer and one decoder port alone on B+1,  fails: 38 cycles lost a case, 0         pass, 0
                           B+2, 2B+1 and 2B+2 words; back-to-back        conflicts counted                       lost
                           transmissions and commands of B+1 and B+2
   ``cr1_wait``            ``llr1_ready`` low at most 12 cycles in a     fails: 2,369 cycles (2,367 at ten       pass, 2
                           row, decoder hold at most 51 cycles longer    banks)                                  and 1
   ======================  ============================================  ======================================  =========

The bounds of ``cr1_wait`` are derived in the bench for two reads a bank:
engine 0 and decoder port 0 are granted in tag order through banks 3, 4 and
5, so each is granted in each of these banks at most once in three cycles, and
CR1 loses at most DR0, CR0 and two write-backs in each, 12 cycles in all. The
new cases share one bench line (``+test=short_core_reset,core_reset_access,
entry_at_accept,full_rate +seed=13``), and ``r3_rounding`` moved to the seed 5
line, so the bench keeps its 12 runs. Each line took under 5 s in the
simulator and the whole bench under 12 s in Verilator.

``full_rate`` also measures the smallest process that one requester alone
runs at one word per cycle. It is the same at eight and ten banks:

.. code-block:: text

   note: llr0 alone at 8 banks, permille by process size 1:202 2:410 3:625 4:821 5:1000 6:1000 7:1000 8:1000 9:1000 10:1000, smallest size at one word per cycle 5
   note: dec0 alone at 8 banks, permille by process size 1:1000 2:1000 3:1000 4:1000 5:1000 6:1000 7:1000 8:1000 9:1000 10:1000, smallest size at one word per cycle 1

What was not checked
--------------------

- A register write that lands in the core 0 to 7 cycles after a ``sop``'s
  accept cannot be placed from the ports, since the write must be requested
  after the accept and the crossing adds about 7 cycles. The cases reach 8 to
  18 cycles. A write in progress at the accepting edge may or may not apply,
  and no case opens that window.
- The rule 6 snapshot taken at the accept cannot fail on the 1.4 RTL, whose
  later snapshot was stricter. ``entry_at_accept`` covers it only in that its
  commands must not wait for the counts to come round again while 20 to 30
  later beats are granted; an early form of the mend that lost the match hung
  there.
- The core-reset cases run with no other traffic; a reset under traffic is
  covered by ``r5_resets`` alone.
