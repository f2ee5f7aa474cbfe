ECO starting point
==================

Run 18 timed the routed base of run 15 at the ECO period of 8.333 ns, with the
functional constraints that sign-off reads (``scan_en`` and ``test_mode`` held
at 0, setup uncertainty 0.261 ns, OCV 5%) at the slow and fast corners
(``make eco-start``). It read the base twice: on the flow's own extraction,
and on the parasitics that the sign-off command extracted from the same layout
in its base run, which read the same wires about 0.1 ns slower on the paths
that fail. Shift mode is unchanged at 40 ns.

.. table:: Base at 8.333 ns

   ====================================  ==================  ==================
   Figure                                Flow extraction     Sign-off extraction
   ====================================  ==================  ==================
   Setup WNS, slow (ns)                  -0.204              -0.316
   Setup TNS, slow (ns)                  -0.680              -1.782
   Failing ends                          7                   11
   Hold WNS, fast (ns)                   +0.128              +0.119
   Hold WNS, slow (ns)                   +0.379              +0.380
   ====================================  ==================  ==================

.. table:: Failing ends by class, sign-off extraction

   ==================================================  =====  ===========  ========
   Class                                               Ends   Worst (ns)   TNS (ns)
   ==================================================  =====  ===========  ========
   SRAM data out to capture                            0
   Into the SRAM address and controls                  1      -0.030       -0.030
   Pending-table compare and grant                     0
   Forwarding (forward select into the read return)    10     -0.316       -1.752
   Combine arithmetic                                  0
   Port paths at their budgets                         0
   Anything else                                       0
   ==================================================  =====  ===========  ========

Every forwarding end starts at a bank's ``capture_forward`` flag, the select
between the SRAM capture register and the forwarded word that run 10 put after
the capture flops, and ends at a ``ret_data`` bit of the read return. The flag
fans out through the capture mux of its bank and the return crossbar across
the die. The path of the worst end at the slow corner:

.. code-block:: text

   g_bank[4].u_bank.capture_forward$_DFF_PP0_/Q    0.115    0.436    2.976
   ...                                             (seven buffers and inverters of the select tree)
   _073302_/Y (sg13g2_a22oi_1)        0.108 pF     1.413    1.161    5.635
   _073303_/Y (sg13g2_inv_2)          0.377 pF     1.222    1.438    7.073
   _082407_/Y (sg13g2_a22oi_1)        0.005 pF     0.262    0.773    7.846
   _082408_/Y (sg13g2_nand4_1)        0.077 pF     1.397    1.274    9.121
   rebuffer9155/X (sg13g2_buf_2)      0.184 pF     0.489    0.776    9.897
   ...
   u_read_return.ret_data[142]$_DFFE_PP_/D                           10.353
                                                 -0.316   slack (VIOLATED)

The cause is weak drivers on long wires. Four stages of the crossbar drive
between 0.08 and 0.38 pF with the kit's smallest cells (``a22oi_1``,
``nand4_1``, ``inv_2``, ``buf_1``) and slews of 1.2 to 1.4 ns. They take
5.6 ns of a path whose logic needs about 2 ns. Repair at 8.695 ns had left
them, because the path met that period. The one SRAM input end
(``entry_row`` into ``A_DIN[7]`` of bank 0) fails by 30 ps for the same
reason on a shorter wire.

The ECO therefore changes the slow stages of the failing paths, and of the
paths near them, and nothing else: a stronger size of the driver where the kit
has one, and a buffer behind it where it has not (``a22oi_1``, ``nand4_1`` and
``a221oi_1`` come in one size). Clock cells, flops and clock gates are left
alone.

The disturbance budget is 3% of the base's 82,875 counted instances, 2,486
instances, as derived in the specification. The Liberty view of run 8 had
given a minimum period of 8.379 ns. On the frozen layout the worst path at
sign-off's extraction needs about 8.65 ns (8.333 ns plus 0.316 ns).
