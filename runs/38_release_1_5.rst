Release 1.5: every level laid out again from the mended RTL
============================================================

The mends of ``runs/37_rtl_mends.rst`` change the RTL that every level builds
from, so each level was synthesized, laid out and signed off again. The
functional ECO level ``hsb_feco`` is no longer built, because ``hsb_eco`` now
carries its arbiter rule; the second stepping reads ``rtl/`` and ``tb/``
without patches.

Layouts (runs 111 to 119)
-------------------------

.. list-table:: Layout runs, flow extraction, setup at the level's period
   :header-rows: 1
   :widths: 6 26 40 28

   * - Run
     - Inputs
     - Result
     - Decision
   * - 111
     - RTL 8482bcf, entry looked up from the pins
     - derivative -0.117 ns from ``llrk_process`` into the entry flops; second
       stepping -0.142 ns into SRAM data, 3,250 tracks of overflow
     - look the table up after the accept instead
   * - 112
     - e3b35d0, pins straight into two entry registers
     - derivative 2,138 tracks of overflow around the position tables,
       -0.193 ns
     - the same
   * - 113
     - 71096b6, registered lookup
     - all five close: +0.170, +0.132 (ECO round 2), +0.113, +0.117, +0.095
     - pins had moved: 516 of the base's 543
   * - 114
     - 6fff4b4, pins of 1.4 from ``flow/pins/``
     - base +0.214 (100 tracks), ECO +0.256 with 44 instances changed;
       derivative 722 tracks
     - derivative at seed 3 left 3 router violations over bank 6's SRAM
   * - 116
     - a second router call while violations remain
     - the derivative's second call left the same 3 violations
     - call dropped again
   * - 118
     - derivative at seeds 1 to 3
     - global route 702, 227 and 722 tracks
     - seed 2 for the derivative
   * - 119
     - 8d6beb2
     - derivative +0.098 (227 tracks), low power +0.101 (94 tracks), second
       stepping +0.095 (608 tracks), all routed clean
     - the release's layouts

The base, its ECO and the second stepping of run 119 are those of run 114; a
stage whose inputs are unchanged writes the same bytes. The hot spot of the
derivative's global route stays at the LLR edge, where the process table's
position nets run (at seed 2 about 150 of the 227 tracks). The low-power
revision and the second stepping keep placement seed 3.

Sign-off (runs 117, 120, 122, 124 and 130)
------------------------------------------

Each level was signed off once with ``--record`` in the working copy, on the
layouts of run 119: ``hsb`` and ``hsb_b10_s2`` in run 117, ``hsb_eco`` in run
120 and ``hsb_b10_lp`` in run 122, two to four at a time at 3 to 6 threads
each. ``hsb_b10``'s run 120 was killed by the kernel for want of memory (exit
137) while CI ran beside three sign-offs, and ran again as run 130.

.. code-block:: text

   SIGNOFF PASS hsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsb_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS hsb_b10: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hsb_b10_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL hsb_b10_s2 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures

   ==========  ==========  =========  ==========  ===========  ===============  ===============
   Level       Setup (ns)  Hold (ns)  Power (mW)  IR drop (%)  Current density  Clock skew (ns)
   ==========  ==========  =========  ==========  ===========  ===============  ===============
   hsb         +0.189      +0.130     117.47      0.08         0.519            0.228
   hsb_eco     +0.310      +0.130     123.34      0.09         0.542            0.228
   hsb_b10     +0.101      +0.051     136.78      0.14         0.720            0.371
   hsb_b10_lp  +0.093      +0.045     108.14      0.11         0.513            0.519
   hsb_b10_s2  +0.126      +0.064     109.68      0.12         0.776            0.468
   ==========  ==========  =========  ==========  ===========  ===============  ===============

``hsb_b10_s2``'s first run failed only the pending row of its workload window,
which no longer had anything to list: the widened window takes its workload
of 32,381.8 ns. The row was removed, and run 124 signed the level off at the
release bars with the lock and the record compared: SIGNOFF PASS hsb_b10_s2: 30 passed, the lock and the 17 recorded figures compared (setup +0.126 ns, hold +0.064 ns, 109.68 mW on a workload of 32,381.8 ns).

Own checks (runs 121, 123, 126 and 128)
---------------------------------------

All pass on the five layouts but the utilization at the floorplan (59.0%,
58.8%, 54.1% and 59.0% for ``hsb``, ``hsb_b10``, ``hsb_b10_lp`` and
``hsb_b10_s2``, listed) and the port timing of ``hsb_b10_s2``'s slow Liberty
view (``dec0_out_data[50]`` 6 ps over its 4.167 ns budget, listed). Each check
first fails on its faulted input, as before.

.. code-block:: text

   PASS pins of build/pnr/final.def: 543 as in flow/pins/hsb.txt
   PASS pins of build/eco/final.def: 543 as in flow/pins/hsb.txt
   PASS pins of build/b10/pnr/final.def: 555 as in flow/pins/hsb_b10.txt
   PASS pins of build/b10_lp/pnr/final.def: 555 as in flow/pins/hsb_b10.txt
   PASS budget: 44 instances changed (11 added, 0 removed, 22 resized, 11 moved) of 89686, budget 2690
   PASS move: largest 15.66 um (_097499_), limit 20 um
   scan shift: PASS, 27 chains, 12852 flops, 1100 shift cycles
   scan shift: PASS, 32 chains, 15254 flops, 1100 shift cycles
   combine latency: 7 cycles, limit 8

The current density on sign-off's IR results (runs 128 and 130) passes on all
five levels.

``make s2-pin-order`` passes against the derivative's new layout, whose pins
are those of 1.1. The listing ``runs/release_1.5.sha256`` was written from
this build with ``python3 scripts/release_compare.py --write``.

CI (runs 127, 129 and 132)
--------------------------

CI on a clean clone failed twice and passed the third time. Run 127 stopped
at the base's floorplan utilization, which is listed; CI now runs
``check-floorplan-listed``. Run 129 failed the decoder port's bank-code
induction from a state in which the kept base split held a code of 10 to 15;
that invariant was added (run 131). Run 132, on commit e4ced86 with an empty
HOME, passed in 30.6 minutes beside three sign-off runs.

Not run
-------

- The ``--release`` runs of ``hsb``, ``hsb_eco``, ``hsb_b10`` and
  ``hsb_b10_lp``, and a clean clone's rebuild against the 1.5 listing.
- The kit's extra DRC rules, the stricter antenna deck and the density rules
  on the 1.5 layouts.
- Placed-netlist equivalence with scan, and the power recovery stage.
