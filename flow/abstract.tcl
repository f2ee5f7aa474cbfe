source [file join [file dirname [info script]] common.tcl]

open_stage final
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_module.lef
