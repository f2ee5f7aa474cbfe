source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set placed_def [setting DEF $build_dir/detail_place.def]
set floorplan_def [setting FLOORPLAN_DEF [file join [file dirname $placed_def] floorplan.def]]
set utilization_tolerance 1.0
set placed_utilization_max 75.0

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# the synthesis buffers that the flow removes before placement, at the floorplan or at global placement
set buffer_list [setting BUFFER_LIST [file join [file dirname $placed_def] synthesis_buffers.txt]]
foreach file [list $placed_def $floorplan_def $buffer_list] {
    if {![file exists $file]} {
        puts "FAIL input: $file is missing"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]

# Utilization at the floorplan, with every flop counted as its scan twin, of the logic that placement
# starts from: a synthesis buffer that the flow removes, at the floorplan or at global placement, is not
# counted, and in a level that keeps them through placement every one is.
set list_file [open $buffer_list]
set list_header [gets $list_file]
if {![regexp {^# stage (floorplan|global_place|none):} $list_header -> buffer_stage]} {
    puts "FAIL input: $buffer_list has no stage in its first line"
    exit 1
}
set removed [dict create]
while {[gets $list_file line] >= 0} {
    dict set removed [string map {\\ {}} $line] 1
}
close $list_file
set twins [dict create {*}$scan_twins]
set start_area 0.0
set start_macro_area 0.0
set removed_found 0
set removed_area 0.0
set text [open $floorplan_def]
set in_components 0
while {[gets $text line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name master_name]} {
        if {[dict exists $removed [string map {\\ {}} $inst_name]]} {
            set master [$db findMaster $master_name]
            set removed_area [expr {$removed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr removed_found
            continue
        }
        if {[dict exists $twins $master_name]} {
            set master_name [dict get $twins $master_name]
        }
        set master [$db findMaster $master_name]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set start_macro_area [expr {$start_macro_area + $area}]
        } else {
            set start_area [expr {$start_area + $area}]
        }
    }
}
close $text
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# at the floorplan stage the listed buffers are gone from the floorplan; at global placement they are
# all still in it; a level that keeps them lists none
set expected_found [expr {$buffer_stage eq "global_place" ? [dict size $removed] : 0}]
result [expr {$removed_found == $expected_found}] synthesis_buffers \
    [format "%d removed at %s, %d of them in the floorplan's cells (%.0f um2), expected %d" \
        [dict size $removed] $buffer_stage $removed_found $removed_area $expected_found]
set start_utilization [expr {100.0 * $start_area / ($core_area - $start_macro_area)}]
result [expr {abs($start_utilization - 100.0 * $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% at the floorplan with scan, %s, target %.0f%%" $start_utilization \
        [expr {$buffer_stage eq "none" ? "with the synthesis buffers" : "without synthesis buffers"}] \
        [expr {100.0 * $target_utilization}]]

set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed_utilization [expr {100.0 * $placed_area / ($core_area - $start_macro_area)}]
result [expr {$placed_utilization <= $placed_utilization_max}] placed_utilization \
    [format "%.1f%% after placement and repair, ceiling %.0f%%" $placed_utilization $placed_utilization_max]

# the outline frozen with the RTL
set die [$block getDieArea]
set outline_ok [expr {[$core dx] == round($core_width * $dbu) && [$core dy] == round($core_height * $dbu)
    && [$core xMin] == round($core_margin_x * $dbu) && [$core yMin] == round($core_margin_y * $dbu)
    && [$die dx] == round(($core_width + 2 * $core_margin_x) * $dbu)
    && [$die dy] == round(($core_height + 2 * $core_margin_y) * $dbu)}]
result $outline_ok outline [format "core %.2f x %.2f um, die %.2f x %.2f um, frozen core %.2f x %.2f um" \
    [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] $core_width $core_height]

# halos are taken from the text, because the reader sorts the four values of a halo box
set halos [dict create]
set text [open $placed_def]
while {[gets $text line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s*HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)} $line -> name west south east north]} {
        dict set halos $name [list $west $south $east $north]
    }
}
close $text

# macros: rows, orientation, pin edge, grid, halos
set banks [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $bank_regex [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
result [expr {[dict size $banks] == $bank_count && [llength $macros] == $bank_count}] macro_count \
    "[dict size $banks] banks of $sram_master, [llength $macros] macros"

proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            lappend edges south
        } elseif {[$pin yMax] == [$box yMax]} {
            lappend edges north
        } else {
            lappend edges other
        }
    }
    return [lsort -unique $edges]
}

set row_boxes [dict create]
foreach {row row_banks orient edge street} $macro_rows {
    foreach bank $row_banks {
        if {![dict exists $banks $bank]} {
            result 0 macro_$bank "bank $bank not found"
            continue
        }
        set inst [dict get $banks $bank]
        set box [$inst getBBox]
        set found [$inst getOrient]
        set edges [pin_edge $inst]
        result [expr {$found eq $orient && $edges eq $edge}] orientation_$bank \
            "row $row, $found with pins [join $edges /], expected $orient with pins $edge"

        set on_grid [expr {[$box xMin] % round($manufacturing_grid * $dbu) == 0 && [$box yMin] % round($manufacturing_grid * $dbu) == 0}]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        result [expr {$on_grid && $inside && [$inst isFixed]}] placement_$bank \
            [format "(%.3f, %.3f) %s" [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]

        set want_south [expr {$edge eq "south" ? $halo_pin_edge : $halo_other}]
        set want_north [expr {$edge eq "north" ? $halo_pin_edge : $halo_other}]
        if {![dict exists $halos [$inst getName]]} {
            result 0 halo_$bank "no halo"
        } else {
            set found {}
            foreach value [dict get $halos [$inst getName]] {
                lappend found [um $value]
            }
            set want [list $halo_other $want_south $halo_other $want_north]
            set same 1
            foreach a $found b $want {
                if {abs($a - $b) > 1e-3} {
                    set same 0
                }
            }
            result $same halo_$bank "west south east north [join $found { }], expected [join $want { }]"
        }
        dict lappend row_boxes $row $box
    }
}

# row order and gaps
set row_list {}
foreach {row row_banks orient edge street} $macro_rows {
    lappend row_list $row
}
for {set i 0} {$i < [llength $row_list] - 1} {incr i} {
    set upper [lindex [dict get $row_boxes [lindex $row_list $i]] 0]
    set lower [lindex [dict get $row_boxes [lindex $row_list [expr {$i + 1}]]] 0]
    result [expr {[$upper yMin] > [$lower yMax]}] row_order \
        "row [lindex $row_list $i] above row [lindex $row_list [expr {$i + 1}]]"
}
set top [lindex [dict get $row_boxes [lindex $row_list 0]] 0]
set bottom [lindex [dict get $row_boxes [lindex $row_list end]] 0]
result [expr {[$top yMax] == [$core yMax] && [$bottom yMin] == [$core yMin]}] edge_rows \
    "outer rows on the north and south edges of the core"
proc by_x {a b} {
    return [expr {[$a xMin] - [$b xMin]}]
}
foreach row $row_list {
    set boxes [lsort -command by_x [dict get $row_boxes $row]]
    for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
        set gap [um [expr {[[lindex $boxes [expr {$i + 1}]] xMin] - [[lindex $boxes $i] xMax]}]]
        set want [expr {$row eq [lindex $row_list end] && $i == $clock_gap_index ? $row_d_gap : $row_gap}]
        result [expr {abs($gap - $want) < 0.01}] gap_${row}_$i [format "%.2f um between SRAMs %d and %d of the row, expected %.2f" $gap $i [expr {$i + 1}] $want]
    }
}

# nothing inside a halo
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![dict exists $halos [$inst getName]]} {
        continue
    }
    lassign [dict get $halos [$inst getName]] west south east north
    lappend keep_outs [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $keep_outs {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$first_intruder eq ""} {
                set first_intruder [$inst getName]
            }
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells inside macro halos $first_intruder"

# pin sides
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set row_d [lindex $row_list end]
set row_d_boxes [lsort -command by_x [dict get $row_boxes $row_d]]
set row_d_west [[lindex $row_d_boxes 0] xMin]
set row_d_east [[lindex $row_d_boxes end] xMax]
set gap_west [[lindex $row_d_boxes $clock_gap_index] xMax]
set gap_east [[lindex $row_d_boxes [expr {$clock_gap_index + 1}]] xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set where [side $bterm]
    set ok 0
    if {$name eq $clock_gap_pin} {
        set ok [expr {$where eq "south" && $x > $gap_west && $x < $gap_east}]
    } elseif {[matches $west_pins $name]} {
        set ok [expr {$where eq "west"}]
    } elseif {[matches $east_pins $name]} {
        set ok [expr {$where eq "east"}]
    } elseif {[matches $south_west_pins $name]} {
        set ok [expr {$where eq "south" && $x < $row_d_west}]
    } else {
        set ok [expr {$where eq "south" && ($x < $row_d_west || $x > $row_d_east)}]
    }
    if {!$ok} {
        lappend misplaced "$name ($where)"
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set max_index [lsearch $layer_order $signal_layer_max]
result [expr {$max_index >= 0 && $max_index <= [lsearch $layer_order Metal5] && [lsearch $layer_order $signal_layer_min] >= 0}] \
    signal_layers "$signal_layer_min to $signal_layer_max"
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pin_layers $layer
            } elseif {[lsearch $layer_order $layer] > $max_index} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] signal_pin_layers "[llength $high_pins] signal pins above $signal_layer_max"
result [expr {[lsort -unique $supply_pin_layers] eq $top_strap_layer}] supply_pins "supply pins on [lsort -unique $supply_pin_layers]"
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            lappend grid_layers [[$box getTechLayer] getName]
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
result [expr {$grid_layers eq [lsort [list Metal1 Metal5 $top_strap_layer]]}] grid_layers "power grid on $grid_layers"

# scan chains
proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
# scan endpoints reached from a net through buffers and inverters: flop SCD, latch D or a port
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out_port* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_latch} {
                lappend found [list latch $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc clock_port {inst pin} {
    global clock_ports
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return unknown
    }
    set first [$net getName]
    if {[info exists clock_ports($first)]} {
        return $clock_ports($first)
    }
    set clock_ports($first) unknown
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            set clock_ports($first) [$bterm getName]
            return $clock_ports($first)
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input {CLK A} {
                    set term [[$iterm getInst] findITerm $input]
                    if {$term ne "NULL"} {
                        set next [$term getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return unknown
}

proc is_synchronizer {name} {
    foreach pattern $::sync_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc is_first_stage {inst} {
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    if {![is_synchronizer $name]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [is_synchronizer $load] && [string first $prefix $load] == 0} {
            return 1
        }
    }
    return 0
}

set all_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr all_flops
    }
}
set lengths {}
set chained 0
set chain_faults {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set bterm [$block findBTerm $scan_in_port\[$i\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$i\] missing or open"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $i forks or stops after [llength $loads] loads at position $length"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "$scan_out_port\[$i\]"} {
                lappend chain_faults "chain $i ends on $target"
            }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
        } else {
            set clock [clock_port $target CLK]
            if {$domain ne "" && $clock ne $domain && !$latched} {
                lappend chain_faults "chain $i changes clock from $domain to $clock without a lockup latch"
            }
            set domain $clock
            set latched 0
            set last $target
            incr length
        }
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL" || $length > $all_flops} {
            lappend chain_faults "chain $i breaks at [$target getName]"
            break
        }
    }
    if {$last ne "" && [is_first_stage $last]} {
        lappend chain_faults "chain $i ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set sorted [lsort -integer $lengths]
set shortest [lindex $sorted 0]
set longest [lindex $sorted end]
result [expr {[llength $chain_faults] == 0}] chain_wiring "[llength $chain_faults] faults [lrange $chain_faults 0 2]"
result [expr {$chained == $all_flops}] chain_cover "$chained of $all_flops scan flops in chains"
result [expr {[llength $lengths] == $scan_chains && $longest - $shortest <= 1 && $longest <= $scan_max_length}] chain_lengths \
    "[llength $lengths] chains of $shortest to $longest flops, limit $scan_max_length"

# scan enable reaches every flop through a buffer tree
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set enabled 0
set widest 0
for {set k 0} {$k < [llength $tree_nets]} {incr k} {
    set net [lindex $tree_nets $k]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $inst]} {
            incr enabled
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend tree_nets [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
result [expr {$enabled == $all_flops && [llength $tree_nets] > 1}] scan_enable \
    "$enabled of $all_flops flops on $scan_enable_port, [llength $tree_nets] nets, largest fanout $widest"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
