source [file join [file dirname [info script]] common.tcl]

# Round 1 met 8.333 ns by 71 ps on the flow's extraction but by 3 ps at sign-off, whose extraction
# reads the read-return paths up to 70 ps slower. Round 2 mends the slow stages of every path within
# 0.25 ns, which takes in the rest of the read-return tree.
eco_round round2 $build_dir/round1 eco2 0.25
