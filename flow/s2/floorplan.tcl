source [file join [file dirname [info script]] .. floorplan.tcl]

# Pins are placed anew on the new outline, in the order that release 1.1 has along each stretch of
# edge, so that a chip floorplan made from it keeps its bus order. A pin keeps its share of the
# stretch's length as far as the tracks allow, then takes the next free track.
set die [$block getDieArea]
set corner [expr {round(20 * $dbu)}]
set halo_x [expr {round($halo_other * $dbu)}]
set south_banks [lindex $macro_rows end-3]
set row_d_west [expr {[[[dict get $banks [lindex $south_banks 0]] getBBox] xMin] - $halo_x}]
set row_d_east [expr {[[[dict get $banks [lindex $south_banks end]] getBBox] xMax] + $halo_x}]
set stretches [dict create \
    west       [list $corner [expr {[$die yMax] - $corner}] [expr {round($track_pitch_y * $dbu)}]] \
    east       [list $corner [expr {[$die yMax] - $corner}] [expr {round($track_pitch_y * $dbu)}]] \
    south_west [list $corner $row_d_west [expr {round($track_pitch_x * $dbu)}]] \
    south_east [list $row_d_east [expr {[$die xMax] - $corner}] [expr {round($track_pitch_x * $dbu)}]]]

set pins [dict create]
set order_file [open $pin_order_file]
while {[gets $order_file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line stretch name layer size_x size_y share
    if {$stretch eq "south_row"} {
        if {$name ne $clock_gap_pin} {
            error "pin $name stands in row D in $pin_order_file"
        }
        continue
    }
    dict lappend pins $stretch [list $name $layer $size_x $size_y $share]
}
close $order_file

set placed 1
dict for {stretch members} $pins {
    lassign [dict get $stretches $stretch] low high pitch
    set first [expr {($low + $pitch - 1) / $pitch}]
    set last [expr {$high / $pitch}]
    set slots [expr {$last - $first + 1}]
    set count [llength $members]
    puts [format "floorplan: %s stretch %.2f to %.2f um: %d pins in %d tracks" $stretch \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $count $slots]
    if {$count > $slots} {
        error "$count pins do not fit in the $slots tracks of the $stretch stretch"
    }

    # nearest track to each pin's share, then no two pins on one track, keeping the order
    set tracks {}
    foreach member $members {
        lappend tracks [expr {min($slots - 1, max(0, round([lindex $member 4] * ($slots - 1))))}]
    }
    for {set i 1} {$i < $count} {incr i} {
        lset tracks $i [expr {max([lindex $tracks $i], [lindex $tracks [expr {$i - 1}]] + 1)}]
    }
    lset tracks end [expr {min([lindex $tracks end], $slots - 1)}]
    for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
        lset tracks $i [expr {min([lindex $tracks $i], [lindex $tracks [expr {$i + 1}]] - 1)}]
    }

    foreach member $members track $tracks {
        lassign $member name layer size_x size_y
        set along [expr {double($first + $track) * $pitch / $dbu}]
        switch $stretch {
            west { set location [list [expr {$size_x / 2.0 / $dbu}] $along] }
            east { set location [list [expr {([$die xMax] - $size_x / 2.0) / $dbu}] $along] }
            default { set location [list $along [expr {$size_y / 2.0 / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [list [expr {double($size_x) / $dbu}] [expr {double($size_y) / $dbu}]]
        incr placed
    }
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr unplaced
    }
}
if {$unplaced != $placed} {
    error "$placed of $unplaced signal pins placed from $pin_order_file"
}
puts "floorplan: $placed pins placed in the order of release 1.1"

save_stage floorplan
