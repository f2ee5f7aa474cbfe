set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    set out_dir build/synth
}
file mkdir $out_dir

set_thread_count 8

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $cell_lib
read_liberty $sram_lib
read_lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# Only the plain reset flop with a Q output is left to the mapper, so that every flop has a direct
# scan twin (sg13g2_sdfrbpq) for the swap after the floorplan.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as written
set_reset_inputs {rst_core_n rst_reg_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources [lsort [glob rtl/*.sv]]
set package rtl/hsb_pkg.sv
if {$package in $sources} {
    set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
}
# configuration defines, such as the bank count of a derivative
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top hsb {*}$defines {*}$sources
link_design hsb

# the clock gates are instances of the kit cell and stay as placed
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

set PERIOD 8.695
if {[info exists ::env(PERIOD)]} {
    set PERIOD $::env(PERIOD)
}
read_sdc -read_dir /opt/signoff constraints/hsb_func.sdc

synthesize -stages $out_dir/stages

# netlist and reports
write_netlist $out_dir/hsb.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types -max_fanout -max_capacitance -max_slew -violators > $out_dir/drv.rpt

# cell counts
set cells [get_cells *]
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set latches [all_registers -cells -level_sensitive]
set buffers 0
set inverters 0
set ties 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell $cells {
    set master [get_property [get_property $cell liberty_cell] name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    }
}
set total [expr {[llength $cells] - $macros}]
set counts [open $out_dir/counts.rpt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers [expr {$total - $buffers}]"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "latches [llength $latches]"
puts $counts "clock_gates [llength [get_cells -filter {ref_name == sg13g2_slgcp_1} *]]"
puts $counts "macros $macros"
puts $counts "cell_area_um2 [format %.1f $area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "period_ns $PERIOD"
puts $counts "wns_ns [format %.3f [worst_slack -max]]"
puts $counts "tns_ns [format %.3f [total_negative_slack -max]]"
close $counts
