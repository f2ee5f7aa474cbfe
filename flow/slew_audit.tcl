# OpenSTA (sta) on a routed stage's netlist and slow-corner extraction: every load pin whose slew is over
# LIMIT (ns), written to OUTPUT as "pin slew net driver master", worst first. Run by slew_audit in
# flow/common.tcl.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "$::env(SPEF) leaves drivers unannotated: $annotation"
}

set found {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(LIMIT)} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver "-"
    set master "-"
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $candidate]
        set driver [get_full_name $cell]
        set master [get_property $cell ref_name]
    }
    lappend found [list [get_full_name $pin] [format %.3f $slew] [get_full_name $net] $driver $master]
}
set out [open $::env(OUTPUT) w]
puts $out "# load pins over [format %.3f $::env(LIMIT)] ns at the slow corner, written by flow/slew_audit.tcl"
foreach entry [lsort -real -decreasing -index 1 $found] {
    puts $out $entry
}
close $out
puts "slew_audit: [llength $found] load pins over $::env(LIMIT) ns"
