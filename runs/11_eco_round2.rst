ECO round 2
===========

Round 2 (``eco/round2.tcl``, run 20) started from the database of round 1 and
applied the same rule to every end with less than 0.25 ns of setup slack on the
flow's extraction. That took in 14 ends: 9 more forwarding ends, 4 ends from a
bank's capture register or request flags into ``ret_data``, which run through
the same return crossbar, and 1 SRAM input end. Their slow stages got 29 larger
sizes (12 of them ``buf_1`` to ``buf_4``) and 17 buffers behind ``nand4_1`` and
``a22oi_1`` drivers.

Two inverters (``_073301_`` and ``_073320_``, ``inv_2`` to ``inv_4``) found room
only 23.76 and 20.34 um from their places in the base. They kept their size
and got a buffer behind them. Reverting them at first left one in its old
place but with the orientation that the legalizer had given it, off its row,
and the round stopped at the placement check (DPL-0033). The round now puts a
reverted cell back with its orientation as well. The first incremental route
of that failed attempt also left six router violations. The route of the
round as recorded ends with none.

.. table:: Round 2, before and after

   ============================================  ==========  ==========
   Figure                                        Round 1     Round 2
   ============================================  ==========  ==========
   Setup WNS, slow, flow extraction (ns)         +0.071      +0.260
   Setup TNS, slow (ns)                          0           0
   Setup WNS, slow, sign-off (ns)                +0.003      +0.233
   Hold WNS, fast, sign-off (ns)                 +0.137      +0.137
   Instances added in the round                  16          19
   Instances resized in the round                18          27
   Instances moved in the round                  10          19
   Instances changed since the base              44          109
   Largest move from the base (um)               13.32       19.44
   Nets rerouted in the round                    56          79
   Global-route overflow (tracks)                48          1
   Router violations                             0           0
   Antenna nets                                  0           0
   ============================================  ==========  ==========

Round 2 is the 120 MHz revision. Its netlist was proved equal to the frozen
one in the round's make target, after the proof had reported a swapped gate.
The ECO's own check (``make eco-check``) passes against the base::

   PASS move: largest 19.44 um (rebuffer7019), limit 20 um
   PASS flops: 0 flops or latches added
   PASS srams: 8 SRAMs, 0 moved or missing
   PASS grid: 41270 lines of supply wiring compared
   PASS pins: 2226 lines of pins and the die area compared
   PASS budget: 109 instances changed (35 added, 0 removed, 45 resized, 29 moved) of 82875, budget 2486

The worst setup path at sign-off is still a forwarding path
(``g_bank[6].u_bank.capture_forward`` into ``ret_data[213]``), now with
+0.233 ns. The largest move is within 0.56 um of its limit, because the
legalizer's bound is taken on each axis and the limit on x plus y. A third
round would have to bound moves more tightly.
