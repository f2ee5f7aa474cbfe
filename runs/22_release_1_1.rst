Release 1.1
===========

Release 1.1 adds the ten-bank derivative ``hsb_b10`` to the two eight-bank
revisions of release 1.0, whose netlist and layouts it keeps byte for byte.
Release 1.1 is commit 2116018. Run 45 built all three levels from a clean clone
of that commit and signed them off at the release bars; every own check
passed.

.. table:: Runs of release 1.1

   ====  ================================================  ================================  =======================
   Run   What ran                                          Where                             Result
   ====  ================================================  ================================  =======================
   42    ``make signoff``, all three levels side by side,  clean clone of 666abda, brought   cut: see below
         ``--release``                                     to 4519c3e before sign-off
   43    extra DRC rules on the derivative's GDS           layout of run 40                  stopped after about an
                                                                                             hour, no result
   44    stricter antenna deck on the derivative's GDS     layout of run 40                  no marker; log lost
   45    ``make -j3 signoff``, all three levels from the   clean clone of 2116018 beside     PASS, PASS, PASS,
         RTL, ``--release``, two sign-offs at a time       the locked files                  own checks pass
   46    stricter antenna deck on the derivative's GDS     layout of run 45                  no marker
   47    extra DRC rules on the derivative's GDS           layout of run 45                  no marker
   48    the derivative built a second time                working tree of 2116018, own      byte for byte as run 45
                                                           build folder
   ====  ================================================  ================================  =======================

Run 42
------

Run 42 was the first attempt at the release, ``make signoff
SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_FLAGS=--release SIGNOFF_CORES=5``. Its
``signoff/hsb.toml`` run gave SIGNOFF PASS (30 passed). The runs of
``signoff/hsb_eco.toml`` and ``signoff/hsb_b10.toml`` were killed for want of
memory (exit 137): three sign-offs at once and the extra DRC rules of run 43
filled the machine's 47 GB. The own check ``clock-skew-hsb_eco`` failed too, at
its fault test, which took the base's placed stage where the revision's own
layout was meant; commit 4519c3e fixed the test. The two killed levels were
started again in the same clone, and the machine stopped while they ran. Its
build folder, logs and reports were lost with the machine, so run 42 gives no
figure here and counts for nothing in the release.

Two changes came of it. ``make signoff`` runs its levels ``SIGNOFF_AT_ONCE`` at
a time (commit 6525f18), so that three sign-offs need not share the memory.
Run 45's first make, in a clone of 6525f18, stopped at ``make -j3``: the
derivative's hand-off views read its layout before the make that builds it had
ended. Commit 2116018 makes a parallel make wait for that layout, and run 45 was
then started again in a new clone with an empty build folder.

Run 44 gave no marker on the layout of run 40, but its log went with the
machine; run 46 repeats it on the release layout.

Run 45
------

``make -j3 signoff SIGNOFF_LEVELS="hsb_b10 hsb hsb_eco" SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``, in a clean clone of commit 2116018
whose ``build/`` was linked to an empty folder under ``/var/cache``, with an
empty home folder. The clone lay beside the locked limits, so the ``lock`` check
of each level compared them. It took 100 minutes: about 15 to build the three
levels from the RTL (the derivative from its RTL to GDS in 10, beside the
base's build), 44 for the derivative's and the base's sign-offs side by side,
38 for the ECO revision's, and 4 for the own checks.

.. table:: Run 45, sign-off at the release bars

   ==================================  =================  =================  =================
   Figure                              ``hsb``            ``hsb_eco``        ``hsb_b10``
   ==================================  =================  =================  =================
   Verdict                             SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
   Checks passed                       30                 31                 30
   Clock period                        8.695 ns           8.333 ns           8.333 ns
   Setup slack, every mode and corner  +0.181 ns          +0.233 ns          +0.103 ns
   Hold slack, every mode and corner   +0.137 ns          +0.137 ns          +0.046 ns
   Port register skew                  0.121 ns           0.123 ns           0.102 ns
   IR drop, VDD and VSS, feed points   0.121%, 0.102%     0.125%, 0.097%     0.106%, 0.190%
   Power, workload run                 109.6 mW           115.2 mW           133.3 mW
   Mutants, all and control (release   93.3%, 90%         93.3%, 90%         93.3%, 95%
   bench alone)
   Lines and branches covered          99.7%, 99.3%       99.7%, 99.3%       99.7%, 99.3%
   ==================================  =================  =================  =================

Each figure equals that of the recorded runs (run 22 for the eight-bank levels,
run 40 for the derivative); the ``record`` check of each level passed.

.. code-block:: text

   run 45, build/signoff/hsb_b10.log
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 823 s
   PASS  ir           2 of 2 items passed, 2545 s
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults

   run 45, build/signoff/hsb.log
   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   run 45, build/signoff/hsb_eco.log
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 977 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults

   run 45, own checks
   release-compare: PASS
   check-floorplan: PASS
   b10-check-floorplan: PASS
   eco-check: PASS
   scan-shift-hsb: PASS
   reset-x-hsb: PASS
   clock-skew-hsb: PASS
   current-density-hsb: PASS
   scan-shift-hsb_eco: PASS
   reset-x-hsb_eco: PASS
   clock-skew-hsb_eco: PASS
   current-density-hsb_eco: PASS
   scan-shift-hsb_b10: PASS
   reset-x-hsb_b10: PASS
   clock-skew-hsb_b10: PASS
   current-density-hsb_b10: PASS
   combine-latency: PASS
   b10-combine-latency: PASS

   run 45, build/scripts/release_compare.log
   SAME build/synth/hsb.v
   SAME build/pnr/hsb.gds
   SAME build/eco/hsb.gds
   release compare: 9 files compared, 0 failed

The own checks' figures, from the same run:

.. table:: Run 45, own checks

   ====================================  =================  =================  =================
   Check                                 ``hsb``            ``hsb_eco``        ``hsb_b10``
   ====================================  =================  =================  =================
   Scan shift, every chain               27 chains, 12,096  27 chains, 12,096  32 chains, 14,308
                                         flops              flops              flops
   Core clock arrivals, spread (slow,    0.217, 0.112 ns    0.216, 0.113 ns    0.181, 0.140 ns
   fast)
   Current density, worst of the limit   0.854 (Via1)       0.828 (Via1)       0.611 (Via1)
   Combine latency                       7 cycles           7 cycles           7 cycles
   ====================================  =================  =================  =================

``release-compare`` compared the eight-bank netlist and both 1.0 layouts with
the listing of release 1.0 (``runs/release_1.0.sha256``): all nine files are
the same. ``runs/release_1.1.sha256`` lists the same nine and the derivative's
netlist and layout as run 45 built them, written by ``python3
scripts/release_compare.py --write``; a later build can be held to it.

Runs 46 to 48
-------------

Run 46 ran the stricter antenna deck (``make strict-antenna-b10``) on run 45's
GDS of the derivative, after its probe had failed as it must: no marker of
31 rules, in 50 minutes on one core. Metal ratios up to 220 stand, as the
check allows.

Run 47 ran the kit's extra DRC rules (``make drc-extra-hsb_b10``) on the same
GDS, with its own ``--out``, outside CI. Its drc check passed: 862 KLayout
rules, no marker in any of the nine decks, 0 shapes of the database missing
from the GDS, in 6,987 s. The SRAMs are the kit's black boxes and are not
checked inside, and the density rules were not run, as on the 1.0 layouts.

.. code-block:: text

   run 47, signoff run build/drc_extra/hsb_b10.toml --only drc
   PASS  drc          3 of 3 items passed, 6987 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Run 48 built the derivative again (``make b10-gds``) in the working tree of
commit 2116018 with a build folder of its own: its netlist, database, DEF,
routed netlist and GDS are the same as run 45's, file for file
(``scripts/release_compare.py`` on the derivative's five lines of
``runs/release_1.1.sha256``).

What release 1.1 leaves open is in the README.
