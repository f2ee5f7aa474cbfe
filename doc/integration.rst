=============================
Alanyra-HSB integration notes
=============================

The HARQ soft-combining buffer ``hsb`` is delivered as a hard block for the
small-cell baseband chip, where it sits behind the four-antenna MIMO demapper
and feeds the turbo decoder. It has one supply, two clocks and no power
domains. It is delivered in two revisions that share one outline, pin list and
pin placement, so the chip can take either without a floorplan change.

Revisions
=========

.. table:: Revisions

   ============  ==============  ==============================================================
   Revision      Core clock      Content
   ============  ==============  ==============================================================
   Base          115 MHz         Frozen netlist, placed and routed
   ECO           120 MHz         Timing ECO on the routed base, equivalent to the frozen netlist
   ============  ==============  ==============================================================

The ECO revision is for the stepping in which the turbo decoder, which shares
the core clock, moves to 120 MHz. Function, outline, pins, SRAM placement,
power grid and clock tree structure are the same in both. Only cell sizes,
buffers and small cell moves differ. The Liberty view, netlist, SPEF and GDS
of one revision must therefore not be mixed with those of the other. The LEF
view is the same.

Clocks
======

``clk_core`` comes from the chip's core clock and ``clk_reg`` from the clock of
the register bus. The two are asynchronous, and all crossings between them are
inside the block. In scan shift the chip must drive both from one tester
source, because the block times the two clocks together in that mode. The
periods are given in *Alanyra-HSB specification*, section Clocks, resets and
modes.

The block's clock tree starts at the ``clk_core`` pin, and its insertion delay
is part of the arcs of the Liberty view.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low. They may be asserted at any
time, asynchronously, and each may be asserted alone. The block synchronizes
their release itself. While a domain is in reset its ports accept nothing, and
a port becomes ready a few cycles after the release. The outcome at each port
is given in *Alanyra-HSB interface*, section Resets.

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
until that stream stops, so its acknowledge can take as long as the stream. The
protocol and the register map are given in *Alanyra-HSB interface*, sections
Register port and Register map.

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
at the pins are given in *Alanyra-HSB specification*, section Port budgets. They are counted from the mean clock arrival at the block's port
registers. The minimum external delay is 0, which means an input may change
at the clock edge.

Power
=====

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps.
TopMetal2 is left entirely to the chip, which connects its grid to the
TopMetal1 straps and may route over the block on TopMetal2 only. The SRAM
array supply is joined to ``VDD`` inside the block.

The static IR drop limit of 3% per rail is the block's own share, measured from
its TopMetal1 pins. The chip's drop from its supply to those pins adds to it,
and the chip's limit must leave room for the sum.

Scan and test
=============

The block has full scan with one ``scan_in`` and one ``scan_out`` bit per
chain, and ``SCAN_CHAINS`` is 27. The chip holds ``scan_en`` and
``test_mode`` at 0 in functional use and at 1 in scan shift. The register-clock
flops sit at the head of one chain behind a lockup latch, which is safe only
when both clocks come from the one tester source. The block's constraints
cover two modes, ``func`` and ``shift``.

Hand-off views
==============

.. table:: Views of the 115 MHz base revision (``make handoff``, into build/handoff/)

   ==========  ====================================================  ====================================
   View        Content                                               Status
   ==========  ====================================================  ====================================
   GDS         Full layout with the SRAMs merged (``hsb.gds``)       built
   LEF         Outline, pins and obstructions (``hsb.lef``)          built
   Liberty     Timing model at the slow and fast corners             built; typical corner not written
   Netlist     Routed Verilog netlist with the scan chains           built
   SPEF        Extracted parasitics at the slow and fast corners     built
   SDC         ``func`` and ``shift`` modes, written out as numbers  built
   ==========  ====================================================  ====================================

The 120 MHz revision's views are not built yet, because its ECO has not been
made. The SDCs are written from the routed database after the clock tree, so
each port delay counts from the mean clock arrival of the block's own tree
through a reference pin, and they need no file of this repository.

The views are built by the Makefile from the routed database of each
revision.
