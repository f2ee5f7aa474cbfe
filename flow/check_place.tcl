source [file join [file dirname [info script]] common.tcl]

open_stage detail_place
set failures 0

# constraints
# sdc lines that match nothing show as warnings in the log, which the make rule reads
read_constraints $clock_period 0
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    puts "FAIL constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
    incr failures
}

# every input has a delay, but the asynchronous ones, which are bounded by set_max_delay alone
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    set port [string trim $line]
    if {[string match "  *" $line] && $port ni $asynchronous_inputs} {
        puts "FAIL input $port has no input delay"
        incr failures
    }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL macro $name lies outside the die"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL macro $name is off the manufacturing grid"
        incr failures
    }
}
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    puts "FAIL $unconnected supply pins are on no net"
    incr failures
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: constraints, macros and supplies pass"
