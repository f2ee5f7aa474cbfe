Sign-off of ten banks
=====================

Run 40 is the first whole sign-off of the derivative, ``signoff run
signoff/hsb_b10.toml --record``, on the layout that ``make b10-gds`` built from
the committed flow at placement seed 3 (run 38). It gave SIGNOFF PASS with 29
checks passed and wrote the derivative's row of ``runs/signoff.csv``. No RTL,
constraint or flow change was needed after it, so the derivative's RTL is
frozen at commit 053c111.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2095 s
   PASS  lvs          10 of 10 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  ir           2 of 2 items passed, 3006 s
   PASS  mutants      2 of 2 items passed, 3370 s
   PASS  clocks       16 of 16 items passed, 3416 s
   SIGNOFF PASS hsb_b10: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Flow against sign-off on the layout of run 40, at 8.333 ns

   ==========================  =========================  ===============
   Figure                      Flow (final.summary)       Sign-off
   ==========================  =========================  ===============
   Setup WNS, slow             +0.097 ns                  +0.103 ns
   Hold WNS, fast              +0.051 ns                  +0.046 ns
   Router violations           0                          0
   ==========================  =========================  ===============

The worst setup path is the read-return select of bank 5 into ``ret_data``
(``g_bank[5].u_bank.capture_forward`` to ``u_read_return.ret_data[21]``), and
the worst hold is the register port's input register at the fast corner. The
flow's extraction with the LEF's via resistance and the platform's Liberty
(run 31) read both within 6 ps of sign-off, where the 1.0 flow read the same
class of path 70 to 110 ps fast.

.. table:: Other figures of run 40

   ====================================  =====================================
   Figure                                Value
   ====================================  =====================================
   Power, workload at 8.333 ns           133.3 mW (27.5 mW clock, 16.3 mW SRAMs)
   IR drop from the feed points          VDD 0.11% (1.27 mV), VSS 0.19% (2.28 mV)
   Port register skew, slow              0.102 ns on ``clk_core``
   Clock latency, slow                   2.17 ns
   Coverage, lines and branches          99.7%, 99.3%
   Mutants, all and control              30 of 30, 19 of 20 (93.3% and 95% by
                                         the design's bench alone)
   Cells placed, synthesized             104,985, 83,226
   Wire length                           9.13 m
   ====================================  =====================================

The mutant that survives (107) lets a conflict counter wrap instead of
saturating, after 2\ :sup:`32` conflict cycles.

The project's own checks on the same layout all passed:

.. table:: Own checks on the derivative's layout

   ===================================  ====================================================
   Check                                Result
   ===================================  ====================================================
   ``make b10-check-floorplan``         54 items, 55.8% at the floorplan, 32 chains of 447
                                        or 448 flops
   ``make scan-shift-hsb_b10``          PASS, 32 chains, 14,308 flops, 1,100 shift cycles
                                        (after failing on chain 5 cut at flop 200)
   ``make reset-x-hsb_b10``             PASS, 645 samples of 9 control outputs (after
                                        failing on ``reg_ack`` driven from x)
   ``make clock-skew-hsb_b10``          ``clk_core`` skew 0.181 ns slow, 0.140 ns fast
   ``make current-density-hsb_b10``     worst 0.611 of the LEF's limit, Via1; 209 and 203
                                        feed points, 111 mA a rail
   ``make b10-combine-latency``         7 cycles, limit 8
   ``build/handoff/hsb_b10/ports.txt``  every port budget met at all three corners
   ===================================  ====================================================

A whole sign-off run on the trial layout of run 36 had been started earlier to
find faults early. It was stopped unfinished, with every check that had ended
passing, once run 40 on the final layout was well under way, and decided
nothing.

Not run here: the kit's extra DRC rules and the stricter antenna deck on the
derivative's GDS (runs 43 and 44, outside CI), and the density rules.
