# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# equivalence
EQUIV := tools/equiv.sh
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

# place and route
PNR := laypnr -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# simulation
SIM := poppy sim
SIM_NETLIST_FLAGS := -nospecify
SIM_VERILATE := poppy verilate
