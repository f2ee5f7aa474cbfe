# The low-power revision's layout flow reads the functional constraints and one repair aim of its
# own: hold at the SRAM pins is repaired up to the released derivative's fast-corner margin. Sign-off
# and the hand-off views read constraints/hsb_func.sdc alone.
source [file join [file dirname [info script]] hsb_func.sdc]
set_clock_uncertainty -hold 0.11 [get_pins {g_bank[*].u_bank.u_sram.u_macro/A_CLK}]
