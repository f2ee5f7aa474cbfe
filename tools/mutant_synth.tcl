# synthesis of a mutant copy of the RTL: the shared script on four threads, so that a proof can run
# beside other jobs
rename set_thread_count set_thread_count_as_shared
proc set_thread_count {count} {
    set_thread_count_as_shared 4
}

source [file join [file dirname [info script]] synth.tcl]
