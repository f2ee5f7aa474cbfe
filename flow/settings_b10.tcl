set netlist [file normalize [setting NETLIST $root_dir/build/b10/synth/hsb.v]]
set build_dir [file normalize [setting BUILD_DIR $root_dir/build/b10/pnr]]
set clock_period [setting PERIOD 8.333]

# floorplan
# Ten SRAMs: rows A and D of three on the north and south edges, rows B and C of two back to back in
# the middle, so that each street carries five bank slices. The south pins enter beside the ends of row
# D, which leaves two thirds of the width beside it to the west end, where the register port and half
# of the scan pins are.
set core_width 2529.60
set core_height 1689.66
set bank_count 10
set macro_rows {
    A {0 1 2} R0 south north
    B {3 4}   MX north north
    C {5 6}   R0 south south
    D {7 8 9} MX north south
}
set west_zone_share 0.66
set clock_gap_index 0
set zone_mouth_depth 40.0

# pins
# about 110 pins beside the west end of row D, at every track
set pin_min_distance 1
set pin_list [file join $root_dir flow pins hsb_b10.txt]

# scan
set scan_chains 32

# placement
set bank_slice_regions 1
# next-tag counters in the middle of the south street: street, width and height in um
set counter_region {south 120 40}

# timing views and parasitics as sign-off reads them: the platform's Liberty and the LEF's via
# resistance, which the extraction correlation of the 1.0 layouts found behind 70 to 270 ps of
# optimism on the read-return paths
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
    $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set lef_via_resistance 1

# repair margins from that correlation: setup read up to 0.082 ns and hold up to 0.020 ns faster
# than at sign-off
set hold_margin 0.05
set routed_setup_margin 0.1
