source [file join [file dirname [info script]] common.tcl]

# The routed base at the ECO period. Its parasitics are the flow's extraction, or, with
# PARASITICS_DIR, the files that sign-off extracted from the same layout.
set parasitics_dir [setting PARASITICS_DIR ""]
set stage [expr {$parasitics_dir eq "" ? "start" : "start_signoff"}]
eco_open $base_dir/final.odb
foreach {corner name} $corner_names {
    set spef [expr {$parasitics_dir eq "" ? "$base_dir/final.$corner.spef" : "$parasitics_dir/$name.spef"}]
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}
file mkdir $build_dir
stage_figures $stage
report_classes $stage
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $build_dir/$stage.paths.rpt
