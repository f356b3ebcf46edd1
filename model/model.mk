# Murphi models of the update protocol, run outside CI

MODEL_NAMES := update_protocol lookup_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A model that runs out of time fails like one that finds an error.
model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "rules fired in|not hit" $(MODEL_BUILD)/$*.log

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
