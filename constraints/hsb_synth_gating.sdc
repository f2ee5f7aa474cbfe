# clocks, corners and loads of the functional mode, with every port timed on the core clock
# Synthesis keeps the enable multiplexer of every register behind a clear that is neither timed nor a
# reset, so it infers no clock gate there. The core clear depends on rst_core_n and test_mode, which the
# functional constraints leave without clock timing. Every input here has an input delay on the core
# clock, and that brings the gates back (run 82). Layout and sign-off read the functional constraints.
if {[info exists ::env(PERIOD)]} {
    set period $::env(PERIOD)
} else {
    set period 8.333
}
if {[info exists ::env(CORE_SETUP_UNCERTAINTY)]} {
    set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
} else {
    set core_setup_uncertainty 0.25
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set inputs [get_ports -filter {direction == input && name != clk_core && name != clk_reg}]
set_input_delay -max [expr {0.45 * $period}] -clock clk_core $inputs
set_input_delay -min 0 -clock clk_core $inputs
set_output_delay -max [expr {0.50 * $period}] -clock clk_core [all_outputs]
set_output_delay -min 0 -clock clk_core [all_outputs]
