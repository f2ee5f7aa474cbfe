# the own power estimate of a routed level on the bench's workload, by group, unit and register family:
# make power-estimate-hsb_b10_lp, or for another layout and its sign-off run,
# make power-estimate-hsb_b10 POWER_ROUTED_hsb_b10=DIR POWER_SIGNOFF_hsb_b10=DIR
POWER_DIR := build/power
POWER_LEVELS := hsb_b10 hsb_b10_lp
POWER_ROUTED_hsb_b10 ?= build/b10/pnr
POWER_ROUTED_hsb_b10_lp ?= build/b10_lp/pnr
POWER_ENV_hsb_b10 = $(REVISION_ENV_hsb_b10)
POWER_ENV_hsb_b10_lp = $(REVISION_ENV_hsb_b10_lp)
POWER_SETTINGS_hsb_b10 := flow/settings_b10.tcl
POWER_SETTINGS_hsb_b10_lp := flow/settings_b10.tcl flow/settings_b10_lp.tcl
# sign-off's run on the same layout, whose instance list the estimate is set beside where it exists
POWER_SIGNOFF_hsb_b10 ?= $(SIGNOFF_DIR)/hsb_b10
POWER_SIGNOFF_hsb_b10_lp ?= $(SIGNOFF_DIR)/hsb_b10_lp
POWER_TOOL_VERSION := $(shell $(firstword $(OPENROAD)) -version 2>/dev/null)

# the workload of sign-off's [power] table at 120 MHz, over the whole run
POWER_PERIOD := 8.333
POWER_WORKLOAD := +test=workload +seed=1 +period_ns=$(POWER_PERIOD)
POWER_SCOPE := hsb_tb/dut
POWER_BENCH := tb/hsb_model.sv tb/hsb_tb.sv
# the workload's length, 32,373.423 ns in release 1.1, which the low-power limits hold between 32,373 and 32,374
POWER_WINDOW_NS := 32373.0
# Sign-off's report finds the clock cells with its own timer, so its group figures may differ by this much
# from the split of its instance list here.
POWER_SPLIT_TOLERANCE_MW := 0.5

# OpenROAD spends most of its read of a routed DEF on the wiring, which the extraction makes redundant,
# so the nets go in without their routes.
POWER_DEF_AWK = /^NETS / { nets = 1 } \
    /^END NETS/ { nets = 0 } \
    nets && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } \
    { print }

# Each coupling capacitance is grounded on this net's node, and the capacitances of a node are summed. The
# timer does the same when it reads coupling without a crosstalk analysis, and it reads the smaller file
# in a quarter of the time.
POWER_SPEF_AWK = /^\*D_NET / { net = $$2 ":"; split("", pins) } \
    /^\*[IP] / { pins[$$2] = 1 } \
    /^\*CAP$$/ { cap = 1; count = 0; split("", sum); print; next } \
    cap && /^\*/ { for (i = 1; i <= count; i++) printf "%d %s %.9g\n", i, node[i], sum[node[i]]; cap = 0 } \
    cap && NF == 4 && index($$2, net) != 1 && !($$2 in pins) { print "line " NR ": first node not on its net" > "/dev/stderr"; exit 1 } \
    cap && (NF == 3 || NF == 4) { if (!($$2 in sum)) node[++count] = $$2; sum[$$2] += $$NF; next } \
    cap { print "line " NR ": capacitance not understood" > "/dev/stderr"; exit 1 } \
    { print }

.PHONY: power-estimate

define power_estimate
$(POWER_DIR)/$(1)/inputs.sha256: $(POWER_ROUTED_$(1))/final.def $(POWER_ROUTED_$(1))/final.v FORCE
	$$(call write_stamp,$(POWER_ROUTED_$(1))/final.def $(POWER_ROUTED_$(1))/final.v \
	    $(POWER_ROUTED_$(1))/final.nominal.spef $(POWER_BENCH) tools/sim.sh scripts/power_estimate.tcl \
	    scripts/power_units.py scripts/power.mk $(PNR_COMMON) $(POWER_SETTINGS_$(1)) $(PNR_SDC) \
	    $$(wildcard $(POWER_SIGNOFF_$(1))/power/instances.tsv $(POWER_SIGNOFF_$(1))/report.json), \
	    $(POWER_WORKLOAD) $(POWER_ENV_$(1)) $(POWER_WINDOW_NS) $(POWER_TOOL_VERSION))

# The estimate must first refuse a copy of the activity whose window is cut to half, and the unit
# split an instance list without its leakage column and a sign-off report whose clock figure is 1 mW up.
$(POWER_DIR)/$(1)/estimate.rst: $(POWER_DIR)/$(1)/inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	$(POWER_ENV_$(1)) SIM_ACTIVITY=$$(@D)/workload.saif SIM_ACTIVITY_SCOPE=$(subst /,.,$(POWER_SCOPE)) \
	    $$(SIM_RUN) netlist hsb_tb $$(@D)/workload.log $(POWER_ROUTED_$(1))/final.v $(POWER_BENCH) $(POWER_WORKLOAD) \
	    || { grep -E "ERROR|BENCH|rror" $$(@D)/workload.log | head -n 20; exit 1; }
	grep -q "^BENCH PASS" $$(@D)/workload.log

	awk '/^\(DURATION [0-9]+\)$$$$/ { sub(/[0-9]+/, int($$$$2 / 2)) } { print }' $$(@D)/workload.saif > $$(@D)/short.saif
	POWER_DEF=$$(@D)/layout.def POWER_SPEF=$$(@D)/layout.spef \
	    POWER_ACTIVITY=$$(@D)/short.saif POWER_SCOPE=$(POWER_SCOPE) POWER_WINDOW_NS=$(POWER_WINDOW_NS) \
	    POWER_OUT=$$(@D)/short PERIOD=$(POWER_PERIOD) $(POWER_ENV_$(1)) $$(OPENROAD) scripts/power_estimate.tcl \
	    > $$(@D)/short.log 2>&1; test $$$$? -ne 0
	grep "is shorter than the workload" $$(@D)/short.log
	@rm -f $$(@D)/short.saif

	awk '$$(POWER_DEF_AWK)' $(POWER_ROUTED_$(1))/final.def > $$(@D)/layout.def & def_job=$$$$!; \
	    awk '$$(POWER_SPEF_AWK)' $(POWER_ROUTED_$(1))/final.nominal.spef > $$(@D)/layout.spef && wait $$$$def_job

	POWER_DEF=$$(@D)/layout.def POWER_SPEF=$$(@D)/layout.spef \
	    POWER_ACTIVITY=$$(@D)/workload.saif POWER_SCOPE=$(POWER_SCOPE) POWER_WINDOW_NS=$(POWER_WINDOW_NS) \
	    POWER_OUT=$$(@D) PERIOD=$(POWER_PERIOD) $(POWER_ENV_$(1)) $$(OPENROAD) scripts/power_estimate.tcl \
	    > $$(@D)/power.log 2>&1 || { tail -n 20 $$(@D)/power.log; exit 1; }
	grep -E "^(window|activity):|Created [0-9]+ nets" $$(@D)/power.log
	@rm -f $$(@D)/layout.def $$(@D)/layout.spef

	cut -f 1-4,6 $$(@D)/instances.tsv > $$(@D)/no_leakage.tsv
	python3 scripts/power_units.py $$(@D)/no_leakage.tsv > $$(@D)/no_leakage.log 2>&1; test $$$$? -ne 0
	grep -q "missing leakage_w" $$(@D)/no_leakage.log
	@rm -f $$(@D)/no_leakage.tsv

	grep "^window:" $$(@D)/power.log > $$@.new
	python3 scripts/power_units.py $$(@D)/instances.tsv --clock-cells $$(@D)/clock_cells.txt --label estimate \
	    $$$$(test -f $(POWER_SIGNOFF_$(1))/power/instances.tsv \
	        && echo --against $(POWER_SIGNOFF_$(1))/power/instances.tsv --against-label sign-off) >> $$@.new & \
	estimate_job=$$$$!; \
	if test -f $(POWER_SIGNOFF_$(1))/power/instances.tsv; then \
	    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] += 1; \
	        json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF_$(1))/report.json $$(@D)/clock_up.json; \
	    python3 scripts/power_units.py $(POWER_SIGNOFF_$(1))/power/instances.tsv --clock-cells $$(@D)/clock_cells.txt \
	        --signoff-report $$(@D)/clock_up.json > $$(@D)/clock_up.log; test $$$$? -eq 1 || exit 1; \
	    grep "^FAIL clock network" $$(@D)/clock_up.log && rm $$(@D)/clock_up.json || exit 1; \
	    python3 scripts/power_units.py $(POWER_SIGNOFF_$(1))/power/instances.tsv --clock-cells $$(@D)/clock_cells.txt \
	        --label sign-off --signoff-report $(POWER_SIGNOFF_$(1))/report.json \
	        --tolerance-mw $(POWER_SPLIT_TOLERANCE_MW) > $$(@D)/signoff.rst || { tail -n 5 $$(@D)/signoff.rst; exit 1; }; \
	else \
	    echo "no sign-off run in $(POWER_SIGNOFF_$(1)): the estimate stands alone" > $$(@D)/signoff.rst; \
	fi; \
	wait $$$$estimate_job
	@mv $$@.new $$@

power-estimate-$(1): $(POWER_DIR)/$(1)/estimate.rst
	@cat $$<
	@echo
	@cat $(POWER_DIR)/$(1)/signoff.rst
.PHONY: power-estimate-$(1)
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call power_estimate,$(level))))

power-estimate: power-estimate-hsb_b10
