source [file join [file dirname [info script]] common.tcl]

open_stage global_route $corners
set_thread_count $route_thread_count
set ::clock_tree_built 1
set_mode func
read_constraints $clock_period 1
read_shift_mode
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $build_dir/detail_route.drc.rpt -verbose 1
set violations [finish_route]
puts "detail_route: $violations violations after the router"

# antennas
set antenna_nets [check_antennas -report_file $build_dir/detail_route.antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/detail_route.drc.rpt -verbose 1
    set violations [finish_route]
    set antenna_nets [check_antennas -report_file $build_dir/detail_route.antenna.rpt]
}

# Repair on extracted wires. The router's own extraction is nominal, while the slow corner carries
# 12% more capacitance, which alone took 0.46 ns off the SRAM address path. Repairs therefore read
# the scaled parasitics of each corner, and the touched nets are routed again.
read_corner_parasitics $build_dir/detail_route
puts [format "detail_route: extracted setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin

# Timed from the mean arrival, an output kept weak drivers on long wires, which the hand-off views,
# timed from the clock port, showed up to 0.33 ns over the 120 MHz budget. Only the outputs fail the
# tightened constraints, so the second repair works on their paths alone, and hold repair keeps them.
# From here on, this stage's reports time the outputs so.
if {$outputs_from_clock_port} {
    time_outputs_from_clock_port $tree_period $output_view_margin $output_view_derate
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $build_dir/detail_route.drc.rpt -verbose 1
set violations [finish_route]
set antenna_nets [check_antennas -report_file $build_dir/detail_route.antenna.rpt]

# far-end slew as OpenSTA reads it, repaired on the routed layout and routed again
set slew_pins off
if {$slew_audit_limit > 0} {
    for {set round 1} {1} {incr round} {
        read_corner_parasitics $build_dir/slew_audit
        set pins [slew_audit $build_dir/slew_audit $slew_audit_limit]
        set slew_pins [llength $pins]
        puts "detail_route: slew audit round $round, $slew_pins load pins over $slew_audit_limit ns"
        if {$slew_pins == 0 || $round > $slew_audit_rounds} {
            break
        }
        global_route -start_incremental
        slew_audit_repair $pins
        detailed_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
            -droute_time_limit $route_time_limit -output_drc $build_dir/detail_route.drc.rpt -verbose 1
        set violations [finish_route]
        set antenna_nets [check_antennas -report_file $build_dir/detail_route.antenna.rpt]
    }
}

# fill without decap, whose Metal1 breaks the kit's spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]

# extraction drops the router's patches, so the layout is written first
save_stage final
read_corner_parasitics $build_dir/final

stage_figures final [list router_violations $violations antenna_nets $antenna_nets wiring_faults $wiring_faults \
    slew_audit_pins $slew_pins]
report_clock_skew -digits 3 > $build_dir/final.skew.rpt

# SRAM read path, address and data setup, and hold into the SRAM pins
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
report_checks -path_delay max -corner slow -from $srams -digits 3 > $build_dir/final.sram.rpt
report_checks -path_delay max -corner slow -to $srams -digits 3 >> $build_dir/final.sram.rpt
report_checks -path_delay min -corner fast -to $srams -digits 3 >> $build_dir/final.sram.rpt
report_checks -path_delay min -corner slow -to $srams -digits 3 >> $build_dir/final.sram.rpt
