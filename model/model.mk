MODEL_BUILD := build/model
MODEL_THREADS := 4

# every state is kept, so give the seen set room from the start
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --set-capacity 1073741824

MODEL_RUNS := hsb_messages hsb_messages_rows3 hsb_pipeline

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/hsb_messages_rows3.m: model/hsb_messages.m | $(MODEL_BUILD)
	sed 's/^  ROWS: 2;/  ROWS: 3;/' $< > $@
	grep -q '^  ROWS: 3;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run passes only on the verifier's own summary line
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.run 2>&1 || true
	grep -q 'No error found' $@.run || { tail -80 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@ | tail -1

# round-robin wait of the reads
# Each read but CR1 must pass at ARBITER_BOUND grants and fail at ARBITER_SHORT. The loop search must
# find a cycle of states in which CR1 stays eligible, and none for CR0.
ARBITER_BOUND := 5
ARBITER_SHORT := 4
ARBITER_INDEX_cr0 := 0
ARBITER_INDEX_cr1 := 1
ARBITER_INDEX_dr0 := 4
ARBITER_INDEX_dr1 := 5
ARBITER_INDEX_dbg := 6
ARBITER_READERS := cr0 dr0 dr1 dbg

ARBITER_PASSES := $(ARBITER_READERS:%=hsb_arbiter_%) hsb_arbiter_cr0_loop hsb_pipeline_rtl_pointer
ARBITER_FAILS := $(ARBITER_READERS:%=hsb_arbiter_%_short) hsb_arbiter_cr1_loop

.PHONY: model-arbiter

model-arbiter: $(ARBITER_PASSES:%=$(MODEL_BUILD)/%.log) $(ARBITER_FAILS:%=$(MODEL_BUILD)/%.fail) \
               $(MODEL_BUILD)/arbiter_replay.pass

# $(1) run, $(2) watched requester, $(3) bound, $(4) loop search
define arbiter_run
$(MODEL_BUILD)/$(1).m: model/hsb_arbiter.m | $(MODEL_BUILD)
	sed -e 's/^  WATCHED: .*;/  WATCHED: $(2);/' -e 's/^  BOUND: .*;/  BOUND: $(3);/' -e 's/^  LOOP: .*;/  LOOP: $(4);/' $$< > $$@
	grep -q '^  WATCHED: $(2);' $$@ && grep -q '^  BOUND: $(3);' $$@ && grep -q '^  LOOP: $(4);' $$@
endef

$(foreach reader,$(ARBITER_READERS),$(eval $(call arbiter_run,hsb_arbiter_$(reader),$(ARBITER_INDEX_$(reader)),$(ARBITER_BOUND),false)))
$(foreach reader,$(ARBITER_READERS),$(eval $(call arbiter_run,hsb_arbiter_$(reader)_short,$(ARBITER_INDEX_$(reader)),$(ARBITER_SHORT),false)))
$(eval $(call arbiter_run,hsb_arbiter_cr0_loop,$(ARBITER_INDEX_cr0),0,true))
$(eval $(call arbiter_run,hsb_arbiter_cr1_loop,$(ARBITER_INDEX_cr1),0,true))

# the pipeline model with the pointer of the RTL, which returns to CR0 after a write-back grant
$(MODEL_BUILD)/hsb_pipeline_rtl_pointer.m: model/hsb_pipeline.m | $(MODEL_BUILD)
	sed 's/^      s.table\[b0\]\[i\].state := FREE;/&\n      s.pointer[b0] := 0;/' $< > $@
	grep -q '^      s.pointer\[b0\] := 0;' $@

$(ARBITER_READERS:%=$(MODEL_BUILD)/hsb_arbiter_%_short.fail): ARBITER_EXPECTED = an eligible read waits at most BOUND grants
$(MODEL_BUILD)/hsb_arbiter_cr1_loop.fail: ARBITER_EXPECTED = a read that stays eligible is granted

# a run that must stop on its expected invariant
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	$< > $@.run 2>&1; test $$? -ne 0
	grep -q 'invariant "$(ARBITER_EXPECTED)" failed' $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@ | tail -1

# CR1's starvation replayed on the RTL bank
# A copy of the arbiter whose pointer holds on write-back grants must let CR1 through. The kit's SRAM
# models are set later in the Makefile, so only the recipe expands them.
ARBITER_REPLAY_RTL := rtl/hsb_bank.sv rtl/hsb_pending_table.sv rtl/hsb_sram.sv
ARBITER_REPLAY_FILES = $(ARBITER_REPLAY_RTL) $(filter %bm_bist.v,$(KIT_MODELS))

$(MODEL_BUILD)/arbiter_replay.pass: model/hsb_arbiter_replay.sv rtl/hsb_arbiter.sv $(ARBITER_REPLAY_RTL) tools/sim.sh | $(MODEL_BUILD)
	@rm -f $@
	sed 's/above_last <= above_grant;/above_last <= (grant[2] || grant[3]) ? above_last : above_grant;/' \
	    rtl/hsb_arbiter.sv > $(@D)/hsb_arbiter_hold.sv
	grep -q 'grant\[2\] || grant\[3\]' $(@D)/hsb_arbiter_hold.sv
	$(SIM_RUN) rtl hsb_arbiter_replay $(@D)/arbiter_replay_hold.log $(ARBITER_REPLAY_FILES) $(@D)/hsb_arbiter_hold.sv \
	    model/hsb_arbiter_replay.sv; test $$? -ne 0
	grep "REPLAY FAIL CR1 granted" $(@D)/arbiter_replay_hold.log
	$(SIM_RUN) rtl hsb_arbiter_replay $(@D)/arbiter_replay.log $(ARBITER_REPLAY_FILES) rtl/hsb_arbiter.sv \
	    model/hsb_arbiter_replay.sv || { grep REPLAY $(@D)/arbiter_replay.log; exit 1; }
	grep "^REPLAY PASS" $(@D)/arbiter_replay.log
	@touch $@
