set period 40.0

# shift clocks
# The tester drives both clocks from one source in shift, so they are timed together.
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# resets come straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# scan ports
set_input_delay {*}$core -max [expr {0.25 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports
set core_in [get_ports {llr*_valid llr*_data* llr*_process* llr*_rv* llr*_first llr*_sop dec*_cmd_valid dec*_cmd_process* dec*_cmd_start* dec*_cmd_length* dec*_out_ready}]
set_input_delay {*}$core -max [expr {0.25 * $period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {llr*_ready dec*_cmd_ready dec*_out_valid dec*_out_data* dec*_out_last}]
set_output_delay {*}$core -max [expr {0.25 * $period}] $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$reg -max [expr {0.25 * $period}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max [expr {0.25 * $period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# resets
# The tester holds both resets still while it shifts, and they reach every flop through the bypass.
# A bound of one shift period keeps the reset trees within the cycle.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_core_n rst_reg_n}]
# reset pins that stand still have no hold requirement
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
