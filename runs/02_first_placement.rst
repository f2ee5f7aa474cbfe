First placement
===============

The synthesized netlist (68,247 cells, 11,576 flops) was placed on the planned
floorplan with scan flops swapped in and 27 chains stitched (``make place``,
seed 3, 4 threads). Figures are at the slow corner with ideal clocks.

.. table:: Placed design

   ========================================  =============================
   Figure                                    Value
   ========================================  =============================
   Die                                       2,293.92 x 1,542.24 um
   Core                                      2,273.76 x 1,519.56 um (1.50)
   Utilization at the floorplan, with scan   55.8%
   Utilization after placement and repair    57.3%
   WNS / TNS at 8.695 ns                     +0.836 / 0
   WNS / TNS at 8.333 ns                     +0.474 / 0
   Trial global route, WNS at 8.695 ns       -0.205
   Trial global route, WNS at 8.333 ns       -0.567
   Global-route overflow                     2,605
   ========================================  =============================

Cause and fix
-------------

The first placements met timing but missed by 6 to 9 ns after a trial global
route. The placer prices a wire across rows B and C by its straight length, but
no vertical layer crosses the two SRAM rows, so the router takes such a wire
round through a zone. Bank-slice registers that the placer had put in the street
of the other half were the cause. The flow now moves each such register into its
own street after the rough placement and holds the capture registers at their
data-out pins for the final placement.

.. table:: Placement variants, earlier netlist

   ======================================================  ====================  ===============  =========
   Variant                                                 Placed WNS 8.695/8.333  Global route WNS  Overflow
   ======================================================  ====================  ===============  =========
   Plain placement                                         -1.037 / -1.399       -8.670           779
   All bank registers held in their street                 +0.068 / -0.294       -6.820           28,822
   Moved registers held, without placement buffering       -1.542 / -1.904       -7.515           13,925
   Registers in the wrong street moved, not held           +0.377 / +0.015       -1.775           2,404
   Moved, and capture registers held at their pins (flow)  +0.623 / +0.261       -0.859           710
   Capture registers only                                  -0.053 / -0.415       -3.456           2,293
   ======================================================  ====================  ===============  =========

Seeds 1, 2 and 3 placed the current netlist almost alike (+0.91, +0.88 and
+0.84 ns at 8.695) but gave global-route WNS of -11.5, -2.3 and -0.2 ns, so the
seed is pinned at 3 and the remaining sensitivity is a known weakness of this
floorplan. The remaining misses are the per-requester return multiplexer
(``u_read_return``), which collects words from both streets. The overflow sits
in the 10 um gaps between the two SRAMs of rows A, B and C and along the pin
edges of rows A and C. Both are taken up at the clock-tree and routing stages.

The Metal5 straps were first run across the whole core, where they cut the
stacked vias from the Metal1 rails to TopMetal1. They now run only over the
SRAMs, 2 um wide at a 40 um pitch, which takes about 58 of the 455 Metal5 tracks
over each bank. TopMetal1 straps are 4 um wide at a 100 um pitch.

Not checked at this stage: IR drop, hold, the clock tree and routing.

The placement of the frozen netlist (run 10, ``make picture``) is in
``doc/placement.png``.
