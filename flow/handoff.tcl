source [file join [file dirname [info script]] common.tcl]

# the typical corner serves the hand-off views alone, from the same folders as the slow one
set typ_libs [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs]
foreach lib $typ_libs {
    if {![file exists $lib]} {
        error "no typical view $lib"
    }
}

# a corner goes by its full name, whose first word picks the libraries
set corner [setting CORNER slow_1p08V_125C]
set corner_libs [lindex [split $corner _] 0]
if {$corner_libs ni {slow typ fast}} {
    error "no libraries for the corner $corner"
}
set spef_file [file normalize [setting SPEF ""]]
set output_file [file normalize $::env(OUTPUT)]

proc open_final {} {
    open_stage final $::corner_libs
    set ::clock_tree_built 1
}

# the corner's parasitics, which must annotate every driver
proc read_final_parasitics {} {
    if {$::spef_file eq ""} {
        error "no parasitics given for the corner $::corner"
    }
    read_spef $::spef_file
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found 0 unannotated drivers} $annotation]
        || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
        error "$::spef_file leaves drivers unannotated"
    }
}
