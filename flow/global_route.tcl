source [file join [file dirname [info script]] common.tcl]

open_stage cts $corners
set_thread_count $route_thread_count
set ::clock_tree_built 1
set_mode func
read_constraints $clock_period 1
read_shift_mode

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
global_route -allow_congestion -verbose
estimate_parasitics -global_routing

# The tree is planned on placement estimates, but its trunk to the north street routes round rows
# B and C through the zones and arrives about 0.25 ns late. It is evened out on the routed wires.
global_route -start_incremental
repair_clock_tree -max_skew $cts_max_skew -rounds 4 -more_rounds

# repair on routed wires
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose
set antenna_nets [check_antennas]

# final route for the report
file delete $build_dir/global_route.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_clock_skew -digits 3
stage_figures global_route [list overflow_tracks [route_overflow $build_dir/global_route.congestion.rpt] \
    antenna_nets $antenna_nets]
save_stage global_route
