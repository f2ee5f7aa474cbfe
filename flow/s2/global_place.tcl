source [file join [file dirname [info script]] .. lp global_place.tcl]
