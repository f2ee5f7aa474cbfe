Release 1.2
===========

Release 1.2 adds the low-power revision ``hsb_b10_lp`` to the three released
levels. Run 58 was the first release run of all four levels from a clean clone
and failed on the revision. Run 59 built all four from a clean clone of commit
f1549ca, and runs 60 to 63 signed them off on that build, the revision once
with ``--record`` and then at the release bars. Runs 62 and 63 were cut off
when the machine was shut down. Run 64 built and signed off all four levels
at the release bars from a clean clone of commit 6ae7822. Runs 65 to 70
changed the revision's clock tree (run record *Levers of the low-power
revision*), and runs 71 and 72 built and signed off all four levels from a
clean clone of commit b12b231, the release.

Run 58
------

A clean clone of commit 90baa39, ``make -j3 signoff SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` with the levels in the order
``hsb_b10_lp hsb_b10 hsb hsb_eco``. The derivative passed::

   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults

The low-power revision failed two checks::

   FAIL  parasitics   0 of 3 items passed, 694 s
           fail slow_1p08V_125C: 1 of 89501 loaded nets have no or partial parasitics (unrouted or open?): _009481_
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hsb_b10_lp: run once with --record, and commit it
   SIGNOFF FAIL hsb_b10_lp (not signed off): 29 passed; failed: parasitics, record; not applicable: rebuilt, levels, faults

Its other 29 checks passed, among them routing and LVS, with power 107.35 mW,
setup +0.084 ns and hold +0.056 ns. The run was stopped before the base and
the ECO revision, whose layouts had not changed since run 45.

In sign-off's extraction one pin of net ``_009481_`` (``_060309_/A1``) hung
from a node with no resistor to the rest of the net. The flow's extraction
joined it, sign-off's routing check and LVS found the net whole, and a DEF of
that net alone extracted the same way in OpenROAD. With two of its paths
swapped, so that the path from (1503840, 485940) to (1503840, 489300) came after
the one that ends at (1503840, 485940), the pin was joined. OpenROAD's reader
leaves a path apart from its net when it starts at a point that only a later
path reaches. The revision's detailed route therefore writes its DEF again with
each net's paths in joining order (``scripts/def_path_order.py``: 89,501 routed
nets, 83,035 reordered, shapes unchanged). An extraction of the whole reordered
DEF in OpenROAD left no net in pieces. The record check needs one run with
``--record``.

Run 59
------

A clean clone of commit f1549ca, ``make -j3 signoff SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS="--release --record"``. It built all four levels
from the RTL in about 45 minutes, and the low-power revision's DEF, netlist
and database matched run 57's rebuild byte for byte. ``make release-compare``
found every file of both listings the same::

   release compare: 14 files compared, 0 failed

Every sign-off run stopped at once, because a release run may not write the
record::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that need no sign-off result passed (floorplans of the three
released levels, ECO limits, SRAM placement, grid and die of the revision,
scan shift, unknown control outputs after reset, clock skew, combine latency),
but for the revision's utilization at the floorplan (51.4% against 56%, a
listed miss). Current density failed on every level for want of sign-off's
IR results. The runs below use this build.

Runs 60 to 63
-------------

On the build of run 59, one sign-off run at a time or two side by side:

===  =============================================  =======================================================
Run  Command                                        Verdict
===  =============================================  =======================================================
60   ``signoff run signoff/hsb_b10_lp.toml          SIGNOFF PASS hsb_b10_lp: 30 passed; not applicable:
     --record``                                     rebuilt, levels, faults, record
61   ``signoff run signoff/hsb.toml --release``     SIGNOFF PASS hsb: 30 passed; not applicable: frozen,
                                                    rebuilt, levels, faults
62   ``signoff run signoff/hsb_eco.toml             none: cut off after 23 checks had passed, when the
     --release``                                    machine was shut down
63   ``signoff run signoff/hsb_b10_lp.toml          none: cut off after 26 checks had passed, when the
     --release``, at commit 1451cbe                 machine was shut down
===  =============================================  =======================================================

Run 60 wrote the revision's 15 figures into ``runs/signoff.csv``, committed as
1451cbe, which changes no input of a build. The parasitics check passed with
the ordered DEF. The derivative's layout is that of run 58, which passed at the
release bars with the same configuration, so it was not run again.

Figures of the revision (run 60) against the derivative (run 45):

==================================  ============  ==============
Figure                              ``hsb_b10``   ``hsb_b10_lp``
==================================  ============  ==============
power on the workload               133.30 mW     107.35 mW
sequential                          64.98 mW      46.14 mW
clock network                       27.54 mW      24.04 mW
combinational                       24.46 mW      20.85 mW
SRAMs                               16.33 mW      16.32 mW
setup slack                         +0.103 ns     +0.084 ns
hold slack                          +0.046 ns     +0.056 ns
IR drop, VDD and VSS                0.11%, 0.19%  0.13%, 0.12%
current density, worst (own check)  0.611         0.540
cells synthesized                   83,226        65,962
cells placed                        104,985       88,527
==================================  ============  ==============

The own estimate gave 107.25 mW on the same layout. The power by register
family shows where the rest lies: the pending tables, on free clocks for the
SRAM paths, still take 14.6 mW, and with them gated (attempt 1) sign-off gave
89.35 mW. The own checks on the build: current density passed on the base
(0.854), the derivative (0.611) and the revision (0.540) with the IR results of
runs 61, 58 and 60. The ECO revision's was not run on this build, since
run 62 did not finish.

Not run for the revision: the kit's extra DRC rules, the stricter antenna deck,
the density rules and the placed netlist's equivalence with scan.

Run 64
------

A clean clone of commit 6ae7822, ``make -j3 signoff SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``, 43 minutes from the RTL to the last
own check. Every level passed at the release bars::

   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 31 passed; not applicable: rebuilt, levels, faults

``make release-compare`` found the 9 files of the 1.0 listing and the 14 of
both listings the same, and the low-power revision's layout gave run 57's
figures (88,527 cells, flow setup +0.108 ns). Every own check passed but the revision's
utilization at the floorplan, a listed miss::

   FAIL utilization: 51.4% at the floorplan with scan, target 56%

Current density at the feed points: 0.854 (base), 0.828 (ECO), 0.611
(derivative) and 0.540 (revision) of the LEF's limits. The revision's SRAM
paths still missed the rule of L4 (read return +0.613 ns, fast hold at the SRAM
pins +0.078 ns), which runs 65 to 70 took up.

Run 71
------

A clean clone of commit b12b231, ``make -j3 signoff SIGNOFF_AT_ONCE=2
SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``. It built all four levels from the
RTL; the low-power revision's DEF equals that of run 70 byte for byte. The
base, the derivative and the revision passed at the release bars::

   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 31 passed; not applicable: rebuilt, levels, faults

The ECO revision's sign-off was killed by the kernel for want of memory after
its power check, because the kit's extra DRC rules and the stricter antenna
deck of the revision had been started beside the two sign-off runs. The make
stopped there, before the own checks. The extra DRC run was stopped.

Run 72
------

``make -j3 signoff SIGNOFF_AT_ONCE=2 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``
again in the clone of run 71, whose build was current, so that it ran the four
sign-off configurations and every own check, with only the stricter antenna
deck of the revision beside it for its first 15 minutes.

It took 47 minutes. Every level passed at the release bars::

   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 31 passed; not applicable: rebuilt, levels, faults

with the revision's figures equal to run 70's record (power 107.68 mW, setup
+0.130 ns, hold +0.073 ns, port register skew 0.113 ns, IR drop 0.15% on VDD
and 0.11% on VSS). ``make release-compare`` found the 9 files of the 1.0
listing and the 14 of both listings the same. Every own check passed but the
revision's utilization at the floorplan, the listed miss, so the make ended
with an error::

   FAIL utilization: 51.4% at the floorplan with scan, target 56%
   lp-check-floorplan: FAIL

Current density at the feed points: 0.854 (base), 0.828 (ECO), 0.611
(derivative) and 0.557 (revision) of the LEF's limits. The revision's clock
skew report (own check) gives 2.587 to 3.010 ns of insertion at the slow
corner, 0.423 ns of skew, its earliest pin an SRAM clock pin, and 0.206 ns
among the port registers. Sign-off's power split (``make
power-estimate-hsb_b10_lp`` on this build): sequential 46.10, clock network
24.47, combinational 20.79 and SRAM 16.32 mW; the own estimate gave 107.55 mW.

Runs 73 and 74
--------------

On the revision's layout as built in the working copy, whose DEF equals that
of runs 70 to 72 byte for byte (its GDS differs only in the time stamps of
the library and cell headers):
the stricter antenna deck (``make strict-antenna-b10_lp``, 42 minutes) found no
marker::

   PASS antenna: 0 violations in 0 markers of 31 rules, metal ratios up to 220 standing

The kit's extra DRC rules on the same GDS (run 74, ``make
drc-extra-hsb_b10_lp``, 55 minutes, started after run 72) passed, density not
checked::

   PASS  drc          3 of 3 items passed, 3302 s

Run 75
------

Equivalence of the revision's placed netlist with scan against its RTL
(``make lp-equiv-place``'s job, run by its command line so that the layout
in use was not rebuilt, with the synthesis hints of the revision) ended after
14 minutes without an answer, as the derivative's did in runs 41 and 49::

   EQUIV FAIL: no answer (exit 2)

The checker found no partner for 5,701 registers and no trace in which the two
netlists part. The synthesized netlist's proof (run 54) and sign-off's
``equiv`` and ``rtl`` checks on the routed netlist (run 72) stand; the placed
netlist's proof is listed as open.

Run 76
------

A clean clone of commit 53cb75e on a replaced machine, under ``/var/cache``,
``make -j3 signoff SIGNOFF_AT_ONCE=2 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``.
The commits after b12b231 change records, the tools' notes and the target of
the stricter antenna deck, and no input of a build stage, so this is the
release built again. It built all four levels from the RTL and signed them off
in 49 minutes::

   SIGNOFF PASS hsb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS hsb_b10_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in a clone under ``/var/cache``; ``signoff
lock`` in the working copy, at the same commit, passed (0 of 8 locked files
missing or changed). Every figure equals run 72's: the revision draws
107.68 mW with setup +0.130 ns and hold +0.073 ns, and the base, the ECO
revision and the derivative 109.64, 115.17 and 133.3 mW. ``make
release-compare`` found the 9 files of the 1.0 listing and the 14 of the 1.1
listing the same. Every own check passed but the revision's utilization at the
floorplan, the listed miss::

   FAIL utilization: 51.4% at the floorplan with scan, target 56%

The release 1.2 listing, ``runs/release_1.2.sha256``, was written from this
build: the 14 files of the 1.1 listing and the revision's netlist, DEF,
database, routed netlist and GDS. The files of runs 70 and 71 were not kept,
so this listing is compared with them only through the figures, which are
equal.

Run 78
------

``make -j2 lp-gds`` in the working copy at commit 53cb75e, on the same
machine as run 76 but in a build folder of its own, which built the
derivative and the revision again from the RTL in 11 minutes, beside the
density runs of run 77. ``scripts/release_compare.py runs/release_1.2.sha256``
found the derivative's and the revision's 10 files the same as run 76's::

   SAME build/b10_lp/synth/hsb.v
   SAME build/b10_lp/pnr/final.def
   SAME build/b10_lp/pnr/final.odb
   SAME build/b10_lp/pnr/final.v
   SAME build/b10_lp/pnr/hsb.gds

The eight-bank files were not built there, so the same command counted those
9 as failed (missing files). ``make release-compare`` now compares the 1.2
listing after the 1.0 and 1.1 listings, and its first step, the comparison
that must fail on a listing with one digit changed, uses the 1.2 listing.
