source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set corner [setting CORNER slow]
open_stage final $corner
set ::clock_tree_built 1

# The model reads constraints without set_driving_cell, which would add the driver of the clock
# port to every arc.
set sdc_file $handoff_dir/hsb_model.sdc
read_constraints $clock_period
read_spef $build_dir/final.$corner.spef

set name [dict get $corner_names $corner]
write_timing_model -library_name hsb_$name -cell_name $top_module $handoff_dir/hsb_$name.lib
