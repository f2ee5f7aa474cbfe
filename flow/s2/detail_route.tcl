source [file join [file dirname [info script]] .. lp detail_route.tcl]
