source [file join [file dirname [info script]] common.tcl]

# round 1 on the routed base: the slow stages of the paths that miss, and of those within the margin
eco_round round1 $base_dir/final eco1 $edit_slack
