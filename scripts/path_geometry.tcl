source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting STAGE global_route]
set path_count [setting PATH_COUNT 20]
set path_group [setting PATH_GROUP clk_core]
set path_delay [setting PATH_DELAY max]
set scene [setting SCENE slow]
set report_file [setting GEOMETRY_REPORT $build_dir/$stage.geometry.rpt]
set congestion_file $build_dir/$stage.congestion.rpt

# a placed stage gets a trial global route and ideal clocks at the slow corner, as in the placement report
if {$stage eq "global_route"} {
    open_stage $stage $corners
    set_mode func
    set ::clock_tree_built 1
    read_constraints $clock_period 1
    read_shift_mode
    set timing_corner [sta::find_corner $scene]
    set corner_option [list -corner $scene]
} else {
    open_stage $stage
    set timing_corner [sta::cmd_corner]
    set corner_option {}
    # The router weighs nets by the slack of the constraints last read, so the periods are read in the
    # order of the placement report to get its route.
    foreach period $report_periods {
        read_constraints $period
        estimate_parasitics -placement
        worst_slack -max
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
    set congestion_file [file rootname $report_file].congestion.rpt
    file delete $congestion_file
    global_route -verbose -allow_congestion -congestion_report_file $congestion_file
    read_constraints $clock_period
}
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# floorplan regions from the SRAM rows
set banks [sram_instances]
set row_spans {}
set sram_llx 1e12
set sram_urx 0
foreach {row row_banks orient pin_edge street} $macro_rows {
    lassign $row_banks west_bank east_bank
    set west_box [[dict get $banks $west_bank] getBBox]
    set east_box [[dict get $banks $east_bank] getBBox]
    lappend row_spans [list $row [$west_box yMin] [$west_box yMax] [$west_box xMin] [$west_box xMax] \
        [$east_box xMin] [$east_box xMax]]
    set sram_llx [expr {min($sram_llx, [$west_box xMin])}]
    set sram_urx [expr {max($sram_urx, [$east_box xMax])}]
}

proc region {x y} {
    foreach span $::row_spans {
        lassign $span row lly ury row_llx gap_llx gap_urx row_urx
        if {$y >= $lly && $y <= $ury} {
            if {$x < $row_llx} {
                return west_zone
            }
            if {$x > $row_urx} {
                return east_zone
            }
            if {$x > $gap_llx && $x < $gap_urx} {
                return gap_$row
            }
            return row_$row
        }
    }
    if {$x < $::sram_llx} {
        return west_zone
    }
    if {$x > $::sram_urx} {
        return east_zone
    }
    # rows run from north to south
    set names {north_street between_B_C south_street}
    for {set i 0} {$i < 3} {incr i} {
        set north [lindex $::row_spans $i]
        set south [lindex $::row_spans [expr {$i + 1}]]
        if {$y < [lindex $north 1] && $y > [lindex $south 2]} {
            return [lindex $names $i]
        }
    }
    return edge
}

proc pin_location {pin} {
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL"} {
        set object [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        set box [[lindex [$object getBPins] 0] getBBox]
    } else {
        set box [$object getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc net_hpwl {net} {
    return [db_net_hpwl [sta::sta_to_db_net $net]]
}

proc db_net_hpwl {db_net} {
    set boxes [lmap iterm [$db_net getITerms] {$iterm getBBox}]
    foreach bterm [$db_net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes [$bpin getBBox]
        }
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# global-route length of each net, in um
proc route_lengths {names} {
    set lengths [dict create]
    if {[llength $names] == 0} {
        return $lengths
    }
    set file_name [file rootname $::report_file].lengths.txt
    report_wire_length -net $names -global_route -file $file_name
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {[regexp {^grt: (\S+) ([0-9.]+)} $line -> name length]} {
            dict set lengths [string map {\\ {}} $name] $length
        }
    }
    close $file
    return $lengths
}

# buffers and inverters that placement and repair insert
set repair_buffer_regex {^(rebuffer|fanout|load_slew|split|wire|max_length|input|output)[0-9]+$}
if {![sta::is_path_group_name $path_group]} {
    error "no path group $path_group"
}
set ends [find_timing_paths -path_delay $path_delay -group_path_count $path_count -path_group $path_group {*}$corner_option]
if {[llength $ends] == 0} {
    error "no $path_delay paths in group $path_group"
}
set report [open $report_file w]
puts $report "stage $stage, group $path_group, [llength $ends] worst $path_delay paths, scene [$timing_corner name]"
puts $report "launch is the clock network and the start cell, delays in ns, lengths in um"
set core [$block getCoreArea]
puts $report "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
dict for {bank inst} $banks {
    set box [$inst getBBox]
    puts $report "sram $bank [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
puts $report ""

set path_index 0
foreach path_end $ends {
    incr path_index
    set points [$path_end points]
    set nets {}
    foreach point $points {
        set pin [$point pin]
        if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets $net
            }
        }
    }
    set lengths [route_lengths [lmap net $nets {get_full_name $net}]]

    # delay split: output pin to input pin is wire, input to output is cell
    set rows {}
    set wire 0.0
    set cell 0.0
    set hold_cells 0.0
    set buffers 0.0
    set buffer_count 0
    set wire_cap 0.0
    set span 0
    set longest_net ""
    set longest 0.0
    set regions {}
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e9}]
        lassign [pin_location $pin] x y
        set where [region $x $y]
        if {[lindex $regions end] ne $where} {
            lappend regions $where
        }
        set name [get_full_name $pin]
        set master ""
        if {![get_property $pin is_port]} {
            set master [get_property [get_property $pin instance] ref_name]
        }
        set note ""
        if {$previous eq ""} {
            set note [format "launch %.3f" $arrival]
        } else {
            lassign $previous previous_pin previous_arrival previous_x previous_y
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
                set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
                set span [expr {$span + $distance}]
                set net [get_nets -of_objects $previous_pin]
                set net_name [get_full_name $net]
                set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set length [expr {[dict exists $lengths $net_name] ? [dict get $lengths $net_name] : 0.0}]
                if {$length > $longest} {
                    set longest $length
                    set longest_net "$net_name ($fanout loads)"
                }
                set cap [expr {[$net wire_capacitance $timing_corner max] * 1e12}]
                set wire_cap [expr {$wire_cap + $cap}]
                set note [format "wire %.3f, %s um apart, net %s um routed, %s um box, %.3f pF, %d loads" \
                    $step [um $distance] $length [um [net_hpwl $net]] $cap $fanout]
            } else {
                set cell [expr {$cell + $step}]
                if {[string match sg13g2_dlygate* $master]} {
                    set hold_cells [expr {$hold_cells + $step}]
                } elseif {[regexp $repair_buffer_regex [get_full_name [get_property $pin instance]]]} {
                    set buffers [expr {$buffers + $step}]
                    incr buffer_count
                }
                set note [format "cell %.3f" $step]
            }
        }
        lappend rows [format "  %-60s %-22s %8s %8s  %-14s %s" $name $master [um $x] [um $y] $where $note]
        set previous [list $pin $arrival $x $y]
    }

    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    puts $report [format "path %d: slack %.3f, %s -> %s" $path_index [expr {[$path_end slack] * 1e9}] $start $end]
    puts $report [format "  cells %.3f (%d repair buffers %.3f, delay cells %.3f), wires %.3f, wire load %.3f pF" \
        $cell $buffer_count $buffers $hold_cells $wire $wire_cap]
    puts $report [format "  driver to load distance %s um over %d points" [um $span] [llength $points]]
    puts $report "  longest net $longest_net, $longest um"
    puts $report "  regions [join $regions { > }]"
    foreach row $rows {
        puts $report $row
    }
    puts $report ""
}

# nets that the router led far round their box; the pin limit leaves out clock and enable nets, whose
# trees are long by nature
set detour_ratio [setting DETOUR_RATIO 2.0]
set detour_min_um [setting DETOUR_MIN_UM 200]
set detour_max_pins [setting DETOUR_MAX_PINS 10]
set names {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] eq "SIGNAL" && [llength [$db_net getITerms]] <= $detour_max_pins} {
        lappend names [$db_net getName]
    }
}
set lengths [route_lengths $names]
set detoured {}
set region_counts [dict create]
foreach db_net [$block getNets] {
    set name [string map {\\ {}} [$db_net getName]]
    if {![dict exists $lengths $name]} {
        continue
    }
    set length [dict get $lengths $name]
    set box [expr {double([db_net_hpwl $db_net]) / $dbu}]
    if {$length > $detour_min_um && $length > $detour_ratio * $box} {
        set driver ""
        set regions {}
        foreach iterm [$db_net getITerms] {
            lassign [pin_location [sta::db_to_sta_pin $iterm]] x y
            lappend regions [region $x $y]
            if {[$iterm isOutputSignal]} {
                set driver [string map {\\ {}} [[$iterm getInst] getName]]
            }
        }
        set regions [lsort -unique $regions]
        dict incr region_counts [join $regions +]
        lappend detoured [list [expr {$length - $box}] $name $length $box [llength [$db_net getITerms]] $driver $regions]
    }
}
set extra 0.0
foreach net $detoured {
    set extra [expr {$extra + [lindex $net 0]}]
}
puts $report [format "%d nets of up to %d pins routed over %.1f times their box and %s um, %.0f um beyond their boxes:" \
    [llength $detoured] $detour_max_pins $detour_ratio $detour_min_um $extra]
foreach net [lrange [lsort -real -decreasing -index 0 $detoured] 0 19] {
    lassign $net beyond name length box pins driver regions
    puts $report [format "  %-45s %6.0f um routed, %5.0f um box, %2d pins, from %s, in %s" \
        $name $length $box $pins $driver [join $regions +]]
}
puts $report "by the regions that their pins are in:"
foreach {regions count} [lsort -stride 2 -index 1 -integer -decreasing $region_counts] {
    puts $report [format "  %5d  %s" $count $regions]
}
puts $report ""

# overflow of the global route by region; the router writes no report for a route without overflow
if {![file exists $congestion_file]} {
    puts $report "no congestion report: $congestion_file"
} else {
    set overflow [dict create]
    set edges [dict create]
    set file [open $congestion_file]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            set pending $tracks
        } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set where [region [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
            dict incr overflow $where $pending
            dict incr edges $where
        }
    }
    close $file
    puts $report "global-route overflow by region (tracks, congested gcells) from $congestion_file"
    foreach where [lsort [dict keys $overflow]] {
        puts $report [format "  %-14s %6d %6d" $where [dict get $overflow $where] [dict get $edges $where]]
    }
}
close $report
puts "path_geometry: wrote $report_file"
