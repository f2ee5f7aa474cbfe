SRAM capture flop
=================

Run 9 rebuilt the layout after one RTL change outside the banks (the decoder
ports' ``out_last`` flag gained a reset, because the four-state check found it
unknown after reset). Synthesis gave a different netlist, and the routed
layout then missed setup on the SRAM read path, where run 8 had +0.701 ns.

.. code-block:: text

   Startpoint: g_bank[4].u_bank.u_sram.u_macro
   Endpoint: g_bank[4].u_bank.cap_data[29]$_DFFE_PP_
      6.856    9.452 ^ g_bank[4].u_bank.u_sram.u_macro/A_DOUT[29]
      0.089    9.541 v rebuffer24031/Y (sg13g2_inv_8)
      ...      (18 more cells, 14 of them inverter pairs added by repair)
               11.457   data arrival time
               -0.817   slack (VIOLATED)

The capture flop took ``access_forward ? entry_data[forward_index] :
sram_rdata``. Its select and hold gates were placed towards the pending table,
away from the data-out pin, and repair strung about 2 ns of inverter pairs
between them. The result depended on how synthesis happened to build the
select, so any change could move it.

The SRAM data out now goes into its own flop (``sram_capture``) every cycle,
with nothing in front, as the plan's capture register at the pin edge intends.
The forwarded word goes into a second flop (``forward_capture``) and a one-bit
flag selects between them after the flops, on the way into the read return,
which has time to spare. This adds 512 flops (12,096 in all), so each of the 27
chains holds 448 flops. The flow places the SRAM capture flops at their pins and balances
the SRAM clocks against them.

.. table:: Routed results before and after

   ===========================================  =========  ==========  ==========
   Figure                                       Run 8      Run 9       Run 10
   ===========================================  =========  ==========  ==========
   Setup WNS, slow (ns)                         +0.316     -0.817      +0.184
   Setup TNS, slow (ns)                         0          -26.456     0
   Hold WNS, fast (ns)                          +0.135     +0.126      +0.122
   SRAM read path into the capture flop (ns)    +0.701     -0.817      +1.097
   Global-route overflow                        115        122         54
   Router violations                            0          0           0
   Cells                                        83,949     86,098      83,073
   ===========================================  =========  ==========  ==========

At the clock tree of run 10, each bank's SRAM clock pin arrives 26 to 41 ps
ahead of the mean of its 64 capture flops. The worst setup path of run 10 is
no longer on the SRAM's data out.
