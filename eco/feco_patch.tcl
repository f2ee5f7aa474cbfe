source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] feco_grant_nets.tcl]

# Times on the extraction with the LEF's via resistance, which agrees with sign-off's; the 120 MHz
# revision's own files were extracted without it, so the database is extracted again before the patch.
set lef_via_resistance 1

set pointer_bits 7
set read_bits {0 1 4 5 6}
set select_cells {high sg13g2_nor2_2 low sg13g2_nand2_2}
set mux_cell sg13g2_mux2_1

proc pointer_flop {bank bit} {
    set inst [[ord::get_db_block] findInst "g_bank\[$bank\].u_bank.u_arbiter.above_last\[$bit\]\$_DFFE_PP0P_"]
    if {$inst eq "NULL"} {
        error "no pointer register $bit in bank $bank"
    }
    return $inst
}

proc sta_pin {inst pin_name} {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            return $pin
        }
    }
    error "[$inst getName] has no pin $pin_name"
}

proc net_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slack_max]
        }
    }
    error "net [$net getName] has no driver"
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# setup slack at the pointer registers' data pins, per bank
proc pointer_slacks {stage} {
    set worst {}
    for {set bank 0} {$bank < $::bank_count} {incr bank} {
        set slack 1e9
        for {set bit 0} {$bit < $::pointer_bits} {incr bit} {
            set slack [expr {min($slack, [get_property [sta_pin [pointer_flop $bank $bit] D] slack_max])}]
        }
        lappend worst [format %.3f $slack]
        puts [format "%s: pointer bank %d setup slack %.3f" $stage $bank $slack]
    }
    return $worst
}

# the 120 MHz revision, extracted again
eco_open $base_dir/final.odb
file mkdir $build_dir
read_corner_parasitics $build_dir/start
stage_figures patch_start
report_classes patch_start
set slacks_before [pointer_slacks patch_start]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
global_route -start_incremental -allow_congestion -congestion_report_file $build_dir/patch.congestion.rpt

# Each bank's pointer registers load their old next state unless a write-back is granted, and
# then hold. The write-back bits do the opposite, so that each class keeps its own position. The
# select is made from the grant nets of WB0 and WB1, in the polarity whose nets have more slack.
set names {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set flops {}
    set x 0
    set y 0
    for {set bit 0} {$bit < $pointer_bits} {incr bit} {
        set flop [pointer_flop $bank $bit]
        lappend flops $flop
        lassign [$flop getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / $pointer_bits}]
    set y [expr {$y / $pointer_bits}]

    set best_slack -1e9
    foreach polarity {high low} {
        set nets {}
        foreach requester {wb0 wb1} {
            set name [lindex [dict get $grant_nets $bank ${requester}_$polarity] 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "bank $bank: grant net $name is not in the database"
            }
            lappend nets $net
        }
        set slack [expr {min([net_slack [lindex $nets 0]], [net_slack [lindex $nets 1]])}]
        if {$slack > $best_slack} {
            set best_slack $slack
            set select_polarity $polarity
            set grant_inputs $nets
        }
    }
    puts [format "patch: bank %d select from the %s grant nets %s, slack %.3f" $bank $select_polarity \
        [join [lmap net $grant_inputs {$net getName}]] $best_slack]

    # the select is high for a write-back grant (nand of the low nets) or for no write-back grant
    # (nor of the high nets)
    set select_net [odb::dbNet_create $block feco_bank${bank}_select_net]
    set select [new_cell [dict get $select_cells $select_polarity] feco_bank${bank}_select $x $y]
    connect $select A [lindex $grant_inputs 0]
    connect $select B [lindex $grant_inputs 1]
    connect $select Y $select_net
    lappend names [$select getName]
    set select_on_write_back [expr {$select_polarity eq "low"}]

    for {set bit 0} {$bit < $pointer_bits} {incr bit} {
        set flop [lindex $flops $bit]
        set next_net [[$flop findITerm D] getNet]
        set hold_net [[$flop findITerm Q] getNet]
        set mux [new_cell $mux_cell feco_bank${bank}_next$bit $x $y]
        set mux_net [odb::dbNet_create $block feco_bank${bank}_next${bit}_net]
        # a read bit holds on a write-back grant, a write-back bit on any other grant
        set hold_on_select [expr {($bit in $read_bits) == $select_on_write_back}]
        connect $mux A0 [expr {$hold_on_select ? $next_net : $hold_net}]
        connect $mux A1 [expr {$hold_on_select ? $hold_net : $next_net}]
        connect $mux S $select_net
        connect $mux X $mux_net
        connect $flop D $mux_net
        lappend names [$mux getName]
    }
}

# room beside each bank's pointer, with every other cell locked
set fillers_removed [clear_fillers $names]
set far [place_edited $names $start_places $start_places]
if {[llength $far]} {
    error "cells of the 120 MHz revision moved more than $max_move um"
}
set moved {}
set largest_move 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || ![dict exists $start_places $name]} {
        continue
    }
    set move [cell_move $name $start_places]
    if {$move > 0} {
        lappend moved $name
        set largest_move [expr {max($largest_move, $move)}]
    }
}
set new_move 0.0
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set flop [pointer_flop $bank 3]
    lassign [$flop getLocation] flop_x flop_y
    foreach name [lsearch -all -inline $names feco_bank${bank}_*] {
        lassign [[$block findInst $name] getLocation] cell_x cell_y
        set new_move [expr {max($new_move, (abs($cell_x - $flop_x) + abs($cell_y - $flop_y)) / double($dbu))}]
    }
}

# only the changed nets lose their wires and are routed again
set nets [nets_of [lsort -unique [concat $names $moved]]]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set overflow [route_overflow $build_dir/patch.congestion.rpt]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -output_drc $build_dir/patch.drc.rpt -verbose 1
set violations [route_violations $build_dir/patch.drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/patch.antenna.rpt]

filler_placement -prefix FECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

save_stage patch
read_corner_parasitics $build_dir/patch
set slacks_after [pointer_slacks patch]
stage_figures patch [list instances_added [llength $names] instances_resized 0 instances_moved [llength $moved] \
    largest_move_um [format %.2f $largest_move] new_cell_distance_um [format %.2f $new_move] \
    nets_rerouted [llength $nets] fillers_removed $fillers_removed overflow_tracks $overflow \
    router_violations $violations antenna_nets $antenna_nets pointer_slack_before_ns [join $slacks_before ,] \
    pointer_slack_after_ns [join $slacks_after ,]]
report_classes patch
