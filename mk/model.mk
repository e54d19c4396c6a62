# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := l2s_message l2s_pipeline l2s_message_2sector l2s_pipeline_2sector
MODEL_THREADS := 4

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# generate the checker
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# compile it
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker
$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run it, failing on any error
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.checker
	@echo "model $*: checking on $(MODEL_THREADS) threads"
	@$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -80 $(MODEL_BUILD)/$*.log; echo "model $*: FAILED"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -1
	@echo "model $*: passed"
