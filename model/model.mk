# Protocol models

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_DIR := $(ROOT)/build/model
MODEL_NAMES := rob_messages rob_pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_CC ?= cc

.PHONY: model

# Run the verifiers one after the other, so that no more than one heavy job runs.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model: checking $$name (at most $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, no result within $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log || [ -z "$$summary" ]; then \
	    grep -E -m 2 '^[[:space:]]+(Assertion failed|invariant .* failed|liveness .* violated|deadlock)' $$log; \
	    echo "model: $$name FAILED (exit $$status), trace in $$log"; exit 1; \
	  fi; \
	  echo "model: $$name passed in $$seconds s, $$(echo $$summary | cut -d, -f1)"; \
	done

# Generate and compile each verifier
$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: $(ROOT)/model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
