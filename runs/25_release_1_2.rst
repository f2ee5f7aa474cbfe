Release 1.2
===========

Release 1.2 adds the low-power revision ``hsb_b10_lp`` to the three released
levels. Run 58 was the first release run of all four levels from a clean clone
and failed on the revision. Run 59 built all four from a clean clone of commit
f1549ca, and runs 60 to 63 signed them off on that build, the revision once
with ``--record`` and then at the release bars. Runs 62 and 63 were cut off
when the machine was shut down. Run 64 built and signed off all four levels
at the release bars from a clean clone of commit 6ae7822, the release.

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
