Stricter antenna deck
=====================

The kit's antenna deck counts a net as protected when any diffusion joins it,
so a driver that only a higher metal reaches passes it, although the gate sees
the whole antenna while that metal is being etched. The router's own antenna
check and the sign-off command's check both read the routed database and
passed every layout so far. Run 17 ran a copy of the kit's deck with the
diode test taken out (``make strict-antenna-base``, made at run time in
``build/antenna``), so that a net counts as protected only by a diode of its
own, on the GDS of the base.

The check was first run on a probe, an inverter of the kit whose input is a
Metal2 wire of 1,000 um, and reported it on every metal from Metal2 up with a
ratio of 1,241.5. On the base GDS it found no marker at all.

.. code-block:: text

   PASS antenna: 0 violations in 0 markers of 31 rules, metal ratios up to 220 standing

.. table:: Stricter antenna deck on the base

   ============================  ==============
   Figure                        Run 17
   ============================  ==============
   Markers                       0
   Markers above a ratio of 220  0
   Run time                      35 minutes, one core
   ============================  ==============

With no marker, no diode is added where nets meet the SRAM inputs, and the
base is not rebuilt for antennas.
The ECO revision's GDS is checked in the same way (``make
strict-antenna-eco``). The deck is not run in CI or by ``make signoff``,
because it takes over half an hour on one core.
