# second stepping of the ten-bank derivative: the derivative's RTL with the functional ECO's arbiter
# rule, clock gates inferred at synthesis, and an outline of its own. The released levels build from
# the unpatched sources.
S2_DIR := build/b10_s2
S2_SRC := $(S2_DIR)/src
S2_SYNTH_DIR := $(S2_DIR)/synth
S2_PERIOD := 8.333
S2_PATCHES := eco/feco_arbiter.patch eco/feco_bench.patch
S2_RTL := $(patsubst rtl/%,$(S2_SRC)/rtl/%,$(RTL))
S2_SYNTH_SDC := constraints/hsb_b10_s2_synth.sdc
S2_EQUIV_ENV := RTL="$(S2_RTL)" RTL_DEFINES="$(B10_DEFINES)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: s2-src s2-synth s2-equiv

# patched copies of the RTL, the benches and the constraints, which synthesis reads from its working
# folder, and the ten-bank design description with its paths turned to the copies
$(S2_SRC)/inputs.sha256: FORCE
	$(call write_stamp,design_b10.json $(RTL) $(sort $(wildcard tb/*.sv tb/pending)) $(sort $(wildcard constraints/*)) \
	    $(S2_PATCHES),)

$(S2_SRC)/patched: $(S2_SRC)/inputs.sha256
	rm -rf $(S2_SRC)/rtl $(S2_SRC)/tb $(S2_SRC)/constraints $(S2_SRC)/tools
	mkdir -p $(S2_SRC)
	cp -r rtl tb constraints $(S2_SRC)/
	ln -s $(abspath tools) $(S2_SRC)/tools
	for file in $(S2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(S2_SRC) < $$file || exit 1; done
	sed -e 's|"rtl/|"$(S2_SRC)/rtl/|' -e 's|"tb/|"$(S2_SRC)/tb/|' design_b10.json > $(S2_SRC)/design.json
	test $$(grep -c '"$(S2_SRC)/' $(S2_SRC)/design.json) -eq $$(grep -c '"\(rtl\|tb\)/' design_b10.json)
	@touch $@

s2-src: $(S2_SRC)/patched

# the low-power synthesis script on the patched copies, under the functional constraints and the
# timing of the core clear
$(S2_SYNTH_DIR)/inputs.sha256: $(S2_SRC)/patched FORCE
	$(call write_stamp,$(S2_RTL) $(S2_SRC)/constraints/hsb_func.sdc $(S2_SYNTH_SDC) tools/synth_lp.tcl tools/synth.tcl \
	    tools/tools.mk,$(S2_PERIOD) $(SYNTH_VERSION) $(B10_DEFINES))

$(S2_SYNTH_DIR)/hsb.v: $(S2_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	cd $(S2_SRC) && PERIOD=$(S2_PERIOD) CORE_SETUP_UNCERTAINTY=0.25 RTL_DEFINES="$(B10_DEFINES)" \
	    SYNTH_SDC=$(abspath $(S2_SRC)/$(S2_SYNTH_SDC)) $(SYNTH) tools/synth_lp.tcl $(abspath $(@D)) \
	    > $(abspath $(@D))/synth.log 2>&1 || { tail -n 30 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

# each clock gate proved as its registers' enable, with the synthesis's hints
$(S2_SYNTH_DIR)/equiv_inputs.sha256: $(S2_SYNTH_DIR)/hsb.v FORCE
	$(call write_stamp,$(S2_SYNTH_DIR)/hsb.v $(S2_RTL) $(EQUIV),$(EQUIV_WALL_S) $(B10_DEFINES))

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
    PNR_DIR=$(S2_DIR)/pnr PLACE_SEED=$(B10_SEED)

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

# checks of the patched sources
.PHONY: s2-function s2-early s2-bench-released s2-combine-latency

# the configuration, compared with the locked limits, and the patched bench at ten banks
s2-function: $(S2_SRC)/patched
	signoff run signoff/hsb_b10_s2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_s2

# the constraints on the gated netlist, which CI does not place
s2-early: $(S2_SYNTH_DIR)/hsb.v
	signoff run signoff/hsb_b10_s2.toml -j $(SIGNOFF_CORES) --early $(S2_SYNTH_DIR)/hsb.v --out $(BUILD)/signoff/early_s2

# The patched bench must fail on the released ten-bank RTL, in cr1_wait alone. The level's configuration
# is read with a design description that keeps the unpatched rtl/ and takes the patched bench.
S2_RELEASED := $(S2_DIR)/released
S2_RELEASED_OUT := $(BUILD)/signoff/bench_released_s2

s2-bench-released: $(S2_SRC)/patched
	@mkdir -p $(S2_RELEASED)
	sed -e 's|"tb/|"$(S2_SRC)/tb/|' design_b10.json > $(S2_RELEASED)/design.json
	test $$(grep -c '"$(S2_SRC)/tb/' $(S2_RELEASED)/design.json) -eq $$(grep -c '"tb/' design_b10.json)
	sed -e 's|^design = .*|design = "$(S2_RELEASED)/design.json"|' signoff/hsb_b10_s2.toml > $(S2_RELEASED)/hsb_b10_s2.toml
	signoff run $(S2_RELEASED)/hsb_b10_s2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(S2_RELEASED_OUT) \
	    > $(S2_RELEASED)/bench.log 2>&1; test $$? -ne 0
	grep -E "^FAIL +bench +15 of 16 items passed" $(S2_RELEASED)/bench.log
	grep "llr1_ready low for [0-9]* cycles in a row, at most 15 allowed" \
	    "$(S2_RELEASED_OUT)/bench/run.test=r1_order,cr1_wait,seed=4.log"

# combine latency of the patched RTL at ten banks, in a build folder whose synthesis folder no other
# rule names
s2-combine-latency: $(S2_SRC)/patched
	$(MAKE) --no-print-directory BUILD=$(S2_DIR)/latency RTL="$(S2_RTL)" RTL_DEFINES="$(B10_DEFINES)" combine-latency
