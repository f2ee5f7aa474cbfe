FORMAL_DIR := $(BUILD)/formal
FORMAL_JOB := formal/bank_code.sby
FORMAL_INPUTS := $(FORMAL_JOB) $(wildcard formal/*.sv) rtl/hsb_addr_gen.sv rtl/hsb_dec_port.sv rtl/hsb_fifo.sv \
                 rtl/hsb_regs.sv rtl/hsb_divider.sv
BANK_CODE_UNITS := addr_gen dec_port regs

.PHONY: bank-code-proof

bank-code-proof: $(FORMAL_DIR)/bank_code.rpt

# copies of the units with one constant of the bank split broken
$(FORMAL_DIR)/fault:
	mkdir -p $@

$(FORMAL_DIR)/fault_%_inputs.sha256: rtl/%.sv FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(FORMAL_DIR)/fault/hsb_addr_gen.sv: $(FORMAL_DIR)/fault_hsb_addr_gen_inputs.sha256 | $(FORMAL_DIR)/fault
	sed "s/LAST_BANK = 5'(BANKS - 1);/LAST_BANK = 5'(BANKS);/" rtl/hsb_addr_gen.sv > $@
	grep -q "LAST_BANK = 5'(BANKS);" $@

$(FORMAL_DIR)/fault/hsb_dec_port.sv: $(FORMAL_DIR)/fault_hsb_dec_port_inputs.sha256 | $(FORMAL_DIR)/fault
	sed "s/split_bank_sum > 5'(BANKS - 1);/split_bank_sum > 5'(BANKS);/" rtl/hsb_dec_port.sv > $@
	grep -q "split_bank_sum > 5'(BANKS);" $@

$(FORMAL_DIR)/fault/hsb_divider.sv: $(FORMAL_DIR)/fault_hsb_divider_inputs.sha256 | $(FORMAL_DIR)/fault
	sed "s/DIVISOR = (REMAINDER_BITS + 1)'(BANKS);/DIVISOR = (REMAINDER_BITS + 1)'(BANKS + 1);/" rtl/hsb_divider.sv > $@
	grep -q "DIVISOR = (REMAINDER_BITS + 1)'(BANKS + 1);" $@

FORMAL_FAULTS := $(addprefix $(FORMAL_DIR)/fault/,hsb_addr_gen.sv hsb_dec_port.sv hsb_divider.sv)

# A task exits 0 only with the result that it expects, so a time-out or an undecided induction fails.
FORMAL_RUN = BANK_CODE_FAULT_DIR=$(FORMAL_DIR)/fault sby -f -d $(FORMAL_DIR)/$(1) $(FORMAL_JOB) $(1) \
    > $(FORMAL_DIR)/$(1).log 2>&1 || { tail -n 20 $(FORMAL_DIR)/$(1).log; exit 1; }

# Each unit's proof must first give a counterexample on its broken copy. Every unit's runs read the same
# files, and a unit's proof follows its counterexample, which is written only when they change.
$(FORMAL_DIR)/inputs.sha256: $(FORMAL_INPUTS) $(FORMAL_FAULTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(FORMAL_DIR)/%.cex: $(FORMAL_DIR)/inputs.sha256
	$(call FORMAL_RUN,$*_fault)
	grep -q "^FAIL" $(FORMAL_DIR)/$*_fault/status
	test -s $(FORMAL_DIR)/$*_fault/engine_0/trace.vcd
	grep -m 1 -o "failed assertion.*" $(FORMAL_DIR)/$*_fault.log > $@

$(FORMAL_DIR)/%.proved: $(FORMAL_DIR)/%.cex
	$(call FORMAL_RUN,$*)
	grep -q "^PASS" $(FORMAL_DIR)/$*/status
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/$*.log
	grep -m 1 -o "Elapsed clock time.*" $(FORMAL_DIR)/$*.log > $@

.SECONDARY: $(BANK_CODE_UNITS:%=$(FORMAL_DIR)/%.cex)

$(FORMAL_DIR)/bank_code.rpt: $(BANK_CODE_UNITS:%=$(FORMAL_DIR)/%.proved)
	for unit in $(BANK_CODE_UNITS); do \
	    echo "$$unit broken copy: FAIL, $$(cat $(FORMAL_DIR)/$$unit.cex)"; \
	    echo "$$unit: PASS, every property proved by k-induction, $$(cat $(FORMAL_DIR)/$$unit.proved)"; \
	done > $@
	@cat $@
