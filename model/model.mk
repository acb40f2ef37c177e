# MURPHI MODELS
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODELS        := line_protocol part_pipeline

MODEL_SOURCES := $(MODELS:%=$(MODEL_BUILD)/%.c)
MODEL_BINS    := $(MODELS:%=$(MODEL_BUILD)/%)
MODEL_LOGS    := $(MODELS:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run past the limit fails like a counterexample, because the model is then
# too large to be checked as written.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v 'states explored in\|liveness constraints proved in' $@.run > $@.summary; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  tail -n 60 $@.summary; echo "MODEL FAIL $* (exit $$status)"; exit 1; \
	fi
	@grep -A 2 'State Space Explored' $@.summary
	@mv $@.summary $@
	@echo "MODEL PASS $*"
