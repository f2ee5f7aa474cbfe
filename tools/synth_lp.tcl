# synthesis of the low-power revision: the shared script, with register clock gates inferred
# The shared script stays as it is, so that the released levels rebuild byte for byte. Its SDC and its
# synthesize call are wrapped here.
set gating_min_bits 4
if {[info exists ::env(GATING_MIN_BITS)]} {
    set gating_min_bits $::env(GATING_MIN_BITS)
}

# Registers on the one-cycle paths into the SRAMs keep a free clock, so that they share their branch
# of the tree with their bank's SRAM clock pin and keep its common path credit: the bank's request
# registers, its pending table and its arbiter, and the next-tag counters that every grant compares.
set gating_except {*.u_bank.req_* *.u_bank.u_table.* *.u_bank.u_arbiter.* u_read_return.next_tag*}

rename read_sdc read_sdc_as_shared
proc read_sdc {args} {
    read_sdc_as_shared {*}[lrange $args 0 end-1] $::env(SYNTH_SDC)
}

rename synthesize synthesize_as_shared
proc synthesize {args} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::gating_min_bits -except $::gating_except
    synthesize_as_shared {*}$args
    write_hints [file join $::out_dir hints]
}

source tools/synth.tcl
