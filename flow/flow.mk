PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/hsb.v
PNR_SDC ?= constraints/hsb_func.sdc
PNR_PERIOD ?= 8.695
PNR_COMMON := flow/common.tcl flow/settings.tcl
PNR_ENV := BUILD_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) PERIOD=$(PNR_PERIOD)
OPENROAD ?= openroad -no_init -no_splash -exit

PNR_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place place pnr-report picture check-floorplan \
        cts global_route detail_route route gds handoff route-picture

# each stage reruns when its script, the shared settings or the tool change, or when the stage before it does.
$(PNR_DIR)/%.inputs: FORCE
	$(call write_stamp,flow/$*.tcl $(PNR_COMMON),$(PNR_VERSION) $(PNR_NETLIST) $(PNR_PERIOD))

define pnr_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs $(PNR_NETLIST) $(PNR_SDC)
	$(call pnr_stage,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs $(PNR_DIR)/floorplan.odb
	$(call pnr_stage,pdn)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/scan_swap.inputs $(PNR_DIR)/pdn.odb
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/global_place.odb: $(PNR_DIR)/global_place.inputs $(PNR_DIR)/scan_swap.odb $(PNR_SDC)
	$(call pnr_stage,global_place)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/scan_stitch.inputs $(PNR_DIR)/global_place.odb
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/detail_place.odb: $(PNR_DIR)/detail_place.inputs $(PNR_DIR)/scan_stitch.odb $(PNR_SDC)
	$(call pnr_stage,detail_place)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs $(PNR_DIR)/detail_place.odb $(PNR_SDC)
	$(call pnr_stage,cts)

$(PNR_DIR)/global_route.odb: $(PNR_DIR)/global_route.inputs $(PNR_DIR)/cts.odb $(PNR_SDC)
	$(call pnr_stage,global_route)

$(PNR_DIR)/final.odb: $(PNR_DIR)/detail_route.inputs $(PNR_DIR)/global_route.odb $(PNR_SDC)
	$(call pnr_stage,detail_route)

$(PNR_DIR)/detail_place.summary: $(PNR_DIR)/report.inputs $(PNR_DIR)/detail_place.odb $(PNR_SDC)
	$(call pnr_stage,report)
	@cat $@

$(PNR_DIR)/detail_place.png: flow/picture.tcl $(PNR_DIR)/detail_place.odb
	PICTURE_WIDTH=800 BUILD_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# the routed picture for the README is kept small
$(PNR_DIR)/final.png: flow/picture.tcl $(PNR_DIR)/final.odb
	STAGE=final PICTURE_WIDTH=600 BUILD_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(PNR_DIR)/final_picture.log 2>&1

# GDS of the routed block, with the kit's cell and SRAM layouts
$(PNR_DIR)/hsb.gds: flow/gds.py $(PNR_DIR)/final.odb
	klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_out=$@ -rd top_name=hsb \
	    > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# hand-off views
HANDOFF_DIR := build/handoff
HANDOFF_ENV := $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR)

$(HANDOFF_DIR)/hsb_model.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define handoff_model
	CORNER=$(1) $(HANDOFF_ENV) $(PNR) flow/timing_model.tcl > $(HANDOFF_DIR)/model_$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/model_$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/hsb_slow_1p08V_125C.lib: flow/timing_model.tcl $(PNR_COMMON) $(PNR_DIR)/final.odb $(HANDOFF_DIR)/hsb_model.sdc
	$(call handoff_model,slow)

$(HANDOFF_DIR)/hsb_fast_1p32V_m40C.lib: flow/timing_model.tcl $(PNR_COMMON) $(PNR_DIR)/final.odb $(HANDOFF_DIR)/hsb_model.sdc
	$(call handoff_model,fast)

$(HANDOFF_DIR)/hsb.lef: flow/abstract.tcl $(PNR_COMMON) $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	$(HANDOFF_ENV) $(PNR) flow/abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/abstract.log; exit 1; }

$(HANDOFF_DIR)/%: $(PNR_DIR)/final.odb $(PNR_DIR)/hsb.gds
	@mkdir -p $(@D)
	cp $(PNR_DIR)/$(HANDOFF_SOURCE_$*) $@

HANDOFF_SOURCE_hsb.gds := hsb.gds
HANDOFF_SOURCE_hsb.v := final.v
HANDOFF_SOURCE_hsb_slow_1p08V_125C.spef := final.slow.spef
HANDOFF_SOURCE_hsb_fast_1p32V_m40C.spef := final.fast.spef

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,hsb.gds hsb.lef hsb.v hsb_slow_1p08V_125C.lib hsb_fast_1p32V_m40C.lib \
                   hsb_slow_1p08V_125C.spef hsb_fast_1p32V_m40C.spef)

# the hand-off SDC of each mode is written out as numbers, so it needs nothing of this repository
$(HANDOFF_DIR)/hsb_%.sdc: flow/write_sdc.tcl $(PNR_COMMON) $(PNR_DIR)/final.odb constraints/hsb_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	BUILD_DIR=$(PNR_DIR) SDC=constraints/hsb_$*.sdc PERIOD=$(PNR_PERIOD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=hsb_$*.sdc \
	    $(PNR) flow/write_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/hsb_func.sdc $(HANDOFF_DIR)/hsb_shift.sdc
	@ls -l $(HANDOFF_DIR)

# the check must first reject a copy of the layout with one SRAM of row B turned to R0.
$(PNR_DIR)/check_floorplan.pass: scripts/check_floorplan.tcl $(PNR_COMMON) $(PNR_DIR)/detail_place.odb
	@rm -f $@
	awk '!done && /RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED .* FS /{sub(/ FS /, " N "); done = 1} 1' \
	    $(PNR_DIR)/detail_place.def > $(PNR_DIR)/turned.def
	DEF=$(PNR_DIR)/turned.def FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/check_turned.log 2>&1; test $$? -ne 0
	grep "^FAIL orientation" $(PNR_DIR)/check_turned.log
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
pnr-report: $(PNR_DIR)/detail_place.summary
picture: $(PNR_DIR)/detail_place.png
check-floorplan: $(PNR_DIR)/check_floorplan.pass
