source [file join [file dirname [info script]] common.tcl]

# the routed base at the ECO period, on the base's own extraction
eco_open $base_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $base_dir/final.$corner.spef
    read_spef -corner shift_$corner $base_dir/final.$corner.spef
}
file mkdir $build_dir
stage_figures start
report_classes start
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $build_dir/start.paths.rpt
