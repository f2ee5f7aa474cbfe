source [file join [file dirname [info script]] .. detail_route.tcl]

# The flow's own hold aim at the SRAM clock pins (constraints/hsb_b10_lp_flow.sdc) comes off, and the
# SRAM paths are reported once more under the functional constraints that sign-off reads, for the
# comparison with the released derivative.
unset_clock_uncertainty -hold [get_pins {g_bank[*].u_bank.u_sram.u_macro/A_CLK}]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
report_checks -path_delay max -corner slow -from $srams -digits 3 > $build_dir/final.sram_func.rpt
report_checks -path_delay max -corner slow -to $srams -digits 3 >> $build_dir/final.sram_func.rpt
report_checks -path_delay min -corner fast -to $srams -digits 3 >> $build_dir/final.sram_func.rpt
report_checks -path_delay min -corner slow -to $srams -digits 3 >> $build_dir/final.sram_func.rpt

# The routed DEF must read back in OpenROAD with every net in one piece, as sign-off and the chip's
# tools read it. OpenROAD's reader joins a net's paths by their points, and a DEF written here has
# come back with a net in pieces, although its wires touch: the first routed revision had one such
# net as written, which read whole with its paths ordered so that each starts where an earlier one
# lies (scripts/def_path_order.py); a later layout read whole as written and in pieces once ordered.
# So the DEF is read back as written, ordered only if that leaves a net in pieces, and the stage
# fails if neither form reads whole.
proc def_pieces {def stem} {
    global tech_lef cell_lef sram_lef rcx_rules root_dir
    set env_vars [list TECH_LEF=$tech_lef CELL_LEF=$cell_lef SRAM_LEF=$sram_lef DEF=$def RCX_RULES=$rcx_rules \
        SPEF=$stem.spef]
    if {[catch {exec env {*}$env_vars openroad -no_init -no_splash -exit -threads 4 \
            [file join $root_dir scripts def_read_extract.tcl] > $stem.log 2>@1} message]} {
        error "OpenROAD did not read and extract $def: $message (log in $stem.log)"
    }
    catch {exec python3 [file join $root_dir scripts check_spef_connected.py] $stem.spef} report
    file delete $stem.spef
    if {![regexp -line {^(PASS|FAIL) connected: ([0-9]+) of ([0-9]+) nets} $report -> verdict pieces nets]} {
        error "the connection check of $def ended without a verdict: [string range $report 0 500]"
    }
    puts "detail_route: $def read back in OpenROAD: $pieces of $nets nets in pieces"
    return $pieces
}

set pieces [def_pieces $build_dir/final.def $build_dir/final_readback]
if {$pieces > 0} {
    puts [exec python3 [file join $root_dir scripts def_path_order.py] $build_dir/final.def]
    set pieces [def_pieces $build_dir/final.def $build_dir/final_readback_ordered]
    if {$pieces > 0} {
        error "the routed DEF reads back in OpenROAD with $pieces nets in pieces, as written and ordered"
    }
}
