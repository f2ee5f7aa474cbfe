Floorplan of ten banks
======================

Runs 33 and 35 to 38 are the trial placements of the derivative ``hsb_b10``
at 8.333 ns that design review findings D1 and D3 ask for, each taken to
global route. They decided the arrangement of design review D1 (rows A and D
of three SRAMs on the north and south edges, rows B and C of two back to back
in the middle, five bank slices in each street), the outline, the fences of
the bank slices and the place of the next-tag counters. The street report
(``scripts/street_report.tcl``) gives the cell area in each street band and
the worst paths into the next-tag counters with the summed bounding boxes of
their nets.

.. table:: Trial placements, setup and hold at the slow and fast corners after global route

   ===  ==========================================  ===========  =========  =========  ========  ============
   Run  Change                                      Utilization  WNS (ns)   Hold (ns)  Overflow  Street fill
   ===  ==========================================  ===========  =========  =========  ========  ============
   33   first arrangement, RTL of 242ef3f            56.0%        +0.142     -0.011     202       68%, 68%
   35   address split RTL, slice fences              58.9%        -0.516     -0.053     207
   36   56% outline, zone mouths kept free           55.8%        +0.380     +0.063     212       64%, 66%
   37   40 um channel through rows B and C           55.8%        -1.802     -0.124     3,233
   ===  ==========================================  ===========  =========  =========  ========  ============

Run 33 placed the netlist of commit 242ef3f, before the address split, on a
core of 2,501.28 x 1,651.86 um (56.0%). Global route met 8.333 ns (+0.142 ns)
with 202 tracks of overflow. Of these, 92 were vertical in one area of 250 x
100 um at the south-west corner of row C, where the west zone meets the south
street. 1,411 of the 5,910 bank slice registers lay outside their street.

Run 35 placed the netlist of run 26, with the split tables, on the same core,
which the larger netlist filled to 58.9%. Each bank slice was fenced in front
of its SRAM's pins during global placement: its registers, and the logic that
drives only its registers or its SRAM, about 59,000 um2 a slice at a density
of 0.6, 125 um deep. No slice register was then outside its street. Setup
failed by 0.516 ns on the grant to next-tag loop:

.. code-block:: text

   u_read_return.next_tag[8]/Q (sdfrbpq_1)            3.707
   _074432_/Y (inv_4)        0.665 pF   slew 0.580    4.028
   rebuffer26108/Y (inv_2)   0.075 pF   slew 0.750    6.409
   ...
   g_bank[9].u_bank.u_sram.u_macro/A_DIN[21]         12.381   slack -0.516

The counter of requester 1 stood in the north street and the other three in
the south street, so the broadcast of its tag to bank 9 ran from the north
street round rows B and C through the west zone, 2.4 ns on one inverter. The
register file sat at the south-west corner of row C (centre at 251, 660 um),
under the 101 tracks of vertical overflow there.

Run 36 set the outline from the netlist of run 26 at 56%: a core of 2,529.60 x
1,689.66 um and a die of 2,549.76 x 1,712.34 um (aspect 1.49). Soft blockages
40 um deep keep cells out of the four places where a zone meets a street beside
rows B and C, though repair buffers may stand there. From the clock tree on,
this run read the platform's Liberty and the technology LEF's via resistance
that the extraction correlation of run 31 asks for. Global route met
timing with +0.380 ns and hold +0.063 ns, and its overflow of 212 tracks moved
into the zones themselves (vertical, 38 at the west zone beside row C, and
horizontal beside the east zone). The counters all stood in the middle of the
south street, and the worst path into them had +0.793 ns:

.. code-block:: text

   loop paths into u_read_return.next_tag*: slack_ns  wire_um (sum of net bounding boxes)  start
      0.793     5131  g_bank[8].u_bank.dbg_req_row[7]$_DFFE_PP0P_/Q -> u_read_return.next_tag[12]$_DFFE_PP0P_/D
      0.831     1317  g_bank[5].u_bank.u_table.entry_row[21]$_DFFE_PP0P_/Q -> u_read_return.next_tag[2]$_DFFE_PP0P_/D

The same layout was then routed in detail (``detail_route``): 0 router
violations, 0 antenna violations, setup +0.109 ns (read-return select into
``ret_data``), the loop into bank 9's SRAM data pins +0.121 ns, hold +0.103
ns, all on the flow's extraction with the LEF's via resistance. So an overflow
of about 210 tracks at global route routes clean here, as 48 did in the base.

Run 37 opened the 10 um gap between the SRAMs of rows B and C to 40 um and
fenced the counters into it, so that the loop crosses between the streets in
the middle of the die. The global router drew the streets' buses through the
channel as well: 1,668 tracks of vertical overflow in it, 3,233 in all, and
setup -1.80 ns. This is the same effect that made the base close its gaps,
and the channel was dropped.

Decision: the arrangement and outline of run 36, with the slice fences, and
the next-tag counters and the logic that drives only them fenced into 120 x 40
um in the middle of the south street, where run 36 had placed them unaided.
The loop then crosses rows B and C once, through a zone, for the banks of the
north street. Its wire is longer than in the base (about 5,100 um of net
bounding boxes against 2,500 um), which finding D3 asks to avoid. It met timing
by 0.12 ns after routing in run 36 and is watched in the later runs.

Seeds
-----

Run 38 placed and routed globally the committed floorplan at placement seeds
1 to 3 (``make seeds-b10``), each in a folder of its own, with the slice and
counter fences. No bank slice register lay outside its street at any seed,
where 1,411 did in run 33.

.. table:: Global route at three seeds, run 38

   ====  =========  =========  ========  ==========
   Seed  WNS (ns)   Hold (ns)  Overflow  Cells
   ====  =========  =========  ========  ==========
   1     +0.255     +0.006     189       102,938
   2     +0.144     -0.040     312       103,453
   3     +0.312     +0.037     175       104,778
   ====  =========  =========  ========  ==========

The setup WNS spreads over 0.17 ns, against 11 ns in the base before its cause
was found (run 16). Seed 2's hold miss is at the fast corner (-0.040 ns, TNS
-0.29 ns) and is left to the repair after routing. Seed 3, the best in setup,
hold and overflow, is pinned in the Makefile (``B10_SEED``), and its folder
went on to detailed routing.

.. image:: run38_seed3_maps.png
   :width: 700
   :alt: cell density and global-route overflow of seed 3

The picture (``make build/b10/pnr/global_route.maps.png``, from seed 3's
global route) gives the cell density in bins of 25 um on the left, from dark
blue (empty) through green (half full) to red (full), and the global router's
overflow on the right, with the SRAMs in grey. The zones beside rows B and C
and the strips in front of the SRAM pins, where the slices are fenced, are the
densest. The zone mouths stay empty. The overflow of 175 tracks lies mostly in
vertical columns at the east end of the north street, where the decoder ports'
zone meets it, and in a few gcells at the west zone.

Not checked in these runs: shift-mode timing beyond hold, and the typical
corner. Run 36's early stages read the kit's Liberty and its later stages the
platform's, so its figures are not repeated by a later build.
