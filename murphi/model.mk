MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE ?= $(dir $(MODEL_MAKEFILE))
MODEL_BUILD ?= build/murphi
MODEL_NAMES := marker_protocol read_pipeline
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# the generated checker fixes its thread count when it is generated
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)%.m $(MODEL_MAKEFILE)
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuttering --colour off \
	  --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or any error trace fails the target
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A 3 -m 1 'error trace\|violated\|deadlock' $(MODEL_BUILD)/$*.log; \
	    echo "$*: failed with status $$status, see $(MODEL_BUILD)/$*.log"; \
	    exit 1; \
	  fi
	@echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@
