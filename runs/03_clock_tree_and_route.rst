Clock tree and routing
======================

The clock tree, global route, detailed route, fill and GDS stages were added and
run from the floorplan each time (``make detail_route gds handoff``, 8 threads
for routing). Figures are from the flow's own timing, slow corner at 8.695 ns
for setup and fast corner for hold, on parasitics scaled as the sign-off command
reads IHP (capacitance x1.12 slow, x0.88 fast).

Gaps between the SRAMs
----------------------

The first global route on the clock-tree database overflowed by 1,051 tracks,
570 of them in the 10 um gap between the SRAMs of rows B and C and 120 in the
gap of row A. About 100 bank buses (the capture registers of banks 4 to 7 and
the debug write data, to and from the return multiplexer in the middle of the
north street) crossed those gaps on Metal2 and Metal4, through about 40 tracks.
The floorplan now closes the gaps of rows A to C on Metal2 to Metal4, so that
north to south traffic uses the zones as the plan intends, and row D keeps its
gap for the clock. Easing the Metal2 and Metal3 adjustments from 0.65 and 0.5
to 0.5 and 0.35, where every overflowing edge had free physical tracks, took
the overflow to 55.

Closing the gaps sent the clock trunk to the north street round rows B and C.
After global route the north street clocks arrived about 0.25 ns late, with
557 ps of skew. The tree is now evened out on the routed clock wires at the
start of global route (``repair_clock_tree``), which takes the skew to about
190 to 280 ps.

Setup after extraction
----------------------

The first detailed route was clean in 28 s, but extracted setup was -0.156 ns
(``g_bank[3]`` request row to the SRAM's ``A_ADDR[7]``), while the nominal
extraction read +0.307 ns on the same path. Two weak drivers on 0.24 and
0.13 pF lost 0.46 ns to the extra 12% of capacitance. The routed repair now
reads the scaled SPEF of each corner, and keeps a setup margin of 0.15 ns.

Shift-mode hold
---------------

In shift mode both clocks come from one tester source and are timed together.
A check of the routed layout one mode and corner at a time failed hold by up to
1.37 ns on every path from the register clock to the core clock (the request
level and the payload into the register file), because the register-clock tree
was about 1.9 ns shorter than the core tree. The library's hold arcs at the D
pins have no scan-enable condition, so these functional crossings are checked in
shift mode too. Delay cells at the register-clock root now level the two trees
(five cells, 2.536 against 2.489 ns at the clock tree), and hold is repaired in
both modes.

Results
-------

.. table:: Runs from the floorplan to GDS

   ===  ============  =========  ===  =========  =========  ==========  ===  ======  ============
   Run  Stage         Setup WNS  TNS  Hold slow  Hold fast  Overflow    DRC  Cells   Area (um2)
   ===  ============  =========  ===  =========  =========  ==========  ===  ======  ============
   3    final         +0.333     0    +0.357     +0.124     46 (GR)     0    82,417  1,366,465
   5    final         +0.221     0    +0.361     +0.116     19 (GR)     0    82,909  1,370,407
   7    final         +0.158     0    +0.368     +0.122     30 (GR)     0    84,100  1,381,165
   8    cts           +0.641     0    +0.215     +0.100                      80,646  1,353,700
   8    global_route  +0.526     0    -0.087     -0.119     115              82,365  1,360,219
   8    final         +0.316     0    +0.385     +0.135                 0    83,949  1,373,822
   ===  ============  =========  ===  =========  =========  ==========  ===  ======  ============

Run 3 shows shift-mode hold failing (not counted in its columns); from run 4 on
the shift mode is repaired. Run 8 adds a buffer at every port (345 input and
196 output buffers), which the sign-off electrical check asks for, and is the
layout that the sign-off run of the next record judges. A second run from the
same scripts gave the same figures.

.. code-block:: text

   read path SRAM -> cap_data          +0.701 ns (slow)
   paths into the SRAM                 +0.350 ns (slow)
   hold into the SRAM                  +0.145 ns (fast), +0.385 ns (slow)
   SRAM A_CLK                          17 to 34 ps ahead of its capture registers
   minimum period of the Liberty view  8.379 ns (slow)

What is left: the global route still overflows by 115 tracks against the
adjusted capacity, one or two tracks on an edge with free physical tracks, and
the detailed router ends with no violation by its fifth iteration in every run.
About 3,900 hold buffers come from the 0.1 ns hold margin applied everywhere.
The routed block has 83,949 cells. The Liberty view's minimum period of
8.379 ns leaves the 120 MHz revision 46 ps short before any ECO.
