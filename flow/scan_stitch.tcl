source [file join [file dirname [info script]] common.tcl]

open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# clock source of a net: through buffers, inverters and clock gates back to a port
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set source unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs {}
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    lappend inputs [$input getNet]
                }
            }
            if {[llength $inputs] > 0} {
                set source [clock_source [lindex $inputs 0]]
            }
        }
    }
    set clock_sources($net) $source
    return $source
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# position along a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $index
}

proc curve_order {insts} {
    set die [[ord::get_db_block] getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set cell_x [expr {int(1023.0 * $x / $span)}]
        set cell_y [expr {int(1023.0 * $y / $span)}]
        lappend keyed [list [hilbert_index $cell_x $cell_y 10] $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# a net driven by a tie cell, directly or through buffers and inverters
proc is_constant {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match *tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {![is_repeater $driver]} {
            return 0
        }
        set net [net_of $driver A]
    }
    return 0
}

# remove a net that drives nothing, and its driver if that is a repeater or tie left without loads
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL" && ([is_repeater $driver] || [string match *tie* [[$driver getMaster] getName]])} {
            set net [net_of $driver A]
            odb::dbInst_destroy $driver
        }
    }
}

# scan flops by clock domain
set register_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set source [clock_source [net_of $inst CLK]]
    if {$source eq $register_clock} {
        lappend register_flops $inst
    } elseif {$source eq $clock_gap_pin} {
        lappend core_flops $inst
    } else {
        error "scan flop [$inst getName] is clocked from $source"
    }
}

# synchronizer first stages: a flop that feeds another flop of its own synchronizer
proc is_synchronizer {name} {
    foreach pattern $::sync_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc instance_of {name} {
    return [string range $name 0 [expr {[string last . $name] - 1}]]
}
set first_stages [dict create]
foreach inst [concat $register_flops $core_flops] {
    set name [$inst getName]
    set q [net_of $inst Q]
    if {![is_synchronizer $name] || $q eq "NULL"} {
        continue
    }
    foreach iterm [$q getITerms] {
        set load [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [is_synchronizer $load] && [instance_of $load] eq [instance_of $name]} {
            dict set first_stages $name 1
        }
    }
}

set ports 0
while {[$block findBTerm $scan_in_port\[$ports\]] ne "NULL"} {
    incr ports
}
if {$ports != $scan_chains} {
    error "the netlist has $ports scan inputs, the settings ask for $scan_chains chains"
}

# chain lengths, balanced within one flop
set flop_count [expr {[llength $register_flops] + [llength $core_flops]}]
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
    lappend lengths [expr {$flop_count / $scan_chains + ($i < $flop_count % $scan_chains ? 1 : 0)}]
}
# stitched all the same, so that placement goes on; the floorplan check fails on it
if {[lindex $lengths 0] > $scan_max_length} {
    puts "scan_stitch: chains of [lindex $lengths 0] flops exceed $scan_max_length"
}
set west_chains [expr {$scan_chains / 2}]
set west_count 0
foreach length [lrange $lengths 0 [expr {$west_chains - 1}]] {
    incr west_count $length
}
set west_core_count [expr {$west_count - [llength $register_flops]}]

# west chains take the westmost flops, and chain 0 starts with the register clock flops
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set west_flops {}
set east_flops {}
foreach pair $by_x {
    if {[llength $west_flops] < $west_core_count} {
        lappend west_flops [lindex $pair 1]
    } else {
        lappend east_flops [lindex $pair 1]
    }
}
set west_flops [concat [curve_order $register_flops] [curve_order $west_flops]]
set east_flops [curve_order $east_flops]

set chains {}
set position 0
for {set i 0} {$i < $scan_chains} {incr i} {
    if {$i == $west_chains} {
        set position 0
    }
    set pool [expr {$i < $west_chains ? $west_flops : $east_flops}]
    set length [lindex $lengths $i]
    lappend chains [lrange $pool $position [expr {$position + $length - 1}]]
    incr position $length
}

# no chain may end on a synchronizer first stage
for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lindex $chains $i]
    set last [expr {[llength $chain] - 1}]
    if {![dict exists $first_stages [[lindex $chain $last] getName]]} {
        continue
    }
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![dict exists $first_stages [[lindex $chain $k] getName]]
            && ($i != 0 || $k >= [llength $register_flops])} {
            set tail [lindex $chain $last]
            lset chain $last [lindex $chain $k]
            lset chain $k $tail
            break
        }
    }
    lset chains $i $chain
}

# stitch
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build_dir/scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lindex $chains $i]
    set previous [port_net $scan_in_port\[$i\]]
    set position 0
    foreach inst $chain {
        # the lockup latch is open while the register clock is low, so the first core flop sees the
        # last register bit half a cycle late and shift hold holds whatever the skew between the trees
        if {$i == 0 && $position == [llength $register_flops] && $position > 0} {
            set last_register [lindex $chain [expr {$position - 1}]]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
            set tie [odb::dbInst_create $block $tie_high scan_lockup_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
            set latch_net [odb::dbNet_create $block scan_lockup_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [net_of $last_register CLK]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            lassign [location $last_register] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $latch_net
            puts $report "$i lockup [$latch getName]"
        }
        [$inst findITerm SCD] connect $previous
        set q [net_of $inst Q]
        if {$q eq "NULL"} {
            set q [odb::dbNet_create $block scan_q_[incr unnamed_net]]
            [$inst findITerm Q] connect $q
        }
        set previous $q
        puts $report "$i $position [$inst getName]"
        incr position
    }

    # the RTL ties scan_out low: drop that driver and drive the port from the last flop
    set port [$block findBTerm $scan_out_port\[$i\]]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        if {![is_constant $old_net]} {
            error "$scan_out_port\[$i\] is not tied"
        }
        $port disconnect
        remove_unloaded $old_net
    }
    set out_net [odb::dbNet_create $block scan_out_net_$i]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$i]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "scan_stitch: chain %2d %4d flops" $i [llength $chain]]
}
close $report

global_connect

puts "scan_stitch: [llength $register_flops] register clock flops, [llength $core_flops] core flops, [dict size $first_stages] synchronizer first stages"
save_stage scan_stitch
