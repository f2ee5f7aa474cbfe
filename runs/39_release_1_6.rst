Release 1.6: utilization at the floorplan without synthesis buffers
===================================================================

The mended RTL of release 1.5 put the utilization at the floorplan of the base,
the derivative and the second stepping at 59.0%, 58.8% and 59.0%, and the
low-power revision at 54.1%, against the specification's 56% within one point.
Each level keeps an outline that the chip has taken, and the die area of each
is a locked goal at about its present size, so no outline could grow. About
7,000 to 10,000 cells of each netlist are synthesis buffers (84,850 um2 at the
base), which repair replaces from placed wire lengths. The low-power levels
already removed them at the start of global placement, but the floorplan check
counted them.

Outcome
-------

The floorplan check now counts the logic that placement starts from. The
procedure that removes the synthesis buffers (``remove_synthesis_buffers`` in
``flow/common.tcl``, taken from the low-power stage script) writes the list of
what it removed beside the layout, a level that keeps them writes an empty
list, and the check leaves out the listed cells that the floorplan still
holds. It is seen to fail on a list that claims a kept buffer (``FAIL
synthesis_buffers: 1 removed at none, 1 of them in the floorplan's cells``).
The second stepping passes at 56.2%. The base and the derivative were laid out
without their synthesis buffers (runs 134 to 144), but each such layout broke
another check, so both keep them, and their layouts and those of the other
levels are the bytes of release 1.5.

.. list-table:: Utilization at the floorplan with scan
   :header-rows: 1
   :widths: 28 22 26 24

   * - Level
     - Release 1.5 (run 123)
     - Synthesis buffers
     - Release 1.6 (run 152)
   * - ``hsb``, ``hsb_eco``
     - 59.0%
     - 8,079 kept (55.4% without)
     - 59.0%, listed
   * - ``hsb_b10``
     - 58.8%
     - 9,728 kept (55.2% without)
     - 58.8%, listed
   * - ``hsb_b10_lp``
     - 54.1%
     - 6,921 removed at global placement
     - 51.6%, listed
   * - ``hsb_b10_s2``
     - 59.0%
     - 6,992 removed at global placement
     - 56.2%

Runs
----

.. list-table:: Layout and sign-off runs, flow extraction at each level's period
   :header-rows: 1
   :widths: 6 30 38 26

   * - Run
     - Inputs
     - Result
     - Decision
   * - 134
     - synthesis buffers removed at the floorplan in every level
     - base +0.207 ns, ECO round 2 +0.066 ns, derivative +0.048 ns, second
       stepping -0.288 ns
     - second stepping not taken
   * - 135
     - second stepping with wires cut at 300 um in every repair
     - 15,974 buffers at detailed placement, 2,574 tracks of overflow,
       -0.789 ns at global route; stopped
     - reverted
   * - 136
     - b862835, low-power levels remove at global placement as released
     - low power and second stepping byte for byte those of 1.5
     - kept
   * - 137
     - sign-off of the derivative of run 134
     - FAIL electrical, ``port_buffers``: repair had taken out 11 input port
       buffers at detailed placement
     - port buffers to be put back
   * - 138
     - second stepping, ``--release``
     - SIGNOFF PASS, 30 checks, record compared
     - release run of 1.6
   * - 139
     - own checks on the layouts of run 134
     - Liberty views: base ``dec0_out_valid`` 4.497 ns against 4.348 ns, its
       ECO 4.499 ns against 4.167 ns
     - repair the outputs
   * - 140
     - outputs timed from the clock port in every stage
     - base -0.965 ns and 584 tracks at global route, ECO -0.071 ns
     - reverted
   * - 141
     - one more routed repair with only the outputs so timed
     - views 3.546 ns (base) and 3.545 ns (ECO), 0.80 and 0.62 ns inside
     - kept for the base
   * - 142
     - port buffers put back after each setup repair
     - derivative: 11 and then 4 put back, routed repair stopped at -0.121 ns
       on the read-return paths
     - derivative keeps its buffers
   * - 143
     - 8da1527
     - derivative byte for byte that of 1.5; base as in run 141
     - sign-off
   * - 144
     - sign-off of base and ECO of run 143, derivative ``--release``
     - ECO FAIL electrical: 3.09 ns of slew against 2.507 ns at one reset pin
       of bank 5's table; the base has the same net
     - base keeps its buffers
   * - 145
     - low-power revision, ``--release``
     - SIGNOFF PASS, 31 checks
     - release run of 1.6
   * - 147
     - the flow of release 1.5 for the base and the derivative
     - base and ECO byte for byte those of 1.5
     - the release's layouts

In run 134 the second stepping's worst paths were the register crossing into
``u_regs.access_rdata``, a ``set_max_delay`` of one period from ``clk_reg``.
The register file's read multiplexer spans the die, and its weak gates drove
427 um (``sg13g2_nand4_1``, 0.107 pF, 1.73 ns) and 477 um. The extraction after
detailed routing read these paths 1.07 ns slower than the global route's
estimate, and the routed repair stopped at -0.355 ns. Cutting every wire at
300 um (run 135) buffered 7,000 nets and congested the streets.

The base without its synthesis buffers met setup at both clocks, but its
outputs kept weak drivers on long wires. The constraints time an output from
the tree's mean arrival, while the hand-off views count the whole tree from the
clock port, about 2.6 ns, so the flow never saw them. Timing them from the
clock port in every stage pulled the output registers to the east edge and
congested the base (run 140); one more routed repair with the outputs alone so
timed met the views (run 141). Sign-off then found, on the ECO level, a reset
net that repair had built: ``rebuffer24402`` (``sg13g2_buf_4``) at (1467,
1056) drives four flops beside it and ``entry_data[104]`` of bank 5's table at
(1444, 509), 0.93 pF of wire. The flow read 1.60 ns of slew there and sign-off
3.09 ns, so no flow repair would have seen it.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         g_bank[5].u_bank.u_table.entry_data[104]$_DFFE_PP_/RESET_B 3.09 ns (at most 2.507)

The derivative without its buffers lost input port buffers to repair, which
sign-off's electrical check failed; with the buffers put back at each stage,
its routed repair stopped short. Each of these would need a fix of its own and
another sign-off of two levels, which this release does not hold.

Sign-off
--------

Every layout of release 1.6 is that of release 1.5 byte for byte (runs 147 and
152, against ``runs/release_1.5.sha256``), so the figures of release 1.5's
``--record`` runs stand for it (``runs/38_release_1_5.rst``). The release
runs, with the lock and the record compared, ran on the working copy during
this release, on those layouts and with the bench of 5a73ea4, before
``debug_write_in_gap`` was extended to every bank.

.. list-table:: Release runs of 1.6 (``signoff run --release``)
   :header-rows: 1
   :widths: 20 10 22 16 16 16

   * - Level
     - Run
     - Verdict
     - Setup
     - Hold
     - Power
   * - ``hsb``
     - 149
     - PASS, 30 checks
     - +0.189 ns
     - +0.130 ns
     - 117.47 mW
   * - ``hsb_eco``
     - 150
     - PASS, 31 checks
     - +0.310 ns
     - +0.130 ns
     - 123.34 mW
   * - ``hsb_b10``
     - 144
     - PASS, 30 checks
     - +0.101 ns
     - +0.051 ns
     - 136.78 mW
   * - ``hsb_b10_lp``
     - 145
     - PASS, 31 checks
     - +0.093 ns
     - +0.045 ns
     - 108.14 mW
   * - ``hsb_b10_s2``
     - 138
     - PASS, 30 checks
     - +0.126 ns
     - +0.064 ns
     - 109.68 mW

Each mutant run drew ``dbg_seen`` inverted in bank 2 (hsb_bank.sv:186), and it
survived, because ``debug_write_in_gap`` wrote one word of bank 0 only. The
case now repeats its rounds on one word of every bank, with pauses of 24 to 28
cycles, which bracket the window of 25 to 27 that shows the mutant in every
bank at both bank counts. In the simulator, with ``dbg_seen`` inverted in bank
2 alone and in the last bank alone, ``r7_debug`` fails at 8 and 10 banks
(``BENCH FAIL 3 errors in test r7_debug``, at words 1802, 1807 and 1809) and
passes on the RTL; ``r7_debug`` grows from 56,996 to 70,322 core cycles at 8
banks and from 72,852 to 90,979 at 10. Sign-off's bench and mutant checks on
``hsb`` with the extended case, on a clone of 4d8ac0d with the change (run
151, ``--only bench,mutants``), passed 16 of 16 bench runs and caught 30 of 30
mutants with the cell checks, 28 of 30 by the design's bench alone, the
mutant in bank 2 among them. Control caught 18 of 20; the survivors are the
conflict counter's saturation and ``dbg_valid`` left out of the core reset,
which shows at no port. The other levels' mutant runs were not repeated.

Run 152 laid every level out again from the flow of 4d8ac0d and compared the
24 files of ``runs/release_1.5.sha256``: all the same. The own checks on those
layouts pass but the floorplan utilization of the base, the derivative and
the low-power revision and the second stepping's port timing, all listed. The
current density was not measured again; its figures of run 128 are of the
same layouts.

CI passed on a clean clone of a493340 with an empty HOME in 40.2 minutes,
beside three sign-off runs (run 148).

Not run or not done
-------------------

- The base, its ECO and the derivative stay at 59.0% and 58.8% and the
  low-power revision at 51.6%, listed in ``signoff/pending``. A layout without
  synthesis buffers that passes sign-off needs its output drivers repaired
  against the views, its port buffers kept, and the reset net of bank 5's
  table found by the flow, which reads it at half of sign-off's slew.
- The second stepping's slow Liberty view still gives ``dec0_out_data[50]``
  4.172 ns against 4.167 ns; its output buffer is a ``sg13g2_dlygate4sd3_1``
  from hold repair (1.016 ns), behind a register that drives 0.110 pF. No fix
  was tried.
- The layout of the second stepping was written again, with the same bytes,
  by the make of the hand-off views in run 143 while its ``--release`` run
  (run 138) was reading it.
- The kit's extra DRC rules, the stricter antenna deck and the density rules
  were not run.
