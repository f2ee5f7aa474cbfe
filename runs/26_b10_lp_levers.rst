Levers of the low-power revision
================================

Release candidate 1.2 of run 64 (commit 6ae7822) signed off all four levels,
but the low-power revision's tree left two of the plan's levers unbuilt and
the rule of design review L4 unmet: read return +0.613 ns and fast hold at the
SRAM pins +0.078 ns against the released derivative's +0.700 ns and +0.101 ns.
Runs 65 to 69 tried the power recovery stage and the clock network on that
layout, and run 70 signed off the revision that came of them. The SRAM path
figures are the flow's extraction at the slow corner for setup and the fast
corner for hold, under the functional constraints; "read return" is the SRAM
data out to its capture register, "SRAM setup" the paths into the SRAM pins.

Power recovery after routing (run 65)
-------------------------------------

``flow/lp/power_recovery.tcl`` (``make lp-power_recovery``) reads the routed
revision, gives every path's slack beyond the repair margins to smaller cells
(``repair_timing -recover_power 100`` with the setup margin of 0.1 ns and the
hold margin of 0.05 ns of the extraction correlation), repairs hold again and
routes the changed nets. On run 64's layout it made 1,290 cells smaller and 182
larger, added 52 hold buffers and took 4,911 um2 (0.3%) of cell area off, with
no router violation and flow setup +0.106 ns. Two runs gave the same DEF.

======================  =============  =============
Figure                  run 64 layout  recovered
======================  =============  =============
own estimate            107.25 mW      107.10 mW
sign-off power          107.35 mW      107.20 mW
sign-off combinational  20.85 mW       20.71 mW
======================  =============  =============

It saved 0.15 mW, all of it in the combinational group. Downsizing reaches only
the internal power of logic cells, 3.6 mW in all; the switching power of the
logic nets (17.3 mW) follows their wires and pins, and the flops (46.1 mW) and
the tree (24.0 mW) are not its to change. The power by unit shows where the
rest of the logic's lies: 20,000 repair buffers draw 13.2 mW, nearly all of
them from the placer's timing-driven repair for the kit's fanout limit of 8. The stage stays in the flow as a target of its own and is not part
of the revision's layout, since 0.15 mW is within the estimate's distance from
sign-off.

The clock network (runs 66 to 68)
---------------------------------

The revision's tree has 4,523 buffers for 14,194 sinks of the core clock, at
depths of 13 to 18 (``cts.log``), against about 2,000 buffers for a tree of
fanout 8. About 3,000 of them, mostly inverter pairs, stand behind the 1,378
inferred gates, which clock about six flops each. The SRAM report of run 64
shows why L4 failed: every SRAM clock pin hangs on a small leaf buffer of its
own, so that its path and its capture registers' paths part high in the tree, and the 5% derate
on the unshared part of a tree 0.3 ns deeper than the derivative's cost the
read return.

=====================================  ======  ======  ===========  ===========
Run and tree                           read    SRAM    fast hold,   power at
                                       return  setup   SRAM pins    sign-off
=====================================  ======  ======  ===========  ===========
released derivative (1.1)              0.700   0.097   0.101        133.30 mW
run 64, tree of 1.1                    0.613   0.303   0.078        107.35 mW
run 66, skew bound 0.3 ns (by hand)    0.694   0.196   0.100        106.42 mW
run 67, SRAM pin on capture branch     0.575   0.434   0.095
run 67, the same with bound 0.3 ns     0.601   0.656   0.087
run 68, bound 0.3 ns (make)            0.666   0.182   0.102
run 68, bound 0.3 ns, SRAM hold aim    0.879   0.103   0.159        107.68 mW
run 70, the same, adopted              0.879   0.103   0.159        107.68 mW
=====================================  ======  ======  ===========  ===========

Run 66 built the tree again from run 64's placed database with
``-max_skew 0.3`` in place of 0.15 (by hand, with the default setup
uncertainty of 0.261 ns where the make gives 0.25). The builder made 167 fewer
buffers (4,356), at depths of 15 to 19, and spent the skew on timing: the own
estimate fell to 106.48 mW, the clock network from 24.29 to 22.92 mW while the
logic rose by 0.6 mW, and sign-off's power, parasitics and slack checks gave
106.42 mW, setup +0.170 ns and hold +0.061 ns, but one net in pieces (below).

Run 67 moved each SRAM clock pin after the tree onto the net above the leaf
buffer that clocks most of its capture registers
(``flow/lp/trials/cts_sram_branch.tcl``, no build reads it). Only 5 of 64
capture registers shared that branch, the repairs that followed made the
whole tree about 0.25 ns later (by hand, at the setup uncertainty of 0.261 ns
as in run 66), and read return fell to 0.575 ns. The trial was
dropped.

Run 68 built the revision by ``make`` in scratch worktrees. The skew bound
alone gave read return 0.666 ns. With the flow's hold aim of 0.11 ns at the SRAM
clock pins as well (``constraints/hsb_b10_lp_flow.sdc``, which the layout flow
reads in place of the functional constraints; sign-off and the hand-off views
read the functional ones), the builder clocked each SRAM earlier against its
bank's registers instead of padding its inputs. Read return rose to 0.879 ns,
fast hold at the SRAM pins to 0.159 ns, and setup into the SRAMs, which had
slack to spare, fell to 0.103 ns: all three above 1.1's, which is the rule of
L4. Sign-off's slack check passed with setup +0.130 ns and hold +0.073 ns, and
its power was 107.68 mW, 0.33 mW above run 64 for the hold cells and the
tree.

Routed DEF read back (run 69)
-----------------------------

Sign-off's parasitics check failed on runs 66 and 68 with one net in pieces
each (``net23764``, ``_004927_``), as it had on the first routed revision
(run 58). In OpenROAD's extraction of run 68's DEF, one pin of ``_004927_``
hung apart. That DEF had been rewritten by ``scripts/def_path_order.py``, which
had fixed run 58's net, and in it a Metal3 wire that the router had written
towards the net's first point was turned to start there. Read back in
OpenROAD (``scripts/def_read_extract.tcl`` and
``scripts/check_spef_connected.py``):

====================================================  ==================
DEF of run 68                                          nets in pieces
====================================================  ==================
as the router wrote it                                 0 of 88,646
paths ordered, no wire turned                          1 (5 pins apart)
paths ordered and wires turned (the flow until now)    1 (1 pin apart)
paths ordered by layer, vias joining both layers       1
====================================================  ==================

No ordering rule was found that reads every layout whole: the router's own
order read run 68 whole and run 58 in pieces, and the ordered form the
reverse. The revision's detailed route therefore reads its DEF back in
OpenROAD, keeps it as written when no net reads in pieces, orders it only
when one does, and fails when both forms leave a net apart. The read-back adds
about three minutes to the stage.

Run 70
------

The revision's settings now give the tree a skew bound of 0.3 ns
(``flow/settings_b10_lp.tcl``), the layout flow reads
``constraints/hsb_b10_lp_flow.sdc``, and the detailed route reads its DEF back
(commit 70d48b4). ``make lp-gds`` built the layout of run 68 again, with the
same netlist, figures and SRAM report; its DEF as written read back whole (0 of
88,646 nets in pieces) and was kept. The stage also writes the SRAM report
under the functional constraints alone (``final.sram_func.rpt``), which gave
the figures of the table above. ``signoff run signoff/hsb_b10_lp.toml
--record`` passed::

   SIGNOFF PASS hsb_b10_lp: 30 passed; not applicable: rebuilt, levels, faults, record

with power 107.68 mW, setup +0.130 ns and hold +0.073 ns, committed as
b12b231. The tree has 2,963 buffers at depths of 12 to 14 (4,523 at 13 to 18
in run 64), insertion delay 2.39 to 2.68 ns and skew
0.289 ns by the builder's count, at the tree step. Its cells are fewer but larger, so the clock
network draws 24.47 mW against 24.04 mW. The own estimate gave 107.55 mW.

===============  ===========  ===========
Group (mW)       run 64       run 70
===============  ===========  ===========
sequential       46.14        46.10
clock network    24.04        24.47
combinational    20.85        20.79
SRAM macros      16.32        16.32
total            107.35       107.68
===============  ===========  ===========

Run 71 built and signed off all four levels from a clean clone of b12b231
(``runs/25_release_1_2.rst``).
