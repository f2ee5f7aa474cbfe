source [file join [file dirname [info script]] .. common.tcl]

# Power recovery on the routed revision. Cells on paths whose slack exceeds the margins of the
# extraction correlation are made smaller, hold is repaired again, and the nets of the changed cells
# are routed again. The stage reads final.odb and writes recovered.odb, .def and .v beside it, and
# the layout of the revision stays final until a run has judged the stage.
# Every path with slack beyond the repair margins gives it up for power, at a fixed thread count.
set recovery_percent 100
set recovery_thread_count 4

open_stage final $corners
set_thread_count $recovery_thread_count
set ::clock_tree_built 1
set_mode func
read_constraints $clock_period 1
read_shift_mode
read_corner_parasitics $build_dir/final
stage_figures recovery_before

# the masters before the repair, to count what changed
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_timing -recover_power $recovery_percent -setup_margin $routed_setup_margin -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $build_dir/recovered.drc.rpt -verbose 1
set violations [finish_route]
set antenna_nets [check_antennas -report_file $build_dir/recovered.antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $build_dir/recovered.drc.rpt -verbose 1
    set violations [finish_route]
    set antenna_nets [check_antennas -report_file $build_dir/recovered.antenna.rpt]
}

set resized 0
set added 0
set removed [dict size $masters_before]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {[dict exists $masters_before $name]} {
        incr removed -1
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    } else {
        incr added
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
set wiring_faults [check_wiring]

save_stage recovered
# each net's paths in joining order, as in the revision's detailed route
puts [exec python3 [file join $root_dir scripts def_path_order.py] $build_dir/recovered.def]
read_corner_parasitics $build_dir/recovered

stage_figures recovered [list instances_resized $resized instances_added $added instances_removed $removed \
    router_violations $violations antenna_nets $antenna_nets wiring_faults $wiring_faults]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
report_checks -path_delay max -corner slow -from $srams -digits 3 > $build_dir/recovered.sram.rpt
report_checks -path_delay max -corner slow -to $srams -digits 3 >> $build_dir/recovered.sram.rpt
report_checks -path_delay min -corner fast -to $srams -digits 3 >> $build_dir/recovered.sram.rpt
report_checks -path_delay min -corner slow -to $srams -digits 3 >> $build_dir/recovered.sram.rpt
