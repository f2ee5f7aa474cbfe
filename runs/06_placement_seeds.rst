Placement seeds
===============

Run 16 placed the frozen netlist of run 15 with global placement seeds 1 and 2
and took each through the clock tree to global route. The flow's stage scripts
ran unchanged, with ``PLACE_SEED`` set and each seed in its own build folder
(4 threads, 8 for the tree and routing). Seed 3 is the base layout of run 15. A
repeat of seed 3 in the same way gave a byte-identical detailed placement and the
same clock-tree and global-route figures, so the seed is the only difference
between the columns below. Setup is at the slow corner and 8.695 ns, hold is the
worst over both corners and both modes, and overflow is in tracks over the
adjusted capacity.

.. table:: Seeds on the frozen netlist and the current floorplan

   ==============================================  ==============  ==============  ==============
   Figure                                          Seed 1, run 16  Seed 2, run 16  Seed 3, run 15
   ==============================================  ==============  ==============  ==============
   Placed WNS, ideal clocks (ns)                   +1.334          +1.334          +1.333
   Trial global route WNS at placement (ns)        +0.931          +1.069          +0.896
   Bank slice registers outside their street       255             83              184
   Clock tree WNS (ns)                             +0.693          +0.372          +0.228
   Global route WNS (ns)                           +0.921          +0.523          +0.522
   Global route TNS (ns)                           0               0               0
   Global route hold (ns)                          -0.121          +0.056          +0.039
   Global route hold TNS (ns)                      -0.656          0               0
   Global route overflow                           41              35              48
   Nets detoured, with pins in both streets        384 (195)       413 (222)       342 (185)
   Cells at global route                           82,819          81,467          81,748
   ==============================================  ==============  ==============  ==============

A net counts as detoured when the router takes it over 200 um and over twice
the half-perimeter of its pins, among nets of up to 10 pins.

The spread of the first placement record (-11.5 to -0.2 ns over seeds 1 to 3)
is not seen on the frozen netlist. All three seeds meet setup at global route,
within 0.4 ns of each other. Seed 3 has the least setup slack of the three and
the fewest detoured nets.

Cause
-----

The first placement record measured that spread while the 10 um gaps between
the SRAMs of rows A to C were still open. The clock tree and routing record
closed them below Metal5. To test the gaps as the cause, the same three seeds
were placed again from a copy of the flow whose settings leave out the gap
obstructions, with nothing else changed. The spread comes back.

.. table:: The same seeds with the gaps of rows A to C open (run 16)

   ==============================================  ==============  ==============  ==============
   Figure                                          Seed 1          Seed 2          Seed 3
   ==============================================  ==============  ==============  ==============
   Trial global route WNS at placement (ns)        -0.639          -0.682          -2.397
   The same, run 2's layer adjustments (ns)        -0.125          -0.822          -2.196
   Trial route overflow, in the gaps of B and C    158 of 234      112 of 170      9 of 79
   Global route WNS (ns)                           -0.501          +0.850          +0.720
   Global route TNS (ns)                           -7.117          0               0
   Global route hold (ns)                          -0.421          +0.057          -0.123
   Global route overflow                           206             163             128
   Nets detoured, with pins in both streets        644 (552)       604 (506)       600 (501)
   ==============================================  ==============  ==============  ==============

With the gaps open, the placement estimate takes a wire between the north and
south streets straight through the gap of rows B and C, which holds about 40
vertical tracks on Metal2 and Metal4. Most such nets carry the capture, forward
and request registers of banks 4 to 7 into the return multiplexer
(``u_read_return``), which the placer spreads over both streets, and some the
debug handshake of a bank slice left in the other street. The router runs out of
tracks in the gaps and takes most of these nets round through a zone, behind
drivers that repair had sized for the straight wire. About 500 nets with pins in
both streets then run over twice their box, against about 200 with the gaps
closed, and on the worst paths they run at 2.6 to 6.4 times their box. All 20
worst paths of the trial route cross between the streets, for every seed.
Which detoured net lands on the worst path, and how far it goes round, follows
where the seed puts the return multiplexer and the bank slices, so the worst
slack moves by 1.8 ns between seeds. The worst path of seed 3 is typical:

.. code-block:: text

   path 1: slack -2.397, g_bank[4].u_bank.capture_forward$_DFF_PP0_/Q -> u_read_return.ret_data[219]$_DFFE_PP_/D
     cells 9.150 (3 repair buffers 1.999, delay cells 0.000), wires 0.939, wire load 0.981 pF
     regions south_street > north_street > south_street > east_zone
     _073915_/Y     sg13g2_inv_1    1122.7   550.0  south_street  cell 1.427
     _074255_/A2    sg13g2_a22oi_1  1147.8  1007.6  north_street  wire 0.501, 482.6 um apart, net 3384 um routed, 530.3 um box
     _083640_/Y     sg13g2_nand4_1  1150.8  1011.2  north_street  cell 4.544
     rebuffer8537/A sg13g2_buf_1    1151.5   557.8  south_street  wire 0.286, 454.1 um apart, net 2455.2 um routed, 456.7 um box

With the gaps closed, rows B and C are closed to vertical wires across their
whole width, and the placement estimate leads a cross-street wire round through
a zone, so repair sizes its driver for that length. About 200 cross-street
nets still go round, but at most 9 of the 20 worst paths of the trial route
cross between the streets, and none at global route.

What is left
------------

At global route the worst path of every seed runs from the east zone into the
write data pins (``A_DIN``) of a bank at the far end of a street. For seed 1 it
starts at the sequence tag counter ``u_read_return.next_tag[9]`` and ends at
bank 7, and for seed 2 it runs from ``next_tag[2]`` to bank 0. For seed 3 it
starts at bank 0's pending-table row ``entry_row[29]``, which the final
placement left in the east zone at (2,109, 663) um, about 1,700 um from its
SRAM. These are the one-cycle grant paths across the die of the ordering rules.
Each has 54 to 60 points, 10 to 15 repair buffers (2.9 to 4.1 ns) and 0.66 to
1.32 ns of hold delay cells for the SRAM data pins. The wire delay itself is
under 0.3 ns, because the wire shows up as load on the buffers. Their slack
follows where the seed leaves those registers, which accounts for the 0.4 ns
between seeds.

.. code-block:: text

   path 1: slack 0.522, g_bank[0].u_bank.u_table.entry_row[29]$_DFFE_PP0P_/Q -> g_bank[0].u_bank.u_sram.u_macro/A_DIN[55]
     cells 7.728 (13 repair buffers 3.142, delay cells 0.705), wires 0.257, wire load 0.622 pF
     driver to load distance 2505.5 um over 60 points
     longest net net25629 (3 loads), 1368 um
     regions east_zone > north_street > row_A

The global-route overflow of all three seeds sits in the zones and the two
streets, one to three tracks on an edge, with none in the gaps. With the gaps
open it moves to the east zone, where the detours go round (119 of 206 tracks
for seed 1).

.. table:: Global-route overflow by region, tracks

   ============  ======  ======  ======
   Region        Seed 1  Seed 2  Seed 3
   ============  ======  ======  ======
   West zone     21      6       13
   North street  8       18      21
   South street  7       9       9
   East zone     5       2       5
   ============  ======  ======  ======

Seed 1 misses hold at global route by 0.121 ns in shift mode at the fast corner,
on the register port's payload into the register file
(``u_reg_port.core_wdata[18]`` to ``u_regs.proc_start3[158]``, and
``core_addr[0]`` to ``proc_base``). The miss is left after that stage's hold
repair. Its core tree is the longest of the three (2.29 to 2.37 ns at the clock
tree, against 2.01 to 2.07 ns and 2.25 to 2.32 ns) and keeps 291 ps of skew
after the tree repair at global route, against 190 and 226 ps.

.. figure:: run16_worst_paths.png

   Worst setup path of each seed at global route (runs 15 and 16), and of seed
   3 with the gaps open at the trial route of placement, drawn in straight
   lines from cell to cell over the SRAM rows, with bank 0 at the top left.
   The wires themselves go round the SRAMs.

Proposed fix
------------

Seed 3 stays pinned for the base. All three seeds meet setup at global route,
and the 0.4 ns that seed 1 gains comes with the hold miss above. The following
change the base layout or its flow, so they wait for the next base revision:

- Give the bank slices of each street a placement region of that street's
  band, across the whole core with the zone ends, instead of only moving them
  back after the rough placement. The placer then still spreads them, which the
  variant with every bank register held in place could not do in the first
  placement record (28,822 tracks of overflow), and no pending-table row is
  left in the east zone.
- Choose the seed by setup and hold at global route over seeds 1 to 5, rather
  than by detoured nets, and update the comment on the seed in the settings.
- Route the placement report's trial route after the base period's
  constraints (see below).

Not checked
-----------

Seeds 1 and 2 and the gaps-open layouts were not taken to detailed route,
extraction or sign-off, so it is not known whether the detailed route's repair
closes seed 1's hold miss. The -11.5 ns of the first placement record was not
reproduced, because its netlist no longer exists. On the frozen netlist the open
gaps give at most -2.4 ns, and run 2's layer adjustments change little. That
netlist still had the forward select in front of the capture flop, which the
SRAM capture record found to move with placement, and how much of the rest it
explains is not known. Seeds above 3 and the 120 MHz period were not run.

The placement report routes after reading the 8.333 ns constraints (it times
8.695 ns first), and the route depends on the constraints read last. Routed
after the 8.695 ns constraints, seed 1 gives +1.040 ns instead of +0.931 ns.
The figures above are the report's own.

The path, detour and overflow figures come from ``scripts/path_geometry.tcl``
(``STAGE=global_route``, or ``STAGE=detail_place`` for the trial route), which
lists the worst paths with each cell's position and floorplan region, the
detoured nets, and the overflow by region. The picture comes from
``scripts/path_picture.py`` on those reports. The gaps-open layouts ran the
stage scripts from a copy of ``flow/`` in the build folder with an empty
``gap_blocked_layers``.
