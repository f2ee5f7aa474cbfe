source [file join [file dirname [info script]] .. flow common.tcl]

set def_file [setting POWER_DEF $build_dir/final.def]
set spef [setting POWER_SPEF $build_dir/final.nominal.spef]
set activity_file [setting POWER_ACTIVITY ""]
set scope [split [setting POWER_SCOPE hsb_tb/dut] /]
set shortest_window_ns [setting POWER_WINDOW_NS 0]
set out_dir [file normalize [setting POWER_OUT $build_dir/power]]

# switching activity of every net below the scope, from the simulator's SAIF
proc read_net_activity {file_name scope} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set path {}
    set inside 0
    set duration ""
    set unit_ns ""
    set nets [dict create]
    set line_number 0
    foreach line $lines {
        incr line_number
        set line [string trim $line]

        # net lines are split by hand, because a regular expression per line takes seconds on a large block
        if {[string match {(* (T*)} $line]} {
            set words [split [string range $line 1 end-1] " "]
            set values [dict create T1 0 TC 0]
            foreach {field count} [lrange $words 1 end] {
                set key [string range $field 1 end]
                if {[string index $field 0] ne "(" || $key ni {T0 T1 TX TZ TC TB IG IK}
                    || [string index $count end] ne ")" || ![string is digit -strict [string range $count 0 end-1]]} {
                    error "$file_name:$line_number: line not understood: $line"
                }
                dict set values $key [string range $count 0 end-1]
            }
            if {$inside} {
                dict set nets [string map {\\ {}} [lindex $words 0]] [list [dict get $values T1] [dict get $values TC]]
            }
            continue
        }

        switch -regexp -matchvar match -- $line {
            {^\)$} {
                set path [lrange $path 0 end-1]
            }
            {^\((SAIFILE|NET)$} {
                lappend path ([lindex $match 1])
            }
            {^\(INSTANCE\s+(\S+)$} {
                lappend path [string map {\\ {}} [lindex $match 1]]
            }
            {^\(DURATION\s+([0-9]+)\)$} {
                set duration [lindex $match 1]
            }
            {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns)\)$} {
                set unit_ns [expr {[lindex $match 1] * [dict get {fs 1e-6 ps 1e-3 ns 1.0} [lindex $match 2]]}]
            }
            {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M.*\)$} -
            {^$} {
            }
            default {
                error "$file_name:$line_number: line not understood: $line"
            }
        }
        set inside [expr {[lrange $path 1 end] eq [concat $scope (NET)]}]
    }
    if {$duration eq "" || $unit_ns eq ""} {
        error "$file_name has no DURATION or TIMESCALE"
    }
    if {[dict size $nets] == 0} {
        error "$file_name has no nets under [join $scope /]"
    }
    return [list $duration [expr {$duration * $unit_ns}] $nets]
}

# The window is checked before the layout is read, so that a short run is refused at once.
if {$activity_file eq ""} {
    error "POWER_ACTIVITY names no activity file"
}
lassign [read_net_activity $activity_file $scope] duration window_ns activity
puts [format "window: %.3f ns from the start of the run, %d nets" $window_ns [dict size $activity]]
if {$window_ns < $shortest_window_ns} {
    error [format "the activity window of %.3f ns is shorter than the workload's %.3f ns" \
        $window_ns $shortest_window_ns]
}

# layout, with the typical libraries from the folders of the slow ones
set typical_libs [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $typical_libs {
    read_liberty $lib
}
set_thread_count $thread_count
read_def $def_file
read_spef $spef

# The clocks are propagated after the constraints are read. With the tree flag set, the port budgets
# would time the whole layout first, which takes as long as the power and changes nothing in it.
unset -nocomplain ::clock_tree_built
read_constraints $clock_period
set_propagated_clock [all_clocks]

# ports from the file itself, every pin of a net from that net
# The timer's own pin command is called, because set_power_activity looks every pin up again by name.
# The same pass finds the cells that drive a clock, clock gates and tree buffers among them.
read_saif -scope [join $scope /] $activity_file
set window_s [expr {$window_ns * 1e-9}]
set annotated 0
set missing {}
set clock_cells {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] high_time toggles
    set density [expr {$toggles / $window_s}]
    set duty [expr {double($high_time) / $duration}]
    foreach pin $pins {
        sta::set_power_pin_activity $pin $density $duty
    }
    incr annotated

    if {[sta::is_clock [lindex $pins 0]]} {
        foreach pin $pins {
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                lappend clock_cells [string map {\\ {}} [get_full_name [$pin instance]]]
            }
        }
    }
}
puts "activity: $annotated nets annotated, [llength $missing] nets with pins not in the file"
if {[llength $missing] > 0} {
    error "nets without activity: [lrange $missing 0 9]"
}
report_activity_annotation

file mkdir $out_dir
set listing [open $out_dir/clock_cells.txt w]
puts $listing [join [lsort -unique $clock_cells] \n]
close $listing

# totals by the timer's own groups, then every instance
report_power -digits 4

set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $switching $leakage $total] \t]
}
close $table
puts "power: instances written to $out_dir/instances.tsv"
