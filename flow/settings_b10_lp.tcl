source [file join [file dirname [info script]] settings_b10.tcl]
set build_dir [file normalize [setting BUILD_DIR $root_dir/build/b10_lp/pnr]]

# the released derivative's layout, whose pins, outline, SRAM placement and grid the revision keeps
set reference_def [file normalize [setting REFERENCE_DEF $root_dir/build/b10/pnr/final.def]]

# synthesis buffers go at global placement, after the inferred clock gates take the scan enable, as
# the revision and the second stepping were released
set synthesis_buffer_stage global_place
# The low-power revision keeps the steps of its released layout: no kept input port buffers, outputs
# timed from the tree's mean arrival alone, and no slew audit after routing. Its views meet every
# output budget and its sign-off reads no slew within 0.2 ns of a limit.
set keep_input_port_buffers 0
set outputs_from_clock_port 0
set slew_audit_limit 0
# and the repair margins of the released derivative
set cts_setup_margin 0.2
set route_setup_margin 0.1

# The tree may spend up to 0.3 ns of skew where it pays. With the flow's hold aim at the SRAM clock
# pins (constraints/hsb_b10_lp_flow.sdc) it clocks each SRAM earlier against its bank's registers,
# which takes back the read return and the hold at the SRAM pins that the deeper gated tree cost
# against the released derivative (design review L4).
set cts_max_skew 0.3
