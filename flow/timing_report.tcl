source [file join [file dirname [info script]] handoff.tcl]

# one mode and one corner a session
set mode [setting MODE func]
open_final
read_constraints $clock_period
read_final_parasitics

set report [open $output_file w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "database $build_dir/final.odb"
puts $report "parasitics $spef_file"
foreach clock [all_clocks] {
    puts $report [format "clock %s period %.3f" [get_name $clock] [get_property $clock period]]
}
# the first update of the timing prints notes of its own, which stay out of the report
foreach delay {max min} {
    foreach command {report_wns report_tns report_worst_slack} {
        with_output_to_variable text [list $command -$delay -digits 3]
        puts $report [lsearch -inline -regexp [split $text \n] {^(wns|tns|worst slack) }]
    }
}
close $report

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $output_file
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 >> $output_file
