# Synthesis of the second stepping reads the functional constraints and times the two ports of the
# core clear on the core clock. A clear that depends on an input with no clock timing makes synthesis
# keep the enable multiplexer of every register behind it, so no register clock gate is inferred
# (run 82). Layout and sign-off read the functional constraints alone.
source [file join [file dirname [info script]] hsb_func.sdc]

unset_path_exceptions -from [get_ports rst_core_n]
set_input_delay -max 0 -clock clk_core [get_ports {rst_core_n test_mode}]
