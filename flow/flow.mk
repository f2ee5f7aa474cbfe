PNR_DIR := build/pnr
PNR_NETLIST ?= build/synth/hsb.v
PNR_SDC ?= constraints/hsb_func.sdc
PNR_PERIOD ?= 8.695
PNR_COMMON := flow/common.tcl flow/settings.tcl
PNR_ENV := BUILD_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) PERIOD=$(PNR_PERIOD)
OPENROAD ?= openroad -no_init -no_splash -exit

PNR_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place place pnr-report picture check-floorplan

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

$(PNR_DIR)/detail_place.summary: $(PNR_DIR)/report.inputs $(PNR_DIR)/detail_place.odb $(PNR_SDC)
	$(call pnr_stage,report)
	@cat $@

$(PNR_DIR)/detail_place.png: flow/picture.tcl $(PNR_DIR)/detail_place.odb
	BUILD_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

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
pnr-report: $(PNR_DIR)/detail_place.summary
picture: $(PNR_DIR)/detail_place.png
check-floorplan: $(PNR_DIR)/check_floorplan.pass
