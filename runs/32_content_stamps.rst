Content stamps on every stage
=============================

A working copy redid its layouts after a fresh checkout although no input had
changed (run 79). Synthesis, the ECO rounds and the hand-off views already had
content stamps, but the layout stages and most rules after them named the
netlist, the constraints, their scripts and the files of earlier stages
directly, and make compared the dates of those.

Every rule that runs a tool or a check of the project now depends on one
stamp. The stamp's rule runs on every make and hashes what the stage reads:
its scripts and settings, the constraints, the netlist or the database before
it, and the tool's version. The stamp is rewritten only when that hash
changes, so the stage reruns exactly then. Files of earlier stages are hashed
as well, so a stage that reruns and writes the same bytes stops the chain
there. The recipes of the levels' stages and the tools' inputs are unchanged.
The model copies, the broken copies of the bank-code proof and the sign-off
configuration copies of the DRC runs name their source file in the recipe now,
where the first prerequisite used to be that file.

Writing down what each stage reads found inputs that no stamp held:

.. table:: Inputs added to the stamps

   ======================================  ==========================================================
   Stage                                   Input
   ======================================  ==========================================================
   clock tree, global and detailed route,  ``constraints/hsb_shift.sdc``, read as the second mode
   power recovery, ECO rounds and patch
   layout stages of ``hsb_b10_lp``         ``constraints/hsb_func.sdc``, which the flow constraints
                                           source
   synthesis of ``hsb_b10_lp``             ``tools/synth.tcl``, which ``tools/synth_lp.tcl`` sources
   equivalence of each synthesis           the RTL
   hand-off views of ``hsb_b10_lp``        ``flow/settings_b10_lp.tcl``
   clock skew of the ten-bank levels       their settings files
   ECO start, rounds and patch             the database and parasitics that each starts from
   ======================================  ==========================================================

The low-power synthesis stamp no longer holds ``constraints/hsb_func.sdc``,
which that script does not read. Every stamp changes with this commit, so the
first make in an existing working copy reruns each stage once.

In the sub-make of ``make feco-combine-latency`` the Makefile's synthesis rules
named ``build/feco/synth/``, because the sub-make was given
``BUILD=build/feco``, and make warned that ``eco/feco.mk`` overrode the
recipes of ``inputs.sha256``, ``hsb.v`` and ``equiv.pass`` there. The
sub-make now keeps the base's build folder and is given the folder of the
latency bench alone. ``make -n`` of ``ci``, ``handoff`` and the prerequisites
of ``signoff``, and the logs of runs 89 to 91, hold no such warning.

Build and release comparison (run 89)
-------------------------------------

A clone of commit ffdda95 with the second stepping's files of the working copy
and these changes was built from an empty ``build/``: the five released
levels' GDS, hand-off views and port timing, which ``make signoff`` needs before
its sign-off runs, and the project's own checks that need no sign-off run
(floorplan checks, ECO checks, the low-power layout and parasitics checks,
scan shift, reset and clock skew of the five layouts, the three combine
latency benches, equivalence and placement checks of the base, the bank-code
proof, the second stepping's synthesis and equivalence, and
``make model-arbiter``). The ten-bank floorplan check and latency bench ran in
a second make, since their sub-makes would otherwise share the derivative's
build with ``b10-gds``. All passed. Six CPUs held every process
(``taskset``), with ``make -k -j3`` and the thread counts that the flow's
settings and scripts set. The build took 17.0 minutes and at most 8.4 GB.

``make release-compare`` then passed::

   runs/release_1.0.sha256
   release compare: 9 files compared, 0 failed
   runs/release_1.1.sha256
   release compare: 14 files compared, 0 failed
   runs/release_1.2.sha256
   release compare: 19 files compared, 0 failed
   runs/release_1.3.sha256
   release compare: 24 files compared, 0 failed

Fresh dates and one changed byte (run 90)
-----------------------------------------

Every file of ``git ls-files`` and the three uncommitted files of the second
stepping were touched, and the same two makes ran again in 6.7 s. They printed
only the calls of the sub-makes (the ten-bank levels and the functional ECO's
latency bench), which always run, and the sub-makes ran no recipe.

The comment of ``constraints/hsb_b10_lp_flow.sdc`` then had one letter turned
to upper case, and the same makes ran again. ``hsb_b10_lp``'s layout stages
that read the file reran, and both copies of the sources for the patched
levels, which copy every constraints file. The floorplan and global placement
wrote the same databases, so the power grid, scan swap and scan stitch stayed,
and the routed layout was byte for byte the same, so neither its GDS, its
views nor any check reran. The layout of ``hsb_b10_s2``, which reads the same
file, was not built here.

.. table:: Stages run after the changed byte, run 90

   ===============================  ========================  ========================
   Stage                            Byte changed (5.2 min)    File restored (5.0 min)
   ===============================  ========================  ========================
   ``hsb_feco`` source copy         rerun                     rerun
   ``hsb_b10_s2`` source copy       rerun                     rerun
   ``hsb_b10_lp`` floorplan         rerun                     rerun
   ``hsb_b10_lp`` global placement  rerun                     rerun
   ``hsb_b10_lp`` detail placement  rerun                     rerun
   ``hsb_b10_lp`` clock tree        rerun                     rerun
   ``hsb_b10_lp`` global route      rerun                     rerun
   ``hsb_b10_lp`` detailed route    rerun                     rerun
   every other stage and check      not run                   not run
   ===============================  ========================  ========================

With the file restored the same stages reran once more. A stamp holds the hash
of the inputs last built, not of every earlier build, so going back to an
earlier content is a change like any other.

The protocol models behaved alike. ``make model model-feco`` ran after run 89
and passed in 13.2 minutes, and ``make model model-arbiter model-feco`` ran
nothing, before and after ``model/`` was touched.

Header of the low-power synthesis constraints (run 91)
------------------------------------------------------

The header comment of ``constraints/hsb_synth_gating.sdc`` still gave the
reason that run 82 disproved. It now gives run 82's cause, and only comment
lines changed. The next make reran the low-power synthesis, whose stamp holds
the file, and the two source copies. The synthesis printed the figures of
release 1.2::

   cells 65962
   flops 14308
   clock_gates 1384
   wns_ns -4.797

The netlist's digest is the 1.2 listing's (``21a1985b...c3a2``), so no layout
stage reran, and ``make release-compare`` passed again with the same four
lines as in run 89. After every file was touched once more, the two makes ran
no recipe (8.6 s).

Not run
-------

No sign-off ran, so the current density checks, which read sign-off's IR
results, and ``make signoff`` itself did not run. The low-power floorplan
check, a listed miss, was left out. The stricter antenna deck, the kit's extra
DRC and density rules, the extraction correlation, the power estimate, the
seeds and the pictures were not run, and their converted rules were read by
``make -n`` only. ``make extraction-correlation`` stops there as before,
because the ten-bank levels have no source layout for it. ``make ci`` did not
run as a whole. The kit's and platform's files, ``/opt/signoff/sdc.tcl`` and
the make files are not hashed, so a changed recipe alone reruns nothing. A
GDS carries the date it was written, so the hand-off copy and the antenna
check rerun whenever it is written again, which happens only when its DEF or
``flow/gds.py`` changes.
