Equivalence at ten banks
========================

Run 41 proved the derivative's synthesized netlist (SHA-256
4ff6c8ab5f91c64be050b7a3787f6d2a41d5ec2a4059b9e0caa83ad106de46df, 83,226
cells) equal to its RTL with ``make b10-equiv``. The run before it, on the
same netlist, had ended without an answer.

Failure
-------

The check found no relation between the registers of the two designs from
power-up and gave up after 1,227 s. Its diagnosis named two points of decoder
port 0 where the designs part, the next values of ``cmd_ready`` and
``held_valid``. In the state that it gave, the port's address generator holds
bank 15 and a burst is on its last word, so the issue condition reads
``bank_busy[15]``. That is past the end of ``bank_busy[9:0]``, where the RTL
gives x and the netlist a fixed value, and the check required the netlist to
agree with every value of that x.

Cause
-----

The decoder ports and the combine engines both index ``bank_busy`` with the
4-bit bank of their address generator. At ten banks an index of 10 to 15
exists only in power-up states. Reset sets the bank to 0, a step wraps from 9
to 0, and a load takes one of the following bank fields, all below 10:

- A split of the register file, which is reset to 0 and written from the
  divider's remainder.
- The sum of two such splits, or of a split and the decoder's split of its
  start, which is brought back below 10 when it passes 9.

The two points are therefore an artefact of the x in unreachable states, not
a difference of function, and the RTL was not changed.

Fix
---

The equivalence job now lets the netlist take any value where the reference
holds an x, as described in the tools README, section Equivalence. At eight
banks the only x are unused defaults of selects, and the netlist passes under
either setting.

.. table:: Equivalence runs at ten and eight banks

   =========================================  ===================  ===========  ======
   Netlist                                    Value at an x        Result       Time
   =========================================  ===================  ===========  ======
   Ten banks, before the change               must agree           no answer    1,227 s
   Ten banks, run 41                          any                  equivalent   24 s
   Eight banks, run 41                        any                  equivalent   17 s
   Eight banks, run 41                        must agree           equivalent   18 s
   Ten banks, one ``and4`` of decoder port 0  any                  differs      241 s
   made an ``or4``
   Ten banks, from both resets                must agree           no answer    1,501 s
   =========================================  ===================  ===========  ======

The eight-bank netlist is that of release 1.0 (SHA-256 2906250f). The last
two rows used two threads, the others four.

Unchecked
---------

The proof from both resets with the x kept strict would also have shown that
no reachable state reads past the end. It ran out of its search budget, so
that point rests on the reading of the RTL above. The read past the end stays
in the RTL, and synthesis still warns of it at both places.

The same job on the placed netlists with scan, run by hand on copies of the
latest ``detail_place.v`` of each bank count, passed at eight banks in 27 s. At ten banks
it ended without an answer after 1,030 s, with no point found to differ and
1,101 registers of the reference left unmatched. That open end is not
explained yet, and ``make b10-equiv-place`` stays unproven.

Run 49 ran ``make b10-equiv-place`` on the placed netlist with scan of the
release layout (run 48's build, whose netlists and layout are those of run
45), and two
variants of its job by hand on copies of the same inputs, each on four threads:

.. table:: Run 49, the derivative's placed netlist with scan

   =================================================  ===========  ======================  ======
   Job                                                Result       Reference registers     Time
                                                                   left unknown
   =================================================  ===========  ======================  ======
   ``make b10-equiv-place`` (mode replace)            no answer    1,101                   1,004 s
   mode replace, both resets named, held 4 ticks      no answer    1,165                   1,679 s
   mode settled                                       no answer    1,101                   1,017 s
   =================================================  ===========  ======================  ======

None found a point where the two differ. Each left the same 3,242 compare
points undecided, starting with the data bits of a bank slice's pending table
(``g_bank[2].u_bank.u_table.entry_data``, 256 flops with no reset behind the
slice's clock gate), and each named the one lockup latch of the scan chains
as a register without partner. The cause is not found, and the placed
netlist's equivalence at ten banks stays unproven.
