source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
read_constraints $clock_period 1

# every port meets a buffer first, so the block's pins see one known load and drive
buffer_ports -inputs -outputs
if {$keep_input_port_buffers} {
    keep_input_port_buffers
}
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
