Extra DRC rules on release 1.0
==============================

Runs 27 and 28 ran the kit's extra DRC rules, which the configurations and
every release run of over 10,000 cells leave out, once on each GDS of release
1.0: the base (run 22's ``build/pnr/hsb.gds``) and the 120 MHz revision
(``build/eco/hsb.gds``). Each used a run-time copy of its configuration with
``extra_rules = true`` and the sign-off command's drc check alone
(``make drc-extra-hsb``, ``make drc-extra-hsb_eco``), in a clone of commit
0919c04, outside CI. The two ran side by side, by hand with the commands of that target.

.. table:: Extra rules on the 1.0 layouts

   ========  ================  =======  ===========  ========
   Run       Revision          Items    Markers      Time
   ========  ================  =======  ===========  ========
   27        base, 115 MHz     3 of 3   0            6,993 s
   28        ECO, 120 MHz      3 of 3   0            6,985 s
   ========  ================  =======  ===========  ========

Both passed with no marker, so neither layout changes and there is no 1.0.1
revision. The longest part is the maximum rule set on one core::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 6375.86 seconds

The SRAMs are the kit's black boxes and are not checked inside. The density
rules were not run (``density`` is off, and the block has no metal fill), so
density remains the chip's to check after its fill.
