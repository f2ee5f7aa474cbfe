Density rules on the four levels
================================

No level carries metal fill, and no run before this one had read the kit's
density rules on any of them. Run 77 ran them once on each level's GDS as run 76
built it (a clean clone of commit 53cb75e, the release 1.2 layouts): the
sign-off command's drc check alone, from a run-time copy of each level's
configuration with ``density = true`` under ``[decks]`` (``make
drc-density-NAME``, outside CI), two levels side by side with 7 threads each.

Every level fails the same rules, all of them minimum densities; the main deck
(590 rules) found no marker, both GDS checks against the database passed, and
no maximum density is exceeded anywhere.

.. table:: Density rules without fill, run 77 (markers; a windowed rule counts 800 x 800 um windows)

   ==========  ===========  ===========  ===========  ===========
   Rule        ``hsb``      ``hsb_eco``  ``hsb_b10``  ``hsb_b10_lp``
   ==========  ===========  ===========  ===========  ===========
   AFil.g      1            1            1            1
   M1.j        1            1            1            1
   M2.j        1            1            1            1
   M3.j        1            1            1            1
   M4.j        1            1            1            1
   M5.j        1            1            1            1
   TM1.c       1            1            1            1
   TM2.c       1            1            1            1
   M2Fil.h     15           15           24           24
   M3Fil.h     5            5            4            8
   M4Fil.h     6            6            3            7
   M5Fil.h     15           15           24           24
   time        943 s        1,022 s      1,376 s      1,290 s
   ==========  ===========  ===========  ===========  ===========

The density table of the kit's deck gives the global figures over each die:

.. table:: Global density, run 77 (%), against the kit's minimum and maximum

   ==========  =======  =======  =========  ============  ===========
   Layer       min      max      ``hsb``    ``hsb_b10``   ``hsb_b10_lp``
   ==========  =======  =======  =========  ============  ===========
   Activ       35       55       34.14      34.41         34.01
   GatPoly     15                19.85      19.88         20.39
   Metal1      35       60       31.59      31.90         31.22
   Metal2      35       60       19.94      20.68         19.66
   Metal3      35       60       24.99      27.81         26.24
   Metal4      35       60       23.65      26.66         25.88
   Metal5      35       60       13.27      15.81         15.43
   TopMetal1   25       70       7.87       7.96          7.96
   TopMetal2   25       70       0.00       0.00          0.00
   ==========  =======  =======  =========  ============  ===========

The ECO revision's figures are within 0.07 points of the base's. With the rows
full of filler cells, Activ stands about 1 point short of its minimum over the
die and Metal1 3 to 4 points; Metal2 to Metal5 lack 7 to 22 points each.
Metal2 and Metal5 fail in every window on every level: the deck steps its
800 um windows by 400 um and adds windows along the top and right edges, which
gives 15 windows on the eight-bank die and 24 on the ten-bank die. TopMetal2
is the chip's layer and empty in the block. A chip that fills its layout with
the block placed in it must therefore fill inside the block's outline on
Metal1 to TopMetal1, from the merged GDS rather than around the block's LEF
obstructions, and keep each layer under its maximum, which the block's own
shapes are far below.

No fill was added to any level: fill in the GDS would change every released
layout, which the releases hold byte for byte. The results of the extra rules
and the stricter antenna deck (runs 27, 28, 46, 47, 73 and 74) stand, since no
layout changed.
