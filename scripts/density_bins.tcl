# standard-cell area in square bins over the core, and the SRAM boxes, from a placed or routed DEF
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

set def_file $::env(DEF)
set output_file $::env(OUTPUT)
set bin [setting BIN_UM 25.0]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round($bin * $dbu)}]
set columns [expr {int(ceil(double(([$die xMax] - [$die xMin])) / $step))}]
set rows [expr {int(ceil(double(([$die yMax] - [$die yMin])) / $step))}]
array set area {}
set output [open $output_file w]
puts $output "die [expr {double(([$die xMax] - [$die xMin])) / $dbu}] [expr {double(([$die yMax] - [$die yMin])) / $dbu}] bin $bin"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $output [format "macro %.2f %.2f %.2f %.2f" [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set column [expr {([$box xMin] + [$box xMax]) / 2 / $step}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    set key $column,$row
    if {![info exists area($key)]} {
        set area($key) 0.0
    }
    set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
foreach key [array names area] {
    lassign [split $key ,] column row
    puts $output [format "bin %d %d %.1f" $column $row $area($key)]
}
close $output
