Function checks of the second stepping
======================================

``hsb_b10_s2`` is the derivative's RTL at ten banks with the functional ECO's
arbiter rule, checked by the bench of release 1.3 with the ECO's bench patch.
Both patches (``eco/feco_arbiter.patch``, ``eco/feco_bench.patch``) are applied
by ``make s2-src`` to copies in ``build/b10_s2/src``, whose design description
points at the copies. The runs below need the sources alone, and the
synthesized netlist for the early check. None of them reads a layout.

Configuration
-------------

``signoff/hsb_b10_s2.toml`` includes the level's locked limits and takes the
tables of the low-power revision's configuration: the two modes, the SRAM
macro, the extra bench with the cell checks (on the patched bench copy, at ten
banks), the scan ports inserted at layout, the port budgets, the crossings and
the lockup latch. It has no ``[frozen]`` table, because the level is a new
boundary and not an ECO. The workload, mode and corner of the power run are
those of the locked limits.

The feed points were first generated from ``build/b10_s2/pnr/pdn.def``,
because the floorplan DEF has no supply pins yet, and then again from the
routed DEF, which gave the same points: at 200 um, 203 points on 28
TopMetal1 shapes of VDD and 201 on 26 of VSS, with straps at y = 75.93 to
1,575.93 um (``python3 scripts/feed_points.py build/b10_s2/pnr/final.def
signoff/hsb_b10_s2.toml 200``).

Bench at ten banks (run 100)
----------------------------

``make s2-function`` (74 s at 4 threads) passed the lock, the design
description and all 12 runs of the bench. ``make s2-combine-latency`` ran the
combine unit's testbench on the patched RTL at ten banks in a build folder of
its own.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 73 s
   figures: bench_sustained_rate_permille=999 bench_read_latency_cycles=7
   combine latency: 7 cycles, limit 8

In ``cr1_wait`` layer 1 now loses at most one cycle under the short layer-0
transmissions into bank 3. The bench's bound of 15 cycles (5 grants in each of
banks 3, 4 and 5) was derived at eight banks and holds at ten.

The released RTL (run 101)
--------------------------

``make s2-bench-released`` runs the same patched bench on the unpatched
``rtl/`` at ten banks, through a design description that keeps ``rtl/`` and
takes the patched bench copy. The make expects sign-off to fail and then looks
for the failing case. Only ``r1_order,cr1_wait`` fails (15 of 16 items):

.. code-block:: text

   ERROR at 304070.157 ns (core cycle 36485): llr1_ready low for 2367 cycles in a row, at most 15 allowed by the round robin of each class
   ERROR at 304070.157 ns (core cycle 36485): the combine reads ahead of a decoder 1 command waited 2369 cycles more than under layer 1 alone, at most 15 allowed

.. table:: cr1_wait at ten banks, patched bench

   ==========================  ======================  ====================  ====================
   RTL                         ``llr1_ready`` longest  Bank-3 grants in it   Decoder-1 extra wait
                               low (cycles)            (from the ports)      (cycles)
   ==========================  ======================  ====================  ====================
   Released (run 101)          2,367                   2,361                 2,369
   ``hsb_b10_s2`` (run 100)    1                       0                     3
   Bound                       15                                            15
   ==========================  ======================  ====================  ====================

The released figures equal those of run 84 at ten banks. The fairness case
passes on both, with a debug read acknowledged after at most 9 register cycles
under load against 12 allowed.

The arbiter model of run 83 holds one bank, and the pipeline model holds the
smallest size at which requests collide, so neither depends on the bank count.
Neither was run again.

Early check (run 102)
---------------------

``make s2-early`` held the constraints to the limits on the gated netlist
``build/b10_s2/synth/hsb.v`` in every mode and corner (41 s). The netlist has
no taps to judge.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 40 s
   PASS  constrained  19 of 19 items passed, 40 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  sdc          21 of 21 items passed, 40 s
   figures: timed_endpoints=41874 exceptions=13 excepted_endpoints=11866 max_delays_ns=73.333

Coverage and mutants (run 103)
------------------------------

Coverage and mutants ran with ``-j 4`` in 7.7 minutes. Lines reach 99.71% and
branches 99.35%, missing the conflict counter's saturation (``hsb_regs.sv``
311 and 312) and the reset arm of the assertion block in ``hsb_combine.sv``,
as at the other levels.

.. table:: Mutants caught (run 103, with run 85's row of the released derivative)

   ==============  ============  ============  ============  ============  ================
   Level           All, both     Control,      All, own      Control,      Lines, branches
                   benches       both          bench         own bench
   ==============  ============  ============  ============  ============  ================
   ``hsb_b10_lp``  30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ``hsb_b10_s2``  30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ==============  ============  ============  ============  ============  ================

The design's bench alone leaves mutants 6 and 14, and both benches leave 106.
Mutant 6 leaves the SRAM wrapper's read enable on in a write, and 14 holds
decoder port 1's clock gate enable at 1. Neither changes a port, and the extra
bench's checks in the SRAMs and clock gates catch them. Mutant 106 holds the
conflict counter's saturation off, which shows only after 2\ :sup:`32`
conflict cycles. Mutant 27, the comparison of two pointer bits in the
arbiter's order held at 0, was proved to change no output and was replaced.

Not run
-------

No layout check ran, since the layout is not finished. The feed points rest
on the grid pins of ``pdn.def`` until the routed DEF gives them. CI does not
run these targets yet.
