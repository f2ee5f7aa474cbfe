source [file join [file dirname [info script]] .. flow common.tcl]

# street fill per bank slice and the grant to next-tag loop, on a placed or routed stage
set stage [setting STAGE global_route]
set report_file [setting STREET_REPORT $build_dir/$stage.streets.rpt]
set loop_endpoints [setting LOOP_ENDPOINTS {u_read_return.next_tag*}]

open_stage $stage
read_constraints $clock_period
if {$stage eq "global_route"} {
    set ::clock_tree_built 1
    read_constraints $clock_period
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $report_file w]
puts $report "stage $stage at $clock_period ns"

# cell area by street band and by bank
set bands [street_bands]
set band_area [dict create]
set band_cells [dict create]
set bank_area [dict create]
set bank_outside [dict create]
set streets [dict create]
foreach {row row_banks orient pin_edge street} $macro_rows {
    foreach bank $row_banks {
        dict set streets $bank $street
        dict set bank_area $bank 0.0
        dict set bank_outside $bank 0.0
    }
}
dict for {street band} $bands {
    lassign $band lly ury
    dict set band_area $street [expr {double([$core dx]) * ($ury - $lly) / $dbu / $dbu}]
    dict set band_cells $street 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside ""
    dict for {street band} $bands {
        lassign $band lly ury
        if {$y >= $lly && $y <= $ury} {
            set inside $street
            dict set band_cells $street [expr {[dict get $band_cells $street] + $area}]
        }
    }
    if {[regexp $bank_slice_regex [$inst getName] -> bank]} {
        dict set bank_area $bank [expr {[dict get $bank_area $bank] + $area}]
        if {$inside ne [dict get $streets $bank]} {
            dict set bank_outside $bank [expr {[dict get $bank_outside $bank] + $area}]
        }
    }
}

puts $report "\nstreet  depth_um  area_um2  cells_um2  fill_pct"
dict for {street band} $bands {
    lassign $band lly ury
    puts $report [format "%-7s %8.1f %9.0f %10.0f %9.1f" $street [expr {double($ury - $lly) / $dbu}] \
        [dict get $band_area $street] [dict get $band_cells $street] \
        [expr {100.0 * [dict get $band_cells $street] / [dict get $band_area $street]}]]
}
puts $report "\nbank  street  slice_um2  share_of_street_pct  outside_street_um2"
dict for {bank area} $bank_area {
    set street [dict get $streets $bank]
    puts $report [format "%4d  %-6s %10.0f %20.1f %19.0f" $bank $street $area \
        [expr {100.0 * $area / [dict get $band_area $street]}] [dict get $bank_outside $bank]]
}

# grant to next-tag loop: worst paths into the counters, with their wire length
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -to [get_pins -quiet -hierarchical $loop_endpoints/D]]
if {[llength $ends] == 0} {
    close $report
    error "no paths into $loop_endpoints"
}
puts $report "\nloop paths into $loop_endpoints: slack_ns  wire_um (sum of net bounding boxes)  start"
# The path's pins run from its end back to the clock root. The data path ends at the clock pin of the
# launching register, and only its nets are summed.
foreach path_end $ends {
    set length 0
    set start ""
    set previous ""
    foreach pin [[$path_end path] pins] {
        if {[string match */CLK [get_full_name $pin]]} {
            set start $previous
            break
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set previous [get_full_name $pin]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        incr length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    if {$start eq ""} {
        close $report
        error "no launching register on the path to [get_full_name [$path_end pin]]"
    }
    puts $report [format "%8.3f %8.0f  %s -> %s" [expr {[$path_end slack] * 1e9}] [expr {double($length) / $dbu}] \
        $start [get_full_name [$path_end pin]]]
}
close $report
puts [exec cat $report_file]
