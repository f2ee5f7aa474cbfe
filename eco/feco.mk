# functional ECO of the 120 MHz revision: the bank arbiter's pointer rule, patched on the revision's
# routed database. The released levels build from the unpatched sources.
FECO_DIR := build/feco
FECO_SRC := $(FECO_DIR)/src
FECO_SYNTH_DIR := $(FECO_DIR)/synth
FECO_PERIOD := 8.333
FECO_PATCHES := eco/feco_arbiter.patch $(wildcard eco/feco_bench.patch)
FECO_RTL := $(patsubst rtl/%,$(FECO_SRC)/rtl/%,$(RTL))
FECO_ENV := BUILD_DIR=$(FECO_DIR) BASE_DIR=$(ECO_DIR)
FECO_EQUIV_ENV := RTL="$(FECO_RTL)" RTL_DEFINES= EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: feco-src feco-synth feco-equiv feco-patch feco feco-gds feco-check feco-combine-latency feco-function \
        feco-early feco-picture

# patched copies of the RTL, the benches and the constraints, which the synthesis script reads from
# its working folder, and the design description with its paths turned to the copies
$(FECO_SRC)/inputs.sha256: FORCE
	$(call write_stamp,design.json $(RTL) $(sort $(wildcard tb/*.sv tb/pending)) $(sort $(wildcard constraints/*)) \
	    $(FECO_PATCHES),)

$(FECO_SRC)/patched: $(FECO_SRC)/inputs.sha256
	rm -rf $(FECO_SRC)/rtl $(FECO_SRC)/tb $(FECO_SRC)/constraints
	mkdir -p $(FECO_SRC)
	cp -r rtl tb constraints $(FECO_SRC)/
	for file in $(FECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FECO_SRC) < $$file || exit 1; done
	sed -e 's|"rtl/|"$(FECO_SRC)/rtl/|' -e 's|"tb/|"$(FECO_SRC)/tb/|' design.json > $(FECO_SRC)/design.json
	test $$(grep -c '"$(FECO_SRC)/' $(FECO_SRC)/design.json) -eq $$(grep -c '"\(rtl\|tb\)/' design.json)
	@touch $@

feco-src: $(FECO_SRC)/patched

# the reference: the patched RTL synthesized with the base's script and settings
$(FECO_SYNTH_DIR)/inputs.sha256: $(FECO_SRC)/patched FORCE
	$(call write_stamp,$(FECO_RTL) $(FECO_SRC)/constraints/hsb_func.sdc tools/synth.tcl tools/tools.mk,8.695 $(SYNTH_VERSION))

$(FECO_SYNTH_DIR)/hsb.v: $(FECO_SYNTH_DIR)/inputs.sha256
	cd $(FECO_SRC) && PERIOD=8.695 RTL_DEFINES= $(SYNTH) $(abspath tools/synth.tcl) $(abspath $(@D)) \
	    > $(abspath $(@D))/synth.log 2>&1 || { tail -n 30 $(abspath $(@D))/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

$(FECO_SYNTH_DIR)/equiv_inputs.sha256: $(FECO_SYNTH_DIR)/hsb.v FORCE
	$(call write_stamp,$(FECO_SYNTH_DIR)/hsb.v $(FECO_RTL) $(EQUIV),$(EQUIV_WALL_S))

$(FECO_SYNTH_DIR)/equiv.pass: $(FECO_SYNTH_DIR)/equiv_inputs.sha256
	@rm -f $@
	$(FECO_EQUIV_ENV) $(EQUIV) $(FECO_SYNTH_DIR)/hsb.v $(FECO_SYNTH_DIR)/stages $(FECO_SYNTH_DIR)/equiv
	@touch $@

feco-synth: $(FECO_SYNTH_DIR)/hsb.v
feco-equiv: $(FECO_SYNTH_DIR)/equiv.pass

# the patch on the 120 MHz revision's routed database, which it extracts again
$(FECO_DIR)/patch.inputs: $(ECO_DIR)/final.odb FORCE
	$(call write_stamp,eco/feco_patch.tcl eco/feco_grant_nets.tcl $(ECO_COMMON) $(ECO_DIR)/final.odb \
	    $(ECO_CONSTRAINTS),$(PNR_VERSION))

$(FECO_DIR)/patch.odb: $(FECO_DIR)/patch.inputs
	@mkdir -p $(FECO_DIR)
	$(FECO_ENV) $(PNR) eco/feco_patch.tcl > $(FECO_DIR)/patch.log 2>&1 || { tail -n 30 $(FECO_DIR)/patch.log; exit 1; }
	@grep "^patch: " $(FECO_DIR)/patch.log

# The patched database is proved equal to the patched RTL, with the reference synthesis's hints and
# the scan enable held low. The proof must first fail on a copy with one gate of another function, and
# on the unpatched 120 MHz netlist.
$(FECO_DIR)/patch.equiv_inputs.sha256: $(FECO_DIR)/patch.odb $(FECO_SYNTH_DIR)/equiv.pass FORCE
	$(call write_stamp,$(FECO_DIR)/patch.v $(ECO_DIR)/final.v $(FECO_SYNTH_DIR)/hsb.v $(FECO_RTL) $(EQUIV) \
	    scripts/netlist_fault.py,$(EQUIV_WALL_S))

$(FECO_DIR)/patch.equiv.pass: $(FECO_DIR)/patch.equiv_inputs.sha256
	@rm -f $@
	python3 scripts/netlist_fault.py swap-cell $(FECO_DIR)/patch.v sg13g2_nand2_1 sg13g2_nor2_1 $(FECO_DIR)/patch.fault.v
	$(FECO_EQUIV_ENV) $(EQUIV) $(FECO_DIR)/patch.fault.v $(FECO_SYNTH_DIR)/stages $(FECO_DIR)/equiv_patch_fault scan \
	    > $(FECO_DIR)/patch.equiv_fault.log 2>&1; test $$? -eq 1
	grep "^EQUIV FAIL: not equivalent" $(FECO_DIR)/patch.equiv_fault.log
	$(FECO_EQUIV_ENV) $(EQUIV) $(ECO_DIR)/final.v $(FECO_SYNTH_DIR)/stages $(FECO_DIR)/equiv_unpatched scan \
	    > $(FECO_DIR)/patch.equiv_unpatched.log 2>&1; test $$? -eq 1
	grep "^EQUIV FAIL: not equivalent" $(FECO_DIR)/patch.equiv_unpatched.log
	$(FECO_EQUIV_ENV) $(EQUIV) $(FECO_DIR)/patch.v $(FECO_SYNTH_DIR)/stages $(FECO_DIR)/equiv_patch scan \
	    | tee $(FECO_DIR)/patch.equiv.log
	@touch $@

feco-patch: $(FECO_DIR)/patch.equiv.pass

# the last stage is the revision, copied once it is proved
FECO_LAST := patch
FECO_FINAL := final.odb final.def final.v final.slow.spef final.fast.spef final.nominal.spef

$(FECO_DIR)/final_inputs.sha256: $(FECO_DIR)/$(FECO_LAST).equiv.pass FORCE
	$(call write_stamp,$(FECO_FINAL:final.%=$(FECO_DIR)/$(FECO_LAST).%),)

$(FECO_DIR)/final.odb: $(FECO_DIR)/final_inputs.sha256
	for file in $(FECO_FINAL); do cp $(FECO_DIR)/$(FECO_LAST).$${file#final.} $(FECO_DIR)/$$file.new; done
	for file in $(FECO_FINAL); do mv $(FECO_DIR)/$$file.new $(FECO_DIR)/$$file; done

$(FECO_DIR)/final.def $(FECO_DIR)/final.v $(FECO_DIR)/final.slow.spef $(FECO_DIR)/final.fast.spef \
$(FECO_DIR)/final.nominal.spef: $(FECO_DIR)/final.odb

$(FECO_DIR)/gds_inputs.sha256: $(FECO_DIR)/final.odb FORCE
	$(call write_stamp,flow/gds.py $(FECO_DIR)/final.def,)

$(FECO_DIR)/hsb.gds: $(FECO_DIR)/gds_inputs.sha256
	klayout -zz -r flow/gds.py -rd def_file=$(FECO_DIR)/final.def -rd gds_out=$@ -rd top_name=hsb \
	    > $(FECO_DIR)/gds.log 2>&1 || { tail -n 20 $(FECO_DIR)/gds.log; rm -f $@; exit 1; }

feco: $(FECO_DIR)/final.odb
feco-gds: $(FECO_DIR)/hsb.gds

# moves, flops, SRAMs, grid and budget against the 115 MHz base, so that the 120 MHz revision's
# rounds count too; the check must first reject a copy in which one logic cell stands 25 um off its place
$(FECO_DIR)/check_eco_inputs.sha256: $(FECO_DIR)/final.odb $(PNR_DIR)/final.odb FORCE
	$(call write_stamp,scripts/check_eco.py $(FECO_DIR)/final.def $(PNR_DIR)/final.def,)

$(FECO_DIR)/check_eco.pass: $(FECO_DIR)/check_eco_inputs.sha256
	@rm -f $@
	awk '!done && /^ *- [^ ]+ sg13g2_(nand|nor|inv|buf)[^ ]* .*PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    sub(/PLACED \( [0-9]+/, "PLACED ( " x + 25000); done = 1 } 1' $(FECO_DIR)/final.def > $(FECO_DIR)/moved.def
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(FECO_DIR)/moved.def > $(FECO_DIR)/check_moved.log; test $$? -ne 0
	grep "^FAIL move" $(FECO_DIR)/check_moved.log
	@rm -f $(FECO_DIR)/moved.def
	python3 scripts/check_eco.py $(PNR_DIR)/final.def $(FECO_DIR)/final.def | tee $(FECO_DIR)/check_eco.log
	@touch $@

feco-check: $(FECO_DIR)/check_eco.pass

$(FECO_DIR)/final_picture_inputs.sha256: $(FECO_DIR)/final.odb FORCE
	$(call write_stamp,flow/picture.tcl flow/settings.tcl $(FECO_DIR)/final.def,)

$(FECO_DIR)/final.png: $(FECO_DIR)/final_picture_inputs.sha256
	STAGE=final PICTURE_WIDTH=600 BUILD_DIR=$(FECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(FECO_DIR)/final_picture.log 2>&1

feco-picture: $(FECO_DIR)/final.png

# Combine latency of the patched RTL, in a folder of its own. The sub-make keeps the base's build folder,
# because with BUILD=$(FECO_DIR) the Makefile's synthesis rules would name the reference synthesis's files.
feco-combine-latency: $(FECO_SRC)/patched
	$(MAKE) --no-print-directory COMBINE_DIR=$(FECO_DIR)/scripts RTL="$(FECO_RTL)" combine-latency

# the configuration, compared with the locked limits, and the patched bench
feco-function: $(FECO_SRC)/patched
	signoff run signoff/hsb_feco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/function_feco

# the constraints on the reference netlist, which CI does not place
feco-early: $(FECO_SYNTH_DIR)/hsb.v
	signoff run signoff/hsb_feco.toml -j $(SIGNOFF_CORES) --early $(FECO_SYNTH_DIR)/hsb.v --out $(BUILD)/signoff/early_feco

# hand-off views, as for the 120 MHz revision
$(eval $(call handoff_revision,$(HANDOFF_DIR)/hsb_feco,$(FECO_DIR),$(FECO_PERIOD),feco))
handoff: handoff-feco

.SECONDARY: $(FECO_DIR)/patch.odb $(FECO_DIR)/patch.equiv.pass
