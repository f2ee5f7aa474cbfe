Clock gates under the functional constraints
============================================

Synthesis of the low-power revision infers its clock gates only under
``constraints/hsb_synth_gating.sdc``. Under the functional constraints it
inferred none in run 51, for a reason that was not found then. Run 82 found it.
Every build ran the low-power synthesis script on a scratch copy of ``rtl/`` and
``constraints/`` at commit 244e38a, with 4 threads, a period of 8.333 ns and
the ten-bank defines, and took 9 to 26 s. The first build, under the released
constraints, gave the released netlist byte for byte.

Cause
-----

Every core register is cleared by ``rst_n_out`` of ``u_core_reset``, which is
``stages[1] | (test_mode & rst_core_n)``. The functional constraints time
neither port of that clear against a clock::

   set_case_analysis 0 [get_ports test_mode]
   set_max_delay -ignore_clock_latency $period -from [get_ports rst_core_n]

Synthesis treats a clear that depends on an input without clock timing as
untimed, and keeps the enable multiplexer of every register behind such a
clear. The cut comes before any timing is weighed. Of 9,656 enabled register
bits, 2,067 stayed candidates under the functional constraints and 9,282 once
both ports were timed. All 2,067 were then dropped, 1,958 as late or untimed
and 109 as sets too small.

The low-power constraints give every input, ``rst_core_n`` and ``test_mode``
included, an input delay on the core clock with no exception, and that is
what brings the gates back. The explanation of run 51, that gates are kept
only where a clock is missed anyway, does not hold. The register clock was
missed by 3.96 ns with the resets left untimed, and no gate was kept. The
gates were kept in builds that met every clock by the synthesis estimate.

Builds
------

Each build changes ``constraints/hsb_func.sdc`` as listed. "Limit" is the
``set_max_delay`` from a reset port, and a delay is an input delay on the core
clock, or on the register clock for ``rst_reg_n`` in some builds, which made no
difference. WNS and TNS are
from the timing report, with ideal clocks and before repair. The estimate is
synthesis's own slack with estimated wires and clock tree.

.. table:: Synthesis of the low-power revision, run 82

   =======================================================  =====  ==========  ======  ==========  ========  ========  ================
   Constraints                                              Gates  Gated bits  Cells   Area (um2)  WNS (ns)  TNS (ns)  Estimate
   =======================================================  =====  ==========  ======  ==========  ========  ========  ================
   low-power constraints (released netlist)                 1,378  7,960       65,962  1,216,787   -4.797    -288.47   clk_reg -4.01 ns
   functional                                               0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   without the crossing bounds and hold false paths         0      0           83,575  1,344,694   -1.409    -47.53    clk_reg -1.35 ns
   without the reset limits and their hold false path       0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   without any exception                                    0      0           83,575  1,344,694   -1.409    -47.53    clk_reg -1.35 ns
   delays on both resets and ``test_mode``, limits kept     0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   delay on ``test_mode`` alone                             0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   no limits, delays on both resets, none on ``test_mode``  0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   ``rst_core_n`` limit kept, delays on all three           0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   ``test_mode`` named a reset input of synthesis           0      0           83,226  1,340,045   -0.560    -2.68     met, +0.04 ns
   low-power constraints, resets without delay              0      0           83,489  1,343,331   -4.714    -245.50   clk_reg -3.96 ns
   no limits, delays of 45% on all three                    1,378  7,960       65,878  1,215,675   -1.026    -14.23    met, +0.01 ns
   no limits, delays 0, ``rst_reg_n`` on clk_reg            1,378  7,960       65,878  1,215,675   -1.026    -14.23    met, +0.01 ns
   ``rst_reg_n`` limit kept, other limit removed, delays 0  1,378  7,960       65,878  1,215,675   -1.026    -14.23    met, +0.01 ns
   functional, then the two lines below                     1,378  7,960       65,878  1,215,675   -1.026    -14.23    met, +0.01 ns
   =======================================================  =====  ==========  ======  ==========  ========  ========  ================

The four builds with gates under changed functional constraints gave one
netlist. Every build without gates, except those that missed the register
clock, gave the derivative's synthesized netlist byte for byte. Every build
has 14,308 flops. The two lines that keep the gates under the functional
constraints are::

   unset_path_exceptions -from [get_ports rst_core_n]
   set_input_delay -max 0 -clock clk_core [get_ports {rst_core_n test_mode}]

Under them the gates drive the same 1,384 groups of flops as in the released
netlist (1,378 inferred and the 6 RTL gates, 8,079 flops), compared group by
group over the clock pins of the two netlists. The cells differ by 84 and the
area by 0.1%.

Equivalence
-----------

``tools/equiv.sh`` with the synthesis hints, 4 threads:

.. table:: Equivalence with the RTL, run 82

   ==============================================  ======  ======
   Netlist                                         Result  Time
   ==============================================  ======  ======
   functional constraints and the two lines        pass    15 s
   released constraints, rebuilt                   pass    17 s
   the first, one ``and4`` turned into an ``or4``  fail    396 s
   ==============================================  ======  ======

Conclusion
----------

The released workaround is safe. The low-power constraints are read by
synthesis alone and change what it optimizes, never the function, which the
equivalence proof with the gates as enables covers (run 54). The gates come
from timing the core clear's two ports, and the gate choice equals the one
under the functional constraints with those ports timed. The rest of the
difference (the register port and ``rst_reg_n`` on the core clock, no
crossing bounds, scan ports at 45% and 50%) causes the register-clock miss in
synthesis and plays no part in the gating. Layout reads
``constraints/hsb_b10_lp_flow.sdc``, which sources the functional
constraints, and sign-off reads the functional constraints alone, so every
path, the gate enables included, was repaired and signed off against the real
bounds (run 72).

The released netlist and constraints stay as they are. A later revision can
synthesize under the functional constraints with the two lines above, which
only synthesis reads. Its netlist would differ from release 1.2, so it would
need its own layout and sign-off. The layout, sign-off and power of the
netlist built here were not run.
