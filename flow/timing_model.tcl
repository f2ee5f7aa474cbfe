source [file join [file dirname [info script]] handoff.tcl]

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
open_final
read_constraints $clock_period
read_final_parasitics

write_timing_model -library_name hsb_$corner -cell_name $top_module $output_file
