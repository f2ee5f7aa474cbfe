source [file join [file dirname [info script]] settings.tcl]

set stage [setting STAGE detail_place]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

save_image -width 2000 $build_dir/$stage.png
