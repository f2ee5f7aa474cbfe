# cut layer -> ohms per cut, as the technology LEF gives them
proc lef_cut_resistance {lef} {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set cuts [dict create]
    set layer ""
    set cut 0
    foreach line $lines {
        regsub {#.*$} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            if {$cut && ![dict exists $cuts $layer]} {
                error "cut layer $layer has no resistance in $lef"
            }
            set layer ""
            set cut 0
        }
    }
    if {[dict size $cuts] == 0} {
        error "no cut layers in $lef"
    }
    return $cuts
}

# Extract the routed layout into STEM.nominal.spef and a scaled copy for each corner.
# The platform's RC script, which the constraints step sources, stores a tenth of the LEF's via
# resistance in the database (2 ohms for Via1 to Via4), and the extractor takes the cut resistance
# from there. The LEF's values are put back for the extraction alone, so that it counts vias as
# sign-off does, and the estimates of the other stages keep theirs.
proc write_corner_parasitics {stem} {
    set tech [ord::get_db_tech]
    set kept {}
    dict for {name ohms} [lef_cut_resistance $::tech_lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name of the LEF is not in the database"
        }
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }

    write_spef $stem.nominal.spef
    foreach {corner scale} $::rc_corner_scale {
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $stem.nominal.spef > $stem.$corner.spef
        exec grep -q "^\\*C_UNIT $scale PF" $stem.$corner.spef
    }
}

# the extraction above, read for each corner in both modes
proc read_routed_parasitics {stem} {
    write_corner_parasitics $stem
    foreach {corner scale} $::rc_corner_scale {
        read_spef -corner $corner $stem.$corner.spef
        read_spef -corner shift_$corner $stem.$corner.spef
    }
}
