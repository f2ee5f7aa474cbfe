Functional ECO layout checks and mutants on the bench as locked
===============================================================

The functional ECO's layout is the 120 MHz revision's routed database with 64
cells added, so it had been read by sign-off's DRC, LVS and antenna checks only
(runs 81, 86 and 87). Runs 92 to 94 read it once each through the kit's extra
DRC rules, the stricter antenna deck and the density rules, as the four other
levels were read in runs 27, 28, 47 and 74, runs 17, 25, 46 and 73, and run 77.
Run 95 ran coverage and mutants again on all five levels, because the rows of
``hsb_eco`` and both ten-bank levels in run 85 came from a bench before the
late starts of ``debug_read_under_stream``.

Every run used the working copy, which stood at commit ffdda95 when they
started and at 0baf311 when they ended. The commits between them change the
make rules and the second stepping, and none of the RTL, the bench, the design
descriptions, the five levels' configurations or the functional ECO's layout.

The released layout
-------------------

Before the runs, ``scripts/release_compare.py`` on the five ``hsb_feco`` lines
of ``runs/release_1.3.sha256`` found the reference netlist, DEF, database,
routed netlist and GDS (stream dates zeroed) the same as the release. The DEF's
digest is 9a2d5ef7...e505f5 in both. Each make was run with ``-n`` first, and
none would have run synthesis, a layout stage or the GDS merge. The antenna
target ran with ``-o build/feco/hsb.gds``. After run 94 the whole 1.3 listing
compared again, 24 files the same, so no released layout was rebuilt.

Extra DRC rules (run 92)
------------------------

``make drc-extra-hsb_feco`` ran under ``taskset -c 14``, so that sign-off's
default thread count was 1 and the mutant runs beside it kept the other 4
threads of the budget. Every deck therefore ran on one thread. With more
threads sign-off splits the work into decks that run side by side, so the time
compares only roughly with the other levels'. The maximum rule set took 5,025 s and the three parts of the main deck 372, 189
and 364 s. The run took 104 minutes with the copy of the configuration and
9.0 GB at most.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6240 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

.. table:: Extra DRC rules of the kit

   ===  ==============  =======  ==========  ========
   Run  Level           Markers  Items       Time
   ===  ==============  =======  ==========  ========
   27   ``hsb``         0        3 of 3      6,993 s
   28   ``hsb_eco``     0        3 of 3      6,985 s
   47   ``hsb_b10``     0        3 of 3      6,987 s
   74   ``hsb_b10_lp``  0        3 of 3      3,302 s
   92   ``hsb_feco``    0        3 of 3      6,240 s
   ===  ==============  =======  ==========  ========

Both GDS checks passed (0 shapes of the database missing, 0 cells that differ),
and none of the 862 rules left a marker: 272 in the maximum set, 41, 9 and 540
in the main deck's parts. The SRAMs are the kit's black boxes and were not
checked inside.

Stricter antenna deck (run 93)
------------------------------

``make -o build/feco/hsb.gds strict-antenna-feco`` built the deck copy and
first reported the probe as it must, on every metal from Metal2 up::

   Ant.b_Metal2: 2 markers, 2 violations, worst ratio 1241.5

On the functional ECO's GDS it found no marker, in 17 minutes and 4.0 GB::

   PASS antenna: 0 violations in 0 markers of 31 rules, metal ratios up to 220 standing

.. table:: Stricter antenna deck

   ===  ==============  =======  ==========================  ==============
   Run  Level           Markers  Violations above ratio 220  Time
   ===  ==============  =======  ==========================  ==============
   17   ``hsb``         0        0                           35 minutes
   25   ``hsb_eco``     0        0                           not recorded
   46   ``hsb_b10``     0        0                           50 minutes
   73   ``hsb_b10_lp``  0        0                           42 minutes
   93   ``hsb_feco``    0        0                           17 minutes
   ===  ==============  =======  ==========================  ==============

The 64 new cells of the ECO and the 192 nets routed again add no antenna that
the stricter deck sees.

Density rules (run 94)
----------------------

``make drc-density-hsb_feco SIGNOFF_CORES=4`` ran alone, after run 93, in
848 s at 4 threads (14.2 minutes with make). It failed the same rules as every
level in run 77, with the same counts as ``hsb_eco``. The main deck (590 rules)
left no marker, both GDS checks passed, and no maximum density is exceeded.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 848 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1156.56, 776.79) in hsb
           fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   SIGNOFF FAIL hsb_feco (not signed off): 0 passed; failed: drc

.. table:: Density rules without fill (markers; a windowed rule counts 800 x 800 um windows)

   ==========  ========================  =========================
   Rule        ``hsb_eco``, run 77       ``hsb_feco``, run 94
   ==========  ========================  =========================
   AFil.g      1                         1
   M1.j        1                         1
   M2.j        1                         1
   M3.j        1                         1
   M4.j        1                         1
   M5.j        1                         1
   TM1.c       1                         1
   TM2.c       1                         1
   M2Fil.h     15                        15
   M3Fil.h     5                         5
   M4Fil.h     6                         6
   M5Fil.h     15                        15
   time        1,022 s, 7 threads        848 s, 4 threads
   ==========  ========================  =========================

.. table:: Global density (%), against the kit's minimum and maximum

   ==========  =======  =======  ===================  ====================
   Layer       min      max      ``hsb``, run 77      ``hsb_feco``, run 94
   ==========  =======  =======  ===================  ====================
   Activ       35       55       34.14                34.15
   GatPoly     15                19.85                19.84
   Metal1      35       60       31.59                31.60
   Metal2      35       60       19.94                19.98
   Metal3      35       60       24.99                25.05
   Metal4      35       60       23.65                23.62
   Metal5      35       60       13.27                13.20
   TopMetal1   25       70       7.87                 7.87
   TopMetal2   25       70       0.00                 0.00
   ==========  =======  =======  ===================  ====================

The functional ECO stands within 0.07 points of the base on every layer, as the
120 MHz revision does, so the fill that run 77 asks of the chip covers it
unchanged. No fill was added.

Mutants on the bench as locked (run 95)
---------------------------------------

``tb/`` is as committed (last changed in commit 7fd3662), and ``signoff lock``
found none of the 9 locked files missing or changed. For ``hsb_feco``, ``make
feco-src`` first patched fresh copies of the RTL and the bench. Each level then
ran alone, one after another, beside run 92::

   signoff run signoff/LEVEL.toml -j 4 --only coverage,mutants --out build/signoff/mutants_LEVEL

Each took 7.3 to 8.0 minutes and about 1.1 GB, and every run ended in
``SIGNOFF PARTIAL`` with both checks passing.

.. table:: Mutants caught (run 95)

   ==============  ============  ============  ============  ============  ================
   Level           All, both     Control,      All, own      Control,      Lines, branches
                   benches       both          bench         own bench
   ==============  ============  ============  ============  ============  ================
   ``hsb``         30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ``hsb_eco``     30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ``hsb_b10``     30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ``hsb_b10_lp``  30 of 30      19 of 20      28 of 30      19 of 20      99.7%, 99.35%
   ``hsb_feco``    30 of 30      18 of 20      28 of 30      18 of 20      99.7%, 99.3%
   ==============  ============  ============  ============  ============  ================

Every figure equals run 85's, so the late starts of
``debug_read_under_stream`` change no row. The debug lookup's hit-with-data
bit 3 stuck at 0 (mutant 26 at eight banks, 29 at ten) is caught by
``r7_debug`` on every level. One mutant of the first draw on each level was
proved equivalent and replaced (the arbiter's ``above_last`` compare, 24 at
eight banks, 27 at ten).

.. table:: Mutants that the design's bench misses (run 95)

   =============================  ==============================  ====================
   Level                          Caught by the extra bench only  Survive both benches
   =============================  ==============================  ====================
   ``hsb``, ``hsb_eco``           4, 13                           104, 108
   ``hsb_b10``, ``hsb_b10_lp``    6, 14                           107
   ``hsb_feco``                   4, 13                           103, 108
   =============================  ==============================  ====================

The numbers are the draw's own on each level. Mutants 4 and 6 leave the SRAM
wrapper's read enable on in a write (``~write`` stuck at 1 in ``enable &
~write``), and 13 and 14 hold decoder port 1's clock gate enable at 1. The
saturation mutant (104, 107 and 103) keeps ``conflict_saturated`` from
stopping ``conflict_low`` (line 304 of ``hsb_regs.sv``), and 108 holds a
bank's ``access_valid`` on during a debug write (``!(grant[DBG] &&
dbg_is_write)`` stuck at 1, bank 6), the extra capture after a debug write. Mutant 108 is
not drawn at ten banks. All of them stay survivors of the design's bench for
the reasons that run 85 gives, and no survivor is new.

Not run or not checked
----------------------

- Run 92 ran every deck on one thread, so its time compares only roughly with
  the other levels' runs.
- The SRAMs were not checked inside by any of the three decks.
- No fill was added and the density rules stay the chip's to meet.
- The equivalence runs of the three mutants that no port shows
  (``tools/mutant_equiv.sh``) were not repeated, and no other seed of the
  mutant draw was run.
