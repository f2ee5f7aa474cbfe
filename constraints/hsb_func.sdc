if {[info exists ::PERIOD]} {
    set period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set period $::env(PERIOD)
} else {
    set period 8.695
}

# The 120 MHz revision keeps the 115 MHz setup uncertainty, which is larger than 3% of its period.
# The ten-bank derivative, closed at 120 MHz from the start, sets 3% of its own period.
if {[info exists ::CORE_SETUP_UNCERTAINTY]} {
    set core_setup_uncertainty $::CORE_SETUP_UNCERTAINTY
} elseif {[info exists ::env(CORE_SETUP_UNCERTAINTY)]} {
    set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
} else {
    set core_setup_uncertainty 0.261
}

# core clock
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# register clock
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# The layout flow sets SCAN_FREE to leave both pins open, so that repair also sees the scan paths for hold.
set scan_free [expr {[info exists ::SCAN_FREE] || [info exists ::env(SCAN_FREE)]}]
if {!$scan_free} {
    # scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # the reset bypass of the synchronizers is off in functional operation
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# LLR ingress
set llr_in [get_ports {llr*_valid llr*_data* llr*_process* llr*_rv* llr*_first llr*_sop}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $llr_in
set_input_delay {*}$core -min 0 $llr_in
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports llr*_ready]
set_output_delay {*}$core -min 0 [get_ports llr*_ready]

# decoder command
set cmd_in [get_ports {dec*_cmd_valid dec*_cmd_process* dec*_cmd_start* dec*_cmd_length*}]
set_input_delay {*}$core -max [expr {0.45 * $period}] $cmd_in
set_input_delay {*}$core -min 0 $cmd_in
set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports dec*_cmd_ready]
set_output_delay {*}$core -min 0 [get_ports dec*_cmd_ready]

# decoder data
set out_data [get_ports {dec*_out_valid dec*_out_data* dec*_out_last}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $out_data
set_output_delay {*}$core -min 0 $out_data
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports dec*_out_ready]
set_input_delay {*}$core -min 0 [get_ports dec*_out_ready]

# register port
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max 10.0 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports
set_input_delay {*}$core -max [expr {0.25 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
if {$scan_free} {
    # scan_en and test_mode are static in functional operation, so only a bound is kept
    set_max_delay -ignore_clock_latency $period -from [get_ports {scan_en test_mode}]
    # static pins need no hold check
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# resets
# The core reset asserts asynchronously and is released through its own synchronizer, so no clock edge
# times it. A bound of one core period keeps the reset net short.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_core_n]
# the register reset is treated alike, with one register clock period
set_max_delay -ignore_clock_latency 25.0 -from [get_ports rst_reg_n]
# asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register crossing
# clk_reg and clk_core are asynchronous. Every path between them is the request, busy or done level into
# its synchronizer, or payload and read data that stay still while those levels are up. The core samples
# the payload at least two core cycles after the request toggles, and the register side takes the read
# data at least two register cycles after done rises, so a bound of one core period leaves the data
# settled before it is read.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the same bound for busy, done and the read data in the other direction
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold check between asynchronous clocks, because the synchronizers and the held data cover it
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# nor from the core to the register side
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
