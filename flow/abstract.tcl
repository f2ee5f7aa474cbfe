source [file join [file dirname [info script]] handoff.tcl]

open_final
write_abstract_lef -bloat_occupied_layers $output_file
