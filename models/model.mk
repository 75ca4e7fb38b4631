# Protocol models

MODEL_BUILD := build/models
MODEL_NAMES := frame_buffers pointer_pipeline
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck

.PHONY: model model-mutants $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "== model $*: checking"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -A3 "error trace" $(MODEL_BUILD)/$*.log; tail -4 $(MODEL_BUILD)/$*.log; echo "== model $*: FAILED"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1
	@echo "== model $*: no error found"

$(MODEL_BUILD)/%.c: models/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model-mutants:
	models/mutants.sh
