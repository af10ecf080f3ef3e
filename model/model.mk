# ============================================================================
# model.mk : Murphi protocol model runs
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4

# ----------------------------------------------------------------------------
# sizes, as constants rewritten in each model
# ----------------------------------------------------------------------------

EXCHANGE_SIZES := reuse core pair
PIPELINE_SIZES := single pair reuse

exchange_reuse  :=
exchange_core   := COMMANDS=2 PORT_RESETS=0 CORE_RESETS=1
exchange_pair   := TAGS=2 BUFFER=4 COMMANDS=2 PORT_RESETS=0 FAULTS=0 PLAIN_PORT1=true UP_FRAMES=1

pipeline_single :=
pipeline_pair   := COMMANDS=2 WORDS=1 TICKS=0 DUPLICATES=0
pipeline_reuse  := TAGS=1 COMMANDS=2 WORDS=1

# a finished run is a quiet state for the message model; the pipeline
# model keeps clocking, so a pipeline that cannot drain repeats its state
exchange_deadlock := stuck
pipeline_deadlock := stuttering

model_name  = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))
model_edits = -e '' $(foreach c,$(1),-e 's/^\(  $(call model_name,$(c)) *:\).*/\1 $(call model_value,$(c));/')

MODEL_RUNS := $(EXCHANGE_SIZES:%=$(MODEL_BUILD)/exchange_%.log) \
              $(PIPELINE_SIZES:%=$(MODEL_BUILD)/pipeline_%.log)

.PHONY: model
.SECONDARY:

model: $(MODEL_RUNS)

# ----------------------------------------------------------------------------
# model at one size, its checker and its run
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/exchange_%.m: model/mre_exchange.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(call model_edits,$(exchange_$*)) $< > $@

$(MODEL_BUILD)/pipeline_%.m: model/mre_pipeline.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(call model_edits,$(pipeline_$*)) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) \
	  --deadlock-detection $($(firstword $(subst _, ,$*))_deadlock) \
	  --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "model $*"
	@if ./$< > $@.run; then \
	  mv $@.run $@; \
	  grep -h 'states, ' $@; \
	else \
	  mv $@.run $@.failed; \
	  grep -h -A2 'error trace for\|not hit' $@.failed; \
	  echo "model $* failed, see $@.failed"; \
	  exit 1; \
	fi
