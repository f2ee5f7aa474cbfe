Functional ECO of the 120 MHz revision
======================================

``hsb_feco`` mends the starvation of combine read CR1 on the 120 MHz
revision's routed database. Under the released rule a write-back grant sends
the reads' round-robin position back to CR0, so a full table whose write-backs
alternate with CR0's grants can keep CR1 from its grant for as long as
engine 0 reads new rows of that bank (*Alanyra-HSB specification*, section
Ordering). Under the new rule a grant moves the position of its own priority
class only. The RTL change is ``eco/feco_arbiter.patch``.

The patch
---------

The pointer registers' fan-in runs back through the grant to the request
registers, the row compares and the tag compares, so copying it from a new
synthesis would give each bank a second grant decision. The patch is cut at
the grant nets instead. Under the new rule a read bit of the pointer takes its
old next state unless a write-back is granted, and then holds, and a
write-back bit takes its old next state only when a write-back is granted.
Each bank therefore gets one select gate on the grant nets of WB0 and WB1 and
one ``mux2_1`` in front of each of its seven pointer registers, between the
register's old next-state net and its output. The old next-state logic stays
as routed.

The grant nets have no names in the routed netlist. ``scripts/feco_grant_nets.py``
simulates the netlist's logic on 4,096 random values of every register,
macro output and input, with pointer bit 0 held at 1, so that the old next
state of bit 0 is the inverse of "any grant" and those of bits 2 to 4 give the
grants of WB0 and WB1. It found one net of each grant in each polarity in
every bank (two for WB0 high in bank 5), the same with a second seed, and
wrote ``eco/feco_grant_nets.tcl``. The grants that it read off the pointer were
one-hot in every value. ``eco/feco_patch.tcl`` takes, in each bank, the pair
of grant nets with more setup slack: the high pair through a ``nor2_2`` in six
banks, the low pair through a ``nand2_2`` in banks 1 and 5.

The new cells were placed at the centre of their bank's pointer registers and
legalized with every other cell locked. Fillers within 30 um made room, and
only the nets on the new cells' pins lost their wires and were routed again.

Runs
----

Run 79 built the base and the 120 MHz revision again in the working copy
(their outputs matched run 76 byte for byte) and the patch in 18 s. Sign-off's
netlist reader refused its Verilog, because each new net had the name of the
cell that drives it, so the nets were renamed. Run 80 is the patch as it
stands (``make feco-gds feco-check``, 3.6 minutes with the proofs).

.. table:: The patch, before and after (run 80, flow extraction with the LEF's via resistance)

   ============================================  ================  ================
   Figure                                        120 MHz revision  Patched
   ============================================  ================  ================
   Setup WNS, slow (ns)                          +0.098            +0.100
   Setup TNS, slow (ns)                          0                 0
   Hold WNS, fast (ns)                           +0.121            +0.120
   Pointer registers' setup slack, worst bank    +1.253 (bank 2)   +0.914 (bank 2)
   Instances added                                                 64
   Instances resized or moved                                      0
   Nets routed again                                               192
   Router violations, antenna nets                                 0, 0
   Instances changed since the base (budget)     109 (2,486)       173 (2,486)
   Largest move since the base (um)              19.44             19.44
   New cells from their bank's pointer (um)                        57.5 at most
   ============================================  ================  ================

The pointer registers lost 0.22 to 0.34 ns of their slack to the multiplexer
and kept at least 0.91 ns, so no timing round was needed.

``make feco-patch`` proves the patched netlist equal to the patched RTL with
the scan enable held low and the reference synthesis's hints (15 s). Before
that it must see the proof fail on the patched netlist with one ``nand2_1``
turned into a ``nor2_1`` and on the unpatched 120 MHz netlist, which it did
(``NOT-EQUIVALENT (exit 1)`` for both). The reference netlist is proved equal
to the patched RTL by ``make feco-equiv``.

Sign-off
--------

Run 81 signed off ``hsb_feco`` in 16.6 minutes at 7 threads. Every check
passed but two: ``frozen`` listed the 56 pointer registers, whose logic
differs from the 120 MHz revision's as it must, and ``record`` had no row for
the level yet. The configuration now lists the pointer registers under
``except``.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 338 s
           fail logic: 56 changes: g_bank[0].u_bank.u_arbiter.above_last[0] (its logic differs from feco_bank0_next0.X on), ...
   PASS  slack        42 of 42 items passed, 512 s
   figures: ... power_mw=115.24 period_ns=8.333 setup_slack_ns=0.23517 ... eco_instances_changed=64

.. table:: Sign-off figures, 120 MHz revision (run 76) and functional ECO (run 81)

   ====================================  ================  ================
   Figure                                ``hsb_eco``       ``hsb_feco``
   ====================================  ================  ================
   Setup slack, every mode and corner    +0.233 ns         +0.235 ns
   Hold slack, every mode and corner     +0.137 ns         +0.136 ns
   Power, workload                       115.17 mW         115.24 mW
   Static IR drop                        0.13%             0.13%
   Sustained rate, read latency          996, 6 cycles     998, 6 cycles
   ====================================  ================  ================

The project's own checks passed on the patched layout in the working copy:
scan shift through all 27 chains (12,096 flops, 1,100 shift cycles), no
unknown control output after reset (629 samples of 9 outputs), clock skew
0.231 ns at the slow corner, current density 0.830 of the limit on Via1, the
combine latency of the patched RTL 7 cycles, and the ECO limits against the
base. Each check failed first on its planted fault.
