# def_read_extract.tcl -- reads a routed DEF with OpenROAD's reader and writes OpenROAD's extraction
# of it, so that scripts/check_spef_connected.py can tell whether every net reads back in one piece.
# Environment: TECH_LEF, CELL_LEF, SRAM_LEF, DEF, RCX_RULES, SPEF.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
