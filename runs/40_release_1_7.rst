Release 1.7: the base, its ECO revision, the derivative and the second stepping without synthesis buffers
=========================================================================================================

Release 1.6 left the base, its 120 MHz revision and the derivative at 59.0%
and 58.8% utilization at the floorplan, with the synthesis buffers that they
kept through placement, and the second stepping's slow Liberty view 6 ps over
the decoder data budget. Their outlines, pins, SRAM placement and die are kept.
The RTL is that of release 1.5, and the low-power revision's layout is that of
release 1.5 byte for byte.

What changed in the flow
------------------------

The three faults that stopped the buffer-free layouts of release 1.6
(``runs/39_release_1_6.rst``) each have a step of their own (acdc95e):

- Synthesis buffers go at the floorplan again in the base and the derivative.
  The input port buffers that ``buffer_ports`` puts down are set
  ``dont_touch``, so that setup repair no longer takes them out.
- After the routed setup repair, the core clock's outputs are repaired once
  more against the hand-off views' measure: from the clock port, at the
  120 MHz budgets less 0.1 ns, with the clock uncertainty given back and the
  constraints' 5% late derate allowed, since the views carry neither. The
  first form of this step kept the uncertainty, which the views do not carry;
  on the second stepping the outputs could then not be repaired, and hold
  repair, which reads a failing setup as the bar, took the SRAM entry paths
  down to -0.039 ns (run 155).
- A slew audit after routing (``flow/slew_audit.tcl``) reads the routed
  netlist and the slow extraction in OpenSTA. A load pin over 2.0 ns gets a
  stronger buffer or inverter driver, or a ``sg13g2_buf_8`` behind any other
  driver, and the touched nets are routed again, for up to three rounds. On
  the layout of release 1.5 the flow's own delay calculation read
  ``g_bank[5].u_bank.forward_capture[16]`` ``RESET_B`` at 0.587 ns, behind
  0.59 pF of detoured wire on a ``sg13g2_buf_2``; OpenSTA read 2.027 ns on
  the same extraction, and sign-off 2.314 ns on its own (limit 2.507 ns).
- Without synthesis buffers the extracted setup read up to 0.86 ns worse than
  the global route's estimate, on the register read crossing into
  ``u_regs.access_rdata`` and on the next-tag paths into the SRAMs, which the
  routed repair could not take back. The repairs after the tree and at global
  route keep 0.5 ns in hand at every level but the low-power revision, which
  keeps its released margins (0.2 and 0.1 ns) with its other released steps.

Runs
----

.. list-table:: Layout runs, flow extraction at each level's own period
   :header-rows: 1
   :widths: 6 32 38 24

   * - Run
     - Inputs
     - Result
     - Decision
   * - 153
     - buffers at the floorplan, input port buffers kept, slew audit, outputs
       repaired with the uncertainty kept
     - base +0.146 ns (55.4%), its ECO -0.091 ns after round 2; derivative
       -0.163 ns (55.2%): ``access_rdata`` crossing -0.133 ns, next tag into
       bank 7's SRAM -0.163 ns; second stepping -0.029 ns
     - margins for the derivative and the ECO
   * - 154
     - derivative from its placement: setup margins of 0.5 ns after the tree
       and at global route; or flow-only margins of 0.6 ns on the crossings
       and the SRAM inputs
     - +0.103 ns with the general margins; +0.081 ns with the targeted ones,
       for 2,500 more cells
     - general margins
   * - 155
     - base with the same margins; ECO rounds from it; second stepping's
       outputs with the uncertainty given back
     - base at 8.333 ns +0.338 ns before any ECO edit; second stepping
       -0.039 ns (outputs still failing, then hold repair)
     - margins for the base; outputs allowed the late derate
   * - 156
     - acdc95e, every level from its floorplan
     - base +0.242 ns, ECO +0.338 ns at 8.333 ns (5 instances changed),
       derivative +0.103 ns, second stepping +0.010 ns, all with 0 router
       violations, 0 antenna nets and 0 load pins over the slew audit's
       limit; low-power revision byte for byte that of release 1.5
     - the release's layouts
   * - 157
     - sign-off of every level
     - see below
     -
   * - 158
     - the kit's extra DRC rules and the stricter antenna deck
     - see below
     -
   * - 159
     - the project's own checks
     - all pass but the low-power revision's floorplan utilization, listed
     -

In run 156 the slew audit changed three drivers of the base (two to
``sg13g2_inv_16``, one to ``sg13g2_buf_16``), two nets of the derivative and
six of the second stepping, each in one round, and found nothing in its
second round. The base's final setup figure, +0.242 ns, is that of its
outputs against the views' measure; every other path has more. With the base
repaired at these margins, the 120 MHz revision's first ECO round found one
endpoint within its edit slack (a forwarding path at +0.027 ns at 8.333 ns)
and changed 5 instances (largest move 9.54 um,
budget 2,669), and the second round changed none. Both rounds are proved
equal to the frozen netlist.

.. list-table:: Utilization at the floorplan with scan (run 159)
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Synthesis buffers
     - Utilization
   * - ``hsb``, ``hsb_eco``
     - 8,079 removed at the floorplan
     - 55.4%
   * - ``hsb_b10``
     - 9,728 removed at the floorplan
     - 55.2%
   * - ``hsb_b10_lp``
     - 6,921 removed at global placement
     - 51.6%, listed
   * - ``hsb_b10_s2``
     - 6,992 removed at global placement
     - 56.2%

Sign-off (runs 157 and 161)
---------------------------

``signoff run --record`` on the layouts of run 156, four at once at ``-j 4``
with a fifth, the low-power revision, at ``-j 2`` (run 157); the two runs that
were killed there ran again two at once, ``hsb_b10`` at ``-j 6`` and
``hsb_b10_lp`` at ``-j 4`` (run 161, about 75 and 80 minutes):

.. list-table:: Sign-off of release 1.7
   :header-rows: 1
   :widths: 20 24 16 16 24

   * - Level
     - Verdict
     - Setup
     - Hold
     - Power, workload
   * - ``hsb``
     - SIGNOFF PASS, 29 checks
     - +0.375 ns
     - +0.129 ns
     - 116.95 mW
   * - ``hsb_eco``
     - SIGNOFF PASS, 30 checks
     - +0.225 ns
     - +0.129 ns
     - 122.78 mW
   * - ``hsb_b10_s2``
     - SIGNOFF PASS, 29 checks
     - +0.129 ns
     - +0.064 ns
     - 109.68 mW
   * - ``hsb_b10``
     - run 157: no verdict, killed when memory ran out; run 161: SIGNOFF
       PASS, 29 checks
     - +0.104 ns
     - +0.051 ns
     - 135.16 mW
   * - ``hsb_b10_lp``
     - run 157: no verdict, killed when memory ran out; run 161: SIGNOFF
       PASS, 30 checks
     - +0.093 ns
     - +0.045 ns
     - 108.14 mW

.. code-block:: text

   SIGNOFF PASS hsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hsb_b10: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsb_b10_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hsb_b10_s2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of release 1.7 (runs 157 and 161; current density runs 160 and 163)

   ==========  ==========  =========  ==========  ===========  ===============  ===============
   Level       Setup (ns)  Hold (ns)  Power (mW)  IR drop (%)  Current density  Clock skew (ns)
   ==========  ==========  =========  ==========  ===========  ===============  ===============
   hsb         +0.375      +0.129     116.95      0.09         0.618            0.262
   hsb_eco     +0.225      +0.129     122.78      0.10         0.650            0.262
   hsb_b10     +0.104      +0.051     135.16      0.12         0.635            0.329
   hsb_b10_lp  +0.093      +0.045     108.14      0.11         0.513            0.520
   hsb_b10_s2  +0.129      +0.064     109.68      0.12         0.776            0.468
   ==========  ==========  =========  ==========  ===========  ===============  ===============

The low-power revision's recorded figures did not change from release 1.5
(``runs/signoff.csv``): its layout is the same, and the workload run is the
same with the current bench. Mutants: 30 of 30 on every level, control
90% (``hsb``, ``hsb_eco``) and 95% (the ten-bank levels); by the design's own
bench alone, which binds at a release, 93.3% of all mutants on every level.
The control survivors are the conflict counter's saturation on every level and
``dbg_valid`` left out of the core reset on ``hsb`` and ``hsb_eco``. The worst slew at the slow corner is
2.378 ns on ``g_bank[5].u_bank.forward_capture[44]`` ``RESET_B`` of the base
(limit 2.507 ns), and every port meets a buffer first. The sign-off runs of
``hsb_b10`` and ``hsb_b10_lp``, the strict antenna run on ``hsb_eco`` and two
of the extra DRC runs were stopped by the kernel's out-of-memory killer, with
five sign-offs, three extra DRC runs and four antenna runs on 47 GB.

Extra DRC rules and the stricter antenna deck (runs 153, 158, 161 and 163)
--------------------------------------------------------------------------

Both find no marker on any level's layout of release 1.7:

.. list-table:: Extra DRC rules (``make drc-extra-NAME``, 862 KLayout rules) and stricter antenna deck
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Extra DRC rules
     - Stricter antenna deck
   * - ``hsb``
     - PASS, 0 markers, run 158 (5,381 s)
     - 0 markers, run 158
   * - ``hsb_eco``
     - PASS, 0 markers, run 163 (4,887 s)
     - 0 markers, run 161
   * - ``hsb_b10``
     - PASS, 0 markers, run 163 (6,991 s)
     - 0 markers, run 158
   * - ``hsb_b10_lp``
     - PASS, 0 markers, run 153 (7,085 s)
     - 0 markers, run 153
   * - ``hsb_b10_s2``
     - PASS, 0 markers, run 163 (6,647 s)
     - 0 markers, run 158

Runs 153 and 158 ran the low-power revision's and the base's extra rules to
the end; those of ``hsb_eco`` and ``hsb_b10_s2`` in run 158 and the antenna
run on ``hsb_eco`` were killed when memory ran out (run 157). In run 161 the
strict antenna run on ``hsb_eco`` ran beside the two sign-offs, and its extra
DRC run, started there as well, was stopped at 16:02 when less than 2.5 GB
was left, and ran again in run 163, three extra DRC runs at once with nothing
else on the machine. The low-power revision's layout is the one run 153
checked.

Own checks (run 159) and CI (run 160)
-------------------------------------

Every own check passes on the layouts of run 156 but the low-power revision's
floorplan utilization (51.6%, listed): port timing of every view at three
corners, release compare against ``runs/release_1.7.sha256``, the floorplan
checks, the ECO check, pin check, scan shift, reset, clock skew, combine
latency. Current density passes on sign-off's IR results of every level:
``hsb`` 0.618, ``hsb_eco`` 0.650 and ``hsb_b10_s2`` 0.776 of the limit (run
160), ``hsb_b10`` 0.635 (run 163), and ``hsb_b10_lp`` 0.513, whose inputs run
163 found the same as at its last measurement (run 128) and whose result it
kept. CI (``.ci/run`` with an
empty environment) passed on a clean clone of 590bf61 in 38.6 minutes (run
160), and again on a clean clone of 2f29d84, with the records of runs 161 to
164, in 31.3 minutes on an idle machine (run 165).

Not run or not done
-------------------

- ``--release`` runs of release 1.7: the sign-off runs were made with
  ``--record``.
- The low-power revision's floorplan utilization, 51.6% against 56%, listed.
- Metal fill, which no level carries: the kit's density rules (run 164, one
  level at a time at ``-j 2`` for ``hsb`` and ``hsb_eco``, the three ten-bank
  levels side by side, 2,436 to 3,300 s each; run 162 was stopped for memory)
  find every global minimum density from Activ to TopMetal2 missed on every
  level, and the 25% window minimum missed on Metal2 and Metal5 (15 windows at
  eight banks, 24 at ten) and on Metal3 and Metal4 (up to 9 and 4 windows,
  none in the second stepping); no maximum is exceeded. The integration notes
  give the global figures, which read within 2 points of run 77's.
