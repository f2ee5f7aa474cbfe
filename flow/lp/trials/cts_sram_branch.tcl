# A trial clock tree stage of the low-power revision, which no build reads (run record "Levers of the
# low-power revision"). It ran in place of the shared clock tree stage, with the revision's settings,
# from the revision's detail_place database:
#   BUILD_DIR=DIR NETLIST=build/b10_lp/synth/hsb.v SDC=constraints/hsb_func.sdc PERIOD=8.333 \
#   FLOW_SETTINGS=SETTINGS <layout tool> flow/lp/trials/cts_sram_branch.tcl
# where SETTINGS sources flow/settings_b10_lp.tcl and sets build_dir to DIR.
source [file join [file dirname [info script]] .. .. cts.tcl]

# Each SRAM clock pin is hung on the branch of its capture registers. The tree builder takes the pin
# as one sink among thousands, so that its path and the capture registers' part high in the gated
# tree, and at sign-off's 5% derate the unshared part cost the read return about 90 ps against the
# released derivative. The pin moves onto the net that drives the capture registers' most common
# leaf buffer, where it shares all but that buffer with them. The net must be driven by a buffer
# (not an inverter) and keep within the tree's fanout; a bank where either fails is left as built.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set block [ord::get_db_block]
set cts_buffer_pattern sg13g2_buf_*
set rehung 0
dict for {bank inst} [sram_instances] {
    set leaf_counts [dict create]
    foreach capture [get_cells -quiet "g_bank\\\[$bank\\\].u_bank.sram_capture*"] {
        set clock_net [[[sta::sta_to_db_inst $capture] findITerm CLK] getNet]
        dict incr leaf_counts [$clock_net getName]
    }
    if {[dict size $leaf_counts] == 0} {
        error "bank $bank: no capture registers found"
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
    set leaf_driver [net_driver [$block findNet $leaf_name]]
    set buffer [$leaf_driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match $cts_buffer_pattern $master]} {
        puts "cts: bank $bank left as built: its capture leaf $leaf_name is driven by $master"
        continue
    }
    set branch ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set branch [$iterm getNet]
        }
    }
    if {$branch eq "" || [net_sinks $branch] >= $cts_cluster_size} {
        puts "cts: bank $bank left as built: the branch above $leaf_name is full"
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $branch
    incr rehung
    puts [format "cts: bank %d SRAM clock from %s to %s, above %d of 64 capture registers" $bank \
        [$old_net getName] [$branch getName] [dict get $leaf_counts $leaf_name]]
    # a leaf buffer left without a load goes
    if {[net_sinks $old_net] == 0} {
        set old_driver [[net_driver $old_net] getInst]
        puts "cts: bank $bank: [$old_driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
    }
}
puts "cts: $rehung SRAM clock pins hung on their capture registers' branch"

estimate_parasitics -placement
dict for {bank inst} [sram_instances] {
    set sram_latency [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set total 0.0
    set count 0
    foreach capture [get_cells -quiet "g_bank\\\[$bank\\\].u_bank.sram_capture*"] {
        set total [expr {$total + [get_property [get_pins [get_full_name $capture]/CLK] arrival_max_rise]}]
        incr count
    }
    puts [format "cts: bank %d SRAM clock %.3f ns, capture registers %.3f ns (%d), after the move" \
        $bank $sram_latency [expr {$total / max($count, 1)}] $count]
}

# repair again at both corners, in both modes
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

stage_figures cts
save_stage cts
