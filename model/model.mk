# MODEL SETTINGS

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_PYTHON ?= python3
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

MESSAGES_MODEL := $(MODEL_ROOT)/model/murphi/messages.m
PIPELINE_MODEL := $(MODEL_ROOT)/model/murphi/context_pipeline.m

.PHONY: model model-tools test-model

# MURPHI RUN
# Arguments: run name, source, constant, its value, deadlock mode, threads,
# and the error that the run must report (empty when it must pass).
# Failing variants run on one thread, so that the search is breadth first and
# the trace kept in the log is a shortest one.

define model_run
	@mkdir -p $(MODEL_BUILD)
	@sed 's/^  $(3) : [a-z0-9]*;/  $(3) : $(4);/' $(2) > $(MODEL_BUILD)/$(1).m
	@grep -q '^  $(3) : $(4);' $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $(3) in $(2)" >&2; exit 1; }
	@$(MODEL_RUMUR) --quiet --deadlock-detection $(5) --threads $(6) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1).bin $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): over the limit of $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	elif [ -z "$(7)" ] && [ $$status -eq 0 ]; then \
	  echo "$(1): no error, $$states, $$seconds s"; \
	elif [ -n "$(7)" ] && [ $$status -eq 1 ] && grep -q "^	$(7)$$" $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): reports \"$(7)\" as required, $$states, $$seconds s"; \
	else \
	  echo "$(1): exit $$status, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	fi
endef

# TARGETS

model-tools:
	@command -v $(MODEL_RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "rumur is not installed" >&2; exit 1; }

model: model-tools
	$(call model_run,messages,$(MESSAGES_MODEL),FREE_ON_HEADER_ONLY,false,stuck,$(MODEL_THREADS),)
	$(call model_run,messages_free_on_header,$(MESSAGES_MODEL),FREE_ON_HEADER_ONLY,true,stuck,1,payload read from a rewritten gather entry)
	$(call model_run,messages_no_entry_hold,$(MESSAGES_MODEL),HOLD_ENTRY_WRITES,false,stuck,1,payload read from a rewritten gather entry)
	$(call model_run,messages_no_qp_order,$(MESSAGES_MODEL),ORDER_BY_QUEUE_PAIR,false,stuck,1,messages of one queue pair leave out of order)
	$(call model_run,pipeline_bypass,$(PIPELINE_MODEL),HAZARD_RULE,0,stuttering,$(MODEL_THREADS),)
	$(call model_run,pipeline_stall,$(PIPELINE_MODEL),HAZARD_RULE,1,stuttering,$(MODEL_THREADS),)
	$(call model_run,pipeline_unprotected,$(PIPELINE_MODEL),HAZARD_RULE,2,stuttering,1,packet cut past the end of its message)

MODEL_TESTS = $(MODEL_ROOT)/tests/test_model.py $(MODEL_ROOT)/tests/test_model_ack_request.py

test-model:
	@$(MODEL_PYTHON) -c 'import pytest' 2> /dev/null || $(MODEL_PYTHON) -m pip install -q pytest
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS)
