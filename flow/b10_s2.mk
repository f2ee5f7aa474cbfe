# second stepping of the ten-bank derivative: the derivative's RTL, clock gates inferred at synthesis,
# and an outline of its own
S2_DIR := build/b10_s2
S2_SYNTH_DIR := $(S2_DIR)/synth
S2_PERIOD := 8.333
S2_SYNTH_SDC := constraints/hsb_b10_s2_synth.sdc
S2_EQUIV_ENV := RTL="$(RTL)" RTL_DEFINES="$(B10_DEFINES)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: s2-synth s2-equiv

# the low-power synthesis script under the functional constraints and the timing of the core clear
$(S2_SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(RTL) constraints/hsb_func.sdc $(S2_SYNTH_SDC) tools/synth_lp.tcl tools/synth.tcl \
	    tools/tools.mk,$(S2_PERIOD) $(SYNTH_VERSION) $(B10_DEFINES))

$(S2_SYNTH_DIR)/hsb.v: $(S2_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	PERIOD=$(S2_PERIOD) CORE_SETUP_UNCERTAINTY=0.25 RTL_DEFINES="$(B10_DEFINES)" SYNTH_SDC=$(S2_SYNTH_SDC) \
	    $(SYNTH) tools/synth_lp.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

# each clock gate proved as its registers' enable, with the synthesis's hints
$(S2_SYNTH_DIR)/equiv_inputs.sha256: $(S2_SYNTH_DIR)/hsb.v FORCE
	$(call write_stamp,$(S2_SYNTH_DIR)/hsb.v $(RTL) $(EQUIV),$(EQUIV_WALL_S) $(B10_DEFINES))

$(S2_SYNTH_DIR)/equiv.pass: $(S2_SYNTH_DIR)/equiv_inputs.sha256
	@rm -f $@
	$(S2_EQUIV_ENV) $(EQUIV) $(S2_SYNTH_DIR)/hsb.v $(S2_SYNTH_DIR)/hints $(S2_SYNTH_DIR)/equiv
	@touch $@

s2-synth: $(S2_SYNTH_DIR)/hsb.v
s2-equiv: $(S2_SYNTH_DIR)/equiv.pass

# layout
# The derivative's flow with the low-power revision's stage scripts and flow constraints, and stage
# scripts of its own for the outline and pins: make s2-floorplan, s2-route and so on. The sub-make
# keeps the base's synthesis folder, so that it has no second rule for this level's netlist.
S2_VARIABLES = PERIOD=8.333 CORE_SETUP_UNCERTAINTY=0.25 RTL_DEFINES="$(B10_DEFINES)" \
    PNR_NETLIST=$(S2_SYNTH_DIR)/hsb.v PNR_PERIOD=8.333 FLOW_SETTINGS=flow/settings_b10_s2.tcl \
    PNR_EXTRA_INPUTS="flow/settings_b10.tcl flow/settings_b10_lp.tcl" STAGE_DIR=flow/s2 \
    EQUIV_HINTS=$(S2_SYNTH_DIR)/hints PNR_SDC=constraints/hsb_b10_lp_flow.sdc \
    STAGE_INPUTS_floorplan="flow/floorplan.tcl flow/s2/pin_order.txt" \
    STAGE_INPUTS_global_place=flow/lp/global_place.tcl \
    STAGE_INPUTS_detail_route="flow/lp/detail_route.tcl flow/detail_route.tcl scripts/def_path_order.py \
        scripts/def_read_extract.tcl scripts/check_spef_connected.py" \
    PNR_DIR=$(S2_DIR)/pnr PLACE_SEED=$(LP_SEED) PIN_LIST=

s2-%: FORCE
	$(MAKE) $(S2_VARIABLES) $*

# The pins keep the order of release 1.1 along each stretch of edge, from a committed list. The list is
# made again from that layout and compared: make s2-pin-order.
.PHONY: s2-pin-order
s2-pin-order: build/b10/pnr/final.def
	python3 scripts/pin_order.py build/b10/pnr/final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    | diff - flow/s2/pin_order.txt

# a parallel make waits for the level's layout before it reads it, since only the make above has its rules
ifneq ($(PNR_DIR),$(S2_DIR)/pnr)
$(S2_DIR)/pnr/final.odb $(S2_DIR)/pnr/final.def $(S2_DIR)/pnr/final.v $(S2_DIR)/pnr/hsb.gds \
$(S2_DIR)/pnr/final.nominal.spef $(S2_DIR)/pnr/final.slow.spef $(S2_DIR)/pnr/final.fast.spef: | s2-gds
endif

# hand-off views, as for the derivative
$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb_b10_s2,$(S2_DIR)/pnr,$(S2_PERIOD),b10_s2,FLOW_SETTINGS=flow/settings_b10_s2.tcl CORE_SETUP_UNCERTAINTY=0.25))
handoff: handoff-b10_s2

# checks of the level's configuration
.PHONY: s2-function s2-early s2-combine-latency

# the configuration, compared with the locked limits, and the bench at ten banks
s2-function:
	signoff run signoff/hsb_b10_s2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_s2

# the constraints on the gated netlist, which CI does not place
s2-early: $(S2_SYNTH_DIR)/hsb.v
	signoff run signoff/hsb_b10_s2.toml -j $(SIGNOFF_CORES) --early $(S2_SYNTH_DIR)/hsb.v --out $(BUILD)/signoff/early_s2

# combine latency at ten banks, in a build folder whose synthesis folder no other rule names
s2-combine-latency:
	$(MAKE) --no-print-directory BUILD=$(S2_DIR)/latency RTL_DEFINES="$(B10_DEFINES)" combine-latency
