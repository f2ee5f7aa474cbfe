Ten banks at 8.333 ns
=====================

Run 26 is the first synthesis of the derivative ``hsb_b10`` (``BANKS`` = 10)
at 8.333 ns with the address split of design review finding D2
(``make b10-synth``). The same script first synthesized the RTL of commit
242ef3f, where every address load still divides by the bank count.

.. table:: Synthesis at ten banks and 8.333 ns

   ====================================  ================  ==========
   Figure                                Before (242ef3f)  Run 26
   ====================================  ================  ==========
   Cells (SRAMs not counted)             80,197            83,226
   Flops                                 13,356            14,308
   Standard-cell area                    1.280 mm2         1.340 mm2
   WNS (ns)                              -1.075            -0.560
   TNS (ns)                              -39.0             -2.68
   Failing ends among the worst 200      58                9
   ====================================  ================  ==========

Before the change, the worst ends were the address generators of both decoder
ports and both layers and the debug request, all through the multiply by the
reciprocal of 10:

.. code-block:: text

   Endpoint g_decoder[0].u_dec_port.u_addr_gen.row[8]$_DFFE_PP0P_/D, slack -1.0745, from g_decoder[0].u_dec_port.pending_valid
   Endpoint g_layer[0].u_addr_gen.row[8]$_DFFE_PP0P_/D, slack -0.9456, from g_layer[0].u_ingress.main_beat[96]
   Endpoint u_regs.dbg_row[8]$_DFFE_PP_/D, slack -0.8523, from u_regs.debug_addr[2]

The register file now stores bank and row of each base and of the first word
of each redundancy version, computed by a serial divider after the write and
before the access is done. The decoder port splits its start in the pending
register from two constant tables. An intermediate version, which stored the
split of base and start separately and left a bank add with carry in the layer
load, reached only -0.66 ns on that path, because synthesis builds the 9-bit row
add as a ripple chain after the process-table read. A first decoder split with
the reciprocal multiply alone in the pending stage missed by 1.11 ns.

After the change no address path is among the failing ends. The nearest is the
write of the split tables from the divider at +0.30 ns, and the layers' loads
and the decoder's split are beyond the 200 worst ends (more than +0.89 ns). The
worst paths are the bank grant and next-tag loop of ordering rule 4:

.. code-block:: text

   Endpoint u_read_return.next_tag[4]$_DFFE_PP0P_/D, slack -0.5600, from g_bank[6].u_bank.u_table.entry_row[2]
   Endpoint u_read_return.next_tag[3]$_DFFE_PP0P_/D, slack -0.4246, from g_bank[6].u_bank.u_table.entry_row[2]
   Endpoint g_bank[6].u_bank.u_arbiter.above_last[3]$_DFFE_PP0P_/D, slack -0.3392, from g_bank[6].u_bank.u_table.entry_row[2]
   Endpoint g_bank[6].u_bank.u_arbiter.above_last[1]$_DFFE_PP0P_/D, slack -0.2715, from g_bank[6].u_bank.u_table.entry_row[2]
   Endpoint u_read_return.next_tag[9]$_DFFE_PP0P_/D, slack -0.2412, from g_bank[6].u_bank.u_table.entry_row[2]

All 20 worst paths run from a pending-table row of bank 6 through the row
compare and the grant into the next-tag counters of the read return or the
bank's round-robin state. That loop cannot be pipelined (design review D3),
and its RTL did not change. In the run before the change the same end was at
+0.125 ns, so about 0.7 ns of the difference is the synthesis of an unchanged
loop, not the new logic. The layout estimate of the synthesis log meets
8.333 ns with 0.04 ns to spare. The loop is left to the trial placement.

The cells and flops exceed the plan's 80,000 and 13,300 by 4% and 8%. The split
tables hold 832 flops (16 processes of 4 x 13 bits), the divider 78, and the
decoder ports' split pending registers 52. With 14,308 flops the chain rule
gives ceil(14,308 / 450) = 32 chains instead of the planned 30.

At eight banks the synthesized netlist is unchanged, with SHA-256
2906250fe5076dfb35b79d57980c433cd73eb80d6aa93aa8d57520e910614754. The combine
unit bench gives 7 cycles at both bank counts.

The equivalence check of the run 26 netlist against the RTL (``make
b10-equiv``) was still running after 8 minutes when this record was written,
so it is not counted as passed. The system testbench was not run at ten
banks with 32 chains for this record.
