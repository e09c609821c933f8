# Protocol models, run by `make model` (outside CI)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUNS := messages pipeline_sb1 pipeline_sb2

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

# The pipeline runs with one and with two store-buffer entries. One entry is
# the smallest buffer in which a store finds no entry, and two let entries
# of one word overlap while one drains.
$(MODEL_BUILD)/pipeline_sb1.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SB_DEPTH: 2;/  SB_DEPTH: 1;/' $< > $@
	grep -q '^  SB_DEPTH: 1;' $@

$(MODEL_BUILD)/pipeline_sb2.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# The message model allows one reset, so a state with no rule left is a
# deadlock. The pipeline steps one clock at a time, so a cycle that can only
# repeat its own state is one.
$(MODEL_BUILD)/messages.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/pipeline_%.c: MODEL_DEADLOCK := stuttering

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, a failed invariant or a deadlock,
# and a run that times out fails the same way.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -n 40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	cat $@
