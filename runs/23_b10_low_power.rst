Low-power revision of the derivative
====================================

The low-power revision ``hsb_b10_lp`` takes the derivative from 133.3 mW to
107.3 mW on the workload at 120 MHz, on the same frozen RTL (053c111),
bench, clocks, outline, pins, SRAM placement and grid. Register clock gating
inferred at synthesis gave nearly all of it. Runs 51 to 54 and 57 are recorded
here, runs 58 to 63 in ``runs/25_release_1_2.rst``.

Where the power of 1.1 goes (run 52)
------------------------------------

Sign-off's instance list of the 1.1 layout (run 45), split by
``scripts/power_units.py``, equals its report to the rounding. Sequential
cells are flops and latches, the clock network is every other cell that drives
a clock net as the timer finds it, SRAMs are the macros, and the rest is
combinational.

=============  ======  ========  =======
Group           Cells  Total mW    Share
=============  ======  ========  =======
sequential      14309     64.98   48.7 %
clock network    3571     27.54   20.7 %
combinational  182427     24.46   18.3 %
SRAM macros        10     16.33   12.2 %
total          200317    133.30  100.0 %
=============  ======  ========  =======

Almost all sequential power is internal to the flops (62.9 mW), that is the
clock pin of every flop at about 4.5 uW, whether or not it loads. By register
family the pending tables take 14.6 mW (3,040 flops), the capture registers
6.8 mW, the output FIFOs 5.8 mW, the LLR queues 5.8 mW, the process tables
5.3 mW and 4.7 mW, and the banks' debug write data 3.3 mW. The register file
is the largest unit at 13.1 mW, each bank slice 4.6 mW with 1.6 mW of SRAM.

The project's own estimate (``make power-estimate-hsb_b10``) simulates the
routed netlist on the workload, writes SAIF over the whole run
(32,373.423 ns), and reads it with the typical Liberty and the flow's typical
extraction. In the layout tool it gave 107.67 mW, 25.6 mW low, all of it in
the flops (38.9 against 65.0 mW): the layout tool's timer reads the flops'
state-dependent clock-pin tables differently from sign-off's. OpenROAD on the
same inputs gave 133.44 mW, so the estimate runs in OpenROAD. There it gives
133.52 mW on the 1.1 layout, 89.22 mW against sign-off's 89.35 mW on attempt 1
and 107.25 mW against 107.35 mW on the released layout, every group within
0.5 mW, in about two and a half minutes.

Synthesis with clock gates (run 51)
-----------------------------------

Synthesis inferred no clock gate under the functional constraints, in each of
some 30 builds: minimum group width 0 and 4, maximum 8, power weights up to
500, critical registers excluded, periods of 8.6 and 9.2 ns, propagated clocks,
delays on the resets and scan ports, and the register port on either clock.
Builds in which every port was timed on the core clock kept their gates, and
the cause was not found at the time. Run 82 found it: the core registers'
asynchronous clear depends on ``rst_core_n`` and ``test_mode``, which the
functional constraints do not time against a clock, and synthesis keeps the
enable multiplexer of every register behind a clear that is neither timed nor
a reset (*Clock gates under the functional constraints*). The low-power synthesis therefore reads
``constraints/hsb_synth_gating.sdc``, the functional clocks, corners and loads
with every port on the core clock at 45% of the period in and 50% out, where the
register side's reset misses. Layout and sign-off read the functional
constraints. Each gate is proved as the enable of its registers by the
equivalence job (``clock_gates: as_enables`` from the synthesis hints), which
passed for both attempts' netlists.

===========================  ==========  ===========  ===========
Netlist                      1.1         attempt 1    attempt 2
===========================  ==========  ===========  ===========
cells                        83,226      61,744       65,962
clock gates (RTL, inferred)  6, 0        6, 2,037     6, 1,378
gated register bits          (RTL only)  11,525       7,960
cell area (um2)              1,340,045   1,189,113    1,216,787
equivalence with the RTL     proved      proved       proved
===========================  ==========  ===========  ===========

A gate replaces the enable multiplexers of its registers, so the netlist lost
about a quarter of its cells. The layout flow joins each inferred gate's test
enable to ``scan_en`` (synthesis ties it low), removes the synthesis buffers on
all nets but the clocks, scan controls, resets and ties (5,877 in attempt 1),
places the pins from the released DEF, and moves each inferred gate to the
centre of its flops after global placement.

Attempt 1: every enable gated (run 53)
--------------------------------------

Routed, attempt 1 drew 89.35 mW at sign-off (power check alone), with
sequential 32.99, clock 20.50, combinational 19.55 and SRAM 16.32 mW. The
estimate in the layout tool gave 76.37 mW. The routed flow's setup was
+0.057 ns, worse than 1.1's +0.097 ns, on a path from a gated pending-table row
register into bank 5's SRAM data pin. The tree is deeper with the gates
(latency 2.7 against 2.25 ns at the slow corner), the row register's branch
ended 0.28 ns after the SRAM clock pin's, and the common path credit was
0.163 ns of a longer tree. Read return lost 0.33 ns of its slack for the same
reason.

Attempt 2: the SRAM paths on free clocks (run 54)
-------------------------------------------------

As the plan asks for the one-cycle paths into the SRAMs, the bank's request
registers, its pending table and arbiter, and the next-tag counters keep free
clocks (``-except`` in ``tools/synth_lp.tcl``), so that they share the SRAM
clock pin's branch. That kept 3,565 more bits off gates. The routed flow's
setup became +0.110 ns and fast hold +0.060 ns, and sign-off's logic, layout
and timing checks (21, without bench, power, IR, DRC and LVS) passed with setup
+0.132 ns and hold +0.056 ns.

SRAM paths at the flow's extraction, worst slack in ns:

======================================  =====  =========  =========  ======
Path group                              1.1    attempt 1  attempt 2  run 57
======================================  =====  =========  =========  ======
read return, SRAM to capture, slow      0.700  0.369      0.676      0.613
into the SRAMs, setup, slow             0.097  0.057      0.110      0.303
into the SRAMs, hold, fast              0.101  0.100      0.106      0.078
into the SRAMs, hold, slow              0.283  0.236      0.253      0.183
======================================  =====  =========  =========  ======

Run 57 is attempt 2 built by ``make lp-gds`` in the project's own folders,
which is what the release builds. It placed differently from the attempt-2
build of run 54 in a scratch folder, with the same netlist and scripts: the
placer's timing-driven repair grew the area by 101,996.5 against
101,998.3 um2, and the layouts went apart from there. Two ``make`` builds gave
the same figures. Setup into the SRAMs is better than in 1.1 in both, but read
return is 24 and 87 ps worse and fast hold at the SRAM pins is 5 ps better and
23 ps worse. The rule of the plan, no worse than 1.1 in all three, is
therefore not met. Read return keeps over 0.6 ns, and sign-off's hold passes.

Levers not taken
----------------

The clock network lever (fewer levels, fuller leaf clusters) and the power
recovery stage after routing were not built, because gating met the goal with
margin. The tree builder and its settings are those of 1.1. Clock skew of the
core clock is 0.383 ns at the slow corner, against 0.181 ns in 1.1
(``make clock-skew-hsb_b10_lp``), from the deeper gated branches, and
sign-off's clock checks pass.

Own checks (run 57)
-------------------

======================================  ==========================================
Check                                   Result
======================================  ==========================================
SRAM placement, grid, die (1.1)         pass (10 SRAMs, 50,347 lines of supply
                                        wiring, die the same)
floorplan                               fail: utilization 51.4% at the floorplan
                                        against 56%; every other item passes
scan shift, every chain                 pass, 32 chains, 14,308 flops
no unknown control output after reset   pass, 645 samples of 9 outputs
clock skew                              reported, 0.383 ns slow
======================================  ==========================================

The utilization at the floorplan misses because the outline is the released
derivative's, which was sized at 56% for its 83,226 cells, and gating took
17,000 cells out. The check stays as it is, a listed miss. After placement and
repair the utilization is 54.5%, against the ceiling of 75%. Scan shift runs
every chain through the flops behind the inferred gates, so every gate passes
the clock in shift.
