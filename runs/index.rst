Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow
corner and 8.695 ns, hold is the worst hold slack over the fast and slow
corners, overflow is the global router's, and DRC is the router's own count
(the sign-off DRC is in the sign-off records). Area is standard-cell area.

.. table:: Run table

   ===  =================================  ========  ========  =========  ========  ===  ==========  ===============================
   Run  Stage reached                      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (mm2)  Record
   ===  =================================  ========  ========  =========  ========  ===  ==========  ===============================
   1    synthesis                          -1.747    -67.1                               1.123       01_first_synthesis.rst
   1b   synthesis, timing fixes            -0.173    -1.30                               1.088       01_first_synthesis.rst
   2    detailed placement                 +0.836    0                    2,605          1.291       02_first_placement.rst
   2    trial global route                 -0.205    -0.302               2,605          1.291       02_first_placement.rst
   3    detailed route                     +0.333    0         +0.124     46        0    1.366       03_clock_tree_and_route.rst
   5    detailed route                     +0.221    0         +0.116     19        0    1.370       03_clock_tree_and_route.rst
   7    detailed route                     +0.158    0         +0.122     30        0    1.381       03_clock_tree_and_route.rst
   8    detailed route, port buffers       +0.316    0         +0.135     115       0    1.374       03_clock_tree_and_route.rst
   9    detailed route, last-flag reset    -0.817    -26.456   +0.126     122       0    1.402       04_sram_capture.rst
   10   detailed route, SRAM capture flop  +0.184    0         +0.122     54        0    1.400       04_sram_capture.rst
   11   sign-off, layout of 49d4c3d        +0.181    0         +0.137               0    1.400       05_signoff.rst
   12   sign-off, layout of 49d4c3d        +0.181    0         +0.137               0    1.400       05_signoff.rst
   13   make signoff, clean clone          +0.181    0         +0.137               0    1.400       05_signoff.rst
   14   make signoff, clean clone          +0.181    0         +0.137               0    1.400       05_signoff.rst
   15   detailed route, frozen outline     +0.157    0         +0.128     48        0    1.400       07_frozen_outline.rst
   16   global route, seeds 1 and 2        +0.921    0         -0.121     41        0                06_placement_seeds.rst
   17   stricter antenna deck, base GDS                                                              08_strict_antenna.rst
   18   ECO start, 8.333 ns                -0.204    -0.680    +0.128     48        0    1.400       09_eco_start.rst
   19   ECO round 1, 8.333 ns              +0.071    0         +0.128     48        0    1.401       10_eco_round1.rst
   20   ECO round 2, 8.333 ns              +0.260    0         +0.128     1         0    1.401       11_eco_round2.rst
   21   sign-off, ECO, record              +0.233    0         +0.137               0    1.401       12_release.rst
   22   make signoff, base                 +0.181    0         +0.137               0    1.400       12_release.rst
   22   make signoff, ECO                  +0.233    0         +0.137               0    1.401       12_release.rst
   23   release sign-off, base             +0.181    0         +0.137               0    1.400       12_release.rst
   24   release sign-off, ECO              +0.233    0         +0.137               0    1.401       12_release.rst
   25   stricter antenna deck, ECO GDS                                                               12_release.rst
   26   synthesis, ten banks, 8.333 ns     -0.560    -2.68                               1.340       13_b10_synthesis.rst
   27   extra DRC rules, base GDS                                                                    14_extra_drc.rst
   28   extra DRC rules, ECO GDS                                                                     14_extra_drc.rst
   29   sign-off power and IR, base                                                                  15_feed_points.rst
   30   sign-off power and IR, ECO                                                                   15_feed_points.rst
   31   extraction correlation, 1.0                                                                  16_extraction_correlation.rst
   32   mutant 24 proofs, 1.0                                                                        17_mutant_24.rst
   33   ten banks, trial global route      +0.142    0         -0.011     202            1.629       19_b10_floorplan.rst
   34   bench, coverage, mutants, B=10                                                               18_b10_bench.rst
   35   ten banks, slice fences            -0.516    -12.632   -0.053     207            1.700       19_b10_floorplan.rst
   36   ten banks, 56% outline             +0.380    0         +0.063     212            1.692       19_b10_floorplan.rst
   36   ten banks, detailed route          +0.109    0         +0.103               0    1.693       19_b10_floorplan.rst
   37   ten banks, channel in rows B, C    -1.802    -123.299  -0.124     3,233          1.707       19_b10_floorplan.rst
   38   ten banks, seed 1, global route    +0.255    0         +0.006     189            1.691       19_b10_floorplan.rst
   38   ten banks, seed 2, global route    +0.144    0         -0.040     312            1.702       19_b10_floorplan.rst
   38   ten banks, seed 3, global route    +0.312    0         +0.037     175            1.707       19_b10_floorplan.rst
   38   ten banks, seed 3, detailed route  +0.097    0         +0.051               0    1.708       21_b10_signoff.rst
   40   sign-off, ten banks, record        +0.103    0         +0.046               0    1.708       21_b10_signoff.rst
   41   equivalence, ten banks                                                                       20_b10_equivalence.rst
   42   release sign-off, all three, cut                                                             22_release_1_1.rst
   43   extra DRC rules, ten banks, cut                                                              22_release_1_1.rst
   44   stricter antenna deck, ten banks                                                             22_release_1_1.rst
   45   release sign-off, base             +0.181    0         +0.137               0    1.400       22_release_1_1.rst
   45   release sign-off, ECO              +0.233    0         +0.137               0    1.401       22_release_1_1.rst
   45   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       22_release_1_1.rst
   46   stricter antenna deck, ten banks                                                             22_release_1_1.rst
   47   extra DRC rules, ten banks                                                                   22_release_1_1.rst
   48   ten banks rebuilt, second build                                                              22_release_1_1.rst
   49   equivalence, ten banks, placed                                                               20_b10_equivalence.rst
   50   ten banks rebuilt, make files                                                                24_findings_1_1.rst
   51   synthesis, low power, clock gates                                                1.189       23_b10_low_power.rst
   52   power split and estimate, 1.1                                                                23_b10_low_power.rst
   53   detailed route, low power 1        +0.057    0         +0.051     39        0    1.581       23_b10_low_power.rst
   54   detailed route, low power 2        +0.110    0         +0.060     58        0    1.602       23_b10_low_power.rst
   54   sign-off checks, low power 2       +0.132    0         +0.056                    1.602       23_b10_low_power.rst
   55   arbiter model, round-robin wait                                                              24_findings_1_1.rst
   56   bank code proof, ten banks                                                                   24_findings_1_1.rst
   57   detailed route, low power, make    +0.108    0         +0.056     66        0    1.607       23_b10_low_power.rst
   58   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       25_release_1_2.rst
   58   release sign-off, low power        +0.084    0         +0.056               0    1.607       25_release_1_2.rst
   59   make signoff, four levels                                                                    25_release_1_2.rst
   60   sign-off, low power, record        +0.084    0         +0.056               0    1.607       25_release_1_2.rst
   61   release sign-off, base             +0.181    0         +0.137               0    1.400       25_release_1_2.rst
   62   release sign-off, ECO, cut off                                                   1.401       25_release_1_2.rst
   63   release sign-off, low power, cut                                                 1.607       25_release_1_2.rst
   64   release sign-off, base             +0.181    0         +0.137               0    1.400       25_release_1_2.rst
   64   release sign-off, ECO              +0.233    0         +0.137               0    1.401       25_release_1_2.rst
   64   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       25_release_1_2.rst
   64   release sign-off, low power        +0.084    0         +0.056               0    1.607       25_release_1_2.rst
   65   power recovery stage, low power    +0.106    0         +0.062               0    1.602       26_b10_lp_levers.rst
   66   tree, skew bound 0.3, sign-off     +0.170    0         +0.061                    1.608       26_b10_lp_levers.rst
   67   tree, SRAM pin on capture branch   +0.102    0         +0.056               0    1.609       26_b10_lp_levers.rst
   67   the same, skew bound 0.3           +0.153    0         +0.061               0    1.604       26_b10_lp_levers.rst
   68   detailed route, skew bound 0.3     +0.103    0         +0.056               0    1.600       26_b10_lp_levers.rst
   68   sign-off checks, SRAM hold aim     +0.130    0         +0.073                    1.607       26_b10_lp_levers.rst
   69   routed DEF read back                                                                         26_b10_lp_levers.rst
   70   sign-off, low power, record        +0.130    0         +0.073               0    1.607       26_b10_lp_levers.rst
   71   clean build, four levels, cut                                                    1.607       25_release_1_2.rst
   72   release sign-off, base             +0.181    0         +0.137               0    1.400       25_release_1_2.rst
   72   release sign-off, ECO              +0.233    0         +0.137               0    1.401       25_release_1_2.rst
   72   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       25_release_1_2.rst
   72   release sign-off, low power        +0.130    0         +0.073               0    1.607       25_release_1_2.rst
   73   stricter antenna deck, low power                                                             25_release_1_2.rst
   74   extra DRC rules, low power                                                                   25_release_1_2.rst
   75   equivalence, low power, placed                                                               25_release_1_2.rst
   76   release sign-off, base             +0.181    0         +0.137               0    1.400       25_release_1_2.rst
   76   release sign-off, ECO              +0.233    0         +0.137               0    1.401       25_release_1_2.rst
   76   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       25_release_1_2.rst
   76   release sign-off, low power        +0.130    0         +0.073               0    1.607       25_release_1_2.rst
   77   density rules, four levels                                                                   27_density.rst
   78   rebuild, ten banks and low power                                                             25_release_1_2.rst
   79   functional ECO patch, first form                                                             28_feco.rst
   80   functional ECO patch               +0.100    0         +0.120               0    1.402       28_feco.rst
   81   sign-off, functional ECO           +0.235    0         +0.136               0    1.402       28_feco.rst
   82   synthesis, low power, constraints                                                            29_gating_cause.rst
   83   protocol models, new arbiter rule                                                            model/README.rst
   84   bench, CR1 starvation case                                                                   30_findings_1_2.rst
   85   coverage and mutants, five levels                                                            30_findings_1_2.rst
   86   sign-off, functional ECO, record   +0.235    0         +0.136               0    1.402       28_feco.rst
   87   release sign-off, base             +0.181    0         +0.137               0    1.400       31_release_1_3.rst
   87   release sign-off, ECO              +0.233    0         +0.137               0    1.401       31_release_1_3.rst
   87   release sign-off, ten banks        +0.103    0         +0.046               0    1.708       31_release_1_3.rst
   87   release sign-off, low power        +0.130    0         +0.073               0    1.607       31_release_1_3.rst
   87   release sign-off, functional ECO   +0.235    0         +0.136               0    1.402       31_release_1_3.rst
   88   CI, clean clone                                                                              31_release_1_3.rst
   89   full build from empty, listings                                                              32_content_stamps.rst
   90   fresh dates, one changed byte                                                                32_content_stamps.rst
   91   gating comment, synthesis again                                                              32_content_stamps.rst
   92   extra DRC rules, functional ECO                                             0                33_feco_drc_mutants.rst
   93   stricter antenna, functional ECO                                            0                33_feco_drc_mutants.rst
   94   density rules, functional ECO                                                                33_feco_drc_mutants.rst
   95   coverage and mutants, five levels                                                            33_feco_drc_mutants.rst
   96   synthesis, second stepping         -0.033    -0.033                              1.220       35_b10_s2_layout.rst
   97   trial global route, s2             +0.231    0         +0.047     198            1.601       35_b10_s2_layout.rst
   98   global route, mouths of 60 um      -0.138              +0.001     180                        35_b10_s2_layout.rst
   98   detailed route, second stepping    +0.103    0         +0.057               0    1.604       35_b10_s2_layout.rst
   99   sign-off, second stepping          +0.131    0         +0.044               0    1.604       35_b10_s2_layout.rst
   100  bench, second stepping                                                                       34_b10_s2_function.rst
   101  patched bench, released RTL                                                                  34_b10_s2_function.rst
   102  early check, second stepping                                                                 34_b10_s2_function.rst
   103  coverage and mutants, s2                                                                     34_b10_s2_function.rst
   104  sign-off with record, s2           +0.131    0         +0.044               0    1.604       35_b10_s2_layout.rst
   105  extra DRC rules, second stepping                                            0                35_b10_s2_layout.rst
   106  stricter antenna, second stepping                                                            35_b10_s2_layout.rst
   107  density rules, second stepping                                                               35_b10_s2_layout.rst
   108  CI, clean clone                                                                              36_release_1_4.rst
   109  release sign-off, six levels                                                                 36_release_1_4.rst
   110  CI, clean clone                                                                              36_release_1_4.rst
   111  five layouts, entry from the pins  -0.142                         3,250                      38_release_1_5.rst
   112  five layouts, entry registers      -0.193                         2,138                      38_release_1_5.rst
   113  five layouts, registered lookup    +0.095    0         +0.051     608       0                38_release_1_5.rst
   114  five layouts, pins of 1.4          +0.214    0         +0.118     722       3                38_release_1_5.rst
   115  bench, 1.4 and mended RTL                                                                    37_rtl_mends.rst
   116  derivative, second router call                                    722       3                38_release_1_5.rst
   117  sign-off with record, hsb and s2   +0.126    0         +0.064               0                38_release_1_5.rst
   118  global route, derivative seeds     +0.321    0         +0.039     227                        38_release_1_5.rst
   119  five layouts, derivative seed 2    +0.095    0         +0.051     608       0                38_release_1_5.rst
   120  sign-off with record, eco and b10                                                            38_release_1_5.rst
   121  own checks, three layouts                                                                    38_release_1_5.rst
   122  sign-off with record, b10_lp                                                                 38_release_1_5.rst
   123  own checks, five layouts                                                                     38_release_1_5.rst
   124  release sign-off, second stepping                                                            38_release_1_5.rst
   125  pipeline model, two reads a bank                                                             38_release_1_5.rst
   126  hand-off, port timing, pictures                                                              38_release_1_5.rst
   127  CI, clean clone                                                                              38_release_1_5.rst
   128  current density, four levels                                                                 38_release_1_5.rst
   129  CI, clean clone                                                                              38_release_1_5.rst
   130  sign-off with record, b10                                                                    38_release_1_5.rst
   131  bank-code proof                                                                              38_release_1_5.rst
   132  CI, clean clone                                                                              38_release_1_5.rst
   133  release listing 1.5                                                                          38_release_1_5.rst
   134  five layouts, buffers removed      -0.288    -1.148    +0.051     292       0                39_release_1_6.rst
   135  second stepping, wires cut         -0.789              -0.192     2,574                      39_release_1_6.rst
   136  low-power levels as released       +0.095    0         +0.051     608       0                39_release_1_6.rst
   137  sign-off with record, b10 failed                                                             39_release_1_6.rst
   138  release sign-off, second stepping  +0.126    0         +0.064               0                39_release_1_6.rst
   139  own checks, pictures                                                                         39_release_1_6.rst
   140  base, outputs timed from the port  -0.071                         584       0                39_release_1_6.rst
   141  base, routed output repair         +0.020    0         +0.100     183       0                39_release_1_6.rst
   142  port buffers put back              -0.121              +0.070     183       0                39_release_1_6.rst
   143  derivative keeps its buffers       +0.020    0         +0.052     227       0                39_release_1_6.rst
   144  sign-off, hsb and eco, eco failed                                                            39_release_1_6.rst
   145  release sign-off, b10_lp                                                                     39_release_1_6.rst
   146  CI, clean clone, stopped                                                                     39_release_1_6.rst
   147  base keeps its buffers             +0.095    0         +0.051     608       0                39_release_1_6.rst
   148  CI, clean clone                                                                              39_release_1_6.rst
   149  release sign-off, base                                                                       39_release_1_6.rst
   150  release sign-off, eco                                                                        39_release_1_6.rst
   151  bench, debug write in every bank                                                             39_release_1_6.rst
   152  five layouts against the listing                                                             39_release_1_6.rst
   153  layouts, no synthesis buffers                                                                40_release_1_7.rst
   154  derivative setup margins                                                                     40_release_1_7.rst
   155  base margins, s2 outputs                                                                     40_release_1_7.rst
   156  release 1.7 layouts                                                                          40_release_1_7.rst
   157  sign-off --record                                                                            40_release_1_7.rst
   158  extra DRC rules, strict antenna                                                              40_release_1_7.rst
   159  own checks                                                                                   40_release_1_7.rst
   160  CI, clean clone; current density                                                             40_release_1_7.rst
   161  sign-off --record, b10 and lp                                                                40_release_1_7.rst
   162  density rules, stopped                                                                       40_release_1_7.rst
   163  extra DRC; current density                                                                   40_release_1_7.rst
   164  density rules                                                                                40_release_1_7.rst
   165  CI, clean clone                                                                              40_release_1_7.rst
   166  release sign-off, five levels                                                                41_release_bars_1_7.rst
   167  CI in four streams, loaded                                                                   41_release_bars_1_7.rst
   168  CI in four streams, clean clone                                                              41_release_bars_1_7.rst
   169  extraction correlation, 1.7                                                                  41_release_bars_1_7.rst
   170  hand-off views, own extraction                                                               41_release_bars_1_7.rst
   171  CI, clean clone                                                                              41_release_bars_1_7.rst
   ===  =================================  ========  ========  =========  ========  ===  ==========  ===============================

Runs 4 and 6 repeated runs 3 and 5 with changes that the route record
describes. Runs 11 and 12 are whole sign-off runs; their DRC column is the
sign-off DRC, and global-route overflow is not measured there.

From run 18 on, WNS and TNS of the ECO rows are at 8.333 ns, as are those of
the ten-bank rows from run 26 on, on the flow's
extraction for runs 18 to 20 and at sign-off for runs 21 to 24. Overflow of an ECO
round is that of its incremental global route. Run 16 gives seed 1, the best
of seeds 1 and 2 for setup, whose hold misses in shift mode; its record has
both seeds.

Runs 111 to 119 give the worst setup over the five layouts on the flow's
extraction (at each level's own period) and the largest global-route overflow
among them; run 114's router count is the derivative's three violations at
seed 3. Run 117's figures are the second stepping's sign-off, the lower of the
two levels; run 118's are seed 2's global route.

Runs 134 to 152 give the worst setup over the layouts of the run on the flow's
extraction, at each level's own period, and the largest global-route overflow
among them. Run 141's setup counts the base's outputs timed from the clock
port at the 120 MHz budgets, and run 138's figures are the second stepping's
sign-off. Runs 147 and 152 give the layouts of release 1.5 byte for byte.
