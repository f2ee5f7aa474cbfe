source [file join [file dirname [info script]] .. flow common.tcl]

set odb [setting ODB $build_dir/final.odb]
set flow_stem [setting FLOW_SPEF_STEM $build_dir/final]
set proposed_stem [setting PROPOSED_SPEF_STEM $build_dir/routed]
set signoff_parasitics [setting SIGNOFF_PARASITICS ""]
set out_file [setting CORRELATION_OUT $build_dir/correlation.tsv]
set path_count [setting PATH_COUNT 200]

# Every extraction is timed against the Liberty that sign-off reads, the flow platform's copy of the
# kit's cells. The flow reads a later revision of the same views from the kit, and that view with the
# flow's parasitics is kept as a scene of its own to split the two causes.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set signoff_libs(slow) [list $platform_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set signoff_libs(fast) [list $platform_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set flow_libs(slow) $slow_libs
set flow_libs(fast) $fast_libs
set signoff_corner_name(slow) slow_1p08V_125C
set signoff_corner_name(fast) fast_1p32V_m40C

# scene -> corner, Liberty set and parasitics
set scenes {}
foreach corner {slow fast} {
    lappend scenes signoff_$corner $corner signoff $signoff_parasitics/$signoff_corner_name($corner).spef
    lappend scenes flow_$corner $corner signoff $flow_stem.$corner.spef
    lappend scenes kit_$corner $corner flow $flow_stem.$corner.spef
    lappend scenes proposed_$corner $corner signoff $proposed_stem.$corner.spef
}
foreach {scene corner libs spef} $scenes {
    if {![file exists $spef]} {
        error "no parasitics for scene $scene: $spef"
    }
}

# libraries and layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners {*}[lmap {scene corner libs spef} $scenes {set scene}]
foreach {scene corner libs spef} $scenes {
    foreach lib [set ${libs}_libs($corner)] {
        read_liberty -corner $scene $lib
    }
}
set_thread_count $thread_count
read_db $odb

# functional mode as sign-off reads it, with the clocks propagated, common clock path pessimism
# removed and recovery checks on
set ::clock_tree_built 1
read_constraints $clock_period
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

foreach {scene corner libs spef} $scenes {
    read_spef -corner $scene $spef
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "the parasitics leave drivers unannotated"
}

proc path_class {pin} {
    if {[get_property $pin is_port]} {
        return other
    }
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] eq $::sram_master} {
        return sram_input
    }
    if {[string match u_read_return.* [get_full_name $cell]]} {
        return read_return
    }
    return other
}

# One line per path and scene, with its data path split into cell and net delay, then one line per
# net of the path with its wire delay. The launch term is the arrival at the startpoint, which holds
# the clock insertion delay or the input delay.
proc write_path {out check class scene path_end} {
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set net_delay 0.0
    set nets {}
    set previous $launch
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $step}]
        } else {
            set net_delay [expr {$net_delay + $step}]
            lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $step
        }
    }
    set slack [get_property $path_end slack]
    set required [expr {$check eq "setup" ? $previous + $slack : $previous - $slack}]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts $out [join [list path $check $class $scene $endpoint [get_full_name [get_property $path_end startpoint]] \
        [format %.4f $slack] [format %.4f $launch] [format %.4f $previous] [format %.4f $required] \
        [format %.4f $cell_delay] [format %.4f $net_delay]] \t]
    foreach {net load step} $nets {
        puts $out [join [list net $check $scene $endpoint $net $load [format %.4f $step]] \t]
    }
}

# The worst ends at sign-off's extraction, each timed again in every scene of its corner. Ends and
# starts at ports are left out: they are timed against a reference register that this session, with
# all its scenes, picks otherwise than sign-off, and sign-off judges them against the port budgets.
proc internal {path_end} {
    expr {![get_property [get_property $path_end endpoint] is_port] && ![get_property [get_property $path_end startpoint] is_port]}
}

set out [open $out_file.new w]
puts $out [join [list period $clock_period] \t]
foreach {scene corner libs spef} $scenes {
    puts $out [join [list spef $scene [file normalize $spef]] \t]
}
foreach {check side corner} {setup max slow hold_slow min slow hold_fast min fast} {
    # An end that two path groups time, such as the register read crossing under its maximum delay and
    # its capture clock, comes once, with its worst path.
    set path_ends {}
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay $side -corner signoff_$corner -group_path_count [expr {10 * $path_count}] \
        -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[internal $path_end] && ![dict exists $seen $endpoint] && [llength $path_ends] < $path_count} {
            dict set seen $endpoint 1
            lappend path_ends $path_end
        }
    }
    if {[llength $path_ends] < $path_count} {
        error "$check: only [llength $path_ends] ends found"
    }
    foreach path_end $path_ends {
        set pin [get_property $path_end endpoint]
        set class [path_class $pin]
        foreach scene [list signoff_$corner flow_$corner kit_$corner proposed_$corner] {
            set timed [find_timing_paths -path_delay $side -corner $scene -to $pin -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $timed] == 0} {
                error "$check: [get_full_name $pin] not timed in $scene"
            }
            write_path $out $check $class $scene [lindex $timed 0]
        }
    }
    puts "$check: [llength $path_ends] ends, worst [format %.3f [get_property [lindex $path_ends 0] slack]] ns at sign-off"
}
close $out
file rename -force $out_file.new $out_file
