source [file join [file dirname [info script]] common.tcl]

# the typical corner serves the hand-off views alone
set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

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
