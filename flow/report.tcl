source [file join [file dirname [info script]] common.tcl]

set stage [setting STAGE detail_place]
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $build_dir/$stage.summary w]

proc figure {name value} {
    puts $::summary "$name $value"
    puts "report: $name $value"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure die_um [format "%.2fx%.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
figure core_um [format "%.2fx%.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
figure cell_area_um2 [format %.0f $cell_area]
figure macro_area_um2 [format %.0f $macro_area]
figure utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
figure instances [llength [$block getInsts]]

# scan enable tree
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
figure scan_en_port_fanout [llength [$scan_enable getITerms]]

# bank slices and capture registers
set bands [street_bands]
set outside 0
set slices [bank_slice_streets]
dict for {inst street} $slices {
    lassign [dict get $bands $street] lly ury
    set box [$inst getBBox]
    if {[$box yMin] < $lly || [$box yMax] > $ury} {
        incr outside
    }
}
figure bank_registers_outside_street "$outside of [dict size $slices]"
set banks [sram_instances]
set farthest 0
foreach inst [$block getInsts] {
    if {[regexp $capture_regex [$inst getName] -> bank bit]} {
        set pin [[[dict get $banks $bank] findITerm $capture_data_pin\[$bit\]] getBBox]
        set box [$inst getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2) \
            + abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
figure capture_distance_max_um [format %.1f [expr {double($farthest) / $dbu}]]

# timing at the slow corner, one clock period after the other
foreach period $report_periods {
    read_constraints $period
    estimate_parasitics -placement
    set tag [string map {. p} $period]
    figure wns_${tag}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    figure tns_${tag}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $build_dir/$stage.paths_$tag.rpt
    report_checks -path_delay max -group_path_count 1 -format end > $build_dir/$stage.ends_$tag.rpt
}

# global route for the overflow estimate
if {[setting ROUTE_ESTIMATE 1]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
    global_route -verbose -allow_congestion -congestion_report_file $build_dir/$stage.congestion.rpt
    set congested 0
    set congestion [open $build_dir/$stage.congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr congested
        }
    }
    close $congestion
    figure groute_congested_gcells $congested
    estimate_parasitics -global_routing
    foreach period $report_periods {
        read_constraints $period
        estimate_parasitics -global_routing
        set tag [string map {. p} $period]
        figure groute_wns_${tag}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        figure groute_tns_${tag}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
            > $build_dir/$stage.groute_paths_$tag.rpt
    }
}

close $summary
