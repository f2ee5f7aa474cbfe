# timing ECO of the 120 MHz revision, in rounds on the routed base
ECO_DIR := build/eco
ECO_ROUNDS := round1 round2
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_COMMON := eco/common.tcl eco/settings.tcl $(PNR_COMMON)
ECO_ENV := BUILD_DIR=$(ECO_DIR) BASE_DIR=$(PNR_DIR)
ECO_EQUIV := tools/eco_equiv.sh
ECO_CONSTRAINTS := constraints/hsb_func.sdc constraints/hsb_shift.sdc
# a database with the parasitics that the ECO scripts read beside it
eco_database = $(1).odb $(1).slow.spef $(1).fast.spef

.PHONY: eco eco-start eco-check eco-gds eco-picture $(addprefix eco-,$(ECO_ROUNDS))

# the base at the ECO period, with its failing ends by class, on the flow's extraction and on the one
# that the base's sign-off run made, which must be of the same layout
BASE_SIGNOFF_PARASITICS ?= build/signoff/hsb/parasitics

$(ECO_DIR)/start.summary: $(ECO_DIR)/start.inputs
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_DIR)/start.log 2>&1 || { tail -n 30 $(ECO_DIR)/start.log; exit 1; }
	@grep "^start: \(setup\|hold\|class\)" $(ECO_DIR)/start.log

$(ECO_DIR)/start_signoff.inputs: $(PNR_DIR)/final.odb FORCE
	$(call write_stamp,eco/start.tcl $(ECO_COMMON) $(call eco_database,$(PNR_DIR)/final) $(ECO_CONSTRAINTS) \
	    $(wildcard $(BASE_SIGNOFF_PARASITICS)/*.spef),$(PNR_VERSION))

$(ECO_DIR)/start_signoff.summary: $(ECO_DIR)/start_signoff.inputs
	@mkdir -p $(ECO_DIR)
	test $(BASE_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef -nt $(PNR_DIR)/final.odb
	PARASITICS_DIR=$(BASE_SIGNOFF_PARASITICS) $(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_DIR)/start_signoff.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/start_signoff.log; exit 1; }
	@grep "^start_signoff: \(setup\|hold\|class\)" $(ECO_DIR)/start_signoff.log

eco-start: $(ECO_DIR)/start.summary $(ECO_DIR)/start_signoff.summary

# each round starts from the database of the round before it, and round 1 from the routed base
ECO_READS_start := $(call eco_database,$(PNR_DIR)/final)
ECO_READS_round1 := $(call eco_database,$(PNR_DIR)/final)
ECO_READS_round2 := $(call eco_database,$(ECO_DIR)/round1) $(ECO_DIR)/base_places.txt

$(ECO_DIR)/%.inputs: FORCE
	$(call write_stamp,eco/$*.tcl $(ECO_COMMON) $(ECO_READS_$*) $(ECO_CONSTRAINTS),$(PNR_VERSION))

$(ECO_DIR)/start.inputs $(ECO_DIR)/round1.inputs: $(PNR_DIR)/final.odb
$(ECO_DIR)/round2.inputs: $(ECO_DIR)/round1.odb

$(ECO_DIR)/round%.odb: $(ECO_DIR)/round%.inputs
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR) eco/round$*.tcl > $(ECO_DIR)/round$*.log 2>&1 || { tail -n 30 $(ECO_DIR)/round$*.log; exit 1; }
	@grep "^round$*: " $(ECO_DIR)/round$*.log

# every round is proved equal to the frozen netlist; the proof must first fail on a copy with one
# gate of another function
$(ECO_DIR)/round%.equiv_inputs.sha256: $(ECO_DIR)/round%.odb FORCE
	$(call write_stamp,$(ECO_DIR)/round$*.v $(PNR_DIR)/final.v $(ECO_EQUIV) scripts/netlist_fault.py,$(EQUIV_WALL_S))

$(ECO_DIR)/round%.equiv.pass: $(ECO_DIR)/round%.equiv_inputs.sha256
	@rm -f $@
	python3 scripts/netlist_fault.py swap-cell $(ECO_DIR)/round$*.v sg13g2_nand2_1 sg13g2_nor2_1 \
	    $(ECO_DIR)/round$*.fault.v
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(ECO_EQUIV) $(PNR_DIR)/final.v \
	    $(ECO_DIR)/round$*.fault.v $(ECO_DIR)/equiv_round$*_fault > $(ECO_DIR)/round$*.equiv_fault.log 2>&1; test $$? -eq 1
	grep "^EQUIV FAIL: not equivalent" $(ECO_DIR)/round$*.equiv_fault.log
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(ECO_EQUIV) $(PNR_DIR)/final.v \
	    $(ECO_DIR)/round$*.v $(ECO_DIR)/equiv_round$* | tee $(ECO_DIR)/round$*.equiv.log
	@touch $@

$(foreach round,$(ECO_ROUNDS),$(eval eco-$(round): $(ECO_DIR)/$(round).equiv.pass))

# the last round is the revision, copied once every round is proved
ECO_FINAL := final.odb final.def final.v final.slow.spef final.fast.spef final.nominal.spef

$(ECO_DIR)/final_inputs.sha256: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round).equiv.pass) FORCE
	$(call write_stamp,$(ECO_FINAL:final.%=$(ECO_DIR)/$(ECO_LAST).%),)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final_inputs.sha256
	for file in $(ECO_FINAL); do cp $(ECO_DIR)/$(ECO_LAST).$${file#final.} $(ECO_DIR)/$$file.new; done
	for file in $(ECO_FINAL); do mv $(ECO_DIR)/$$file.new $(ECO_DIR)/$$file; done

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/gds_inputs.sha256: $(ECO_DIR)/final.odb FORCE
	$(call write_stamp,flow/gds.py $(ECO_DIR)/final.def,)

$(ECO_DIR)/hsb.gds: $(ECO_DIR)/gds_inputs.sha256
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_out=$@ -rd top_name=hsb \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }

# moves, flops, SRAMs, grid and budget against the base; the check must first reject a copy of the
# revision in which one logic cell stands 25 um off its place
$(ECO_DIR)/check_eco_inputs.sha256: $(ECO_DIR)/final.odb $(PNR_DIR)/final.odb FORCE
	$(call write_stamp,scripts/check_eco.py $(ECO_DIR)/final.def $(PNR_DIR)/final.def,)

$(ECO_DIR)/check_eco.pass: $(ECO_DIR)/check_eco_inputs.sha256
	@rm -f $@
	awk '!done && /^ *- [^ ]+ sg13g2_(nand|nor|inv|buf)[^ ]* .*PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    sub(/PLACED \( [0-9]+/, "PLACED ( " x + 25000); done = 1 } 1' $(ECO_DIR)/final.def > $(ECO_DIR)/moved.def
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(ECO_DIR)/moved.def > $(ECO_DIR)/check_moved.log; test $$? -ne 0
	grep "^FAIL move" $(ECO_DIR)/check_moved.log
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(ECO_DIR)/final.def | tee $(ECO_DIR)/check_eco.log
	@touch $@

$(ECO_DIR)/final_picture_inputs.sha256: $(ECO_DIR)/final.odb FORCE
	$(call write_stamp,flow/picture.tcl flow/settings.tcl $(ECO_DIR)/final.def,)

$(ECO_DIR)/final.png: $(ECO_DIR)/final_picture_inputs.sha256
	STAGE=final PICTURE_WIDTH=600 BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(ECO_DIR)/final_picture.log 2>&1

eco: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/hsb.gds
eco-check: $(ECO_DIR)/check_eco.pass
eco-picture: $(ECO_DIR)/final.png

# rounds are made by a pattern, and make would take their databases for intermediate files
.SECONDARY: $(foreach round,$(ECO_ROUNDS),$(addprefix $(ECO_DIR)/$(round),.odb .inputs .equiv_inputs.sha256 .equiv.pass))
