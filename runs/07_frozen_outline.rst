Frozen outline
==============

Up to run 14 the floorplan stage derived the core from the netlist's cell area
at 56% utilization and an aspect of 3:2. That is how run 11 came out with a
die that missed the goal set at RTL freeze: the same netlist with a different
scan swap list gave another area and so another outline. After RTL freeze the
outline is an input, so the floorplan settings now give the core as numbers
(2,292.96 x 1,530.90 um at a margin of 10.08 x 11.34 um), and the floorplan
check compares the die and core with them and still holds the utilization at
the floorplan to 56% within one point.

Run 15 rebuilt the base from the frozen netlist with these settings (``make
gds``, 5 minutes on 4 and 8 threads). The routed netlist and the DEF are the
same, byte for byte, as those of run 14, and so are the flow's figures.

.. table:: Base before and after

   ============================  ====================  ====================
   Figure                        Run 14                Run 15
   ============================  ====================  ====================
   Die                           2,313.12 x 1,553.58   2,313.12 x 1,553.58
   Utilization at floorplan      55.9%                 55.9%
   Flow setup WNS, slow (ns)     +0.157                +0.157
   Flow hold WNS, fast (ns)      +0.128                +0.128
   Placed cells                  82,875                82,875
   Router violations             0                     0
   ============================  ====================  ====================

The floorplan check (``make check-floorplan``) reports::

   PASS utilization: 55.9% at the floorplan with scan, target 56%
   PASS outline: core 2292.96 x 1530.90 um, die 2313.12 x 1553.58 um, frozen core 2292.96 x 1530.90 um

The sign-off figures of the rebuilt base are those of the sign-off runs
recorded later in this folder.
