Extraction correlation
======================

Run 31 compared the flow's extraction with sign-off's on both 1.0 layouts
(``make extraction-correlation``, with ``RELEASE_BUILD`` set to the build of
release 1.0 and the parasitics of its release sign-off runs 23 and 24). Each
revision was timed in one session at its own period with the functional
constraints, the netlist of its routed database and the Liberty that sign-off
reads. The worst 200 ends of each check at sign-off's extraction (setup at the
slow corner, hold at the slow and fast corners) were then timed again with
the flow's extraction and with the proposed one below. Ends and starts at ports
were left out, because sign-off judges them against the port budgets. On
sign-off's own parasitics the session gave sign-off's slacks within 5 ps for
setup and 1 ps for hold on every one of these ends.

Differences
-----------

A positive difference means that the extraction reads the path faster than
sign-off. Cell and net are the mean changes of the data path's cell and wire
delay, as delays.

.. table:: Slack less sign-off's slack (ns), 200 ends per check

   =========  ===========  ===========  =====  ======  ======  ======  ======  ======  ======
   Revision   Extraction   Check        Class  Paths   Mean    Spread  Worst   Cell    Net
   =========  ===========  ===========  =====  ======  ======  ======  ======  ======  ======
   hsb        flow         setup        RR     99      +0.107  0.055   +0.274  +0.109  -0.235
   hsb        flow         setup        SRAM   32      -0.014  0.010   -0.048  +0.091  -0.058
   hsb        flow         setup        other  69      +0.027  0.025   +0.124  +0.008  -0.017
   hsb        flow         hold, slow   all    200     +0.004  0.006   +0.022  +0.002  -0.001
   hsb        flow         hold, fast   all    200     +0.004  0.006   +0.037  +0.000  -0.001
   hsb        proposed     setup        RR     99      +0.000  0.024   +0.082  +0.011  -0.019
   hsb        proposed     setup        SRAM   32      -0.066  0.011   -0.087  +0.066  +0.000
   hsb        proposed     setup        other  69      +0.002  0.014   +0.043  +0.001  -0.002
   hsb        proposed     hold, slow   all    200     +0.003  0.005   +0.020  +0.001  -0.000
   hsb        proposed     hold, fast   all    200     +0.001  0.001   +0.006  +0.000  -0.000
   hsb_eco    flow         setup        RR     61      +0.106  0.052   +0.223  +0.119  -0.243
   hsb_eco    flow         setup        SRAM   18      -0.009  0.034   -0.078  +0.120  -0.092
   hsb_eco    flow         setup        other  121     +0.018  0.025   +0.124  +0.005  -0.011
   hsb_eco    flow         hold, slow   all    200     +0.004  0.006   +0.022  +0.002  -0.001
   hsb_eco    flow         hold, fast   all    200     +0.003  0.006   +0.037  +0.000  -0.001
   hsb_eco    proposed     setup        RR     61      -0.003  0.022   -0.056  +0.016  -0.021
   hsb_eco    proposed     setup        SRAM   18      -0.068  0.017   -0.105  +0.074  -0.007
   hsb_eco    proposed     setup        other  121     +0.001  0.012   +0.044  +0.001  -0.001
   hsb_eco    proposed     hold, slow   all    200     +0.003  0.005   +0.020  +0.001  -0.000
   hsb_eco    proposed     hold, fast   all    200     +0.001  0.001   +0.005  +0.000  -0.000
   =========  ===========  ===========  =====  ======  ======  ======  ======  ======  ======

RR stands for the read-return paths (ends in ``u_read_return``), SRAM for the
SRAM inputs and other for the rest. Worst is the difference of largest size.
The hold ends are almost all in the class other (159 at slow, 187 or 188 at
fast), with 39 SRAM inputs at slow. The summary in
``build/correlation/summary.txt`` has every class of every check.

Cause
-----

The flow's extraction gives vias a tenth of their resistance. The flow sources
the platform's RC script with the constraints of every stage, and its
``set_layer_rc -via`` lines store 2 ohms per cut for Via1 to Via4 (0.4 and 0.22
ohms for the top vias) in the database, where the technology LEF has 20, 4 and
2.2 ohms. The extractor takes the cut resistance from the database. Sign-off
builds its own database from the DEF and the LEF, and sets the LEF's values on
the cut layers before it extracts. Wire resistance and capacitance are read
from the same rules file by both.

The worst nets of the read-return paths show it. They are the long crossbar
nets, which climb through Metal4 and Metal5 in steps. ``net19024`` carries 69
vias (48 of them Via4) over 1,983 um of wire.

.. table:: Worst nets of the base, flow / proposed / sign-off

   ============  ============  ============  ==================  ==============
   Net           Wire (ps)     C (fF)        Coupling C (fF)     R (ohm)
   ============  ============  ============  ==================  ==============
   _001605_      203/509/512   362/362/359   212/212/136         1006/2788/2800
   net19024      235/515/535   422/422/430   311/311/229         1007/2249/2264
   net17592      143/424/430   326/326/331   243/243/188         809/2555/2570
   _020070_      272/510/518   428/428/430   252/252/129         1235/2783/2796
   ============  ============  ============  ==================  ==============

Over the whole base layout the flow's extraction sums to 4,085 kohm and
sign-off's to 16,820 kohm, while capacitance differs by 1.4% (1,196 and 1,180
pF at the slow corner). The lower resistance shields less of the load, so
the driving cells read slower and win back about half of the wire delay. The
read-return paths, whose wires are longest, are left about 0.1 ns fast on
average.

The flow also reads the kit's own Liberty (revision 0.1.4), and sign-off the
flow platform's copy (0.1.3). Timed with the flow's extraction and the kit's
Liberty, as the ECO rounds were, setup reads 0.041 ns slower on average than
with sign-off's Liberty (0.222 ns on the SRAM inputs) and hold at slow reads
0.017 ns slower. That slower Liberty hid part of the extraction error in the
ECO rounds, which saw 70 to 110 ps instead of up to 0.27 ns.

Fix
---

``flow/parasitics.tcl`` holds ``write_corner_parasitics`` and
``read_routed_parasitics``, which the derivative's flow can call in place of
``read_corner_parasitics``. They take the cut resistances from the technology
LEF, put them on the database for the extraction alone and restore the
stage's values after it, so that estimates before routing are unchanged. The
base's flow does not read the file. With it, the net resistances above come
within 1% of sign-off's, and the mean difference is within 10 ps in every
check and class but the SRAM inputs.

The aim of 10 ps on every path is not met. Setup on the SRAM inputs reads
0.07 ns slower than at sign-off, and a few read-return paths up to 0.08 ns
faster. The rest is the router's capacitance of short nets, which is higher
than sign-off's by about 0.3 to 0.5 fF a net (by 11% in the median below 5 fF,
4% from 5 to 20 fF, and 1% lower above 100 fF). The address and data paths
into the SRAMs run through about 30 such stages and gather it. No setting of
the extractor's coupling reach, context depth or coupling threshold moved the
total by more than 0.02%. Reading sign-off's own parasitics in the flow was
not built.

Margins
-------

Repairs of the derivative on the proposed extraction, with sign-off's Liberty,
should keep 0.10 ns of setup and 0.03 ns of hold in hand. The largest amount
by which a path read faster than at sign-off was 0.082 ns for setup (a
read-return path of the base) and 0.020 ns for hold (an SRAM data input at
the slow corner; 0.006 ns at the fast corner). The summary fails on a path
that exceeds either margin. On the flow's present extraction it fails, with
94 setup paths beyond 0.10 ns and 6 hold paths at the fast corner beyond
0.03 ns. The margins assume sign-off's Liberty. The proposed extraction was
not timed with the kit's.

Not checked
-----------

The correlation covers 200 ends a check on two layouts of one design, in the
functional mode. Shift mode, the typical corner, port paths and the
derivative's own layout were not measured. The derivative's flow does not yet
call the new procedure, and its settings still read the kit's Liberty.
