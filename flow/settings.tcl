proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# paths
set root_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize [setting BUILD_DIR $root_dir/build/pnr]]
set netlist [file normalize [setting NETLIST $root_dir/build/synth/hsb.v]]
set sdc_file [file normalize [setting SDC $root_dir/constraints/hsb_func.sdc]]
set shift_sdc_file [file normalize [setting SHIFT_SDC $root_dir/constraints/hsb_shift.sdc]]
set clock_period [setting PERIOD 8.695]
set top_module hsb
set thread_count 4
set route_thread_count 8

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's LEFs, which the sign-off command reads too: the kit's technology LEF names via
# rules that the platform's lacks, so a DEF written against it can't be read back
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $lef_dir/sg13g2_tech.lef
set cell_lef $lef_dir/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $lef_dir/$sram_master.lef
set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
# the kit names the SRAM's fast corner for -55 C; its cells are characterized at -40 C
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set corners {slow fast}
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The platform's RC script gives vias a tenth of the technology LEF's resistance. The base keeps it;
# the derivative sets the LEF's values for its estimates and extraction, as sign-off does.
set lef_via_resistance 0
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# floorplan
# The outline is frozen with the RTL. It came from the frozen netlist's cell area with scan at 56%
# utilization and an aspect of 3:2, and the floorplan check still holds the utilization to that target.
set core_width 2292.96
set core_height 1530.90
set target_utilization 0.56
# whole sites and rows, so that the tracks stay in step with the rows
set core_margin_x 10.08
set core_margin_y 11.34
set bank_regex {(?:bank|BANK)[^0-9]*([0-9]+)}
set bank_count 8
set row_gap 10.0
set row_d_gap 20.0
# the gap of the south row, counted from the west, that the core clock enters through
set clock_gap_index 0
set back_to_back_gap 10.0
set halo_pin_edge 20.0
set halo_other 5.0
set gap_blocked_layers {Metal2 Metal3 Metal4}
set west_zone_share 0.5
# depth of the soft blockages at the zones' mouths, none in the base
set zone_mouth_depth 0
# the derivative places its next-tag counters in a region of their own; the base does not
set counter_region {}
set counter_regex {^u_read_return\.next_tag}

# rows from north: banks, orientation, pin edge after orientation, street that the pins face
set macro_rows {
    A {0 1} R0 south north
    B {2 3} MX north north
    C {4 5} R0 south south
    D {6 7} MX north south
}
set bank_slice_regex {^g_bank\\?\[([0-9]+)\\?\]\.}
set capture_regex {^g_bank\\?\[([0-9]+)\\?\]\.u_bank\.sram_capture\\?\[([0-9]+)\\?\]}
set capture_data_pin A_DOUT

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# in tracks
set pin_min_distance 2
# every signal pin keeps its place in release 1.4, so the block stays a drop-in at the chip
set pin_list [file join $root_dir flow pins hsb.txt]
set west_pins {llr*}
set east_pins {dec*}
set south_west_pins {reg_* clk_reg rst_reg_n rst_core_n test_mode scan_en}
set clock_gap_pin clk_core

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
# the kit's own track pitches miss the cell grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track_layers {TopMetal1 TopMetal2}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 100.0
set top_strap_offset 20.0
# a power strap 10 um in crosses the short VDD! pins of either orientation, and the ten 2 um straps
# over a bank take about 58 of its 455 Metal5 tracks
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# scan
set scan_chains 27
set scan_max_length 500
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_out_buffer sg13g2_buf_2
set register_clock clk_reg
set sync_patterns {*_sync.* *_reset.stages*}

# Synthesis buffers, all but those on the clocks, the scan controls, the resets and the ties, go at
# this stage (floorplan or global_place, or none to keep them), before placement, so that repair
# buffers from placed wire lengths, and the floorplan check counts the logic without them
# (flow/common.tcl writes their list). The base and the derivative remove them at the floorplan, the
# low-power levels at global placement.
set synthesis_buffer_stage floorplan
set synthesis_buffer_pattern sg13g2_buf_*
set kept_clock_ports {clk_core clk_reg}
set reset_net_patterns {*rst*}
# the RTL's clock gates, and in the low-power levels the inferred ones
set clock_gate_master sg13g2_slgcp_1
# Input port buffers are kept as buffer_ports puts them: without them a port meets logic, which
# sign-off's electrical check fails, and setup repair takes out buffers that it finds of no gain.
set keep_input_port_buffers 1

# placement
set place_density 0.66
# the base places its bank slices without regions
set bank_slice_regions 0
set bank_slice_density 0.6
# of seeds 1 to 3 this one left the fewest nets detoured at global route
set seed [setting PLACE_SEED 3]

# clock tree
# the kit's fanout limit of 8 binds the tree's leaves as well
set cts_cluster_size 8
set cts_max_skew 0.15
# the tree is built for the 120 MHz revision, whose timing ECO keeps its structure
set tree_period 8.333
# Without synthesis buffers, extracted setup read up to 0.86 ns worse than at global route, on the
# register read crossing and the read-return paths into the SRAMs, more than the routed repair took
# back (derivative -0.163 ns), and the base at 8.333 ns began its timing ECO 0.30 ns short. The repairs
# after the tree and at global route keep 0.5 ns in hand.
set cts_setup_margin 0.5
# coarse, then fine steps of delay at the register clock root
set shift_balance_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
# hold into the SRAM data and address pins needs 0.1 ns in hand at sign-off
set hold_margin 0.1

# global route
# Capacity is held back on the pin layers, where the detailed router needs room. Metal3 carries the
# street buses and overflowed at 0.5 with free tracks left on every edge, so it keeps 0.35.
set layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.5
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# report
set report_periods {8.695 8.333}

# checks
# inputs that the constraints bound with set_max_delay alone
set asynchronous_inputs {rst_core_n rst_reg_n}

# detailed route
set route_bottom_layer Metal2
set route_top_layer Metal5
# the router stops after this many seconds with its violations left, so that a run ends in the session
set route_time_limit [setting ROUTE_TIME_LIMIT 5400]
set routed_setup_margin 0.15
# outputs repaired once more against the hand-off views' measure, at the 120 MHz revision's budgets
set outputs_from_clock_port 1
# what the outputs keep in hand against the views' budgets, in ns
set output_view_margin 0.1
# the late derate of the constraints (set_timing_derate -late -cell_delay), which the views leave out
set output_view_derate 1.05
# Far-end slew as OpenSTA reads it on the routed layout (flow/slew_audit.tcl): load pins over this, in
# ns, get a stronger driver or a buffer, for up to slew_audit_rounds rounds; 0 turns the audit off.
# The flow's own delay calculation read a reset pin behind a long detoured wire at 0.59 ns where
# OpenSTA read 2.03 ns on the same extraction and sign-off 2.31 ns on its own, against its limit of
# 2.507 ns; 2.0 ns leaves room for the gap between the two extractions.
set slew_audit_limit 2.0
set slew_audit_rounds 3
set slew_audit_buffer sg13g2_buf_8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the kit's rules are nominal, and the corners take the spread of its other rule sets
set rc_corner_scale {slow 1.12 fast 0.88}

# hand-off
set handoff_dir [file normalize [setting HANDOFF_DIR $root_dir/build/handoff]]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
