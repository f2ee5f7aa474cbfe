source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $netlist
link_design $top_module
read_constraints $clock_period
if {$synthesis_buffer_stage eq "floorplan"} {
    remove_synthesis_buffers floorplan
} elseif {$synthesis_buffer_stage eq "none"} {
    write_synthesis_buffer_list none {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after scan swap
set twins [dict create {*}$scan_twins]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set master [$db findMaster [dict get $twins $name]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $top_track_layers {
    make_tracks $layer
}

puts [format "floorplan: cell area %.0f um2 with scan, SRAM area %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_urx $die_ury]
puts [format "floorplan: utilization %.1f%%" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# macro rows
set banks [sram_instances]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# R0 faces the pins south and MX north only while every signal pin sits on the bottom edge of the LEF
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMin] != 0} {
                error "$sram_master pin [$mterm getName] is off the bottom edge"
            }
        }
    }
}

# Every row is centred on one line. The south row, with the clock gap, is the widest, and the space
# beside it is shared between the zones.
proc row_width {count clock_row} {
    set gaps [expr {($count - 1) * $::row_gap}]
    if {$clock_row} {
        set gaps [expr {$gaps + $::row_d_gap - $::row_gap}]
    }
    return [expr {$count * $::sram_width + $gaps}]
}

set south_row [lindex $macro_rows end-4]
set south_count [llength [lindex $macro_rows end-3]]
set west_width [expr {($core_width - [row_width $south_count 1]) * $west_zone_share}]
set center_x [snap [expr {$core_llx + $west_width + [row_width $south_count 1] / 2.0}] $site_width]
set street [expr {($core_height - 4 * $sram_height - $back_to_back_gap) / 2.0}]
if {$street < 2 * $halo_pin_edge + 20 * $row_height} {
    error "streets of [format %.1f $street] um leave too few rows between the SRAM halos"
}

set row_y [dict create \
    A [expr {$core_ury - $sram_height}] \
    B [expr {$core_lly + $sram_height + $street + $sram_height + $back_to_back_gap}] \
    C [expr {$core_lly + $sram_height + $street}] \
    D $core_lly]

set pin_edges [dict create]
foreach {row row_banks orient pin_edge street} $macro_rows {
    set clock_row [expr {$row eq $south_row}]
    set y [snap [dict get $row_y $row] $manufacturing_grid]
    set x [expr {$center_x - [row_width [llength $row_banks] $clock_row] / 2.0}]
    foreach bank $row_banks {
        set inst [dict get $banks $bank]
        set x_macro [snap $x $manufacturing_grid]
        place_macro -macro_name [$inst getName] -location [list $x_macro $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        dict set pin_edges $bank $pin_edge
        puts [format "floorplan: bank %d %s at (%.3f, %.3f) %s" $bank [$inst getName] $x_macro $y $orient]
        set gap [expr {$clock_row && $bank == [lindex $row_banks $clock_gap_index] ? $row_d_gap : $row_gap}]
        if {$clock_row && $bank == [lindex $row_banks $clock_gap_index]} {
            set gap_x [snap [expr {$x + $sram_width + $row_d_gap / 2.0}] $site_width]
        }
        set x [expr {$x + $sram_width + $gap}]
    }
}

# rows are cut before the halos exist, because cut_rows takes an instance halo over its own options.
# Every pin edge faces a street and no other horizontal edge has rows beside it, so one vertical margin serves.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pin_edge

# halos and keep-outs
dict for {bank inst} $banks {
    set pin_edge [dict get $pin_edges $bank]
    set south [expr {$pin_edge eq "south" ? $halo_pin_edge : $halo_other}]
    set north [expr {$pin_edge eq "north" ? $halo_pin_edge : $halo_other}]
    odb::dbBox_create $inst [expr {round($halo_other * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round($halo_other * $dbu)}] [expr {round($north * $dbu)}]
    set box [$inst getBBox]
    set llx [expr {max([$box xMin] - round($halo_other * $dbu), round($core_llx * $dbu))}]
    set lly [expr {max([$box yMin] - round($south * $dbu), round($core_lly * $dbu))}]
    set urx [expr {min([$box xMax] + round($halo_other * $dbu), round($core_urx * $dbu))}]
    set ury [expr {min([$box yMax] + round($north * $dbu), round($core_ury * $dbu))}]
    odb::dbBlockage_create $block $llx $lly $urx $ury
}

# Where a zone meets a street beside rows B and C, every north-south wire of the zone turns, and the
# derivative's first placements overflowed there under the register file. Those mouths are kept free of
# logic, though repair buffers may use them.
if {$zone_mouth_depth > 0} {
    set middle_llx 1e12
    set middle_urx 0
    foreach {row row_banks orient pin_edge street} $macro_rows {
        if {$row in {B C}} {
            foreach bank $row_banks {
                set box [[dict get $banks $bank] getBBox]
                set middle_llx [expr {min($middle_llx, [$box xMin])}]
                set middle_urx [expr {max($middle_urx, [$box xMax])}]
                set row_box($row) $box
            }
        }
    }
    set depth [expr {round($zone_mouth_depth * $dbu)}]
    set halo_x [expr {round($halo_other * $dbu)}]
    set halo_y [expr {round($halo_pin_edge * $dbu)}]
    set south_mouth [list [expr {[$row_box(C) yMin] - $halo_y - $depth}] [expr {[$row_box(C) yMin] + $depth}]]
    set north_mouth [list [expr {[$row_box(B) yMax] - $depth}] [expr {[$row_box(B) yMax] + $halo_y + $depth}]]
    set zones [list [list [expr {round($core_llx * $dbu)}] [expr {$middle_llx - $halo_x}]] \
        [list [expr {$middle_urx + $halo_x}] [expr {round($core_urx * $dbu)}]]]
    foreach zone $zones {
        foreach mouth [list $south_mouth $north_mouth] {
            set blockage [odb::dbBlockage_create $block [lindex $zone 0] [lindex $mouth 0] [lindex $zone 1] [lindex $mouth 1]]
            $blockage setSoft
        }
    }
}

# The 10 um gaps between the SRAMs of a row form channels of about 40 vertical tracks between the
# streets, and the global router pulled about a hundred bank buses through them. They are closed below
# Metal5, so that north-south wires go through the zones. The clock keeps its gap in the south row.
set tech [$db getTech]
foreach {row row_banks orient pin_edge street} $macro_rows {
    for {set i 0} {$i + 1 < [llength $row_banks]} {incr i} {
        if {$row eq $south_row && $i == $clock_gap_index} {
            continue
        }
        set west_box [[dict get $banks [lindex $row_banks $i]] getBBox]
        set east_box [[dict get $banks [lindex $row_banks [expr {$i + 1}]]] getBBox]
        foreach layer $gap_blocked_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
        }
    }
}

# pins
if {$pin_list ne ""} {
    place_listed_pins $pin_list
} else {
    place_pin -pin_name $clock_gap_pin -layer $pin_layer_vertical -location [list $gap_x 0] -force_to_die_boundary
    constrain_pins
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance 20 -min_distance $pin_min_distance -min_distance_in_tracks
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

save_stage floorplan
