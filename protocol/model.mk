# PROTOCOL MODELS
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR := build/model
MODEL_NAMES := fill_link seq_pipe
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
RUMUR ?= rumur
MODEL_THREADS := 4
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
model: $(MODEL_BINS)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    cat $(MODEL_DIR)/$$name.log; \
	    echo "model $$name: FAIL"; \
	    exit 1; \
	  fi; \
	  grep -E 'No error found|states, .* rules fired' $(MODEL_DIR)/$$name.log; \
	  echo "model $$name: PASS in $$(( $$(date +%s) - start )) s"; \
	done

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
