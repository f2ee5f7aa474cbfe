Release 1.7 at the release bars, and CI in four streams
=======================================================

The sign-off runs of release 1.7 (runs 157 and 161) were made with
``--record``, which holds a level to its limits but not to the release bars.
Run 166 runs every level at the release bars on the same layouts, and run 167
takes CI from one serial make to four streams side by side.

Release bars (run 166)
----------------------

Each level ran ``signoff run signoff/NAME.toml -j 7 --release`` on its layout
of release 1.7, two levels at a time, after ``make release-compare`` had found
the 24 netlists and layouts equal to ``runs/release_1.7.sha256``. At the
release bars the coverage and mutant figures are those of the design's bench
alone, and nothing may be open.

.. list-table:: Release bars on the layouts of release 1.7 (run 166)
   :header-rows: 1
   :widths: 16 14 12 12 12 20 14

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Mutants, all and control
     - Wall time
   * - ``hsb``
     - SIGNOFF PASS
     - +0.375
     - +0.129
     - 116.95
     - 93.3%, 90.0%
     - 53 min
   * - ``hsb_eco``
     - SIGNOFF PASS
     - +0.225
     - +0.129
     - 122.78
     - 93.3%, 90.0%
     - 45 min
   * - ``hsb_b10``
     - SIGNOFF PASS
     - +0.104
     - +0.051
     - 135.16
     - 93.3%, 95.0%
     - 63 min
   * - ``hsb_b10_lp``
     - SIGNOFF PASS
     - +0.093
     - +0.045
     - 108.14
     - 93.3%, 95.0%
     - 46 min
   * - ``hsb_b10_s2``
     - SIGNOFF PASS
     - +0.129
     - +0.064
     - 109.68
     - 93.3%, 95.0%
     - 50 min

Timing, power, rate and latency read as in the ``--record`` runs to the last
digit. Lines and branches read 99.7% and 99.4% at every level. The last lines
of the base's log::

   PASS  mutants      2 of 2 items passed, 2700 s
           note: survivor 4 (all): rtl/hsb_sram.sv:14: '~write' stuck at 1 in 'enable & ~write', in the logic of g_bank[7].u_bank.u_sram.rdata
           note: survivor 13 (all): rtl/hsb_clock_gate.sv:8: g_decoder[1].u_dec_port.clock_enable stuck at 1 at pin GATE of g_decoder[1].u_gate.u_cell
   PASS  ir           2 of 2 items passed, 2817 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design's bench alone misses two of the 30 mutants at every level: the
SRAM read enable held during a write, and decoder 1's clock enable held at 1.
Neither changes a value at the ports, since no read data is taken in the cycle
after a write and an idle decoder port holds its state with or without a
clock; the extra bench's cell checks catch both. Of the control mutants the
conflict counter's saturation (which needs 2\ :sup:`32` conflict cycles)
survives at every level, and ``dbg_valid`` left out of the core reset at eight
banks. Both are listed in the README.

The release bars leave out the kit's extra DRC rules and its density rules
(over 10,000 cells), which runs 153, 158, 163 and 164 ran on the same GDS
files. The project's own checks were not run again, since the layouts are
those of run 159, except port timing on the new hand-off views (run 170).

CI in four streams (run 167)
----------------------------

CI on a clean clone took 31.3 minutes in run 165, one step after another. The
function checks of the base took 13.4 minutes of it and the derivative's and
second stepping's benches about 4 minutes each, and each of those is mostly
the compile of the bench, which uses few cores. ``make ci`` now runs four
streams side by side, each in its former order and with four sign-off
threads: the base's function checks; the base's flow to detailed placement
with its checks; the derivative with the low-power configuration and the bank
code proof; and the second stepping. The streams share no build or sign-off
folder, and a stream's output is printed when it ends.

.. list-table:: CI on a clean clone with an empty environment
   :header-rows: 1
   :widths: 8 20 36 18 18

   * - Run
     - Commit
     - Streams and load
     - Base bench
     - Whole CI
   * - 165
     - 2f29d84
     - one serial make, eight threads, idle machine
     - 472 s
     - 1,878 s (31.3 min)
   * - 167
     - b2ee18f
     - four streams of four threads, beside the low-power revision's release
       run at seven
     - 1,057 s
     - 1,382 s (23.0 min)
   * - 168
     - 8aab13f
     - base function checks at twelve threads, the other streams at four,
       idle machine
     - 286 s
     - 673 s (11.2 min)

In run 167 the three shorter streams ended after 6.5 minutes and the base's
function checks went on alone to 23 minutes. The bench runs and mutant runs
scale with threads after all, so the base's function checks got twelve threads
(8aab13f). In run 168 the other three streams ended within 7.1 minutes and the
function checks at 11.2, and every step of the serial CI ran and passed, the
floorplan check's and the bank code proof's rejection of their broken inputs
among them. CI passed again on a clean clone of e9c559b, with the records
and hand-off changes of runs 169 and 170, in 588 s (run 171).

Extraction correlation on the layouts of release 1.7 (run 169)
--------------------------------------------------------------

``make extraction-correlation`` had stopped since the ten-bank levels joined
its list, because their layouts had no source folder. With their folders and
settings given, every level's correlation script then stopped on the register
read crossing: ``u_regs.access_rdata[12]`` stands in two path groups (its
maximum delay and its capture clock), so that the script's query for one path
to that end found two. It now keeps each end once, with its worst path, and
times it again in each scene by its worst path.

The four levels took a few minutes at ``make -j4``, and the second stepping
was added to the list after them. The worst setup among the 200 internal ends
at sign-off's extraction reads +0.373, +0.224, +0.105, +0.090 and +0.129 ns
for ``hsb``, ``hsb_eco``, ``hsb_b10``, ``hsb_b10_lp`` and ``hsb_b10_s2``,
against sign-off's +0.375, +0.225, +0.104, +0.093 and +0.129 ns over all
ends. The
whole layouts compare as follows (resistance in kohm):

.. list-table:: Extracted resistance, flow / proposed / sign-off (run 169)
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Resistance (kohm)
     - Proposed extraction against sign-off
   * - ``hsb``
     - 4,556 / 18,163 / 18,240
     - ``u_regs.access_rdata[2]`` setup 0.110 ns faster, margin 0.100
   * - ``hsb_eco``
     - 4,556 / 18,162 / 18,240
     - ``u_regs.access_rdata[2]`` setup 0.109 ns faster, margin 0.100
   * - ``hsb_b10``
     - 22,545 / 22,545 / 22,649
     - within the margins
   * - ``hsb_b10_lp``
     - 19,786 / 19,786 / 19,867
     - within the margins
   * - ``hsb_b10_s2``
     - 20,883 / 20,883 / 20,985
     - within the margins

The ten-bank flows extract as proposed, and their own figures equal it. The
base's flow keeps the platform's tenth of the via resistance, as released, so
its extraction reads a quarter of sign-off's resistance, and 52 of the base's
600 ends and 48 of the ECO revision's more than the margin faster. The summary fails on the two paths above,
and the target exits with that failure.

Hand-off views with their own extraction (run 170)
--------------------------------------------------

Run 169 showed that the base's and the ECO revision's hand-off SPEF files,
Liberty views and timing reports came from the flow's extraction, with a
tenth of the via resistance. Their setup report at the slow corner read
+0.389 ns against sign-off's +0.375 ns. The hand-off now extracts each routed
database again with ``scripts/extract_routed.tcl``, which sets the LEF's via
resistance, and every view of the level is written from that extraction.
``make handoff`` and ``make port-timing`` took about nine minutes for the
five levels, one after another.

.. list-table:: Base views at the slow corner, before and after (``make port-timing``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 159
     - Run 170
     - Budget
   * - ``dec*_out_*`` clock-out (ns)
     - 3.809
     - 3.886
     - 4.348
   * - ``llr*_ready`` clock-out (ns)
     - 3.564
     - 3.649
     - 5.217
   * - ``dec*_cmd_ready`` clock-out (ns)
     - 3.451
     - 3.524
     - 4.782
   * - ``func`` setup, worst slack (ns)
     - +0.389
     - +0.302
     - sign-off +0.375

Every view of every level meets every port budget at all three corners. The
ECO revision's port arcs equal the base's; its closest margin is the decoder
data output, 0.280 ns at 8.333 ns. The ten-bank levels' extractions equal the
flow's in total resistance and capacitance, and their port figures read as in
run 159 to the picosecond. Against sign-off (run 166) the reports now read
6 to 130 ps less setup and hold slack on the base and its ECO revision in
every mode and corner, and between 119 ps less and 15 ps more on the
ten-bank levels.
