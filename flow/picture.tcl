source [file join [file dirname [info script]] settings.tcl]

set stage [setting STAGE detail_place]
set width [setting PICTURE_WIDTH 2000]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

save_image -width $width $build_dir/$stage.png
