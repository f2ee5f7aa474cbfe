SCRIPTS_DIR := build/scripts
SIM_RUN = SIM="$(SIM)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" tools/sim.sh
COMBINE_LATENCY_LIMIT ?= 8

REVISION_DIR_hsb := $(PNR_DIR)
REVISION_DIR_hsb_eco := build/eco
REVISION_DIR_hsb_b10 := build/b10/pnr
REVISION_DIR_hsb_b10_lp := build/b10_lp/pnr
REVISION_DIR_hsb_b10_s2 := build/b10_s2/pnr
REVISION_PERIOD_hsb := 8.695
REVISION_PERIOD_hsb_eco := 8.333
REVISION_PERIOD_hsb_b10 := 8.333
REVISION_PERIOD_hsb_b10_lp := 8.333
REVISION_PERIOD_hsb_b10_s2 := 8.333
# the scan chains that the ECO revisions keep are the base's
# the placed stage of each revision, whose missing parasitics the skew script must refuse
REVISION_PLACED_hsb := $(PNR_DIR)
REVISION_PLACED_hsb_eco := $(PNR_DIR)
REVISION_PLACED_hsb_b10 := build/b10/pnr
REVISION_PLACED_hsb_b10_lp := build/b10_lp/pnr
REVISION_PLACED_hsb_b10_s2 := build/b10_s2/pnr
REVISION_CHAINS_hsb := $(PNR_DIR)/scan_chains.txt
REVISION_CHAINS_hsb_eco := $(PNR_DIR)/scan_chains.txt
REVISION_CHAINS_hsb_b10 := build/b10/pnr/scan_chains.txt
REVISION_CHAINS_hsb_b10_lp := build/b10_lp/pnr/scan_chains.txt
REVISION_CHAINS_hsb_b10_s2 := build/b10_s2/pnr/scan_chains.txt
REVISION_ENV_hsb_b10 := RTL_DEFINES="$(B10_DEFINES)" FLOW_SETTINGS=flow/settings_b10.tcl CORE_SETUP_UNCERTAINTY=0.25
REVISION_ENV_hsb_b10_lp := RTL_DEFINES="$(B10_DEFINES)" FLOW_SETTINGS=flow/settings_b10_lp.tcl CORE_SETUP_UNCERTAINTY=0.25
REVISION_ENV_hsb_b10_s2 := RTL_DEFINES="$(B10_DEFINES)" FLOW_SETTINGS=flow/settings_b10_s2.tcl CORE_SETUP_UNCERTAINTY=0.25
# the settings that a derivative's checks read besides the base's
REVISION_SETTINGS_hsb_b10 := flow/settings_b10.tcl
REVISION_SETTINGS_hsb_b10_lp := flow/settings_b10.tcl flow/settings_b10_lp.tcl
REVISION_SETTINGS_hsb_b10_s2 := flow/settings_b10.tcl flow/settings_b10_lp.tcl flow/settings_b10_s2.tcl
REVISIONS := hsb hsb_eco hsb_b10 hsb_b10_lp hsb_b10_s2

.PHONY: scan-shift reset-x clock-skew combine-latency

# the netlist checks of one revision: $(1) is its name, and its routed database lies in REVISION_DIR_$(1)
define netlist_checks
# scan shift through every chain of the routed netlist
# The check must first reject a copy in which the flop at position 200 of chain 5 has its scan input tied low.
$(SCRIPTS_DIR)/$(1)/scan_shift_inputs.sha256: $(REVISION_DIR_$(1))/final.odb FORCE
	$$(call write_stamp,tests/scan_shift_tb.sv scripts/check_scan_shift.py scripts/netlist_fault.py tools/sim.sh \
	    $(REVISION_DIR_$(1))/final.v $(REVISION_CHAINS_$(1)),$(REVISION_ENV_$(1)))

$(SCRIPTS_DIR)/$(1)/scan_shift.pass: $(SCRIPTS_DIR)/$(1)/scan_shift_inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	python3 scripts/netlist_fault.py cut-chain $(REVISION_DIR_$(1))/final.v $(REVISION_CHAINS_$(1)) 5 200 $$(@D)/scan_cut.v
	$(REVISION_ENV_$(1)) $$(SIM_RUN) netlist scan_shift_tb $$(@D)/scan_cut.log $$(@D)/scan_cut.v tests/scan_shift_tb.sv
	python3 scripts/check_scan_shift.py $$(@D)/scan_cut.log $(REVISION_CHAINS_$(1)) > $$(@D)/scan_cut.check; \
	    test $$$$? -ne 0
	grep "^FAIL chain 5:" $$(@D)/scan_cut.check
	$(REVISION_ENV_$(1)) $$(SIM_RUN) netlist scan_shift_tb $$(@D)/scan_shift.log $(REVISION_DIR_$(1))/final.v tests/scan_shift_tb.sv \
	    || { tail -n 20 $$(@D)/scan_shift.log; exit 1; }
	python3 scripts/check_scan_shift.py $$(@D)/scan_shift.log $(REVISION_CHAINS_$(1)) > $$(@D)/scan_shift.check \
	    || { grep -v "^PASS" $$(@D)/scan_shift.check; exit 1; }
	@tail -n 1 $$(@D)/scan_shift.check
	@touch $$@

# control outputs known after reset, on the routed netlist in four states
# The check must first reject a copy in which reg_ack is driven from X.
$(SCRIPTS_DIR)/$(1)/reset_x_inputs.sha256: $(REVISION_DIR_$(1))/final.odb FORCE
	$$(call write_stamp,tests/reset_x_tb.sv scripts/netlist_fault.py tools/sim.sh $(REVISION_DIR_$(1))/final.v,$(REVISION_ENV_$(1)))

$(SCRIPTS_DIR)/$(1)/reset_x.pass: $(SCRIPTS_DIR)/$(1)/reset_x_inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	python3 scripts/netlist_fault.py x-output $(REVISION_DIR_$(1))/final.v reg_ack $$(@D)/reset_x_fault.v
	$(REVISION_ENV_$(1)) $$(SIM_RUN) netlist reset_x_tb $$(@D)/reset_x_fault.log $$(@D)/reset_x_fault.v tests/reset_x_tb.sv; test $$$$? -ne 0
	grep "^RESET X FAIL reg_ack" $$(@D)/reset_x_fault.log
	$(REVISION_ENV_$(1)) $$(SIM_RUN) netlist reset_x_tb $$(@D)/reset_x.log $(REVISION_DIR_$(1))/final.v tests/reset_x_tb.sv \
	    || { grep "RESET X" $$(@D)/reset_x.log; exit 1; }
	@grep "^RESET X PASS" $$(@D)/reset_x.log
	@touch $$@

# clock skew and insertion delay on the routed database at the revision's period, reported only
# The script must first refuse the base's detailed placement, which has no parasitics.
$(SCRIPTS_DIR)/$(1)/clock_skew_inputs.sha256: $(REVISION_DIR_$(1))/final.odb FORCE
	$$(call write_stamp,scripts/clock_skew.tcl $(PNR_COMMON) $(REVISION_SETTINGS_$(1)) $(PNR_SDC_FILES) \
	    $(REVISION_PLACED_$(1))/detail_place.odb $(REVISION_DIR_$(1))/final.odb $(REVISION_DIR_$(1))/final.slow.spef \
	    $(REVISION_DIR_$(1))/final.fast.spef,$(REVISION_PERIOD_$(1)) $(REVISION_ENV_$(1)))

$(SCRIPTS_DIR)/$(1)/clock_skew.rpt: $(SCRIPTS_DIR)/$(1)/clock_skew_inputs.sha256
	@mkdir -p $$(@D)
	STAGE=detail_place SKEW_REPORT=$$(@D)/clock_skew_placed.rpt $$(PNR_ENV) BUILD_DIR=$(REVISION_PLACED_$(1)) $(REVISION_ENV_$(1)) $$(PNR) scripts/clock_skew.tcl \
	    > $$(@D)/clock_skew_placed.log 2>&1; test $$$$? -ne 0
	grep "no parasitics" $$(@D)/clock_skew_placed.log
	SKEW_REPORT=$$@.new BUILD_DIR=$(REVISION_DIR_$(1)) SDC=$(PNR_SDC) PERIOD=$(REVISION_PERIOD_$(1)) $(REVISION_ENV_$(1)) \
	    $$(PNR) scripts/clock_skew.tcl > $$(@D)/clock_skew.log 2>&1 || { tail -n 20 $$(@D)/clock_skew.log; exit 1; }
	@mv $$@.new $$@
	@cat $$@

scan-shift-$(1): $(SCRIPTS_DIR)/$(1)/scan_shift.pass
reset-x-$(1): $(SCRIPTS_DIR)/$(1)/reset_x.pass
clock-skew-$(1): $(SCRIPTS_DIR)/$(1)/clock_skew.rpt
.PHONY: scan-shift-$(1) reset-x-$(1) clock-skew-$(1)
endef

$(foreach revision,$(REVISIONS),$(eval $(call netlist_checks,$(revision))))

scan-shift: $(addprefix scan-shift-,$(REVISIONS))
reset-x: $(addprefix reset-x-,$(REVISIONS))
clock-skew: $(addprefix clock-skew-,$(REVISIONS))

# combine latency from the unit testbench, in RTL, at the bank count of RTL_DEFINES
# The figure lies in the build folder of its configuration, so make b10-combine-latency keeps its own.
COMBINE_DIR := $(BUILD)/scripts

$(COMBINE_DIR)/combine_latency_inputs.sha256: tb/hsb_combine_tb.sv tools/sim.sh $(RTL) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(RTL_DEFINES) $(COMBINE_LATENCY_LIMIT))

$(COMBINE_DIR)/combine_latency.pass: $(COMBINE_DIR)/combine_latency_inputs.sha256
	@rm -f $@
	@mkdir -p $(@D)
	RTL_DEFINES="$(RTL_DEFINES)" $(SIM_RUN) rtl hsb_combine_tb $(@D)/combine_latency.log $(RTL) tb/hsb_combine_tb.sv \
	    || { grep -E "BENCH|FIGURE|rror" $(@D)/combine_latency.log | head -n 20; exit 1; }
	grep -q "^BENCH PASS" $(@D)/combine_latency.log
	@awk -v limit=$(COMBINE_LATENCY_LIMIT) '/^FIGURE combine_latency_cycles/ { found = 1; latency = $$3 } \
	    END { if (!found) { print "combine latency: no figure"; exit 1 } \
	          printf "combine latency: %d cycles, limit %d\n", latency, limit; exit (latency > limit) }' \
	    $(@D)/combine_latency.log
	@touch $@

combine-latency: $(COMBINE_DIR)/combine_latency.pass

# sign-off of every level, then the project's own checks, which run whatever the command's verdict
# A verdict of OPEN exits 0, because what fails is on the pending list, so only FAIL or ERROR fails here.
# At the release bars a listed item fails too; a level counts as listed when every item that failed in
# its log carries the pending list's reason.
SIGNOFF_LEVELS ?= hsb hsb_eco hsb_b10 hsb_b10_lp hsb_b10_s2
SIGNOFF_DIR ?= build/signoff
# SIGNOFF_FLAGS=--release holds every level to the release bars; SIGNOFF_SIDE_BY_SIDE=1 runs all the
# levels at once, each with SIGNOFF_CORES threads, and SIGNOFF_AT_ONCE=N runs them N at a time, in the
# order of SIGNOFF_LEVELS (three at once can fill 47 GB of memory)
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_BY_SIDE ?=
# the project's own misses stand in the pending list under the name of their make target
PENDING := signoff/pending
SIGNOFF_AT_ONCE ?= $(if $(SIGNOFF_SIDE_BY_SIDE),$(words $(SIGNOFF_LEVELS)),1)
SIGNOFF_SCRIPTS := release-compare check-floorplan b10-check-floorplan eco-check lp-check-floorplan \
                   lp-check-layout $(foreach revision,$(REVISIONS),scan-shift-$(revision) reset-x-$(revision) \
                   clock-skew-$(revision) current-density-$(revision)) combine-latency b10-combine-latency \
                   s2-check-floorplan s2-combine-latency pin-check port-timing

.PHONY: signoff

SIGNOFF_STATUS := $(foreach item,$(SIGNOFF_LEVELS) $(SIGNOFF_SCRIPTS),$(SIGNOFF_DIR)/$(item).status)

signoff: $(PNR_DIR)/hsb.gds build/eco/hsb.gds b10-gds lp-gds s2-gds handoff
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_STATUS)
	@started=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    { signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$level; \
	      echo $$? > $(SIGNOFF_DIR)/$$level.status; } > $(SIGNOFF_DIR)/$$level.log 2>&1 & \
	    started=$$((started + 1)); \
	    if [ $$((started % $(SIGNOFF_AT_ONCE))) = 0 ]; then wait; fi; \
	done; \
	wait; \
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_DIR)/$$level.log; done
	@for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check; echo $$? > $(SIGNOFF_DIR)/$$check.status; \
	done
	@echo; \
	failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	    if [ "$$(cat $(SIGNOFF_DIR)/$$check.status)" = 0 ]; then echo "$$check: PASS"; \
	    else echo "$$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    status=$$(cat $(SIGNOFF_DIR)/$$level.status); \
	    echo "signoff/$$level.toml: exit $$status, report in $(SIGNOFF_DIR)/$$level/"; \
	    test "$$status" = 0 || failed="$$failed $$level"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_DIR)/$$level.log | tail -n 1 | grep . \
	        || { echo "no verdict in $(SIGNOFF_DIR)/$$level.log"; failed="$$failed $$level"; }; \
	done; \
	listed=""; unlisted=""; \
	for item in $$failed; do \
	    if grep -q "^$$item[[:space:]]" $(PENDING) 2>/dev/null; then listed="$$listed $$item"; \
	    elif grep -q "^$$item:" $(PENDING) 2>/dev/null && grep -qE "^ +(fail|error) " $(SIGNOFF_DIR)/$$item.log \
	         && ! grep -E "^ +(fail|error) " $(SIGNOFF_DIR)/$$item.log | grep -qv "\[open: "; then \
	        listed="$$listed $$item"; \
	    else unlisted="$$unlisted $$item"; fi; \
	done; \
	echo; \
	echo "failed and listed in $(PENDING):$${listed:- none}"; \
	echo "failed and not listed:$${unlisted:- none}"; \
	test -z "$$failed"

# the kit's antenna deck made stricter, outside CI: the diode test is dropped, so that a net counts
# as protected only by a diode of its own and not by a driver that a higher metal joins. The copy is
# made at run time. The check must first report the probe, an inverter on a 1,000 um Metal2 wire.
ANTENNA_DIR := build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS_hsb := $(PNR_DIR)/hsb.gds
ANTENNA_GDS_hsb_eco := build/eco/hsb.gds
ANTENNA_GDS_hsb_b10 := build/b10/pnr/hsb.gds
ANTENNA_GDS_hsb_b10_lp := build/b10_lp/pnr/hsb.gds
ANTENNA_GDS_hsb_b10_s2 := build/b10_s2/pnr/hsb.gds

.PHONY: strict-antenna strict-antenna-base strict-antenna-eco strict-antenna-b10 strict-antenna-b10_lp strict-antenna-b10_s2

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(grep -c 'area(d) > 0.16 ? 0 : ' $@) -ge 1

$(ANTENNA_DIR)/probe_inputs.sha256: $(ANTENNA_DIR)/strict.drc scripts/antenna_probe.py scripts/check_antenna.py FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(ANTENNA_DIR)/probe.pass: $(ANTENNA_DIR)/probe_inputs.sha256
	@rm -f $@
	klayout -zz -r scripts/antenna_probe.py -rd gds_out=$(ANTENNA_DIR)/probe.gds
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(CURDIR)/$(ANTENNA_DIR)/probe.gds -rd topcell=antenna_probe \
	    -rd report=$(CURDIR)/$(ANTENNA_DIR)/probe.lyrdb > $(ANTENNA_DIR)/probe.log 2>&1
	python3 scripts/check_antenna.py $(ANTENNA_DIR)/probe.lyrdb > $(ANTENNA_DIR)/probe.check; test $$? -ne 0
	grep "^Ant.b_Metal2: " $(ANTENNA_DIR)/probe.check
	@touch $@

# about 35 minutes on one core for the whole block
$(ANTENNA_DIR)/%_inputs.sha256: $(ANTENNA_DIR)/probe.pass scripts/check_antenna.py FORCE
	$(call write_stamp,$(ANTENNA_DIR)/strict.drc scripts/check_antenna.py $(ANTENNA_GDS_$*),)

$(ANTENNA_DIR)/%.pass: $(ANTENNA_DIR)/%_inputs.sha256
	@rm -f $@
	test -f $(ANTENNA_GDS_$*)
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(CURDIR)/$(ANTENNA_GDS_$*) -rd topcell=hsb \
	    -rd report=$(CURDIR)/$(ANTENNA_DIR)/$*.lyrdb > $(ANTENNA_DIR)/$*.log 2>&1
	python3 scripts/check_antenna.py $(ANTENNA_DIR)/$*.lyrdb | tee $(ANTENNA_DIR)/$*.check
	@touch $@

$(ANTENNA_DIR)/hsb_inputs.sha256: $(PNR_DIR)/hsb.gds
$(ANTENNA_DIR)/hsb_eco_inputs.sha256: build/eco/hsb.gds
$(ANTENNA_DIR)/hsb_b10_inputs.sha256: build/b10/pnr/hsb.gds
$(ANTENNA_DIR)/hsb_b10_lp_inputs.sha256: build/b10_lp/pnr/hsb.gds
$(ANTENNA_DIR)/hsb_b10_s2_inputs.sha256: build/b10_s2/pnr/hsb.gds

strict-antenna-base: $(ANTENNA_DIR)/hsb.pass
strict-antenna-eco: $(ANTENNA_DIR)/hsb_eco.pass
strict-antenna-b10: $(ANTENNA_DIR)/hsb_b10.pass
strict-antenna-b10_lp: $(ANTENNA_DIR)/hsb_b10_lp.pass
strict-antenna-b10_s2: $(ANTENNA_DIR)/hsb_b10_s2.pass
strict-antenna: strict-antenna-base strict-antenna-eco strict-antenna-b10 strict-antenna-b10_lp strict-antenna-b10_s2

# port timing of each revision's Liberty views against the port budgets, reported for the integration
# notes; the script must first fail on the slow view read at a period of 4 ns
PORT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

define port_timing
$(HANDOFF_DIR)/$(1)/work/ports_inputs.sha256: scripts/liberty_ports.py \
                                              $(foreach corner,$(PORT_CORNERS),$(HANDOFF_DIR)/$(1)/hsb_$(corner).lib) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(REVISION_PERIOD_$(1)))

$(HANDOFF_DIR)/$(1)/ports.txt: $(HANDOFF_DIR)/$(1)/work/ports_inputs.sha256
	python3 scripts/liberty_ports.py $(HANDOFF_DIR)/$(1)/hsb_slow_1p08V_125C.lib 4.0 > $$@.fault; test $$$$? -ne 0
	grep -q "dec.d_out_ *clk-to-q" $$@.fault
	for corner in $(PORT_CORNERS); do echo "$$$$corner at $(REVISION_PERIOD_$(1)) ns"; \
	    python3 scripts/liberty_ports.py $(HANDOFF_DIR)/$(1)/hsb_$$$$corner.lib $(REVISION_PERIOD_$(1)) || exit 1; \
	done > $$@.new
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach revision,$(REVISIONS),$(eval $(call port_timing,$(revision))))

.PHONY: port-timing
port-timing: $(foreach revision,$(REVISIONS),$(HANDOFF_DIR)/$(revision)/ports.txt)

# every level against the listing of the current release, byte for byte (GDS stream dates aside): the
# netlists and layouts of the base, its 120 MHz revision, the derivative, its low-power revision and the
# second stepping. The listings of earlier releases hold for the commits that made them.
# The comparison must first fail on a listing whose netlist digest is changed in one digit.
RELEASE_LISTINGS := runs/release_1.7.sha256
.PHONY: release-compare
release-compare: $(SYNTH_DIR)/hsb.v $(PNR_DIR)/hsb.gds build/eco/hsb.gds build/b10/synth/hsb.v build/b10/pnr/hsb.gds \
                 build/b10_lp/synth/hsb.v build/b10_lp/pnr/hsb.gds build/b10_s2/synth/hsb.v build/b10_s2/pnr/hsb.gds
	@mkdir -p $(SCRIPTS_DIR)
	awk '!/^#/ && !done { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2); done = 1 } { print }' \
	    $(lastword $(RELEASE_LISTINGS)) > $(SCRIPTS_DIR)/release_fault.sha256
	python3 scripts/release_compare.py $(SCRIPTS_DIR)/release_fault.sha256 > $(SCRIPTS_DIR)/release_fault.log; test $$? -ne 0
	grep -q "^FAIL build/synth/hsb.v" $(SCRIPTS_DIR)/release_fault.log
	for listing in $(RELEASE_LISTINGS); do \
	    echo "$$listing"; python3 scripts/release_compare.py $$listing || exit 1; \
	done > $(SCRIPTS_DIR)/release_compare.log || { cat $(SCRIPTS_DIR)/release_compare.log; exit 1; }
	@cat $(SCRIPTS_DIR)/release_compare.log

# every signal pin of the base, the derivative and their revisions where the release 1.4 lists put it; the
# comparison must first fail on a list whose first pin is moved by one track
PIN_CHECKS := $(PNR_DIR)/final.def:flow/pins/hsb.txt build/eco/final.def:flow/pins/hsb.txt \
              build/b10/pnr/final.def:flow/pins/hsb_b10.txt build/b10_lp/pnr/final.def:flow/pins/hsb_b10.txt

.PHONY: pin-check
pin-check: $(foreach check,$(PIN_CHECKS),$(firstword $(subst :, ,$(check))))
	@mkdir -p $(SCRIPTS_DIR)
	awk '!/^#/ && !done { $$3 = sprintf("%.3f", $$3 + 0.48); done = 1 } !/^#/ { print }' flow/pins/hsb.txt \
	    > $(SCRIPTS_DIR)/pins_moved.txt
	python3 scripts/pin_list.py $(PNR_DIR)/final.def check | grep -v '^#' > $(SCRIPTS_DIR)/pins_layout.txt
	cmp -s $(SCRIPTS_DIR)/pins_layout.txt $(SCRIPTS_DIR)/pins_moved.txt; test $$? -eq 1
	for check in $(PIN_CHECKS); do \
	    def=$${check%%:*}; list=$${check#*:}; \
	    python3 scripts/pin_list.py $$def check | grep -v '^#' > $(SCRIPTS_DIR)/pins_layout.txt || exit 1; \
	    grep -v '^#' $$list > $(SCRIPTS_DIR)/pins_listed.txt; \
	    cmp -s $(SCRIPTS_DIR)/pins_layout.txt $(SCRIPTS_DIR)/pins_listed.txt \
	        || { echo "FAIL pins of $$def differ from $$list"; exit 1; }; \
	    echo "PASS pins of $$def: $$(wc -l < $(SCRIPTS_DIR)/pins_listed.txt) as in $$list"; \
	done

# the kit's extra DRC rules on a revision's GDS, outside CI: a run-time copy of its configuration with
# the extra rules on, run for drc alone (one to two hours for each revision)
DRC_EXTRA_DIR := build/drc_extra

$(DRC_EXTRA_DIR)/%_inputs.sha256: signoff/%.toml FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(DRC_EXTRA_DIR)/%.toml: $(DRC_EXTRA_DIR)/%_inputs.sha256
	@mkdir -p $(@D)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $@
	grep -q "^extra_rules = true$$" $@

# a pattern rule, so not declared phony; FORCE runs it every time
drc-extra-%: $(DRC_EXTRA_DIR)/%.toml FORCE
	signoff run $< -j $(SIGNOFF_CORES) --only drc --out $(DRC_EXTRA_DIR)/$*

# the kit's density rules on a revision's GDS as built, outside CI: no level carries metal fill, so
# this shows which density rules the chip's fill has to meet over the block
DRC_DENSITY_DIR := build/drc_density

$(DRC_DENSITY_DIR)/%_inputs.sha256: signoff/%.toml FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(DRC_DENSITY_DIR)/%.toml: $(DRC_DENSITY_DIR)/%_inputs.sha256
	@mkdir -p $(@D)
	sed 's/^\[decks\]$$/[decks]\ndensity = true/' signoff/$*.toml > $@
	grep -q "^density = true$$" $@

drc-density-%: $(DRC_DENSITY_DIR)/%.toml FORCE
	signoff run $< -j $(SIGNOFF_CORES) --only drc --out $(DRC_DENSITY_DIR)/$*

# copies and stamps made by a pattern are kept, or make would delete them as intermediate files
.NOTINTERMEDIATE: $(DRC_EXTRA_DIR)/%.toml $(DRC_EXTRA_DIR)/%_inputs.sha256 $(DRC_DENSITY_DIR)/%.toml \
                  $(DRC_DENSITY_DIR)/%_inputs.sha256 %.maps_inputs.sha256

# the chip's feed points in each sign-off configuration, from the revision's routed layout
FEED_PITCH_UM := 200

.PHONY: feed-points
feed-points: $(PNR_DIR)/final.def build/eco/final.def
	python3 scripts/feed_points.py $(PNR_DIR)/final.def signoff/hsb.toml $(FEED_PITCH_UM)
	python3 scripts/feed_points.py build/eco/final.def signoff/hsb_eco.toml $(FEED_PITCH_UM)

# the derivative's, from its own layout
.PHONY: b10-feed-points
b10-feed-points: b10-route
	python3 scripts/feed_points.py build/b10/pnr/final.def signoff/hsb_b10.toml $(FEED_PITCH_UM)

# supply current density of sign-off's IR solution against the technology LEF's limits
# The check must first fail on a copy of the LEF whose Metal5 limit is lowered a thousandfold.
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_DIR_hsb ?= $(SIGNOFF_DIR)/hsb/ir
IR_DIR_hsb_eco ?= $(SIGNOFF_DIR)/hsb_eco/ir
IR_DIR_hsb_b10 ?= $(SIGNOFF_DIR)/hsb_b10/ir
IR_DIR_hsb_b10_lp ?= $(SIGNOFF_DIR)/hsb_b10_lp/ir
IR_DIR_hsb_b10_s2 ?= $(SIGNOFF_DIR)/hsb_b10_s2/ir

define current_density
$(SCRIPTS_DIR)/$(1)/current_density_inputs.sha256: $(REVISION_DIR_$(1))/final.odb $$(IR_DIR_$(1))/VDD.current.csv FORCE
	$$(call write_stamp,scripts/check_current_density.py signoff/$(1).toml $(REVISION_DIR_$(1))/final.def \
	    $$(wildcard $$(IR_DIR_$(1))/*.current.csv),)

$(SCRIPTS_DIR)/$(1)/current_density.pass: $(SCRIPTS_DIR)/$(1)/current_density_inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	sed '/^LAYER Metal5/,/^END Metal5/s/DCCURRENTDENSITY AVERAGE 2 ;/DCCURRENTDENSITY AVERAGE 0.002 ;/' \
	    $(TECH_LEF) > $$(@D)/current_fault.lef
	grep -q "AVERAGE 0.002 ;" $$(@D)/current_fault.lef
	python3 scripts/check_current_density.py $$(@D)/current_fault.lef $(REVISION_DIR_$(1))/final.def \
	    signoff/$(1).toml $$(IR_DIR_$(1)) > $$(@D)/current_fault.check; test $$$$? -ne 0
	grep "^FAIL Metal5:" $$(@D)/current_fault.check
	python3 scripts/check_current_density.py $(TECH_LEF) $(REVISION_DIR_$(1))/final.def signoff/$(1).toml \
	    $$(IR_DIR_$(1)) > $$(@D)/current_density.check || { cat $$(@D)/current_density.check; exit 1; }
	@cat $$(@D)/current_density.check
	@touch $$@

current-density-$(1): $(SCRIPTS_DIR)/$(1)/current_density.pass
.PHONY: current-density-$(1)
endef

$(foreach revision,$(REVISIONS),$(eval $(call current_density,$(revision))))

.PHONY: current-density
current-density: $(addprefix current-density-,$(REVISIONS))

# the flow's extraction against sign-off's on the routed layouts, outside CI: the worst 200 ends of each
# check at sign-off's extraction, timed again with the flow's, the flow's with its own Liberty, and the
# proposed one. RELEASE_BUILD is a build with the sign-off run of each revision in signoff/.
RELEASE_BUILD ?= build
CORRELATION_DIR := build/correlation
CORRELATION_PATHS := 200
CORRELATION_SOURCE_hsb := $(RELEASE_BUILD)/pnr
CORRELATION_SOURCE_hsb_eco := $(RELEASE_BUILD)/eco
CORRELATION_SOURCE_hsb_b10 := $(RELEASE_BUILD)/b10/pnr
CORRELATION_SOURCE_hsb_b10_lp := $(RELEASE_BUILD)/b10_lp/pnr
CORRELATION_SOURCE_hsb_b10_s2 := $(RELEASE_BUILD)/b10_s2/pnr

define extraction_correlation
$(CORRELATION_DIR)/$(1)/extract_inputs.sha256: scripts/extract_routed.tcl flow/parasitics.tcl $(PNR_COMMON) \
                                               $(REVISION_SETTINGS_$(1)) $(CORRELATION_SOURCE_$(1))/final.odb FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$$(PNR_VERSION) $(REVISION_ENV_$(1)))

$(CORRELATION_DIR)/$(1)/routed.nominal.spef: $(CORRELATION_DIR)/$(1)/extract_inputs.sha256
	@mkdir -p $$(@D)
	$(REVISION_ENV_$(1)) ODB=$(CORRELATION_SOURCE_$(1))/final.odb SPEF_STEM=$(CORRELATION_DIR)/$(1)/routed $$(PNR) scripts/extract_routed.tcl \
	    > $(CORRELATION_DIR)/$(1)/extract.log 2>&1 || { tail -n 20 $(CORRELATION_DIR)/$(1)/extract.log; exit 1; }

$(CORRELATION_DIR)/$(1)/correlation_inputs.sha256: $(CORRELATION_SOURCE_$(1))/final.odb \
                                                   $(CORRELATION_DIR)/$(1)/routed.nominal.spef FORCE
	$$(call write_stamp,scripts/extraction_correlation.tcl $(PNR_COMMON) $(PNR_SDC_FILES) $(REVISION_SETTINGS_$(1)) \
	    $(CORRELATION_SOURCE_$(1))/final.odb $(CORRELATION_SOURCE_$(1))/final.slow.spef \
	    $(CORRELATION_SOURCE_$(1))/final.fast.spef $(CORRELATION_DIR)/$(1)/routed.slow.spef \
	    $(CORRELATION_DIR)/$(1)/routed.fast.spef $$(wildcard $(RELEASE_BUILD)/signoff/$(1)/parasitics/*.spef), \
	    $$(PNR_VERSION) $(REVISION_PERIOD_$(1)) $(CORRELATION_PATHS) $(REVISION_ENV_$(1)))

$(CORRELATION_DIR)/$(1)/correlation.tsv: $(CORRELATION_DIR)/$(1)/correlation_inputs.sha256
	$(REVISION_ENV_$(1)) ODB=$(CORRELATION_SOURCE_$(1))/final.odb FLOW_SPEF_STEM=$(CORRELATION_SOURCE_$(1))/final \
	    PROPOSED_SPEF_STEM=$(CORRELATION_DIR)/$(1)/routed SIGNOFF_PARASITICS=$(RELEASE_BUILD)/signoff/$(1)/parasitics \
	    CORRELATION_OUT=$$@ PATH_COUNT=$(CORRELATION_PATHS) SDC=$(PNR_SDC) PERIOD=$(REVISION_PERIOD_$(1)) \
	    $$(PNR) scripts/extraction_correlation.tcl > $(CORRELATION_DIR)/$(1)/correlation.log 2>&1 \
	    || { tail -n 20 $(CORRELATION_DIR)/$(1)/correlation.log; exit 1; }
	@grep -E "^(setup|hold_slow|hold_fast): " $(CORRELATION_DIR)/$(1)/correlation.log
endef

CORRELATION_REVISIONS := hsb hsb_eco hsb_b10 hsb_b10_lp hsb_b10_s2
$(foreach revision,$(CORRELATION_REVISIONS),$(eval $(call extraction_correlation,$(revision))))

# Repairs on the proposed extraction keep 0.10 ns of setup and 0.03 ns of hold in hand, and no path may read
# faster there than at sign-off by more than that. The summary must first reject the flow's own extraction.
CORRELATION_TABLES := $(foreach revision,$(CORRELATION_REVISIONS),$(revision)=$(CORRELATION_DIR)/$(revision)/correlation.tsv)

$(CORRELATION_DIR)/summary_inputs.sha256: scripts/extraction_summary.py \
                                          $(foreach revision,$(CORRELATION_REVISIONS),$(CORRELATION_DIR)/$(revision)/correlation.tsv) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(CORRELATION_DIR)/summary.txt: $(CORRELATION_DIR)/summary_inputs.sha256
	python3 scripts/extraction_summary.py --judge flow $(CORRELATION_TABLES) > $(CORRELATION_DIR)/summary_flow.txt; test $$? -eq 1
	grep -q "^flow: FAIL" $(CORRELATION_DIR)/summary_flow.txt
	python3 scripts/extraction_summary.py --judge proposed --spef $(CORRELATION_TABLES) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: extraction-correlation
extraction-correlation: $(CORRELATION_DIR)/summary.txt

# cell density and global-route overflow of a layout side by side, for the floorplan records:
# make build/b10/pnr/global_route.maps.png
%.maps_inputs.sha256: %.def %.congestion.rpt scripts/density_bins.tcl scripts/layout_maps.py FORCE
	$(call write_stamp,$(filter-out FORCE,$^) flow/settings.tcl $(if $(findstring /b10/,$*),flow/settings_b10.tcl),)

%.maps.png: %.maps_inputs.sha256
	DEF=$*.def OUTPUT=$*.bins FLOW_SETTINGS=$(if $(findstring /b10/,$*),flow/settings_b10.tcl) \
	    $(OPENROAD) scripts/density_bins.tcl > $*.bins.log 2>&1 || { tail -n 5 $*.bins.log; exit 1; }
	python3 scripts/layout_maps.py $*.bins $*.congestion.rpt $@
