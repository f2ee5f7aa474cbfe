ECO round 1
===========

Round 1 (``eco/round1.tcl``, run 19) started from the routed base. It took the
ends with less than 0.05 ns of setup slack on the flow's extraction, which were
the 7 failing ends of the starting point and 2 more, and walked the worst path
of each. Each stage whose load pin saw a slew above 0.4 ns was mended: 18
drivers got the next size (for example ``inv_2`` to ``inv_4``, ``buf_1`` to
``buf_4``, ``nor4_1`` to ``nor4_2``), and 15 cells without a
larger size got a ``buf_4`` behind them. Fillers within 30 um of an edited
cell were taken out, and only the edited cells were legalized, with every
other cell locked.

One more buffer (``rebuffer9166``, ``buf_4`` to ``buf_8``) found room only
23.40 um from its place, over the 20 um limit. It kept its size and got a
buffer behind it instead, and the edited cells were placed again. The touched
nets lost their wires and were routed again from their guides by an
incremental global route and the detailed router. The round then put fillers
back, extracted the layout and timed it at both corners.

.. table:: Round 1, before and after

   ============================================  ==========  ==========
   Figure                                        Base        Round 1
   ============================================  ==========  ==========
   Setup WNS, slow, flow extraction (ns)         -0.204      +0.071
   Setup TNS, slow, flow extraction (ns)         -0.680      0
   Setup WNS, slow, sign-off (ns)                -0.316      +0.003
   Hold WNS, fast (ns)                           +0.128      +0.128
   Instances added                                           16
   Instances resized                                         18
   Instances moved                                           10
   Instances changed, total                                  44
   Largest move from the base (um)                           13.32
   Nets rerouted                                             56
   Global-route overflow (tracks)                48          48
   Router violations                             0           0
   Antenna nets                                  0           0
   ============================================  ==========  ==========

The equivalence checker proved the round's netlist equal to the frozen one,
register by register with the scan chains, after it had reported a copy with
one ``nand2_1`` turned into a ``nor2_1`` as different. The sign-off command's
``frozen``, ``slack``, ``clocks``, ``sdc`` and ``corners`` checks passed on
the round, and its count of changed instances was 44, as the round's own.

The setup slack at sign-off was only 3 ps, on
``g_bank[5].u_bank.capture_forward`` into ``ret_data[238]``. That path had
+0.07 ns on the flow's extraction before the round and so was not edited.
Its stages are those of the starting point: a ``buf_1`` driving 0.24 pF with a
slew of 1.5 ns, an ``inv_2`` driving 0.42 pF, a ``nand4_1`` and a ``buf_1`` on
long wires. The flow's extraction reads these paths 0.07 to 0.11 ns faster
than sign-off's, so a margin of 0.05 ns was too small. Round 2 takes the same
rule to every path within 0.25 ns.
