source [file join [file dirname [info script]] .. common.tcl]

open_stage scan_swap
read_constraints $clock_period 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inferred clock gates pass the clock in scan shift, as the six of the RTL do
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set inferred_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        set old [$test_enable getNet]
        $test_enable disconnect
        $test_enable connect $scan_enable
        lappend inferred_gates $inst
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}
puts "global_place: [llength $inferred_gates] inferred clock gates take $scan_enable_port on their test enable"

# synthesis buffers go before placement, so that repair buffers from placed wire lengths
if {$synthesis_buffer_stage eq "global_place"} {
    remove_synthesis_buffers global_place
}

# pins as the released layout has them, fixed, so that placement draws towards them
set reference [open $reference_def]
set in_pins 0
set pin ""
set placed 0
while {[gets $reference line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        set pin $name
        set special [regexp {\+ SPECIAL} $line]
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$in_pins && $pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
        if {$special || [$block findBTerm $pin] eq "NULL"} {
            set pin ""
            continue
        }
        lassign $shape layer x1 y1 x2 y2
        place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
            -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
        incr placed
        set pin ""
    }
}
close $reference
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin in $reference_def, first [lindex $missing 0]"
}
puts "global_place: $placed pins placed as in $reference_def"

# The derivative fences each bank slice in front of its SRAM's pin edge, deep enough for the slice's
# cells at the region density, so that placement can't leave them across a row of SRAMs, whatever the
# seed. The rest of each street stays open to the crossbar and the zones' logic.
if {$bank_slice_regions} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slice_area [dict create]
    set members [dict create]
    dict for {inst bank} [bank_slice_cells] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        dict incr slice_area $bank [expr {[$master getWidth] * [$master getHeight]}]
        dict lappend members $bank $inst
    }
    set banks [sram_instances]
    set row_step [expr {round($row_height * $dbu)}]
    set halo_y [expr {round($halo_pin_edge * $dbu)}]
    set halo_x [expr {round($halo_other * $dbu)}]
    foreach {row row_banks orient pin_edge street} $macro_rows {
        foreach bank $row_banks {
            set box [[dict get $banks $bank] getBBox]
            set width [expr {[$box dx] + 2 * $halo_x}]
            set depth [expr {int(ceil(double([dict get $slice_area $bank]) / $width / $bank_slice_density / $row_step)) * $row_step}]
            if {$pin_edge eq "south"} {
                set ury [expr {[$box yMin] - $halo_y}]
                set lly [expr {$ury - $depth}]
            } else {
                set lly [expr {[$box yMax] + $halo_y}]
                set ury [expr {$lly + $depth}]
            }
            set region [odb::dbRegion_create $block slice_$bank]
            odb::dbBox_create $region [expr {[$box xMin] - $halo_x}] $lly [expr {[$box xMax] + $halo_x}] $ury
            set group [odb::dbGroup_create $region slice_$bank]
            foreach inst [dict get $members $bank] {
                $group addInst $inst
            }
            puts [format "global_place: bank %d slice of %d cells, %.0f um2, in %.1f um in front of its pins" \
                $bank [llength [dict get $members $bank]] [expr {double([dict get $slice_area $bank]) / $dbu / $dbu}] \
                [expr {double($depth) / $dbu}]]
        }
    }
}

# The derivative's next-tag counters, and the logic that drives only them, are fenced into a small
# region in the middle of one street, whatever the seed, so that no bank of either street is farther
# from them than half a street's length and a zone.
if {[llength $counter_region] > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $counter_region street width height
    lassign [dict get [street_bands] $street] band_lly band_ury
    set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
    set middle_y [expr {($band_lly + $band_ury) / 2}]
    set half_width [expr {round($width * $dbu / 2)}]
    set half_height [expr {round($height * $dbu / 2)}]
    set seeds [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $counter_regex [$inst getName]]} {
            dict set seeds $inst counter
        }
    }
    set region [odb::dbRegion_create $block next_tag]
    odb::dbBox_create $region [expr {$middle_x - $half_width}] [expr {$middle_y - $half_height}] \
        [expr {$middle_x + $half_width}] [expr {$middle_y + $half_height}]
    set group [odb::dbGroup_create $region next_tag]
    set count 0
    dict for {inst label} [cone_labels $seeds] {
        $group addInst $inst
        incr count
    }
    puts [format "global_place: %d next-tag cells in %.0f x %.0f um at (%.1f, %.1f)" $count $width $height \
        [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]
}

# rough placement against the fixed pins
global_placement -density $place_density -random_seed $seed

# the placer prices a wire across rows B and C by its straight length, but no vertical layer crosses
# them and the route goes round through a zone. Bank slice registers that the rough placement left in
# the other street are shifted by the distance between the streets, which keeps their spread, and the
# next placement starts from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bands [street_bands]
set slices [bank_slice_streets]
set moved 0
dict for {inst street} $slices {
    lassign [dict get $bands $street] lly ury
    set box [$inst getBBox]
    set y [$box yMin]
    if {$y < $lly || $y + [$box dy] > $ury} {
        dict for {other band} $bands {
            lassign $band other_lly other_ury
            if {$other ne $street && $y >= $other_lly && $y < $other_ury} {
                set y [expr {$y - $other_lly + $lly}]
            }
        }
        $inst setLocation [$box xMin] [expr {min(max($y, $lly), $ury - [$box dy])}]
        incr moved
    }
}
puts "global_place: $moved of [dict size $slices] bank slice registers moved into their street"

# capture registers in two rows beside the halo, each under its own data-out pin, held for the next placement
set banks [sram_instances]
foreach {row row_banks orient pin_edge street} $macro_rows {
    foreach bank $row_banks {
        dict set pin_edges $bank $pin_edge
    }
}
set row_step [expr {round($row_height * $dbu)}]
set halo [expr {round($halo_pin_edge * $dbu)}]
set captures {}
foreach inst [$block getInsts] {
    if {![regexp $capture_regex [$inst getName] -> bank bit]} {
        continue
    }
    set sram [dict get $banks $bank]
    set pin [[$sram findITerm $capture_data_pin\[$bit\]] getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$box dx] / 2}]
    if {[dict get $pin_edges $bank] eq "south"} {
        set y [expr {[[$sram getBBox] yMin] - $halo - (1 + $bit % 2) * $row_step}]
    } else {
        set y [expr {[[$sram getBBox] yMax] + $halo + ($bit % 2) * $row_step}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend captures $inst
}
puts "global_place: [llength $captures] capture registers placed at their data-out pins"

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -random_seed $seed
foreach inst $captures {
    $inst setPlacementStatus PLACED
}

# the fences have served once the slices sit in front of their pins and the counters in their street,
# so that repair buffers and the clock tree may use the whole street
if {$bank_slice_regions || [llength $counter_region] > 0} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}

# each inferred gate at the centre of the flops that it drives, for its subtree to start there
set moved 0
foreach inst $inferred_gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count > 0} {
        set box [$inst getBBox]
        $inst setLocation [expr {round($sum_x / $count - [$box dx] / 2.0)}] [expr {round($sum_y / $count - [$box dy] / 2.0)}]
        incr moved
    }
}
puts "global_place: $moved inferred clock gates at the centre of their flops"

save_stage global_place
