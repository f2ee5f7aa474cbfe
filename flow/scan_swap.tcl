source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$scan_twins]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# swapMaster refuses a master with more pins, so each flop is made anew under its own name
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
        continue
    }
    set twin [dict get $twins $name]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped $twin
}
global_connect

# every flop must now have a scan input
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        lappend left [$inst getName]
    }
}
if {[llength $left] > 0} {
    error "[llength $left] flops have no scan twin, first [lindex $left 0] ([[[$block findInst [lindex $left 0]] getMaster] getName])"
}

set total 0
dict for {twin count} $swapped {
    puts [format "scan_swap: %6d %s" $count $twin]
    incr total $count
}
puts "scan_swap: $total flops swapped"

save_stage scan_swap
