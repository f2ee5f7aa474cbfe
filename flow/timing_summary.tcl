set figures {{wns max} {tns max} {worst slack max} {wns min} {tns min} {worst slack min}}

set summary [open $env(OUTPUT) w]
puts $summary "setup and hold slack in ns, from the timing reports in this folder"
puts $summary [format "%-6s %-16s %10s %10s %10s %10s %10s %10s" \
    mode corner setup_wns setup_tns setup_worst hold_wns hold_tns hold_worst]
foreach report $env(REPORTS) {
    set found [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^(mode|corner) (\S+)$} $line -> key value]} {
            dict set found $key $value
        } elseif {[regexp {^(wns|tns|worst slack) (max|min) (-?[0-9.]+)$} $line -> figure delay value]} {
            dict set found "$figure $delay" $value
        } elseif {[regexp {^clock clk_core period ([0-9.]+)$} $line -> period]} {
            dict set found period $period
        }
    }
    close $file
    foreach key [concat mode corner period $figures] {
        if {![dict exists $found $key]} {
            error "$report has no $key line"
        }
    }
    set row [list [dict get $found mode] [dict get $found corner]]
    foreach figure $figures {
        lappend row [dict get $found $figure]
    }
    puts $summary [format "%-6s %-16s %10s %10s %10s %10s %10s %10s" {*}$row]
    dict set periods [dict get $found mode] [dict get $found period]
}
dict for {mode period} $periods {
    puts $summary "clk_core period in $mode mode: $period ns"
}
close $summary
