source [file join [file dirname [info script]] common.tcl]

# the hand-off constraints as numbers, with the port delays taken from the built tree
open_stage final
set ::clock_tree_built 1
read_constraints $clock_period 0
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(HANDOFF_SDC)
