source [file join [file dirname [info script]] handoff.tcl]

# the hand-off constraints as numbers, with the port delays taken from the built tree
open_final
# The parasitics are read ahead of the constraints, so that the reference pin of each port delay is
# chosen on the extracted tree, as sign-off chooses it.
read_final_parasitics
read_constraints $clock_period
write_sdc -no_timestamp $output_file
