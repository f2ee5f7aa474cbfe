source [file join [file dirname [info script]] settings_b10_lp.tcl]
set build_dir [file normalize [setting BUILD_DIR $root_dir/build/b10_s2/pnr]]
set netlist [file normalize [setting NETLIST $root_dir/build/b10_s2/synth/hsb.v]]

# floorplan
# The core is as wide as row D and the south pins need, and as high as 56% needs. The west end of row
# D takes 112 pins and the east end 32, one a track on Metal2, clear of the die corners and the halo.
set core_width 2485.92
set core_height 1629.18
set west_zone_share 0.684
# The zones beside rows B and C are narrower and the streets lower than in release 1.1, so more of
# each zone's wires turn in the mouths. The first trial placement overflowed in them, and the mouths
# are kept free of logic deeper.
set zone_mouth_depth 60.0

# pins, in the order of release 1.1 along each stretch of edge; global placement keeps them
set pin_list ""
set pin_order_file [file join $root_dir flow s2 pin_order.txt]
set reference_def [file normalize [setting REFERENCE_DEF $build_dir/floorplan.def]]

# The second stepping's outputs are repaired once more against the hand-off views' measure, which the
# slow view of release 1.5 missed on dec0_out_data[50] by 6 ps, and its routed layout gets the slew
# audit of the base.
set outputs_from_clock_port 1
set slew_audit_limit 2.0
