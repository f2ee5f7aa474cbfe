source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

set odb [setting ODB $build_dir/final.odb]
set stem [setting SPEF_STEM $build_dir/routed]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_thread_count $thread_count
read_db $odb
file mkdir [file dirname $stem]
write_corner_parasitics $stem
