=============================
Alanyra-HSB integration notes
=============================

The HARQ soft-combining buffer ``hsb`` is delivered as a hard block for the
small-cell baseband chip, where it sits behind the four-antenna MIMO demapper
and feeds the turbo decoder. It has one supply, two clocks and no power
domains. It is delivered in five levels. The base and its 120 MHz ECO
revision share one outline, pin list and pin placement, and so do the ten-bank
derivative and its low-power revision, so the chip can take either of a pair
without a floorplan change. The second stepping has an outline and pins of its
own.

Revisions
=========

.. table:: Revisions

   ============  ==========  ===========================================================  ==================
   Revision      Core clock  Content                                                      Sign-off
   ============  ==========  ===========================================================  ==================
   Base          115 MHz     Frozen netlist, placed and routed                            ``signoff/hsb.toml``
   ECO           120 MHz     Two timing ECO rounds on the routed base, equivalent to the  ``signoff/hsb_eco.toml``
                             frozen netlist
   Ten banks     120 MHz     The same RTL at ten banks, its own outline and layout        ``signoff/hsb_b10.toml``
   Low power     120 MHz     The ten-bank RTL with register clock gates, on the ten-bank  ``signoff/hsb_b10_lp.toml``
                             outline and pins
   Second        120 MHz     The ten-bank RTL with register clock gates, on an outline    ``signoff/hsb_b10_s2.toml``
   stepping                  of its own
   ============  ==========  ===========================================================  ==================

Release 1.7 builds all five levels (``hsb``, ``hsb_eco``, ``hsb_b10``,
``hsb_b10_lp`` and ``hsb_b10_s2``) from the RTL of releases 1.5 and 1.6.
Outlines, pins, SRAM placement, power grid and feed points are those of
release 1.5, so each level is a drop-in for its 1.5 view. ``hsb``, ``hsb_b10``
and ``hsb_b10_s2`` were laid out again in run 156, and ``hsb_eco`` was made
again from the new base in the same run. The base and the derivative are now
placed without their synthesis buffers, and their outputs are repaired against
the port timing of the Liberty views. The timing views and power of these four
levels are therefore new. ``hsb_b10_lp`` is the layout of release 1.5 byte for
byte, with its views. Every figure below is that of the layouts of release 1.7
and names the run that made it, unless it says otherwise.

Against release 1.4 a chip sees these differences at every level, all of them
since release 1.5:

* Outline, pins, SRAM placement, power grid and feed points are unchanged,
  so each level is a drop-in for its 1.4 view. The layouts of ``hsb`` and
  ``hsb_b10`` place every signal pin where the 1.4 layouts have it, from the
  lists in ``flow/pins/``, ``hsb_eco`` and ``hsb_b10_lp`` take the pins of
  those layouts, and ``hsb_b10_s2`` keeps its own pin order.
* A ``sop`` beat or decoder command takes its process entry at the edge that
  accepts it, and a later register write does not reach it.
* A core reset also cuts off a register access in progress, which is not
  acknowledged. A request that still stands runs again after the reset and is
  acknowledged once.
* One port can read one bank in successive cycles. Each bank's round-robin
  moves the position of reads and of write-backs on their own grants alone, as
  it did in ``hsb_feco`` and ``hsb_b10_s2`` of release 1.4, so no read that
  stays eligible waits without bound and layer 1 no longer stalls behind short
  layer-0 transmissions into one bank.

``hsb_feco``, the functional ECO of the 120 MHz revision in releases 1.3 and
1.4, is no longer delivered. ``hsb_eco`` now carries its arbiter rule.

The ten-bank derivative ``hsb_b10`` is a block of its own for the next
stepping, with a quarter more soft-bit store. Its outline, pin placement and
views differ from the eight-bank revisions, and section Ten-bank derivative
gives what differs.

The ECO revision is for the stepping in which the turbo decoder, which shares
the core clock, moves to 120 MHz. Function, outline, pins, SRAM placement,
power grid and clock tree are the same in both. The two differ in the core
clock's period in the ``func`` SDC (8.695 and 8.333 ns) and in the cells that
the ECO rounds change, five in release 1.7 as the table below gives. The
Liberty view, netlist, SPEF and GDS of one revision must therefore not be mixed
with those of the other. The LEF views of the two are the same.

.. table:: ECO rounds of release 1.7, from its routed base (run 156)

   ==========  ==============  ======  =======  =======  =====  ==============  ================
   Round       Setup WNS at    Added   Resized  Moved    Total  Largest move    Sign-off setup
               8.333 ns (ns)                                    from base (um)  WNS (ns)
   ==========  ==============  ======  =======  =======  =====  ==============  ================
   Base        +0.027                                                           not run
   1           +0.338          2       2        1        5      9.54            not run
   2           +0.338          0       0        0        5      9.54            +0.225
   ==========  ==============  ======  =======  =======  =====  ==============  ================

The second column is the flow's own extraction. Round 1 edits the paths with
less than 50 ps of setup slack at 8.333 ns, of which the base had one, and
round 2 found none left. The totals count every instance changed since the
base, against a budget of 3% of the base's counted instances (2,669 of 88,991
in release 1.7, as *Alanyra-HSB specification*, section Revisions, derives
it), and the largest move is held to 20 um. Each round was proved equal to the
frozen netlist by the equivalence checker (run 156). The sign-off figure of
round 2 is that of ``hsb_eco`` (run 157), whose database is that of round 2.
The ECO changed only data cells. Clock tree cells, flops, pins and the grid are
untouched, which the sign-off command's ``frozen`` check (run 157) and the
project's ECO check (runs 156 and 159) confirm.

Clocks
======

``clk_core`` comes from the chip's core clock and ``clk_reg`` from the clock of
the register bus. The two are asynchronous, and all crossings between them are
inside the block. In scan shift the chip must drive both from one tester
source, because the block times the two clocks together in that mode. The
periods are given in *Alanyra-HSB specification*, section Clocks, resets and
modes.

The block's clock trees start at the ``clk_core`` and ``clk_reg`` pins, and
their insertion delays are part of the arcs of the Liberty views. The chip's
tree should deliver ``clk_core`` to the block that much earlier than to its own
registers that talk to the block. The same tree serves both revisions.

.. table:: Clock insertion delay and skew at the block's registers (extracted, ``make clock-skew``, run 159)

   ==========  ======  ====================  ========================  ======================
   Clock       Corner  Insertion, mean (ns)  Skew, all registers (ns)  Skew, port flops (ns)
   ==========  ======  ====================  ========================  ======================
   clk_core    slow    2.701                 0.265                     0.171
   clk_core    fast    1.072                 0.104                     0.068
   clk_reg     slow    2.464                 0.011                     0.011
   clk_reg     fast    1.039                 0.004                     0.004
   ==========  ======  ====================  ========================  ======================

The figures are those of the ECO revision on its layout of run 156, and the
registers include the SRAM clock pins. The base gives the same figures in the
same run.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low. They may be asserted at any
time, asynchronously, and each may be asserted alone. The block synchronizes
their release itself. While a domain is in reset its ports accept nothing.
``llrk_ready`` and ``deck_cmd_ready`` rise within four ``clk_core`` cycles
after the release of ``rst_core_n``. The outcome at each port is given in
*Alanyra-HSB interface*, section Resets.

A core reset makes all stored words undefined until a first transmission
writes them. After a core reset the chip's software must write the process
table again and treat all HARQ processes as empty, so that the next
transmission of each process is a first transmission. A register-domain reset
alone loses no configuration and no stored data.

When ``test_mode`` is 1 the reset pins drive the block's resets directly. They
must then be held high during scan shift.

Register port
=============

The register port is a request/acknowledge port on ``clk_reg``. The host holds
``reg_req`` and the access until ``reg_ack`` is 1 for one cycle, then lowers
``reg_req`` for at least one cycle before the next access. The acknowledge
takes several ``clk_reg`` cycles and must be awaited. A timeout in the bus
bridge must allow for a debug access, which waits for its bank grant. A debug
write to a word that a stream keeps combining (a process of a few words) waits
until that stream stops, so its acknowledge can take as long as the stream. An
access that a core reset cuts off is not acknowledged. If the host still holds
its request, it runs again after the reset against the reset values and is
acknowledged once. The protocol and the register map are given in *Alanyra-HSB
interface*, sections Register port and Register map.

Pins
====

.. table:: Pin sides

   ===============================================  ==================================================
   Pins                                             Placement
   ===============================================  ==================================================
   ``llr0_*``, ``llr1_*``                           West edge
   ``dec0_*``, ``dec1_*``                           East edge
   ``clk_core``                                     South edge, in the gap between banks 6 and 7
   ``clk_reg``, ``rst_reg_n``, ``reg_*``            South edge of the west zone
   ``rst_core_n``                                   South edge
   ``scan_*``, ``test_mode``                        South edges of the west and east zones
   ``VDD``, ``VSS``                                 TopMetal1 straps across the block
   ===============================================  ==================================================

Inputs go to flops at the pins and outputs come from flops. The timing budgets
at the pins are given in *Alanyra-HSB specification*, section Port budgets.
They are counted from the mean clock arrival at the block's port registers.
The minimum external delay is 0, which means an input may change at the clock
edge.

The Liberty views give the port timing below at the slow corner (``make
port-timing`` in run 170, on the views of the layouts of run 156). An input's
figure is its setup time at the pin, and an output's its delay from the clock
pin, with the block's clock insertion delay included, at the smallest
transitions of the tables and a load of 20 fF. The budget is the part of the
period that the port's budget leaves to the block. Both revisions meet every
budget at all three corners.

.. table:: Port timing at the slow corner against the budgets

   =====================  ==========  =============  =============  =============  =============
   Ports                  Arc         Base (ns)      Budget (ns)    ECO (ns)       Budget (ns)
   =====================  ==========  =============  =============  =============  =============
   ``llr*`` inputs        setup       0.730          5.217          0.730          5.000
   ``llr*_ready``         clock-out   3.649          5.217          3.649          5.000
   ``dec*_cmd_*`` inputs  setup       0.280          4.782          0.280          4.583
   ``dec*_cmd_ready``     clock-out   3.524          4.782          3.524          4.583
   ``dec*_out_ready``     setup       0.192          4.348          0.192          4.167
   ``dec*_out_*``         clock-out   3.886          4.348          3.886          4.167
   ``reg_*`` inputs       setup       -1.019         15.000         -1.019         15.000
   ``reg_ack``, rdata     clock-out   2.941          15.000         2.941          15.000
   =====================  ==========  =============  =============  =============  =============

Power
=====

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins ``VDD`` and ``VSS`` are the 24 vertical TopMetal1 straps
of each net, 4 um wide at a pitch of 100 um. The chip feeds the block by
joining its own grid to those straps from TopMetal2. TopMetal2 is left
entirely to the chip, which may route over the block on TopMetal2 only. The
SRAM array supply is joined to ``VDD`` inside the block.

The static IR drop limit of 3% per rail is the block's own share. The chip's
drop from its supply to the block's pins adds to it, and the chip's limit must
leave room for the sum.

.. table:: Power of the bench's workload run (typical corner, extracted)

   ===============  ===========  ============  =================  ======
   Revision         Period (ns)  Power (mW)    Of which clock     Run
   ===============  ===========  ============  =================  ======
   Base             8.695        116.9         23.1               157
   ECO              8.333        122.8         24.2               157
   Ten banks        8.333        135.2         26.5               161
   Low power        8.333        108.1         23.7               161
   Second stepping  8.333        109.7         24.6               157
   ===============  ===========  ============  =================  ======

Runs 157 and 161 are sign-off on the layouts of release 1.7: run 157 on
``hsb``, ``hsb_eco`` and ``hsb_b10_s2``, run 161 on ``hsb_b10`` and on
``hsb_b10_lp``, whose layout is that of release 1.5 byte for byte and whose
figures are those of release 1.5.

The workload keeps both layers combining and both decoder ports streaming, so
it is near the block's peak. Glitch power is not counted.

Feed points
-----------

The chip joins its grid to the block only where its own TopMetal2 straps cross
the block's TopMetal1 pins, through TopVia2. Sign-off therefore feeds each net
at those crossings alone, each a 4 um square on the pin, and not along the
whole length of every pin. The points stand in ``[power] sources`` of both
sign-off configurations, written by ``scripts/feed_points.py`` from the routed
DEF's pins and outline (``make feed-points``), so they follow the layout. The
same rule serves any outline, the ten-bank derivative's included.

The chip's straps are taken to run east to west, across the pins, with VDD and
VSS alternating 100 um apart, so that each net has one strap every 200 um. The
pattern is centred on the block's height. For the outline of 1,553.58 um this
gives eight straps per net, VDD at y = 26.79 + 200k um and VSS at
y = 126.79 + 200k um (k = 0 to 7), and 186 feed points on VDD and 185 on VSS.
Besides the 23 full pins of each net, the short 2 um pins in the row D clock
gap (y = 11 to 227 um) take two VDD points and one VSS point.

The pitch of 200 um is twice the block's own strap pitch and about two and a
half times that of the TopMetal2 grid in the open flow's platform for this kit
(75.6 um). It is taken as the coarsest grid that the chip is expected to lay
over the block, because a sparser grid gives the block the larger drop. A
denser grid only adds feed points and cannot raise the drop, so the figures
below hold for any chip grid that crosses every TopMetal1 pin of a net with a
strap of that net at least every 200 um. The chip must keep to that rule.
Between two feed points a pin has about 1 ohm (TopMetal1 at 0.021 ohm per
square, 200 um by 4 um) and carries about 0.5 mA, so the pins add well under
0.1 mV. In the base the worst VDD drop lies north of the centre
(x = 1,080 um, y = 1,112 um) and the worst VSS drop at the west edge
(x = 17 um, y = 253 um), in run 157.

.. table:: Static IR drop with the feed points (typical corner, workload power)

   ===============  ======  =================  ======
   Revision         Rail    Worst drop         Run
   ===============  ======  =================  ======
   Base             VDD     0.086% (1.03 mV)   157
   Base             VSS     0.093% (1.12 mV)   157
   ECO              VDD     0.090% (1.08 mV)   157
   ECO              VSS     0.097% (1.17 mV)   157
   Ten banks        VDD     0.108% (1.29 mV)   161
   Ten banks        VSS     0.115% (1.38 mV)   161
   Low power        VDD     0.106% (1.27 mV)   161
   Low power        VSS     0.097% (1.17 mV)   161
   Second stepping  VDD     0.092% (1.10 mV)   157
   Second stepping  VSS     0.116% (1.39 mV)   157
   ===============  ======  =================  ======

The ten-bank derivative's outline of 1,712.34 um gives nine straps per net,
VDD at y = 6.17 + 200k um and VSS at y = 106.17 + 200k um (k = 0 to 8), and
209 feed points on VDD and 203 on VSS, which the low-power revision shares.

Current density
---------------

``make current-density`` holds the supply currents of sign-off's IR runs to the
DCCURRENTDENSITY limits of the technology LEF, on every wire and via of both
nets. A wire's width is taken from the DEF, and a cell or SRAM pin is taken at
the layer's minimum width, which overstates its density. LEF gives a cut
layer's limit per square micron, while the kit's values read like a limit per
cut, so the stricter reading is applied. For a Via1 to Via4 cut of 0.19 um that
is 0.0144 mA. The chip's side of each feed point is checked as one TopVia2 cut
and a TopMetal2 strap of the minimum width of 2 um. The worst ratio must not
exceed 1.

.. table:: Worst current against the limit per layer (runs 160 and 163, on the IR results of runs 157 and 161)

   ==================  ============  =====  =====  =========  =========  ===========  ==========================================
   Layer               Limit         Base   ECO    Ten banks  Low power  Second       Where
                                                                         stepping
   ==================  ============  =====  =====  =========  =========  ===========  ==========================================
   Metal1              1 mA/um       0.469  0.492  0.383      0.322      0.401        Cell supply pin, taken at 0.16 um
   Via1 to Via4        0.4 mA/um2    0.618  0.650  0.635      0.513      0.776        Stack from a rail to TopMetal1, 10 cuts
                                                                                      (5 in the second stepping)
   Metal4              2 mA/um       0.178  0.188  0.115      0.111      0.093        SRAM supply pin, taken at 0.2 um
   Metal5              2 mA/um       0.021  0.023  0.014      0.013      0.011        Strap, 2 um wide
   TopVia1             1.4 mA/um2    0.106  0.112  0.093      0.077      0.227        Stack to TopMetal1, 4 cuts (1 in the
                                                                                      second stepping)
   TopMetal1           15 mA/um      0.009  0.010  0.018      0.016      0.011        Pin, near a feed point
   TopVia2 (chip)      10 mA/um2     0.131  0.138  0.203      0.177      0.137        One cut at the busiest feed point
   TopMetal2 (chip)    16 mA/um      0.033  0.035  0.051      0.045      0.035        2 um strap at the busiest feed point
   ==================  ============  =====  =====  =========  =========  ===========  ==========================================

Run 160 measured the base, the ECO revision and the second stepping, and run
163 the derivative. For the low-power revision run 163 found the inputs of
its last measurement (run 128), the IR results of run 161 among them, the same
byte for byte, and kept its result.

The busiest feed point takes 1.06 mA in the base, 1.12 mA in the ECO revision,
1.65 mA in the derivative, 1.44 mA in the low-power revision and 1.11 mA in
the second stepping, and the feed points together take the whole workload
current (97.5, 102.3, 112.6, 90.1 and 91.4 mA per rail). One TopVia2 cut per
crossing is therefore enough for current density. Read per cut instead of per
square micron, the Via1 to Via4 stacks would stand at 0.03 of their limit at
most.

Fill and density
================

The block contains filler cells in every free site of its rows but no metal
fill. Sign-off runs the kit's main deck. The kit's extra rules and its antenna
deck made stricter, so that a net counts as protected only by a diode of its
own, both find no marker on the layout of every level of release 1.7 (runs
153, 158, 161 and 163; the low-power revision's layout, that of release 1.5,
in run 153).

The kit's density rules ran on every layout of release 1.7 (run 164, ``make
drc-density-NAME``). With no metal fill, every level misses the global
minimum density of every layer from Activ to TopMetal2 and exceeds no
maximum, as the layouts of releases 1.0 to 1.4 did (run 77):

.. table:: Global density without fill on the layouts of release 1.7, run 164 (%)

   =========  ===========  =======  ===========  ===========  ==============  ==============
   Layer      kit's range  ``hsb``  ``hsb_eco``  ``hsb_b10``  ``hsb_b10_lp``  ``hsb_b10_s2``
   =========  ===========  =======  ===========  ===========  ==============  ==============
   Activ      35 to 55     34.6     34.6         34.6         34.2            34.6
   Metal1     35 to 60     32.5     32.5         32.4         31.7            32.9
   Metal2     35 to 60     20.6     20.6         20.4         19.7            21.5
   Metal3     35 to 60     25.9     25.9         27.4         26.0            29.0
   Metal4     35 to 60     24.9     24.9         27.1         26.4            27.7
   Metal5     35 to 60     15.1     15.1         16.2         16.2            16.1
   TopMetal1  25 to 70     7.9      7.9          8.0          8.0             8.0
   TopMetal2  25 to 70     0        0            0            0               0
   =========  ===========  =======  ===========  ===========  ==============  ==============

TopMetal2 is the chip's layer and holds nothing of the block. Metal2 and Metal5
also miss the 25% minimum in 800 um windows (15 windows in the eight-bank
levels, 24 in the ten-bank levels), and Metal3 and Metal4 that of up to 9 and 4
windows (none in the second stepping). The chip's fill must therefore reach
inside the block's outline on Metal1 to TopMetal1, working on the merged GDS
rather than around the block's LEF obstructions, and the chip's density check
covers the block.

Scan and test
=============

The block has full scan in 27 chains, balanced to within one flop, with one
``scan_in`` and one ``scan_out`` bit per chain on the south edge, chains 0 to
12 on the west part and 13 to 26 on the east part. In release 1.7 each chain
holds 476 or 477 flops (12,852 in all, run 159). The chip holds ``scan_en``
and ``test_mode`` at 0 in functional use and at 1 in scan shift. Shift runs at
25 MHz, with ``clk_core`` and ``clk_reg`` driven from one tester source. The
register-clock flops sit at the head of one chain behind a lockup latch, which
is safe only when both clocks come from that one source. The block's
constraints cover two modes, ``func`` and ``shift``. The ``shift`` SDCs of the
two revisions differ only in the reference register of the port delays, the
one whose clock arrival is nearest the mean in each layout. A shift simulation
of the routed netlist passes through every chain of both revisions (run 159).

Hand-off views
==============

Each revision is handed off from its own routed database into a folder of its
own, by ``make handoff`` (all five), ``make handoff-base``, ``make handoff-eco``,
``make handoff-b10``, ``make handoff-b10_lp`` or ``make handoff-b10_s2``.

.. table:: Revisions and their views

   ================  ==============================  ======================
   Revision          Folder                          Routed database
   ================  ==============================  ======================
   115 MHz base      ``build/handoff/hsb/``          ``build/pnr/``
   120 MHz ECO       ``build/handoff/hsb_eco/``      ``build/eco/``
   Ten banks         ``build/handoff/hsb_b10/``      ``build/b10/pnr/``
   Ten banks, low    ``build/handoff/hsb_b10_lp/``   ``build/b10_lp/pnr/``
   power
   Second stepping   ``build/handoff/hsb_b10_s2/``   ``build/b10_s2/pnr/``
   ================  ==============================  ======================

.. table:: Views in each folder (CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C)

   ================  ==========================  ===============================================================
   View              File                        Content
   ================  ==========================  ===============================================================
   Routed database   ``hsb.odb``                 Copy of the final routed database
   GDS               ``hsb.gds``                 Layout with the kit's cell and SRAM layouts merged
   LEF               ``hsb.lef``                 Abstract: outline, pins, obstructions over the used layers
   Netlist           ``hsb.v``                   Routed netlist with the scan chains
   SPEF              ``hsb_CORNER.spef``         Parasitics at each corner (note 1)
   Liberty           ``hsb_CORNER.lib``          Timing model at each corner, each written alone (note 2)
   SDC               ``hsb_func.sdc``,           Constraints of each mode with every value written as a number
                     ``hsb_shift.sdc``           (note 3)
   Timing reports    ``hsb_CORNER.MODE.rpt``     Setup and hold of ``func`` and ``shift`` at each corner, with
                                                 WNS, TNS and the 20 worst paths of each path group (note 1)
   Timing summary    ``summary.txt``             WNS, TNS and worst slack of each report
   Port timing       ``ports.txt``               The Liberty views' port arcs against the budgets
   ================  ==========================  ===============================================================

Notes:

1. One extraction of the routed database with the kit's nominal rules, each
   via at the technology LEF's resistance, is the typical corner's SPEF. The
   slow and fast SPEFs are the same extraction with the capacitance scaled by
   1.12 and 0.88. The extraction sees each SRAM as its LEF abstract, as the
   router did, so wires over the SRAMs are extracted against the abstract's
   obstructions, not against the SRAM's own metal. The timing reports and the
   Liberty arcs are estimates in that respect. Against sign-off, which
   extracts afresh (run 166), the reports of run 170 read 6 to 130 ps less
   setup and hold slack in every mode and at every corner on the base and its
   ECO revision, and between 119 ps less and 15 ps more on the ten-bank
   levels.
2. The SRAMs are timed by their own Liberty at each corner, with no
   typical-only model. The SRAM's fast view is characterized at -55 C and the
   cells at -40 C. The models are written without the driving cell, and they
   leave out the path exceptions of the register crossing, so arcs across it
   are tighter than the constraints.
3. Each port delay counts from a reference pin, the register whose clock
   arrival at the slow corner, on the extracted tree, is nearest the mean.

Ten-bank derivative
===================

The derivative holds 5,120 words (81,920 soft bits) in ten SRAMs and runs the
core clock at 120 MHz. Its ports, clocks, modes, resets and port budgets are
those of the eight-bank block, with the widths and the outline below. Its
views lie in ``build/handoff/hsb_b10/`` with the same file names, so they must
not be mixed with the eight-bank views.

.. table:: What differs in the derivative

   ==============================  ==============================  ===============================
   Item                            Eight banks                     Ten banks
   ==============================  ==============================  ===============================
   ``deck_cmd_start``              12 bits                         13 bits
   Scan chains                     27 (``scan_in[26:0]``)          32 (``scan_in[31:0]``)
   Die                             2,313.12 x 1,553.58 um          2,549.76 x 1,712.34 um
   SRAM rows from north            2, 2, 2, 2                      3, 2, 2, 3
   ``clk_core`` pin                gap between banks 6 and 7       gap between banks 7 and 8
   Decoder command to first word   6 or 7 cycles                   7 or 8 cycles
   ``STATUS``                      0x001B0801                      0x00200A01
   ==============================  ==============================  ===============================

The south pins other than ``clk_core`` enter beside the ends of row D, the
register port, resets, ``test_mode``, ``scan_en`` and chains 0 to 15 at the
west end and chains 16 to 31 at the east end. A write of a process base or
start offset, or of ``DEBUG_ADDR``, is acknowledged about 15 core cycles later
than at eight banks. Software must not write the entry of a process while a
``sop`` beat or command of it can be accepted, because the beat or command
could take old and new values together (*Alanyra-HSB interface*, section
Ten-bank derivative).

.. table:: Port timing of the derivative at the slow corner and 8.333 ns (``build/handoff/hsb_b10/ports.txt``, run 159)

   =====================  ==========  ==========  ===========
   Ports                  Arc         Worst (ns)  Budget (ns)
   =====================  ==========  ==========  ===========
   ``llr*`` inputs        setup       1.784       5.000
   ``llr*_ready``         clock-out   4.293       5.000
   ``dec*_cmd_*`` inputs  setup       1.082       4.583
   ``dec*_cmd_ready``     clock-out   3.200       4.583
   ``dec*_out_ready``     setup       0.744       4.167
   ``dec*_out_*``         clock-out   3.449       4.167
   ``reg_*`` inputs       setup       -0.597      15.000
   ``reg_ack``, rdata     clock-out   2.903       15.000
   =====================  ==========  ==========  ===========

Every budget is also met at the typical and fast corners.


Low-power revision of the derivative
====================================

``hsb_b10_lp`` is the ten-bank derivative with register clock gates, for a
chip that takes the derivative and needs less power. Function, registers,
ports, clocks, modes and port budgets are those of ``hsb_b10``. Its outline,
pins and pin order, SRAM placement, power grid and feed points are those of
``hsb_b10`` of the same release, so a floorplan made for ``hsb_b10`` holds.
The LEF views of the two have the same pins and shapes and differ only in the
antenna figures of the pins. Its views lie in ``build/handoff/hsb_b10_lp/``
and must not be mixed with those of ``hsb_b10``. The chip's scan sequence is
the same, since every inferred gate takes ``scan_en`` and passes the clock in
shift.

Release 1.7 keeps the layout of release 1.5 for this revision, and the
figures of this section are measured on it. The clock tree is deeper behind
the gates, which moves the arcs of the timing views. Insertion delay of
``clk_core`` at the slow corner is 2.37 to 2.92 ns (mean 2.68 ns) against 2.32
to 2.67 ns (mean 2.51 ns) in ``hsb_b10`` (``make clock-skew``, run 159), so
the chip's tree must deliver the core clock to the revision earlier than to
``hsb_b10``, by the latency that its Liberty views give. The SRAMs are clocked earlier than their
bank's registers on purpose (the tree may spend 0.3 ns of skew), which the
views include.

.. table:: Port timing of the low-power revision at the slow corner and 8.333 ns (``build/handoff/hsb_b10_lp/ports.txt``, run 159)

   =====================  ==========  ==========  ===========
   Ports                  Arc         Worst (ns)  Budget (ns)
   =====================  ==========  ==========  ===========
   ``llr*`` inputs        setup       1.062       5.000
   ``llr*_ready``         clock-out   3.334       5.000
   ``dec*_cmd_*`` inputs  setup       0.719       4.583
   ``dec*_cmd_ready``     clock-out   3.885       4.583
   ``dec*_out_ready``     setup       -0.029      4.167
   ``dec*_out_*``         clock-out   4.061       4.167
   ``reg_*`` inputs       setup       -1.481      15.000
   ``reg_ack``, rdata     clock-out   3.442       15.000
   =====================  ==========  ==========  ===========

Every budget is also met at the typical and fast corners. The power on the
workload is given in section Power.

Second stepping of the ten-bank derivative
==========================================

``hsb_b10_s2`` is the ten-bank block for the chip's next stepping. It is a new
boundary, not a drop-in for ``hsb_b10`` or ``hsb_b10_lp``: outline, pin
positions, SRAM placement, power grid and feed points all differ from 1.1 and
1.2, so the chip's floorplan must be made again from its LEF view
(``build/handoff/hsb_b10_s2/``). Ports, widths, clocks, modes, resets, port
budgets, scan chains and the register map are those of the derivative.

.. table:: What the chip sees against 1.1 and 1.2

   ===========================  ===================================  ============================
   Item                         ``hsb_b10``, ``hsb_b10_lp``          ``hsb_b10_s2``
   ===========================  ===================================  ============================
   Die                          2,549.76 x 1,712.34 um               2,506.08 x 1,651.86 um
   Row D, from the west         SRAMs at x = 106.68 um               SRAMs at x = 80.28 um
   ``clk_core`` pin             x = 900.96 um                        x = 874.56 um
   TopMetal2 feed straps        VDD y = 6.17 + 200k um               VDD y = 75.93 + 200k um
                                VSS y = 106.17 + 200k um             VSS y = 175.93 + 200k um
   ===========================  ===================================  ============================

The SRAM rows keep 1.1's arrangement of three, two, two and three around two
streets, scaled to the smaller outline. Every pin stands on the same edge as
in 1.1 and in the same order along its stretch of edge, so the chip's bus
order to the demapper, the decoder and the register interface holds; only the
positions along the edges change. The south pins are denser: 112 on 115 tracks
west of row D and 32 on 36 east of it, one on each Metal2 track. The grid
keeps the pitch and the layers of 1.1 on the new outline, and the chip's
TopMetal2 straps must cross every TopMetal1 pin of a net at least every 200
um, as in section Feed points, which gives the IR drop from those feed points
with that of the other levels.

The clock network is gated as in ``hsb_b10_lp``. Insertion delay of
``clk_core`` at the slow corner is 2.25 to 2.83 ns (mean 2.55 ns, run 159),
between those of ``hsb_b10`` and ``hsb_b10_lp``, and the SRAMs are clocked
earliest, which the timing views include. The timing views must be
those of ``build/handoff/hsb_b10_s2/``.

.. table:: Port timing of the second stepping at the slow corner and 8.333 ns (``build/handoff/hsb_b10_s2/ports.txt``, run 159)

   =====================  ==========  ==========  ===========
   Ports                  Arc         Worst (ns)  Budget (ns)
   =====================  ==========  ==========  ===========
   ``llr*`` inputs        setup       1.149       5.000
   ``llr*_ready``         clock-out   3.471       5.000
   ``dec*_cmd_*`` inputs  setup       0.297       4.583
   ``dec*_cmd_ready``     clock-out   3.680       4.583
   ``dec*_out_ready``     setup       0.272       4.167
   ``dec*_out_*``         clock-out   3.929       4.167
   ``reg_*`` inputs       setup       -1.147      15.000
   ``reg_ack``, rdata     clock-out   4.389       15.000
   =====================  ==========  ==========  ===========

Every budget is also met at the typical and fast corners. The power on the
workload is given in section Power.

