source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
source [file join [file dirname [info script]] parasitics.tcl]

# the slow corner alone, or named corners, each from its own list of libraries
proc load_libraries {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    if {[llength $corners] == 1} {
        foreach lib [set ::${corners}_libs] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ::${corner}_libs] {
                read_liberty -corner $corner $lib
            }
        }
    }
    set_thread_count $::thread_count
}

proc open_stage {name {corners slow}} {
    load_libraries $corners
    read_db $::build_dir/$name.odb
}

proc save_stage {name} {
    file mkdir $::build_dir
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# scan_free leaves scan_en and test_mode open, so that repair buffers them and sees the shift paths
proc read_constraints {{period 8.695} {scan_free 0}} {
    set ::PERIOD $period
    set ::env(PERIOD) $period
    unset -nocomplain ::SCAN_FREE ::env(SCAN_FREE)
    if {$scan_free} {
        set ::SCAN_FREE 1
    }
    read_sdc $::sdc_file
    source $::rc_script
    if {$::lef_via_resistance} {
        dict for {name ohms} [lef_cut_resistance $::tech_lef] {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# The hand-off views give an output its clock-to-output from the clock port, with the block's whole
# tree latency, where the constraints measure its budget from the tree's mean arrival. Here each core
# clock output must reach its pin, margin before what the outside leaves of budget_period after the
# clock port's edge. The views carry neither clock uncertainty nor the constraints' late derate, so
# the output delay gives the first back and the arrival is allowed the second.
proc time_outputs_from_clock_port {budget_period margin derate} {
    if {![info exists ::core_setup_uncertainty]} {
        error "the constraints set no core_setup_uncertainty"
    }
    foreach {ports outside} {llr*_ready 0.40 dec*_cmd_ready 0.45 {dec*_out_valid dec*_out_data* dec*_out_last} 0.50} {
        set arrival [expr {((1.0 - $outside) * $budget_period - $margin) * $derate}]
        set_output_delay -clock clk_core -max [expr {$::PERIOD - $::core_setup_uncertainty - $arrival}] [get_ports $ports]
    }
}

# the buffers that buffer_ports put behind the input ports, kept through every repair
proc keep_input_port_buffers {} {
    set kept 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $::kept_clock_ports} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                set_dont_touch $cell
                incr kept
            }
        }
    }
    puts "detail_place: $kept input port buffers kept"
}

# scan shift as a second mode, in scenes shift_slow and shift_fast, so that repairs see its hold
proc read_shift_mode {} {
    read_sdc -mode shift $::shift_sdc_file
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [set ::${corner}_libs]
    }
    source $::rc_script
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# bank index -> instance, from the master name and the bank number in the instance path
proc sram_instances {} {
    set banks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set name [$inst getName]
        if {![regexp $::bank_regex $name -> bank]} {
            error "no bank index in SRAM instance $name"
        }
        if {[dict exists $banks $bank]} {
            error "two SRAM instances for bank $bank"
        }
        dict set banks $bank $inst
    }
    if {[dict size $banks] != $::bank_count} {
        error "found [dict size $banks] SRAM instances, expected $::bank_count"
    }
    return $banks
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

# sides by interface; the south edge is open only beside row D
# pins at the places of a list from an earlier release; every signal pin must be on it
proc place_listed_pins {file} {
    set block [ord::get_db_block]
    set list [open $file]
    set placed 0
    while {[gets $list line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin $name of $file is not a port of the netlist"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $list
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no place in $file"
        }
    }
    puts "pins: $placed placed from $file"
}

proc constrain_pins {} {
    set banks [sram_instances]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set south_banks [lindex $::macro_rows end-3]
    set west_bank [lindex $south_banks 0]
    set east_bank [lindex $south_banks end]
    set row_d_west [expr {double([[[dict get $banks $west_bank] getBBox] xMin]) / $dbu - $::halo_other}]
    set row_d_east [expr {double([[[dict get $banks $east_bank] getBBox] xMax]) / $dbu + $::halo_other}]
    set core_llx [expr {double([$core xMin]) / $dbu}]
    set core_urx [expr {double([$core xMax]) / $dbu}]

    set scan_west {}
    set scan_east {}
    for {set i 0} {$i < $::scan_chains} {incr i} {
        if {$i < $::scan_chains / 2} {
            lappend scan_west $::scan_in_port\[$i\] $::scan_out_port\[$i\]
        } else {
            lappend scan_east $::scan_in_port\[$i\] $::scan_out_port\[$i\]
        }
    }
    set west [ports_matching $::west_pins]
    set east [ports_matching $::east_pins]
    set south_west [concat [ports_matching $::south_west_pins] $scan_west]
    set south_east $scan_east
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $south_west -region bottom:[format %.2f-%.2f $core_llx $row_d_west]
    set_io_pin_constraint -pin_names $south_east -region bottom:[format %.2f-%.2f $row_d_east $core_urx]

    set sided [concat $west $east $south_west $south_east $::clock_gap_pin]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $sided [$bterm getName]] < 0} {
            error "port [$bterm getName] has no side"
        }
    }
}

# street -> {lly ury} in database units, between the halos of the pin edges that face it
proc street_bands {} {
    set banks [sram_instances]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round($::halo_pin_edge * $dbu)}]
    set bands [dict create]
    foreach {row row_banks orient pin_edge street} $::macro_rows {
        set box [[dict get $banks [lindex $row_banks 0]] getBBox]
        if {$pin_edge eq "south"} {
            dict set bands $street ury [expr {[$box yMin] - $margin}]
        } else {
            dict set bands $street lly [expr {[$box yMax] + $margin}]
        }
    }
    set result [dict create]
    dict for {street band} $bands {
        dict set result $street [list [dict get $band lly] [dict get $band ury]]
    }
    return $result
}

# bank slice register -> street that its SRAM faces; registers keep their bank index in the name
proc bank_slice_streets {} {
    set streets [dict create]
    foreach {row row_banks orient pin_edge street} $::macro_rows {
        foreach bank $row_banks {
            dict set streets $bank $street
        }
    }
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
            && [regexp $::bank_slice_regex [$inst getName] -> bank]} {
            dict set result $inst [dict get $streets $bank]
        }
    }
    return $result
}

# cell -> label, from seed registers (a dict) and the logic that drives only cells of one label: the
# seeds' own input cones, since synthesis keeps a name on registers only
proc cone_labels {labels {max_passes 80}} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $labels $inst] && ![[$inst getMaster] isBlock]} {
            lappend free $inst
        }
    }
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set still {}
        set added 0
        foreach inst $free {
            set found {}
            set open 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set open 1
                    break
                }
                foreach load [$net getITerms] {
                    set neighbour [$load getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {![dict exists $labels $neighbour]} {
                        set open 1
                        break
                    }
                    lappend found [dict get $labels $neighbour]
                }
                if {$open} {
                    break
                }
            }
            set found [lsort -unique $found]
            if {!$open && [llength $found] == 1} {
                dict set labels $inst [lindex $found 0]
                incr added
            } else {
                lappend still $inst
            }
        }
        set free $still
        if {$added == 0} {
            break
        }
    }
    return $labels
}

# bank slice cell -> bank, with the SRAM of each bank among the seeds
proc bank_slice_cells {} {
    set labels [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::bank_slice_regex [$inst getName] -> bank]} {
            dict set labels $inst $bank
        }
    }
    return [cone_labels $labels]
}

# setup at the slow corner, hold at both corners in both modes, and the cell area, into STAGE.summary
proc stage_figures {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }
    set summary [open $::build_dir/$stage.summary w]
    set figures [list \
        cells $cells \
        cell_area_um2 [format %.0f $cell_area] \
        setup_wns_ns [format %.3f [worst_slack -max -corner slow]] \
        setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]] \
        hold_wns_slow_ns [format %.3f [worst_slack -min -corner slow]] \
        hold_wns_fast_ns [format %.3f [worst_slack -min -corner fast]] \
        shift_hold_wns_slow_ns [format %.3f [worst_slack -min -corner shift_slow]] \
        shift_hold_wns_fast_ns [format %.3f [worst_slack -min -corner shift_fast]] \
        hold_tns_ns [format %.3f [total_negative_slack -min]] \
        {*}$extra]
    foreach {name value} $figures {
        puts $summary "$name $value"
        puts "$stage: $name $value"
    }
    close $summary
    report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 3 \
        > $::build_dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 10 -corner fast -fields {slew cap fanout} -digits 3 \
        > $::build_dir/$stage.hold_fast.rpt
    report_checks -path_delay min -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 3 \
        > $::build_dir/$stage.hold_slow.rpt
}

# tracks over the adjusted capacity, summed over the congested gcell edges of a global route report;
# the router writes no report for a route without overflow
proc route_overflow {report} {
    set overflow 0
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $file
    return $overflow
}

# extract the routed layout and read it for each corner at that corner's capacitance scale
proc read_corner_parasitics {stem} {
    if {$::lef_via_resistance} {
        read_routed_parasitics $stem
        return
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.nominal.spef
    foreach {corner scale} $::rc_corner_scale {
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $stem.nominal.spef > $stem.$corner.spef
        exec grep -q "^\\*C_UNIT $scale PF" $stem.$corner.spef
        read_spef -corner $corner $stem.$corner.spef
        read_spef -corner shift_$corner $stem.$corner.spef
    }
}

# Synthesis buffers go before placement, so that repair buffers from placed wire lengths and the
# floorplan's utilization counts the logic alone. Buffers on the clocks, the scan controls, the resets
# and the ties stay, and so do those behind a clock gate. An empty list removes nothing, because
# remove_buffers without names would strip every buffer, the clock trees too.
proc remove_synthesis_buffers {stage} {
    set kept_nets [concat $::kept_clock_ports [list $::scan_enable_port test_mode] $::reset_net_patterns]
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match $::synthesis_buffer_pattern [$master getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set kept 0
        foreach pattern $kept_nets {
            if {[string match $pattern [$input getName]]} {
                set kept 1
            }
        }
        set driver [$input getFirstOutput]
        if {$driver ne "NULL"} {
            set driver_master [[[$driver getInst] getMaster] getName]
            if {[string match sg13g2_tie* $driver_master] || $driver_master eq $::clock_gate_master} {
                set kept 1
            }
        }
        if {!$kept} {
            lappend removed [$inst getName]
        }
    }
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
    write_synthesis_buffer_list $stage $removed
    puts "$stage: [llength $removed] synthesis buffers removed"
}

# the floorplan check counts the floorplan's cells less these
proc write_synthesis_buffer_list {stage names} {
    file mkdir $::build_dir
    set list [open $::build_dir/synthesis_buffers.txt w]
    puts $list "# stage $stage: synthesis buffers removed before placement, written by flow/common.tcl"
    foreach name $names {
        puts $list $name
    }
    close $list
}

# Far-end slew of the routed layout, read by OpenSTA (flow/slew_audit.tcl) from this stage's netlist and
# slow-corner extraction: a list of {pin slew net driver master} over the limit. The router's own delay
# calculation reads the far end of a long resistive wire well below OpenSTA.
proc slew_audit {stem limit} {
    write_verilog $stem.v
    set env_vars [list NETLIST=$stem.v SPEF=$stem.slow.spef SDC=$::sdc_file TOP=$::top_module LIMIT=$limit \
        LIBS=$::slow_libs OUTPUT=$stem.slew.txt]
    if {[catch {exec env {*}$env_vars sta -no_init -no_splash -exit -threads 4 \
            [file join $::root_dir flow slew_audit.tcl] > $stem.slew.log 2>@1} message]} {
        error "OpenSTA did not read the slews of $stem: $message (log in $stem.slew.log)"
    }
    set pins {}
    set file [open $stem.slew.txt]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 5} {
            error "unparsed line in $stem.slew.txt: $line"
        }
        lappend pins $line
    }
    close $file
    return $pins
}

# Each net with a load over the limit: a buffer or inverter driver takes the strongest size of its
# kind, any other driver gets a buffer beside it. Returns the nets changed.
proc slew_audit_repair {pins} {
    set block [ord::get_db_block]
    set changed {}
    foreach entry $pins {
        lassign $entry pin slew net driver master
        if {$net in $changed || $driver eq "-"} {
            continue
        }
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
            error "slew audit: no instance $driver"
        }
        if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> kind size] && $size < 16 && ![$inst isDoNotTouch]} {
            replace_cell [get_cells $driver] ${kind}_16
            puts [format "slew audit: %s %.3f ns, driver %s %s to %s_16" $pin $slew $driver $master $kind]
        } else {
            set box [$inst getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::slew_audit_buffer -net $net -location [list $x $y] \
                -buffer_name slew_buffer -net_name slew_net
            puts [format "slew audit: %s %.3f ns, %s behind %s %s" $pin $slew $::slew_audit_buffer $driver $master]
        }
        lappend changed $net
    }
    return $changed
}
