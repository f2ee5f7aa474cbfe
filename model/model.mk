MODEL_BUILD := build/model
MODEL_THREADS := 4

# every state is kept, so give the seen set room from the start
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --set-capacity 1073741824

MODEL_RUNS := hsb_messages hsb_messages_rows3 hsb_pipeline

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

# A model's copy is written only when its source changes, and the verifier and run behind it follow the
# copy. make would otherwise take the copy, the verifier and their stamps for intermediate files.
.NOTINTERMEDIATE: $(MODEL_BUILD)/%.m.inputs $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.m.inputs: model/%.m FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(MODEL_BUILD)/%.m: $(MODEL_BUILD)/%.m.inputs | $(MODEL_BUILD)
	cp model/$*.m $@

$(MODEL_BUILD)/hsb_messages_rows3.m.inputs: model/hsb_messages.m FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(MODEL_BUILD)/hsb_messages_rows3.m: $(MODEL_BUILD)/hsb_messages_rows3.m.inputs | $(MODEL_BUILD)
	sed 's/^  ROWS: 2;/  ROWS: 3;/' model/hsb_messages.m > $@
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

# $(1) run, $(2) watched requester, $(3) bound, $(4) loop search, $(5) pointer of hsb_feco, $(6) whole wait
define arbiter_run
$(MODEL_BUILD)/$(1).m.inputs: model/hsb_arbiter.m FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(2) $(3) $(4) $(5) $(6))

$(MODEL_BUILD)/$(1).m: $(MODEL_BUILD)/$(1).m.inputs | $(MODEL_BUILD)
	sed -e 's/^  WATCHED: .*;/  WATCHED: $(2);/' -e 's/^  BOUND: .*;/  BOUND: $(3);/' -e 's/^  LOOP: .*;/  LOOP: $(4);/' \
	    -e 's/^  CLASS_POINTER: .*;/  CLASS_POINTER: $(or $(5),false);/' -e 's/^  WHOLE_WAIT: .*;/  WHOLE_WAIT: $(or $(6),false);/' \
	    model/hsb_arbiter.m > $$@
	grep -q '^  WATCHED: $(2);' $$@ && grep -q '^  BOUND: $(3);' $$@ && grep -q '^  LOOP: $(4);' $$@
	grep -q '^  CLASS_POINTER: $(or $(5),false);' $$@ && grep -q '^  WHOLE_WAIT: $(or $(6),false);' $$@
endef

$(foreach reader,$(ARBITER_READERS),$(eval $(call arbiter_run,hsb_arbiter_$(reader),$(ARBITER_INDEX_$(reader)),$(ARBITER_BOUND),false)))
$(foreach reader,$(ARBITER_READERS),$(eval $(call arbiter_run,hsb_arbiter_$(reader)_short,$(ARBITER_INDEX_$(reader)),$(ARBITER_SHORT),false)))
$(eval $(call arbiter_run,hsb_arbiter_cr0_loop,$(ARBITER_INDEX_cr0),0,true))
$(eval $(call arbiter_run,hsb_arbiter_cr1_loop,$(ARBITER_INDEX_cr1),0,true))

# the pipeline model with the pointer of the RTL, which returns to CR0 after a write-back grant
$(MODEL_BUILD)/hsb_pipeline_rtl_pointer.m.inputs: model/hsb_pipeline.m FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(MODEL_BUILD)/hsb_pipeline_rtl_pointer.m: $(MODEL_BUILD)/hsb_pipeline_rtl_pointer.m.inputs | $(MODEL_BUILD)
	sed 's/^      s.table\[b0\]\[i\].state := FREE;/&\n      s.pointer[b0] := 0;/' model/hsb_pipeline.m > $@
	grep -q '^      s.pointer\[b0\] := 0;' $@

$(ARBITER_READERS:%=$(MODEL_BUILD)/hsb_arbiter_%_short.fail): ARBITER_EXPECTED = an eligible read waits at most BOUND grants
$(MODEL_BUILD)/hsb_arbiter_cr1_loop.fail: ARBITER_EXPECTED = a read that stays eligible is granted

# a run that must stop on its expected invariant
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	$< > $@.run 2>&1; test $$? -ne 0
	grep -q 'invariant "$(ARBITER_EXPECTED)" failed' $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 'State Space Explored' $@ | tail -1

# CR1's starvation replayed on the bank with the pointer of releases 1.0 to 1.4, which moved past every grant
# and which the RTL's arbiter had before the per-class rule (eco/feco_arbiter.patch, taken out again here).
# A copy of that arbiter whose pointer holds on write-back grants must let CR1 through. The kit's SRAM
# models are set later in the Makefile, so only the recipe expands them.
ARBITER_REPLAY_RTL := rtl/hsb_bank.sv rtl/hsb_pending_table.sv rtl/hsb_sram.sv
ARBITER_REPLAY_FILES = $(ARBITER_REPLAY_RTL) $(filter %bm_bist.v,$(KIT_MODELS))
ARBITER_RELEASED := $(MODEL_BUILD)/released/rtl/hsb_arbiter.sv

$(MODEL_BUILD)/released_inputs.sha256: rtl/hsb_arbiter.sv eco/feco_arbiter.patch FORCE | $(MODEL_BUILD)
	$(call write_stamp,$(filter-out FORCE,$^),)

$(ARBITER_RELEASED): $(MODEL_BUILD)/released_inputs.sha256
	rm -rf $(MODEL_BUILD)/released
	mkdir -p $(MODEL_BUILD)/released/rtl
	cp rtl/hsb_arbiter.sv $@
	patch -R -p1 -d $(MODEL_BUILD)/released < eco/feco_arbiter.patch
	grep -q 'above_last <= above_grant;' $@

$(MODEL_BUILD)/arbiter_replay_inputs.sha256: model/hsb_arbiter_replay.sv $(ARBITER_RELEASED) $(ARBITER_REPLAY_RTL) tools/sim.sh \
                                              FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(MODEL_BUILD)/arbiter_replay.pass: $(MODEL_BUILD)/arbiter_replay_inputs.sha256 | $(MODEL_BUILD)
	@rm -f $@
	sed 's/above_last <= above_grant;/above_last <= (grant[2] || grant[3]) ? above_last : above_grant;/' \
	    $(ARBITER_RELEASED) > $(@D)/hsb_arbiter_hold.sv
	grep -q 'grant\[2\] || grant\[3\]' $(@D)/hsb_arbiter_hold.sv
	$(SIM_RUN) rtl hsb_arbiter_replay $(@D)/arbiter_replay_hold.log $(ARBITER_REPLAY_FILES) $(@D)/hsb_arbiter_hold.sv \
	    model/hsb_arbiter_replay.sv; test $$? -ne 0
	grep "REPLAY FAIL CR1 granted" $(@D)/arbiter_replay_hold.log
	$(SIM_RUN) rtl hsb_arbiter_replay $(@D)/arbiter_replay.log $(ARBITER_REPLAY_FILES) $(ARBITER_RELEASED) \
	    model/hsb_arbiter_replay.sv || { grep REPLAY $(@D)/arbiter_replay.log; exit 1; }
	grep "^REPLAY PASS" $(@D)/arbiter_replay.log
	@touch $@

# waits under the pointer of hsb_feco
# Each bound is the smallest that passes, and every run must fail one below it. Under the released pointer
# CR1 and WB1 must fail at their bound and the cycle search must find their starvation, while WB0 never
# loses a grant with the table full. The released waits of the other reads are those of model-arbiter.
ARBITER_INDEX_wb0 := 2
ARBITER_INDEX_wb1 := 3
FECO_BOUND_cr0 := 6
FECO_BOUND_cr1 := 6
FECO_BOUND_dr0 := 7
FECO_BOUND_dr1 := 7
FECO_BOUND_dbg := 7
FECO_BOUND_wb0 := 1
FECO_BOUND_wb1 := 1
FECO_READERS := cr0 cr1 dr0 dr1 dbg
FECO_REQUESTERS := $(FECO_READERS) wb0 wb1

# a combine read of a row without an entry, counted over every cycle in which the table has room
FECO_WHOLE_BOUND := 4
FECO_WHOLE := cr0 cr1

FECO_PASSES := $(FECO_REQUESTERS:%=hsb_arbiter_feco_%) $(FECO_WHOLE:%=hsb_arbiter_feco_%_whole) \
               $(FECO_REQUESTERS:%=hsb_arbiter_feco_%_loop) hsb_pipeline_feco \
               hsb_arbiter_released_wb0 hsb_arbiter_released_cr0_whole
FECO_FAILS := $(FECO_REQUESTERS:%=hsb_arbiter_feco_%_short) $(FECO_WHOLE:%=hsb_arbiter_feco_%_whole_short) \
              hsb_arbiter_released_cr1 hsb_arbiter_released_wb1 hsb_arbiter_released_cr1_whole \
              hsb_arbiter_released_cr0_whole_short hsb_arbiter_released_wb1_loop hsb_arbiter_released_cr1_whole_loop

.PHONY: model-feco

model-feco: $(FECO_PASSES:%=$(MODEL_BUILD)/%.log) $(FECO_FAILS:%=$(MODEL_BUILD)/%.fail) $(MODEL_BUILD)/feco_replay.pass

$(foreach q,$(FECO_REQUESTERS),$(eval $(call arbiter_run,hsb_arbiter_feco_$(q),$(ARBITER_INDEX_$(q)),$(FECO_BOUND_$(q)),false,true)))
$(foreach q,$(FECO_REQUESTERS),$(eval $(call arbiter_run,hsb_arbiter_feco_$(q)_short,$(ARBITER_INDEX_$(q)),$(shell echo $$(($(FECO_BOUND_$(q)) - 1))),false,true)))
$(foreach q,$(FECO_REQUESTERS),$(eval $(call arbiter_run,hsb_arbiter_feco_$(q)_loop,$(ARBITER_INDEX_$(q)),0,true,true)))
$(foreach q,cr1 wb1,$(eval $(call arbiter_run,hsb_arbiter_released_$(q),$(ARBITER_INDEX_$(q)),$(FECO_BOUND_$(q)),false,false)))
$(eval $(call arbiter_run,hsb_arbiter_released_wb0,$(ARBITER_INDEX_wb0),0,false,false))
$(foreach q,$(FECO_WHOLE),$(eval $(call arbiter_run,hsb_arbiter_feco_$(q)_whole,$(ARBITER_INDEX_$(q)),$(FECO_WHOLE_BOUND),false,true,true)))
$(foreach q,$(FECO_WHOLE),$(eval $(call arbiter_run,hsb_arbiter_feco_$(q)_whole_short,$(ARBITER_INDEX_$(q)),$(shell echo $$(($(FECO_WHOLE_BOUND) - 1))),false,true,true)))
$(foreach q,$(FECO_WHOLE),$(eval $(call arbiter_run,hsb_arbiter_released_$(q)_whole,$(ARBITER_INDEX_$(q)),$(FECO_WHOLE_BOUND),false,false,true)))
$(eval $(call arbiter_run,hsb_arbiter_released_cr0_whole_short,$(ARBITER_INDEX_cr0),$(shell echo $$(($(FECO_WHOLE_BOUND) - 1))),false,false,true))
$(eval $(call arbiter_run,hsb_arbiter_released_wb1_loop,$(ARBITER_INDEX_wb1),0,true,false))
$(eval $(call arbiter_run,hsb_arbiter_released_cr1_whole_loop,$(ARBITER_INDEX_cr1),0,true,false,true))

$(FECO_READERS:%=$(MODEL_BUILD)/hsb_arbiter_feco_%_short.fail) $(FECO_WHOLE:%=$(MODEL_BUILD)/hsb_arbiter_feco_%_whole_short.fail) \
$(MODEL_BUILD)/hsb_arbiter_released_cr1.fail $(MODEL_BUILD)/hsb_arbiter_released_cr1_whole.fail \
$(MODEL_BUILD)/hsb_arbiter_released_cr0_whole_short.fail: \
    ARBITER_EXPECTED = an eligible read waits at most BOUND grants
$(MODEL_BUILD)/hsb_arbiter_feco_wb0_short.fail $(MODEL_BUILD)/hsb_arbiter_feco_wb1_short.fail $(MODEL_BUILD)/hsb_arbiter_released_wb1.fail: \
    ARBITER_EXPECTED = an urgent write-back waits at most BOUND grants
$(MODEL_BUILD)/hsb_arbiter_released_wb1_loop.fail: ARBITER_EXPECTED = an urgent write-back is granted
$(MODEL_BUILD)/hsb_arbiter_released_cr1_whole_loop.fail: ARBITER_EXPECTED = a read that stays eligible is granted

# Write-back turns in bank 0 alone take the run from 442 s to 885 s, so the second bank keeps the lowest
# entry first.
$(MODEL_BUILD)/hsb_pipeline_feco.m.inputs: model/hsb_pipeline.m FORCE
	$(call write_stamp,$(filter-out FORCE,$^),)

$(MODEL_BUILD)/hsb_pipeline_feco.m: $(MODEL_BUILD)/hsb_pipeline_feco.m.inputs | $(MODEL_BUILD)
	sed 's/^  TURN_BANKS: .*;/  TURN_BANKS: 1;/' model/hsb_pipeline.m > $@
	grep -q '^  TURN_BANKS: 1;' $@

# CR1's starvation replayed on the RTL's bank, which must grant it within its bound, and on the bank with
# the pointer of releases 1.0 to 1.4, which must not
$(MODEL_BUILD)/feco_replay_inputs.sha256: model/hsb_arbiter_replay.sv $(ARBITER_RELEASED) rtl/hsb_arbiter.sv \
                                           $(ARBITER_REPLAY_RTL) tools/sim.sh FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(FECO_BOUND_cr1))

$(MODEL_BUILD)/feco_replay.pass: $(MODEL_BUILD)/feco_replay_inputs.sha256 | $(MODEL_BUILD)
	@rm -f $@
	RTL_DEFINES=REPLAY_BOUND=$(FECO_BOUND_cr1) $(SIM_RUN) rtl hsb_arbiter_replay $(@D)/feco_replay_released.log \
	    $(ARBITER_REPLAY_FILES) $(ARBITER_RELEASED) model/hsb_arbiter_replay.sv; test $$? -ne 0
	grep "REPLAY FAIL CR1 eligible and not granted" $(@D)/feco_replay_released.log
	RTL_DEFINES=REPLAY_BOUND=$(FECO_BOUND_cr1) $(SIM_RUN) rtl hsb_arbiter_replay $(@D)/feco_replay.log \
	    $(ARBITER_REPLAY_FILES) rtl/hsb_arbiter.sv model/hsb_arbiter_replay.sv \
	    || { grep REPLAY $(@D)/feco_replay.log; exit 1; }
	grep "^REPLAY PASS" $(@D)/feco_replay.log
	@touch $@
