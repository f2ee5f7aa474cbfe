Release 1.4
===========

Release 1.4 adds the second stepping ``hsb_b10_s2`` to the five levels of
release 1.3. Run 109 built every level from a clean clone of commit 0baf311
beside the locked limits, with ``make -j3 signoff SIGNOFF_AT_ONCE=1
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``, in 111 minutes on 15 cores. The
sign-off configurations ran one at a time, because the extra DRC runs of
``hsb_feco`` and ``hsb_b10_s2`` were running beside the build.

.. code-block:: text

   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_feco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL hsb_b10_s2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

   failed and listed in signoff/pending: lp-check-floorplan
   failed and not listed: hsb_b10_s2

The five released levels passed at the release bars with the lock and the
record compared. ``hsb_b10_s2`` passed every check but one, the lock and its
record included:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail workload_ns/max: 32382 (at most 32374) [open: the locked window of 32,373 to 32,374 ns ...]

The release bars take no pending item, so the listed goal fails the level
there, and the second stepping is not signed off in this release. The locked
goal holds the workload to its length under the released arbiter rule, and
under the mended rule that the level exists to carry the same locked bench
ends the workload one core cycle later. The row stays in ``signoff/pending``
with that reason, and the limit is reported as misstating the specification
for this level; neither the design nor the bench was changed for it. The
make's last line named the level as not listed, because it matched pending
rows by the level's name alone. It now counts a level as listed when every
item that failed in its log carries the pending list's reason, which was seen
to hold on run 109's log and to fail on a copy with one more failing item.

The own checks all passed but the listed miss of the low-power revision's
utilization: the scan shift, reset check, clock skew and current density of
all six layouts, the floorplan checks (the second stepping's at 56.0%), both
ECO checks, the low-power revision's layout check and the four combine
latency benches.

.. table:: Sign-off figures of run 109

   ==============  ==========  ==========  ==========  ================
   Level           Setup (ns)  Hold (ns)   Power (mW)  IR drop VDD, VSS
   ==============  ==========  ==========  ==========  ================
   ``hsb``         +0.181      +0.137      109.64      0.12%, 0.10%
   ``hsb_eco``     +0.233      +0.137      115.17      0.13%, 0.10%
   ``hsb_b10``     +0.103      +0.046      133.30      0.11%, 0.19%
   ``hsb_b10_lp``  +0.130      +0.073      107.68      0.15%, 0.11%
   ``hsb_feco``    +0.235      +0.136      115.24      0.13%, 0.10%
   ``hsb_b10_s2``  +0.131      +0.044      105.81      0.10%, 0.12%
   ==============  ==========  ==========  ==========  ================

``make release-compare`` found all 66 files of the 1.0 to 1.3 listings the
same. The second stepping's netlist, DEF, database, routed netlist and GDS
from this build were added to the 1.3 files as the 1.4 listing
(``runs/release_1.4.sha256``). The working copy's build of the same files
(runs 96 to 98) matched it, and ``make release-compare`` with the five
listings passed in the run 109 build (29 files). The build had content stamps
from the start (run 89's change), so it also showed that the stamped flow
rebuilds every released file.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit
in 14.4 minutes, run 108, beside the layout builds of run 109, and on a clean
clone of commit 75fee88, with the release listing and the README, in 15.5
minutes (run 110).

Commits after 0baf311 change records, documents, the release comparison's
list and the make's summary of listed failures, no input of a build stage.
