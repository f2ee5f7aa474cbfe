source [file join [file dirname [info script]] .. detail_route.tcl]

# The routed DEF is written again with each net's paths ordered so that every path starts where an
# earlier path of its net lies. OpenROAD's reader leaves a path apart from its net where it starts at a
# point that only a later path reaches, and the first routed revision had one net that extracted in
# pieces for that reason, although its wires touch.
puts [exec python3 [file join $root_dir scripts def_path_order.py] $build_dir/final.def]
