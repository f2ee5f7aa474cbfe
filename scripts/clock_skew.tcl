source [file join [file dirname [info script]] .. flow common.tcl]

set report_file [setting SKEW_REPORT $build_dir/clock_skew.rpt]
set stage [setting STAGE final]

open_stage $stage $corners
set_mode func
set ::clock_tree_built 1
read_constraints $clock_period
foreach corner $corners {
    set spef $build_dir/$stage.$corner.spef
    if {![file exists $spef]} {
        error "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "the parasitics leave drivers unannotated"
}

# functional ports, without clocks, resets and the test pins
set skipped [concat rst_core_n rst_reg_n scan_en test_mode [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set functional_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
        lappend functional_inputs $port
    }
}
set functional_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend functional_outputs $port
    }
}

# port registers: loaded from a functional input or driving a functional output
set port_cells [dict create]
foreach pin [get_fanout -from $functional_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_property $pin instance]] 1
    }
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_property $pin instance]] 1
    }
}

# late arrival of the rising edge at each register clock pin, per corner; clock gates are no sinks
set report [open $report_file w]
puts $report [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s  %s" \
    clock corner registers count min_ns mean_ns max_ns skew_ns "earliest, latest"]
set measured 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all_pins {}
    set port_pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_property $pin instance]
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        lappend all_pins $pin
        if {[dict exists $port_cells [get_full_name $cell]]} {
            lappend port_pins $pin
        }
    }
    if {[llength $port_pins] == 0} {
        error "$name reaches no port register"
    }

    foreach corner $corners {
        foreach {group pins} [list all $all_pins port $port_pins] {
            set count 0
            set total 0.0
            set earliest {}
            set latest {}
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
                if {![regexp "\\($name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
                    error "no arrival of $name at [get_full_name $pin] in the $corner corner"
                }
                incr count
                set total [expr {$total + $late}]
                if {$earliest eq "" || $late < [lindex $earliest 0]} {
                    set earliest [list $late [get_full_name $pin]]
                }
                if {$latest eq "" || $late > [lindex $latest 0]} {
                    set latest [list $late [get_full_name $pin]]
                }
            }
            puts $report [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f  %s, %s" \
                $name $corner $group $count [lindex $earliest 0] [expr {$total / $count}] [lindex $latest 0] \
                [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
            incr measured
        }
    }
}
close $report

set expected [expr {2 * [llength $corners] * [llength [all_clocks]]}]
if {$measured != $expected} {
    error "measured $measured of $expected clock, corner and register sets"
}
puts "clock_skew: $measured sets measured, written to $report_file"
