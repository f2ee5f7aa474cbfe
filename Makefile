include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include eco/eco.mk

BUILD := build
-include formal/formal.mk
PERIOD ?= 8.695
# configuration defines of the RTL, empty for the base, and those of the ten-bank derivative
RTL_DEFINES ?=
B10_DEFINES := HSB_BANKS=10 HSB_SCAN_CHAINS=32

RTL_PACKAGE := $(wildcard rtl/hsb_pkg.sv)
RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# the kit's install folder and the flow scripts' platforms, where the environment does not give them
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help synth equiv lint model FORCE

help:
	@echo "make synth    synthesize rtl/ into $(BUILD)/synth/hsb.v at PERIOD=$(PERIOD) ns"
	@echo "make equiv    prove $(BUILD)/synth/hsb.v equal to the RTL"
	@echo "make lint     lint the RTL with Verilator"
	@echo "make model    model-check the protocol models"
	@echo "Stages rerun when the content of their inputs changes. The tools and their versions are listed in tools/README.rst."

# Stamps stand in for file dates, which a fresh checkout resets. A stamp holds the hash of its inputs and is
# rewritten only when that hash changes, so the stage behind it reruns exactly then.
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
# A level whose synthesis reads its own constraints names them in SYNTH_SDC, and its script reads them
# instead of the functional ones. Every synthesis script sources the base's.
SYNTH_SDC ?=
SYNTH_INPUTS := $(RTL) $(or $(SYNTH_SDC),constraints/hsb_func.sdc) $(sort $(SYNTH_SCRIPT) tools/synth.tcl) tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(PERIOD) $(SYNTH_VERSION) $(RTL_DEFINES))

$(SYNTH_DIR)/hsb.v: $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	PERIOD=$(PERIOD) RTL_DEFINES="$(RTL_DEFINES)" $(if $(SYNTH_SDC),SYNTH_SDC=$(SYNTH_SDC)) $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.rpt

synth: $(SYNTH_DIR)/hsb.v

# equivalence of the synthesized netlist
# the synthesis's hints for the checker: its inner stages, or with clock gates the folder that names them
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

$(SYNTH_DIR)/equiv_inputs.sha256: $(SYNTH_DIR)/hsb.v FORCE
	$(call write_stamp,$(SYNTH_DIR)/hsb.v $(RTL) $(EQUIV),$(EQUIV_WALL_S) $(RTL_DEFINES))

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/equiv_inputs.sha256
	@rm -f $@
	RTL="$(RTL)" RTL_DEFINES="$(RTL_DEFINES)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    $(EQUIV) $(SYNTH_DIR)/hsb.v $(EQUIV_HINTS) $(SYNTH_DIR)/equiv
	@touch $@

equiv: $(SYNTH_DIR)/equiv.pass

# lint
# The kit models are read as libraries. Their own warnings are switched off in a config file, and their
# timescale and specify blocks, which the RTL does not use, are not findings.
LINT_DIR := $(BUILD)/lint

lint:
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -file "%s/*"\n' "$(realpath $(KIT))" > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module hsb $(addprefix +define+,$(RTL_DEFINES)) \
	    $(LINT_DIR)/kit.vlt $(RTL) $(addprefix -v ,$(KIT_MODELS))

# protocol models
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"
	@exit 1
endif

# function checks by the sign-off command
SIGNOFF := signoff run signoff/hsb.toml
SIGNOFF_CORES ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench function function-b10 early-b10 eco-config lp-config check-place early-place equiv-place ci signoff

bench:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# placed design against the constraints, macros and supplies
# An SDC line that matches nothing is only a warning of the timer, so the log is read for it.
$(PNR_DIR)/check_place.inputs: $(PNR_DIR)/detail_place.odb $(PNR_SDC_FILES)

$(PNR_DIR)/check_place.pass: $(PNR_DIR)/check_place.inputs
	@rm -f $@
	$(PNR_ENV) $(PNR) flow/check_place.tcl > $(PNR_DIR)/check_place.log 2>&1 \
	    || { grep FAIL $(PNR_DIR)/check_place.log | head -n 30; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(PNR_DIR)/check_place.log; then exit 1; fi
	@grep "^check_place" $(PNR_DIR)/check_place.log
	@touch $@

check-place: $(PNR_DIR)/check_place.pass

# constraints and taps on the placed layout, every mode and corner
early-place: $(PNR_DIR)/detail_place.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/detail_place.def --out $(BUILD)/signoff/early

# the placed netlist, with scan, against the RTL
equiv-place: $(PNR_DIR)/detail_place.odb
	RTL="$(RTL)" RTL_DEFINES="$(RTL_DEFINES)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    $(EQUIV) $(PNR_DIR)/detail_place.v $(EQUIV_HINTS) $(PNR_DIR)/equiv scan

# the ten-bank derivative's configuration, compared with its locked limits, and its bench
function-b10:
	signoff run signoff/hsb_b10.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_b10

# the derivative's constraints on its synthesized netlist, which CI does not place
early-b10: b10-synth
	signoff run signoff/hsb_b10.toml -j $(SIGNOFF_CORES) --early build/b10/synth/hsb.v --out $(BUILD)/signoff/early_b10

# the 120 MHz revision's configuration is read and compared with the locked limits
eco-config:
	signoff run signoff/hsb_eco.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/eco_config

# the low-power revision's configuration is read and compared with its locked limits
lp-config:
	signoff run signoff/hsb_b10_lp.toml -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff/lp_config

# CI in four streams side by side, each in the order given. The streams share no build folder and no
# sign-off folder, and a stream's output is printed when it ends. The base's function checks take the
# longest, and their bench and mutant runs scale with threads, so they get the most.
CI_CORES_function ?= 12
CI_CORES_base ?= 4
CI_CORES_b10 ?= 4
CI_CORES_s2 ?= 4
CI_function := function
CI_base := lint eco-config combine-latency synth equiv place check-place check-floorplan-listed equiv-place early-place
CI_b10 := b10-lint function-b10 b10-combine-latency early-b10 lp-config bank-code-proof
CI_s2 := s2-function s2-early s2-combine-latency
CI_STREAMS := ci-function ci-base ci-b10 ci-s2

.PHONY: $(CI_STREAMS)

ci:
	@$(MAKE) --no-print-directory -j$(words $(CI_STREAMS)) --output-sync=recurse $(CI_STREAMS)

$(CI_STREAMS): ci-%:
	@$(MAKE) --no-print-directory CI_STREAM=$* SIGNOFF_CORES=$(CI_CORES_$*) $(CI_$*)

# a stream's make and those below it run one job at a time
ifdef CI_STREAM
.NOTPARALLEL:
endif

# The floorplan check in CI. It passes, or it fails on the utilization alone while the pending list has a
# row for it; any other failure, or a utilization miss that is not listed, fails CI.
.PHONY: check-floorplan-listed
check-floorplan-listed:
	@rm -f $(PNR_DIR)/check_floorplan.log
	@if $(MAKE) --no-print-directory check-floorplan; then exit 0; fi; \
	grep -q "^check-floorplan " signoff/pending || { echo "check-floorplan failed and is not listed"; exit 1; }; \
	test -f $(PNR_DIR)/check_floorplan.log || exit 1; \
	failed=$$(grep "^FAIL" $(PNR_DIR)/check_floorplan.log); \
	test -n "$$failed" || exit 1; \
	if echo "$$failed" | grep -qv "^FAIL utilization:"; then echo "$$failed"; exit 1; fi; \
	echo "check-floorplan: listed in signoff/pending, $$failed"

-include flow/b10_s2.mk
include scripts/scripts.mk
include scripts/power.mk

# ten-bank derivative
# Its targets are the base's, made again with its own build folder, period, defines and flow settings,
# none of which the base reads: make b10-synth, b10-place and so on.
# A sub-make inherits the variables of the make that called it, so those that only the low-power
# revision sets are given their shared values again.
B10_COMMON := BUILD=build/b10 PERIOD=8.333 CORE_SETUP_UNCERTAINTY=0.25 RTL_DEFINES="$(B10_DEFINES)" \
    PNR_NETLIST=build/b10/synth/hsb.v PNR_PERIOD=8.333 FLOW_SETTINGS=flow/settings_b10.tcl \
    SYNTH_SCRIPT=tools/synth.tcl SYNTH_SDC= PNR_EXTRA_INPUTS= STAGE_DIR= EQUIV_HINTS=build/b10/synth/stages \
    STAGE_INPUTS_detail_route= PNR_SDC=constraints/hsb_func.sdc PIN_LIST=flow/pins/hsb_b10.txt
# the placement seed of the derivative's layout, chosen from the three below by global-route overflow:
# with the mended RTL and the 1.4 pins, seeds 1, 2 and 3 left 702, 227 and 722 tracks (run 118). The
# low-power revision and the second stepping keep seed 3, with which their outlines were judged.
B10_SEED := 2
LP_SEED := 3
B10_VARIABLES := $(B10_COMMON) PNR_DIR=build/b10/pnr PLACE_SEED=$(B10_SEED)

b10-%: FORCE
	$(MAKE) $(B10_VARIABLES) $*

# The derivative's layout comes from the make above, so that a parallel make (-j) must wait for it
# before it reads the layout here; the makes whose build folder is the derivative's have the rules.
ifneq ($(BUILD),build/b10)
build/b10/synth/hsb.v build/b10/pnr/final.odb build/b10/pnr/final.def build/b10/pnr/final.v build/b10/pnr/hsb.gds: | b10-gds
endif

# low-power revision of the derivative
# The derivative's RTL and period, with clock gates inferred at synthesis, and its own settings and
# stage scripts, which no released level reads: make lp-synth, lp-route and so on.
LP_COMMON := BUILD=build/b10_lp PERIOD=8.333 CORE_SETUP_UNCERTAINTY=0.25 RTL_DEFINES="$(B10_DEFINES)" \
    SYNTH_SCRIPT=tools/synth_lp.tcl SYNTH_SDC=constraints/hsb_synth_gating.sdc \
    PNR_NETLIST=build/b10_lp/synth/hsb.v PNR_PERIOD=8.333 FLOW_SETTINGS=flow/settings_b10_lp.tcl \
    PNR_EXTRA_INPUTS=flow/settings_b10.tcl STAGE_DIR=flow/lp EQUIV_HINTS=build/b10_lp/synth/hints \
    STAGE_INPUTS_detail_route="flow/detail_route.tcl scripts/def_path_order.py scripts/def_read_extract.tcl \
        scripts/check_spef_connected.py" PNR_SDC=constraints/hsb_b10_lp_flow.sdc PIN_LIST=flow/pins/hsb_b10.txt
LP_VARIABLES := $(LP_COMMON) PNR_DIR=build/b10_lp/pnr PLACE_SEED=$(LP_SEED)

lp-%: FORCE
	$(MAKE) $(LP_VARIABLES) $*

# The revision reads the derivative's layout, so a parallel make builds that first, in one sub-make.
lp-gds: b10-gds
	$(MAKE) $(LP_VARIABLES) gds

# pins come from the released derivative's layout
ifeq ($(PNR_DIR),build/b10_lp/pnr)
build/b10_lp/pnr/global_place.inputs: build/b10/pnr/final.def
endif

# as for the derivative, a parallel make waits for the revision's layout before reading it
ifneq ($(PNR_DIR),build/b10_lp/pnr)
build/b10_lp/synth/hsb.v build/b10_lp/pnr/final.odb build/b10_lp/pnr/final.def build/b10_lp/pnr/final.v \
build/b10_lp/pnr/hsb.gds build/b10_lp/pnr/final.nominal.spef: | lp-gds
endif

# SRAM placement, supply grid and die against the released derivative; the check must first reject a
# copy of the revision in which one SRAM stands 1 um off its place
build/b10_lp/pnr/check_layout_inputs.sha256: scripts/check_lp_layout.py build/b10/pnr/final.def build/b10_lp/pnr/final.def \
                                             FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

build/b10_lp/pnr/check_layout.pass: build/b10_lp/pnr/check_layout_inputs.sha256
	@rm -f $@
	awk '!done && /RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( [0-9]+ /{ \
	    match($$0, /FIXED \( [0-9]+/); x = substr($$0, RSTART + 8, RLENGTH - 8); \
	    sub(/FIXED \( [0-9]+/, "FIXED ( " x + 1000); done = 1 } 1' build/b10_lp/pnr/final.def > build/b10_lp/pnr/sram_moved.def
	python3 scripts/check_lp_layout.py build/b10/pnr/final.def build/b10_lp/pnr/sram_moved.def \
	    > build/b10_lp/pnr/check_sram_moved.log; test $$? -ne 0
	grep "^FAIL srams" build/b10_lp/pnr/check_sram_moved.log
	@rm -f build/b10_lp/pnr/sram_moved.def
	python3 scripts/check_lp_layout.py build/b10/pnr/final.def build/b10_lp/pnr/final.def | tee build/b10_lp/pnr/check_layout.log
	@touch $@

.PHONY: lp-check-layout
lp-check-layout: build/b10_lp/pnr/check_layout.pass

# every pin of every net joined by resistors in the flow's extraction, where sign-off's parasitics check
# leaves one net in pieces; the check must first reject a copy whose first resistor is taken out
build/b10_lp/pnr/check_spef_inputs.sha256: scripts/check_spef_connected.py build/b10_lp/pnr/final.nominal.spef FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

build/b10_lp/pnr/check_spef.pass: build/b10_lp/pnr/check_spef_inputs.sha256
	@rm -f $@
	awk '!done && cut { done = 1; next } /^\*RES/ { cut = 1 } { print }' build/b10_lp/pnr/final.nominal.spef \
	    > build/b10_lp/pnr/cut.spef
	python3 scripts/check_spef_connected.py build/b10_lp/pnr/cut.spef > build/b10_lp/pnr/check_spef_cut.log; test $$? -ne 0
	grep "^FAIL connected: 1 of" build/b10_lp/pnr/check_spef_cut.log
	@rm -f build/b10_lp/pnr/cut.spef
	python3 scripts/check_spef_connected.py build/b10_lp/pnr/final.nominal.spef > build/b10_lp/pnr/check_spef.log \
	    || { head -n 20 build/b10_lp/pnr/check_spef.log; exit 1; }
	@tail -n 1 build/b10_lp/pnr/check_spef.log
	@touch $@

.PHONY: lp-check-spef
lp-check-spef: build/b10_lp/pnr/check_spef.pass

# the derivative's global route at three placement seeds, each in a folder of its own, for their spread
B10_SEEDS := 1 2 3

# The netlist is made first, so that the seeds' makes, which may run side by side, find it current.
.PHONY: seeds-b10
seeds-b10:
	$(MAKE) b10-synth
	$(MAKE) $(B10_SEEDS:%=build/b10/seed%/global_route.summary)
	@for seed in $(B10_SEEDS); do echo "seed $$seed"; cat build/b10/seed$$seed/global_route.summary; done

build/b10/seed%/global_route.summary: FORCE
	$(MAKE) $(B10_COMMON) PNR_DIR=build/b10/seed$* PLACE_SEED=$* build/b10/seed$*/global_route.odb
