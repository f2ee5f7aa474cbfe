PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/hsb.v
PNR_SDC ?= constraints/hsb_func.sdc
PNR_PERIOD ?= 8.695
# a derivative's own settings, read after the base's; the base reads none
FLOW_SETTINGS ?=
# a level's files beside its settings, such as the settings that these read, hashed into its stages
PNR_EXTRA_INPUTS ?=
# the list of pins that a level keeps from an earlier release, named in its settings
PIN_LIST ?= flow/pins/hsb.txt
PNR_COMMON := flow/common.tcl flow/settings.tcl flow/parasitics.tcl flow/slew_audit.tcl $(FLOW_SETTINGS) $(PNR_EXTRA_INPUTS) $(PIN_LIST)
# a level's own layout constraints source the functional ones
PNR_SDC_FILES := $(PNR_SDC) $(filter-out $(PNR_SDC),constraints/hsb_func.sdc)
PNR_SHIFT_SDC := constraints/hsb_shift.sdc
PNR_ENV := BUILD_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) PERIOD=$(PNR_PERIOD) FLOW_SETTINGS=$(FLOW_SETTINGS)
OPENROAD ?= openroad -no_init -no_splash -exit

PNR_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place place pnr-report picture check-floorplan \
        cts global_route detail_route route gds handoff handoff-base handoff-eco route-picture power_recovery

# a level with stage scripts of its own keeps them in STAGE_DIR, and runs the shared ones for the rest
STAGE_DIR ?=
stage_script = $(or $(if $(STAGE_DIR),$(wildcard $(STAGE_DIR)/$(1).tcl)),flow/$(1).tcl)
# files that a level's own stage script reads besides itself, such as the shared script that it runs
STAGE_INPUTS_detail_route ?=

# Each stage reruns when the content of what it reads changes: its script, the shared settings, the tool,
# and the prerequisites of its stamp below (the database before it, the netlist and the constraints).
$(PNR_DIR)/%.inputs: FORCE
	$(call write_stamp,$(call stage_script,$*) $(STAGE_INPUTS_$*) $(PNR_COMMON) $(filter-out FORCE,$^),$(PNR_VERSION) \
	    $(PNR_NETLIST) $(PNR_PERIOD) $(PLACE_SEED))

$(PNR_DIR)/floorplan.inputs: $(PNR_NETLIST) $(PNR_SDC_FILES)
$(PNR_DIR)/pdn.inputs: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/scan_swap.inputs: $(PNR_DIR)/pdn.odb
$(PNR_DIR)/global_place.inputs: $(PNR_DIR)/scan_swap.odb $(PNR_SDC_FILES)
$(PNR_DIR)/scan_stitch.inputs: $(PNR_DIR)/global_place.odb
$(PNR_DIR)/detail_place.inputs: $(PNR_DIR)/scan_stitch.odb $(PNR_SDC_FILES)
$(PNR_DIR)/cts.inputs: $(PNR_DIR)/detail_place.odb $(PNR_SDC_FILES) $(PNR_SHIFT_SDC)
$(PNR_DIR)/global_route.inputs: $(PNR_DIR)/cts.odb $(PNR_SDC_FILES) $(PNR_SHIFT_SDC)
$(PNR_DIR)/detail_route.inputs: $(PNR_DIR)/global_route.odb $(PNR_SDC_FILES) $(PNR_SHIFT_SDC)
$(PNR_DIR)/power_recovery.inputs: $(PNR_DIR)/final.odb $(PNR_SDC_FILES) $(PNR_SHIFT_SDC)
$(PNR_DIR)/report.inputs: $(PNR_DIR)/detail_place.odb $(PNR_SDC_FILES)

define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR) $(call stage_script,$(1)) > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call pnr_stage,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs
	$(call pnr_stage,pdn)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/scan_swap.inputs
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/global_place.odb: $(PNR_DIR)/global_place.inputs
	$(call pnr_stage,global_place)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/scan_stitch.inputs
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/detail_place.odb: $(PNR_DIR)/detail_place.inputs
	$(call pnr_stage,detail_place)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	$(call pnr_stage,cts)

$(PNR_DIR)/global_route.odb: $(PNR_DIR)/global_route.inputs
	$(call pnr_stage,global_route)

$(PNR_DIR)/final.odb: $(PNR_DIR)/detail_route.inputs
	$(call pnr_stage,detail_route)

# power recovery after routing, for a level with a stage script of that name (the low-power
# revision's); it writes recovered.odb, .def and .v, and the level's layout stays final.odb
$(PNR_DIR)/recovered.odb: $(PNR_DIR)/power_recovery.inputs
	$(call pnr_stage,power_recovery)

$(PNR_DIR)/detail_place.summary: $(PNR_DIR)/report.inputs
	$(call pnr_stage,report)
	@cat $@

# pictures read the DEF and the base's settings alone
$(PNR_DIR)/picture_inputs.sha256: $(PNR_DIR)/detail_place.odb FORCE
	$(call write_stamp,flow/picture.tcl flow/settings.tcl $(PNR_DIR)/detail_place.def,)

$(PNR_DIR)/detail_place.png: $(PNR_DIR)/picture_inputs.sha256
	PICTURE_WIDTH=800 BUILD_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# the routed picture for the README is kept small
$(PNR_DIR)/final_picture_inputs.sha256: $(PNR_DIR)/final.odb FORCE
	$(call write_stamp,flow/picture.tcl flow/settings.tcl $(PNR_DIR)/final.def,)

$(PNR_DIR)/final.png: $(PNR_DIR)/final_picture_inputs.sha256
	STAGE=final PICTURE_WIDTH=600 BUILD_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(PNR_DIR)/final_picture.log 2>&1

# GDS of the routed block, with the kit's cell and SRAM layouts
$(PNR_DIR)/gds_inputs.sha256: $(PNR_DIR)/final.odb FORCE
	$(call write_stamp,flow/gds.py $(PNR_DIR)/final.def,)

$(PNR_DIR)/hsb.gds: $(PNR_DIR)/gds_inputs.sha256
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_out=$@ -rd top_name=hsb \
	    > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# hand-off views
# Each revision is handed off from its own routed database into a folder of its own. The ECO stage
# writes the 120 MHz database into build/eco under the base's file names.
HANDOFF_DIR := build/handoff
HANDOFF_ECO_SOURCE ?= build/eco
HANDOFF_ECO_PERIOD ?= 8.333
HANDOFF_COMMON := flow/handoff.tcl $(PNR_COMMON) flow/settings_b10.tcl
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The typical corner takes the extraction itself. The slow and fast ones take its scaled copies.
HANDOFF_SPEF_slow_1p08V_125C := slow
HANDOFF_SPEF_typ_1p20V_25C := nominal
HANDOFF_SPEF_fast_1p32V_m40C := fast
HANDOFF_TIMINGS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=%.$(mode)))
HANDOFF_REPORTS := $(HANDOFF_TIMINGS:%=hsb_%.rpt)
HANDOFF_VIEWS := hsb.odb hsb.gds hsb.lef hsb.v $(HANDOFF_CORNERS:%=hsb_%.lib) $(HANDOFF_CORNERS:%=hsb_%.spef) \
                 $(HANDOFF_MODES:%=hsb_%.sdc) $(HANDOFF_REPORTS) summary.txt

# corner and mode of a report stem such as slow_1p08V_125C.func
report_corner = $(basename $(1))
report_mode = $(subst .,,$(suffix $(1)))

# a derivative's settings file, which its views read besides the shared ones
handoff_settings = $(patsubst FLOW_SETTINGS=%,%,$(filter FLOW_SETTINGS=%,$(1)))

# $(1) hand-off folder, $(2) folder of the routed database, $(3) clock period, $(4) target suffix,
# $(5) settings of a derivative
define handoff_revision
# sources, each hashed once a run
$(1)/work/database.sha256: $(2)/final.odb FORCE
	$$(call write_stamp,$(2)/final.odb,)

$(1)/work/netlist.sha256: $(2)/final.odb FORCE
	$$(call write_stamp,$(2)/final.v,)

$(1)/work/gds.sha256: $(2)/hsb.gds FORCE
	$$(call write_stamp,$(2)/hsb.gds,)

# The views take an extraction of their own, which counts vias at the LEF's resistance as sign-off
# does. The base's flow and its ECO estimate with the platform's tenth of it, as released.
$(1)/work/extract.inputs: $(1)/work/database.sha256 FORCE
	$$(call write_stamp,scripts/extract_routed.tcl flow/parasitics.tcl $(HANDOFF_COMMON) $(call handoff_settings,$(5)) $$<,$$(PNR_VERSION) $(5))

$(1)/work/routed.nominal.spef: $(1)/work/extract.inputs
	$(5) ODB=$(2)/final.odb SPEF_STEM=$(1)/work/routed $$(PNR) scripts/extract_routed.tcl > $(1)/work/extract.log 2>&1 \
	    || { tail -n 20 $(1)/work/extract.log; exit 1; }

$(HANDOFF_CORNERS:%=$(1)/work/spef_%.sha256): $(1)/work/spef_%.sha256: $(1)/work/routed.nominal.spef FORCE
	$$(call write_stamp,$(1)/work/routed.$$(HANDOFF_SPEF_$$*).spef,)

# copies
$(1)/hsb.odb: $(1)/work/database.sha256
	cp $(2)/final.odb $$@

$(1)/hsb.gds: $(1)/work/gds.sha256
	cp $(2)/hsb.gds $$@

$(1)/hsb.v: $(1)/work/netlist.sha256
	cp $(2)/final.v $$@

$(HANDOFF_CORNERS:%=$(1)/hsb_%.spef): $(1)/hsb_%.spef: $(1)/work/spef_%.sha256
	cp $(1)/work/routed.$$(HANDOFF_SPEF_$$*).spef $$@

# abstract
$(1)/work/abstract.inputs: $(1)/work/database.sha256 FORCE
	$$(call write_stamp,flow/abstract.tcl $(HANDOFF_COMMON) $(call handoff_settings,$(5)) $$<,$$(PNR_VERSION) $(5))

$(1)/hsb.lef: $(1)/work/abstract.inputs
	BUILD_DIR=$(2) $(5) OUTPUT=$$@ $$(PNR) flow/abstract.tcl > $(1)/work/abstract.log 2>&1 \
	    || { tail -n 20 $(1)/work/abstract.log; exit 1; }

# Liberty, one corner a session
$(HANDOFF_CORNERS:%=$(1)/work/model_%.inputs): $(1)/work/model_%.inputs: \
        $(1)/work/database.sha256 $(1)/work/spef_%.sha256 FORCE
	$$(call write_stamp,flow/timing_model.tcl $(HANDOFF_COMMON) $(call handoff_settings,$(5)) constraints/hsb_func.sdc \
	    $$(filter-out FORCE,$$^),$$(PNR_VERSION) $(3) $(5))

# The model reads constraints without set_driving_cell, which would add the driver of the clock port
# to every arc.
$(HANDOFF_CORNERS:%=$(1)/hsb_%.lib): $(1)/hsb_%.lib: $(1)/work/model_%.inputs
	grep -v set_driving_cell constraints/hsb_func.sdc > $(1)/work/model_$$*.sdc
	BUILD_DIR=$(2) PERIOD=$(3) $(5) SDC=$(1)/work/model_$$*.sdc CORNER=$$* SPEF=$(1)/work/routed.$$(HANDOFF_SPEF_$$*).spef \
	    OUTPUT=$$@ $$(PNR) flow/timing_model.tcl > $(1)/work/model_$$*.log 2>&1 \
	    || { tail -n 20 $(1)/work/model_$$*.log; exit 1; }

# constraints of each mode as numbers, so that they need nothing of this repository
$(HANDOFF_MODES:%=$(1)/work/sdc_%.inputs): $(1)/work/sdc_%.inputs: \
        $(1)/work/database.sha256 $(1)/work/spef_slow_1p08V_125C.sha256 FORCE
	$$(call write_stamp,flow/write_sdc.tcl $(HANDOFF_COMMON) $(call handoff_settings,$(5)) constraints/hsb_$$*.sdc \
	    $$(filter-out FORCE,$$^),$$(PNR_VERSION) $(3) $(5))

$(HANDOFF_MODES:%=$(1)/hsb_%.sdc): $(1)/hsb_%.sdc: $(1)/work/sdc_%.inputs
	BUILD_DIR=$(2) PERIOD=$(3) $(5) SDC=constraints/hsb_$$*.sdc SPEF=$(1)/work/routed.slow.spef OUTPUT=$$@ \
	    $$(PNR) flow/write_sdc.tcl > $(1)/work/sdc_$$*.log 2>&1 \
	    || { tail -n 20 $(1)/work/sdc_$$*.log; exit 1; }

# timing, one mode and one corner a session
$(HANDOFF_TIMINGS:%=$(1)/work/timing_%.inputs): $(1)/work/timing_%.inputs: \
        $(1)/work/database.sha256 $(HANDOFF_CORNERS:%=$(1)/work/spef_%.sha256) FORCE
	$$(call write_stamp,flow/timing_report.tcl $(HANDOFF_COMMON) $(call handoff_settings,$(5)) constraints/hsb_$$(call report_mode,$$*).sdc \
	    $(1)/work/database.sha256 $(1)/work/spef_$$(call report_corner,$$*).sha256,$$(PNR_VERSION) $(3) $(5))

$(HANDOFF_TIMINGS:%=$(1)/hsb_%.rpt): $(1)/hsb_%.rpt: $(1)/work/timing_%.inputs
	BUILD_DIR=$(2) PERIOD=$(3) $(5) SDC=constraints/hsb_$$(call report_mode,$$*).sdc MODE=$$(call report_mode,$$*) \
	    CORNER=$$(call report_corner,$$*) SPEF=$(1)/work/routed.$$(HANDOFF_SPEF_$$(call report_corner,$$*)).spef \
	    OUTPUT=$$@ $$(PNR) flow/timing_report.tcl > $(1)/work/timing_$$*.log 2>&1 \
	    || { tail -n 20 $(1)/work/timing_$$*.log; exit 1; }

$(1)/work/summary.inputs: $(HANDOFF_REPORTS:%=$(1)/%) FORCE
	$$(call write_stamp,flow/timing_summary.tcl $$(filter-out FORCE,$$^),)

$(1)/summary.txt: $(1)/work/summary.inputs
	REPORTS="$(HANDOFF_REPORTS:%=$(1)/%)" OUTPUT=$$@ tclsh flow/timing_summary.tcl
	@cat $$@

handoff-$(4): $(HANDOFF_VIEWS:%=$(1)/%)
endef

$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb,$(PNR_DIR),$(PNR_PERIOD),base))
$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb_eco,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO_PERIOD),eco))

$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb_b10,build/b10/pnr,8.333,b10,FLOW_SETTINGS=flow/settings_b10.tcl CORE_SETUP_UNCERTAINTY=0.25))

$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb_b10_lp,build/b10_lp/pnr,8.333,b10_lp,FLOW_SETTINGS=flow/settings_b10_lp.tcl CORE_SETUP_UNCERTAINTY=0.25))

handoff: handoff-base handoff-eco handoff-b10 handoff-b10_lp

# the check must first reject a copy of the layout with one SRAM of row B turned to R0, and a list of
# synthesis buffers that says the level keeps them and names one of them.
$(PNR_DIR)/check_floorplan_inputs.sha256: $(PNR_DIR)/detail_place.odb FORCE
	$(call write_stamp,scripts/check_floorplan.tcl $(PNR_COMMON) $(PNR_DIR)/detail_place.def $(PNR_DIR)/floorplan.def \
	    $(PNR_DIR)/synthesis_buffers.txt,)

$(PNR_DIR)/check_floorplan.pass: $(PNR_DIR)/check_floorplan_inputs.sha256
	@rm -f $@
	awk '!done && /RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED .* FS /{sub(/ FS /, " N "); done = 1} 1' \
	    $(PNR_DIR)/detail_place.def > $(PNR_DIR)/turned.def
	DEF=$(PNR_DIR)/turned.def FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/check_turned.log 2>&1; test $$? -ne 0
	grep "^FAIL orientation" $(PNR_DIR)/check_turned.log
	sed -e '1s/stage [a-z_]*:/stage none:/' $(PNR_DIR)/synthesis_buffers.txt > $(PNR_DIR)/synthesis_buffers_swapped.txt
	awk '/^COMPONENTS/ { found = 1 } found && / sg13g2_buf_/ { print $$2; exit }' $(PNR_DIR)/floorplan.def \
	    >> $(PNR_DIR)/synthesis_buffers_swapped.txt
	DEF=$(PNR_DIR)/detail_place.def BUFFER_LIST=$(PNR_DIR)/synthesis_buffers_swapped.txt $(OPENROAD) \
	    scripts/check_floorplan.tcl > $(PNR_DIR)/check_swapped.log 2>&1; test $$? -ne 0
	grep "^FAIL synthesis_buffers" $(PNR_DIR)/check_swapped.log
	DEF=$(PNR_DIR)/detail_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	    || { grep -v "^PASS" $(PNR_DIR)/check_floorplan.log | tail -n 30; exit 1; }
	@grep -c "^PASS" $(PNR_DIR)/check_floorplan.log
	@touch $@

$(PNR_STAGES): %: $(PNR_DIR)/%.odb
place: detail_place
detail_route: $(PNR_DIR)/final.odb
route: detail_route
gds: $(PNR_DIR)/hsb.gds
route-picture: $(PNR_DIR)/final.png
power_recovery: $(PNR_DIR)/recovered.odb
pnr-report: $(PNR_DIR)/detail_place.summary
picture: $(PNR_DIR)/detail_place.png
check-floorplan: $(PNR_DIR)/check_floorplan.pass
