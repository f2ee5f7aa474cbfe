source [file join [file dirname [info script]] common.tcl]

open_stage detail_place $corners
set_thread_count $route_thread_count
set_mode func
read_constraints $tree_period 1

# clock trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# timing with the tree at the base period
set ::clock_tree_built 1
read_constraints $clock_period 1
read_shift_mode
estimate_parasitics -placement

# Scan shift runs both clocks from one tester source. The register clock's tree is about 1.9 ns
# shorter than the core clock's, which would leave every crossing into the core domain with that
# much hold to repair bit by bit. Delay cells at its root bring its mean arrival level instead.
set root_net [get_full_name [get_nets -of_objects [get_ports $register_clock]]]
set balance_cells {}
foreach master $shift_balance_cells {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $register_clock slow]}]
    while {[llength $balance_cells] < 20} {
        set cell [insert_buffer -buffer_cell $master -net $root_net -buffer_name shift_balance -net_name shift_balance]
        estimate_parasitics -placement
        set next_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $register_clock slow]}]
        # coarse steps stop short of the core clock, and the last kind stops nearest to it
        set fine [expr {$master eq [lindex $shift_balance_cells end]}]
        if {(!$fine && $next_gap < 0) || ($fine && abs($next_gap) >= abs($gap))} {
            remove_buffers [get_full_name $cell]
            estimate_parasitics -placement
            break
        }
        lappend balance_cells $cell
        set gap $next_gap
    }
}
set_dont_touch $balance_cells
puts [format "cts: %d delay cells at the %s root, mean arrival %.3f ns against %.3f ns" [llength $balance_cells] \
    $register_clock [mean_clock_arrival $register_clock slow] [mean_clock_arrival clk_core slow]]
report_clock_skew -digits 3

# SRAM clock pins against their capture registers
# The tree builder takes the SRAM clock pins as plain sinks beside the registers, so they need no
# separate tree and no rehang. The log shows the balance bank by bank.
set banks [sram_instances]
dict for {bank inst} $banks {
    set sram_latency [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set total 0.0
    set count 0
    foreach capture [get_cells -quiet "g_bank\\\[$bank\\\].u_bank.sram_capture*"] {
        set total [expr {$total + [get_property [get_pins [get_full_name $capture]/CLK] arrival_max_rise]}]
        incr count
    }
    puts [format "cts: bank %d SRAM clock %.3f ns, capture registers %.3f ns (%d)" \
        $bank $sram_latency [expr {$total / max($count, 1)}] $count]
}

# repair at both corners, in both modes
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

stage_figures cts
save_stage cts
