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
