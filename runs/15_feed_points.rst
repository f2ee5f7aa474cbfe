IR drop at the chip's feed points
=================================

Release 1.0 recorded a static IR drop of 0.11% for the base and 0.12% for the
ECO revision (run 22). Those runs fed each net over all 24 of its TopMetal1
pin shapes along their whole length, as ideal sources, so the pins carried no
current and the drop along them and at the chip's vias was never seen. The
chip joins its grid to the block only where its TopMetal2 straps cross those
pins.

Runs 29 and 30 fed each net at the crossings alone. The feed points stand in
``[power] sources`` of ``signoff/hsb.toml`` and ``signoff/hsb_eco.toml``,
written by ``scripts/feed_points.py`` from the routed DEF for a chip grid with
one TopMetal2 strap per net every 200 um, centred on the block: 186 points on
VDD and 185 on VSS in both revisions. The pitch and its reason are in
*Alanyra-HSB integration notes*, section Power. The layouts were those of
release 1.0 (commit 0919c04), unchanged. Each run was
``signoff run CONFIG --only power,ir -j 2`` with its own output folder. The
ir check needs the workload's power, and the power check brought in the
netlist simulation for the activity and the extraction. The two runs went side
by side, power in 10 minutes and ir in 18.

.. code-block:: text

   run 29, signoff/hsb.toml --only power,ir
   PASS  power        4 of 4 items passed, 621 s
   PASS  ir           2 of 2 items passed, 1076 s
           note: static, with ideal supplies: VDD at the 186 points of power.sources; VSS at the 185 points of power.sources
     drop/VDD  0.12058 % (at most 3), 1.45 mV at _072599_ (591.381, 551.433)
     drop/VSS  0.10217 % (at most 3), 1.23 mV at _073305_ (463.223, 547.77)

   run 30, signoff/hsb_eco.toml --only power,ir
   PASS  power        4 of 4 items passed, 608 s
   PASS  ir           2 of 2 items passed, 1062 s
     drop/VDD  0.12525 % (at most 3), 1.5 mV at _073336_ (595.221, 551.433)
     drop/VSS  0.09725 % (at most 3), 1.17 mV at _076924_ (465.143, 548.43)

The drop rose by 0.01 points or less. The worst cells lie where they did in
run 22, west of the centre, and their drop lies in the Metal1 rails and the via
stacks beneath them, not along the TopMetal1 pins. The busiest feed point
takes 0.99 mA (base) and 1.04 mA (ECO), and all the feed points of a net take
its whole workload current, 91.4 and 96.0 mA, which confirms that the currents
were read completely.

``make current-density`` then held the currents of both runs to the technology
LEF's limits. It first failed on a copy of the LEF whose Metal5 limit was
lowered a thousandfold (``FAIL Metal5: 21.102 times its limit`` on the base,
22.337 on the ECO revision), then passed both:

.. code-block:: text

   PASS current density: worst ratio 0.854 on Via1 over 809954 segments
   PASS current density: worst ratio 0.828 on Via1 over 810875 segments

.. table:: Run 22 against runs 29 and 30

   =======================================  ===============  ===============  ===============  ===============
   Figure                                   Base, run 22     Base, run 29     ECO, run 22      ECO, run 30
   =======================================  ===============  ===============  ===============  ===============
   Feed                                     whole pins       371 points       whole pins       371 points
   Drop, VDD                                0.112%           0.121%           0.116%           0.125%
   Drop, VSS                                0.100%           0.102%           0.095%           0.097%
   Current ratio, Via1 to Via4 stack        0.855            0.854            0.828            0.828
   Current ratio, Metal1                    0.390            0.393            0.396            0.398
   Current ratio, Metal5                    0.016            0.021            0.017            0.022
   Current ratio, TopVia1                   0.125            0.125            0.121            0.121
   Current ratio, TopMetal1                 0.000            0.008            0.000            0.009
   Current ratio, TopVia2 (chip, one cut)                    0.122                             0.128
   =======================================  ===============  ===============  ===============  ===============

The current ratios of run 22 come from the same check on that run's currents.
Its feed-point figures mean nothing there, because every pin was a source.

Not checked: the chip's own drop up to the feed points, which sign-off takes as
ideal; the chip's TopVia2 and TopMetal2 at a crossing, which are only bounded
by one cut and a 2 um strap; current density at the slow corner, since the ir
check solves at the typical corner. Cell and SRAM supply pins are taken at the
layer's minimum width, so their ratios are upper bounds. The Via1 to Via4
stacks are held to the per-square-micron reading of the LEF limit, and would
stand at 0.03 per cut. The ten-bank derivative's configuration has no feed
points yet, because its layout does not exist. The ir drop is not a recorded
figure of ``runs/signoff.csv``, so the ``record`` check is not affected.
