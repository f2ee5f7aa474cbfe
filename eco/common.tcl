source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set base_dir [file normalize [setting BASE_DIR $root_dir/build/pnr]]

# a routed database in the functional mode at the ECO period, with the shift mode beside it
proc eco_open {odb} {
    load_libraries $::corners
    read_db $odb
    set_thread_count $::route_thread_count
    set ::clock_tree_built 1
    set_mode func
    read_constraints $::eco_period
    read_shift_mode
}

# setup classes of the failing ends, in the order in which they are tried
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_property $start instance]}]
    set end_cell [expr {[get_property $end is_port] ? "" : [get_property $end instance]}]
    if {$start_cell ne "" && [get_property $start_cell ref_name] eq $::sram_master} {
        return sram_read
    }
    if {$end_cell ne "" && [get_property $end_cell ref_name] eq $::sram_master} {
        return sram_input
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {[regexp {forward|hit_data} $start_name] || [regexp {forward|hit_data} $end_name]} {
        return forwarding
    }
    if {[regexp {\.u_table\.|\.u_arbiter\.|grant} $end_name]} {
        return table_grant
    }
    if {[regexp {\.u_combine\.} $end_name]} {
        return combine
    }
    return other
}

set class_names {
    sram_read   "SRAM data out to capture"
    sram_input  "into the SRAM address and controls"
    table_grant "pending-table compare and grant"
    forwarding  "forwarding"
    combine     "combine arithmetic"
    port        "port paths at their budgets"
    other       "other"
}

# failing ends by class, with the worst path of each end, into STAGE.classes.rpt
proc report_classes {stage {slack_max 0.0}} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_max -corner slow]
    set counts [dict create]
    set worst [dict create]
    set total [dict create]
    set report [open $::build_dir/$stage.classes.rpt w]
    puts $report [format "ends with setup slack under %.3f ns at the slow corner, %.3f ns period" $slack_max $::eco_period]
    foreach path_end $path_ends {
        set class [path_class $path_end]
        set slack [get_property $path_end slack]
        dict incr counts $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
        dict set total $class [expr {[dict exists $total $class] ? [dict get $total $class] + min($slack, 0) : min($slack, 0)}]
        puts $report [format "%-11s %7.3f  %s -> %s" $class $slack \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $report ""
    foreach {class name} $::class_names {
        if {[dict exists $counts $class]} {
            set line [format "class %-11s ends %4d  worst %7.3f  tns %8.3f  %s" $class [dict get $counts $class] \
                [dict get $worst $class] [dict get $total $class] $name]
        } else {
            set line [format "class %-11s ends %4d  %s" $class 0 $name]
        }
        puts $report $line
        puts "$stage: $line"
    }
    close $report
    return $path_ends
}

# where a stage of a failing path drives its load with a slow edge, a stronger size of the driver,
# or a buffer behind a driver that has none; returns the instances edited, each with its kind
proc mend_slow_stages {path_ends prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edits [dict create]
    set stronger [dict create {*}$::stronger_drive]
    set buffer_count 0
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        for {set i 0} {$i + 1 < [llength $points]} {incr i} {
            set driver [get_property [lindex $points $i] pin]
            if {[get_property $driver is_port] || [get_property $driver direction] ne "output"} {
                continue
            }
            set load [get_property [lindex $points [expr {$i + 1}]] pin]
            if {[get_property $load slew_max] <= $::slew_limit} {
                continue
            }
            set cell [get_property $driver instance]
            set name [get_full_name $cell]
            if {[dict exists $edits $name] || [get_property $cell is_sequential] || [get_property $cell is_macro]
                || [get_property $cell is_clock_gate] || [get_property $driver is_clock]} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if {[dict exists $edits $name] || [$inst isDoNotTouch]} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[dict exists $stronger $master]} {
                replace_cell $cell [dict get $stronger $master]
                dict set edits $name resized
                puts [format "%s: %s %s -> %s, load slew %.3f ns" $prefix $name $master [dict get $stronger $master] \
                    [get_property $load slew_max]]
            } else {
                set buffer [buffer_behind $inst ${prefix}_buf$buffer_count]
                incr buffer_count
                dict set edits $buffer added
                puts [format "%s: %s behind %s (%s), load slew %.3f ns" $prefix $buffer $name $master \
                    [get_property $load slew_max]]
            }
        }
    }
    return $edits
}

# fillers near the edited cells go, so that these find room close to where they stand
proc clear_fillers {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round($::filler_window * $dbu)}]
    set fillers_by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            dict lappend fillers_by_row [lindex [$inst getLocation] 1] $inst
        }
    }
    set removed 0
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        dict for {row fillers} $fillers_by_row {
            if {$row < [$box yMin] - $window || $row > [$box yMax] + $window} {
                continue
            }
            set kept {}
            foreach filler $fillers {
                set filler_box [$filler getBBox]
                if {[$filler_box xMax] >= [$box xMin] - $window && [$filler_box xMin] <= [$box xMax] + $window} {
                    odb::dbInst_destroy $filler
                    incr removed
                } else {
                    lappend kept $filler
                }
            }
            dict set fillers_by_row $row $kept
        }
    }
    return $removed
}

# legal places for the edited cells alone, with every other placed cell locked meanwhile; returns the
# edited cells that would stand too far from their places in the base
proc place_edited {names start_places base_places} {
    set block [ord::get_db_block]
    set free [lsort $names]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $free [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set far {}
    foreach name $free {
        if {![dict exists $base_places $name]} {
            continue
        }
        set move [cell_move $name $base_places]
        if {$move > $::max_move} {
            puts [format "place_edited: %s would stand %.2f um from its place in the base as %s" $name $move \
                [[[$block findInst $name] getMaster] getName]]
            lappend far $name
        }
    }
    return $far
}

# a buffer behind a cell, placed where the cell stands
proc buffer_behind {inst name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $::eco_buffer -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
    return [$buffer getName]
}

proc set_start_place {inst start_places} {
    lassign [dict get $start_places [$inst getName]] location master orient
    $inst setOrient $orient
    $inst setLocation {*}$location
}

# distance in x plus y from the start place, in microns
proc cell_move {name start_places} {
    set block [ord::get_db_block]
    lassign [lindex [dict get $start_places $name] 0] x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    return [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
}

# markers that the router's report lists at the end of its route
proc route_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$report lists no violation in a form that is read here"
    }
    return $count
}

# signal nets on the pins of the named cells
proc nets_of {names} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# one round: the failing ends and those within the margin are read on the database of the round
# before, their slow stages are mended, and the touched nets are routed again
proc eco_round {round previous_stem prefix edit_slack} {
    global corners layer_adjustments signal_layer_min signal_layer_max build_dir route_bottom_layer
    global route_top_layer route_time_limit fill_cells
    set previous $previous_stem.odb
    eco_open $previous
    foreach corner $corners {
        read_spef -corner $corner $previous_stem.$corner.spef
        read_spef -corner shift_$corner $previous_stem.$corner.spef
    }
    file mkdir $build_dir
    set path_ends [report_classes ${round}_before $edit_slack]

    # where every cell stood before this round, and in the base, whose places bound the moves
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start_places [dict create]
    foreach inst [$block getInsts] {
        dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    set base_places_file $build_dir/base_places.txt
    if {$previous eq "$::base_dir/final.odb"} {
        set base_places $start_places
        set file [open $base_places_file w]
        puts $file $base_places
        close $file
    } else {
        set file [open $base_places_file]
        set base_places [read $file]
        close $file
    }

    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
    global_route -start_incremental -allow_congestion -congestion_report_file $build_dir/$round.congestion.rpt

    # edits
    set edits [mend_slow_stages $path_ends $prefix]
    set names [dict keys $edits]
    set room_buffers 0
    set fillers_removed [clear_fillers $names]
    for {set attempt 1} {1} {incr attempt} {
        set far [place_edited $names $start_places $base_places]
        if {[llength $far] == 0} {
            break
        }
        if {$attempt == 3} {
            error "edited cells still stand more than $::max_move um from their places in the base"
        }
        # a resized cell that found no room near keeps its size and gets a buffer behind it, and the
        # edited cells are placed again from their start
        foreach name $far {
            set inst [$block findInst $name]
            replace_cell [sta::db_inst_to_sta $inst] [lindex [dict get $start_places $name] 1]
            set_start_place $inst $start_places
            dict unset edits $name
            dict set edits [buffer_behind $inst ${prefix}_room[incr room_buffers]] added
        }
        set names [dict keys $edits]
        foreach name $names {
            if {[dict exists $start_places $name]} {
                set_start_place [$block findInst $name] $start_places
            }
        }
    }

    # moves in this round, and their distance from the base
    set moved {}
    set largest_move 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller] || ![dict exists $start_places $name]} {
            continue
        }
        if {[cell_move $name $start_places] > 0} {
            lappend moved $name
            if {[dict exists $base_places $name]} {
                set largest_move [expr {max($largest_move, [cell_move $name $base_places])}]
            }
        }
    }

    # the touched nets lose their wires and are routed again from their guides
    set nets [nets_of [lsort -unique [concat $names $moved]]]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set overflow [route_overflow $build_dir/$round.congestion.rpt]
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_time_limit $route_time_limit -output_drc $build_dir/$round.drc.rpt -verbose 1
    set violations [route_violations $build_dir/$round.drc.rpt]
    set antenna_nets [check_antennas -report_file $build_dir/$round.antenna.rpt]

    filler_placement -prefix [string toupper $prefix]_FILLER_ $fill_cells
    global_connect
    check_placement -verbose

    save_stage $round
    read_corner_parasitics $build_dir/$round

    set added 0
    set resized 0
    dict for {name kind} $edits {
        if {$kind eq "added"} {
            incr added
        } else {
            incr resized
        }
    }
    stage_figures $round [list instances_added $added instances_resized $resized instances_moved [llength $moved] \
        largest_move_um [format %.2f $largest_move] nets_rerouted [llength $nets] fillers_removed $fillers_removed \
        overflow_tracks $overflow router_violations $violations antenna_nets $antenna_nets]
    report_classes $round
}
