# timing ECO of the 120 MHz revision, in rounds on the routed base
ECO_DIR := build/eco
ECO_ROUNDS := round1 round2
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_COMMON := eco/common.tcl eco/settings.tcl $(PNR_COMMON)
ECO_ENV := BUILD_DIR=$(ECO_DIR) BASE_DIR=$(PNR_DIR)
ECO_EQUIV := tools/eco_equiv.sh

.PHONY: eco eco-start eco-check eco-gds eco-picture $(addprefix eco-,$(ECO_ROUNDS))

# the base at the ECO period, with its failing ends by class, on the flow's extraction and on the one
# that the base's sign-off run made, which must be of the same layout
BASE_SIGNOFF_PARASITICS ?= build/signoff/hsb/parasitics

$(ECO_DIR)/start.summary: eco/start.tcl $(ECO_COMMON) $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_DIR)/start.log 2>&1 || { tail -n 30 $(ECO_DIR)/start.log; exit 1; }
	@grep "^start: \(setup\|hold\|class\)" $(ECO_DIR)/start.log

$(ECO_DIR)/start_signoff.summary: eco/start.tcl $(ECO_COMMON) $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	test $(BASE_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef -nt $(PNR_DIR)/final.odb
	PARASITICS_DIR=$(BASE_SIGNOFF_PARASITICS) $(ECO_ENV) $(PNR) eco/start.tcl > $(ECO_DIR)/start_signoff.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/start_signoff.log; exit 1; }
	@grep "^start_signoff: \(setup\|hold\|class\)" $(ECO_DIR)/start_signoff.log

eco-start: $(ECO_DIR)/start.summary $(ECO_DIR)/start_signoff.summary

# each round starts from the database of the round before it, and round 1 from the routed base
$(ECO_DIR)/%.inputs: FORCE
	$(call write_stamp,eco/$*.tcl $(ECO_COMMON),$(PNR_VERSION))

$(ECO_DIR)/round%.odb: $(ECO_DIR)/round%.inputs $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(PNR) eco/round$*.tcl > $(ECO_DIR)/round$*.log 2>&1 || { tail -n 30 $(ECO_DIR)/round$*.log; exit 1; }
	@grep "^round$*: " $(ECO_DIR)/round$*.log

# every round is proved equal to the frozen netlist; the proof must first fail on a copy with one
# gate of another function
$(ECO_DIR)/round%.equiv.pass: $(ECO_DIR)/round%.odb $(ECO_EQUIV) scripts/netlist_fault.py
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
$(ECO_DIR)/round2.odb: $(ECO_DIR)/round1.odb

# the last round is the revision
ECO_FINAL := final.odb final.def final.v final.slow.spef final.fast.spef final.nominal.spef
$(ECO_DIR)/final.odb: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round).equiv.pass)
	for file in $(ECO_FINAL); do cp $(ECO_DIR)/$(ECO_LAST).$${file#final.} $(ECO_DIR)/$$file.new; done
	for file in $(ECO_FINAL); do mv $(ECO_DIR)/$$file.new $(ECO_DIR)/$$file; done

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/hsb.gds: flow/gds.py $(ECO_DIR)/final.odb
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_out=$@ -rd top_name=hsb \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }

# moves, flops, SRAMs, grid and budget against the base; the check must first reject a copy of the
# revision in which one logic cell stands 25 um off its place
$(ECO_DIR)/check_eco.pass: scripts/check_eco.py $(ECO_DIR)/final.odb $(PNR_DIR)/final.odb
	@rm -f $@
	awk '!done && /^ *- [^ ]+ sg13g2_(nand|nor|inv|buf)[^ ]* .*PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    sub(/PLACED \( [0-9]+/, "PLACED ( " x + 25000); done = 1 } 1' $(ECO_DIR)/final.def > $(ECO_DIR)/moved.def
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(ECO_DIR)/moved.def > $(ECO_DIR)/check_moved.log; test $$? -ne 0
	grep "^FAIL move" $(ECO_DIR)/check_moved.log
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(ECO_DIR)/final.def | tee $(ECO_DIR)/check_eco.log
	@touch $@

$(ECO_DIR)/final.png: flow/picture.tcl $(ECO_DIR)/final.odb
	STAGE=final PICTURE_WIDTH=600 BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(ECO_DIR)/final_picture.log 2>&1

eco: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/hsb.gds
eco-check: $(ECO_DIR)/check_eco.pass
eco-picture: $(ECO_DIR)/final.png

# rounds are made by a pattern, and make would take their databases for intermediate files
.SECONDARY: $(foreach round,$(ECO_ROUNDS),$(addprefix $(ECO_DIR)/$(round),.odb .inputs .equiv.pass))
