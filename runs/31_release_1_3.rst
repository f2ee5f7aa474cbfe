Release 1.3
===========

Release 1.3 adds the functional ECO ``hsb_feco`` to the four levels of
release 1.2. Run 87 built every level from a clean clone of commit 214d128
beside the locked limits, with ``make -j3 signoff SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``, in 69.7 minutes on 15 cores. The
five sign-off configurations ran two at a time, the functional ECO's last and
alone.

.. code-block:: text

   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_feco: 31 passed; not applicable: rebuilt, levels, faults

   failed and listed in signoff/pending: lp-check-floorplan
   failed and not listed: none

Every level passed the lock and record checks, so its figures lie within 2%
of ``runs/signoff.csv``. The release bars accepted the pending list's row of
the project's own floorplan check. The 28 own checks passed but that one
listed miss: the scan shift, the reset check, the clock skew and the current
density of each of the five layouts, the floorplan checks, both ECO checks,
the low-power revision's layout check and the three combine latency benches.
Only the listed miss made the make end with an error.

.. table:: Sign-off figures of run 87

   ==============  ==========  ==========  ==========
   Level           Setup (ns)  Hold (ns)   Power (mW)
   ==============  ==========  ==========  ==========
   ``hsb``         +0.181      +0.137      109.64
   ``hsb_eco``     +0.233      +0.137      115.17
   ``hsb_b10``     +0.103      +0.046      133.30
   ``hsb_b10_lp``  +0.130      +0.073      107.68
   ``hsb_feco``    +0.235      +0.136      115.24
   ==============  ==========  ==========  ==========

``make release-compare`` found the 9, 14 and 19 files of the 1.0, 1.1 and 1.2
listings the same. The functional ECO's reference netlist, DEF, database,
routed netlist and GDS from this build were added to the 1.2 files as the 1.3
listing (``runs/release_1.3.sha256``). The working copy's build of the same
files (run 80) matched it, and ``make release-compare`` with the four listings
passed in the run 87 build.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit
in 11.4 minutes, run 88, beside the layout builds of run 87.

Not run at this release: the kit's extra DRC rules, the stricter antenna deck
and the density rules on the functional ECO's layout.
