# Ordering models

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE := $(ROOT)/model/murphi
BUILD := $(ROOT)/build/model

RUMUR := rumur
RUMUR_FLAGS := --threads 4 --set-capacity 536870912
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

# One thread keeps the search breadth first, so each broken run reports its shortest trace.
BROKEN_FLAGS := --threads 1 --set-capacity 536870912

# constant=value:expected error, with underscores for spaces
MESSAGE_BREAKS := \
  CREDIT_AT_COMMIT=true:write_arrived_with_the_tracker_full \
  CREDIT_FROM_FREE_COUNT=true:credit_beyond_the_entry_count \
  ENTRY_FREE_ONCE_SENT=true:tag_reused_while_owed_an_ack \
  MATCH_KEEPS_TAIL=true:two_tails_for_one_line \
  WAIT_FLAG_IGNORED=true:memory_write_out_of_arrival_order \
  ACK_DECREMENTS_WHOLE_STREAM=true:older_count_underflow \
  COMPLETION_AT_PICK=true:completion_before_its_write_was_committed \
  COMPLETION_IGNORES_COUNT=true:completion_out_of_stream_order \
  CREDIT_RETURN_ONE_PER_COMPLETION=true:deadlock \
  STRAY_ACK=true:ack_for_an_entry_never_sent_east \
  WRITES=2:not_hit

PIPELINE_BREAKS := \
  ALLOCATION_COUNT_IGNORES_ACK=true:deadlock \
  FREE_CHOICE_FROM_VALID_ONLY=true:entry_allocated_while_owned_by_another_write \
  PICK_BYPASS_MISSING=true:deadlock \
  EMPTY_STREAM_BYPASS_MISSING=true:stream_lists_intact \
  MATCH_KEEPS_TAIL=true:two_tails_for_one_line \
  WAIT_FLAG_IGNORED=true:memory_write_out_of_arrival_order \
  ACK_DECREMENTS_WHOLE_STREAM=true:older_count_underflow \
  COMPLETION_AT_PICK=true:completion_before_its_write_was_committed \
  COMPLETION_IGNORES_COUNT=true:completion_out_of_stream_order \
  NEWEST_FROM_RUN_START=true:completion_reports_the_wrong_newest_write \
  READY_KEEPS_FREED_ENTRIES=true:completion_without_a_write \
  CREDIT_RETURN_ONE_PER_COMPLETION=true:credits_conserved \
  STRAY_ACK=true:ack_for_an_entry_never_sent_east \
  WRITES=2:not_hit

# Generate, compile and run one model: $(call check,name,source file)
define check
	@echo "== $(1): generating the verifier"
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(2)
	@echo "== $(1): compiling"
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@echo "== $(1): checking"
	@start=$$(date +%s); \
	status=0; \
	$(BUILD)/$(1) 2>&1 | tee $(BUILD)/$(1).log || status=$$?; \
	echo "== $(1): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "== $(1): FAILED, see $(BUILD)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "== $(1): model passed"
endef

# Break one rule and require its counterexample: $(call expect,model,constant=value:error)
define expect
	@constant=$$(echo $(2) | cut -d= -f1); \
	value=$$(echo $(2) | cut -d= -f2 | cut -d: -f1); \
	message=$$(echo $(2) | cut -d: -f2 | tr _ ' '); \
	name=$(1)_$$(echo $$constant | tr A-Z a-z); \
	echo "== $$name: setting $$constant to $$value, expecting \"$$message\""; \
	sed -E "s/^(  $$constant) : [^;]*;/\1 : $$value;/" $(SOURCE)/$(1).m > $(BUILD)/broken/$$name.m; \
	grep -q "^  $$constant : $$value;" $(BUILD)/broken/$$name.m || { echo "== $$name: constant not found"; exit 1; }; \
	$(RUMUR) $(BROKEN_FLAGS) --output $(BUILD)/broken/$$name.c $(BUILD)/broken/$$name.m; \
	$(CC) $(CFLAGS) -o $(BUILD)/broken/$$name $(BUILD)/broken/$$name.c $(LDLIBS); \
	status=0; \
	$(BUILD)/broken/$$name > $(BUILD)/broken/$$name.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "== $$name: FAILED, the model passed"; \
	  exit 1; \
	fi; \
	if ! grep -q "$$message" $(BUILD)/broken/$$name.log; then \
	  echo "== $$name: FAILED with another error:"; \
	  grep -A2 "error trace for the error" $(BUILD)/broken/$$name.log | tail -1; \
	  exit 1; \
	fi; \
	echo "== $$name: failed as expected after $$(grep -c "^Rule .* fired\.$$" $(BUILD)/broken/$$name.log) steps, see $(BUILD)/broken/$$name.log"

endef

.PHONY: all messages pipeline broken clean tools

all: messages pipeline

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is missing, install it with apt-get install rumur"; exit 1; }
	@mkdir -p $$(readlink -f $(ROOT)/build)/model/broken

messages: tools
	$(call check,ha_messages,$(SOURCE)/ha_messages.m)

# The second run adds w_cpl_ready stalls at one write fewer.
pipeline: tools
	$(call check,ha_pipeline,$(SOURCE)/ha_pipeline.m)
	sed -E -e "s/^(  WRITES) : 5;/\1 : 4;/" -e "s/^(  COMPLETION_PORT_STALLS) : false;/\1 : true;/" \
	  $(SOURCE)/ha_pipeline.m > $(BUILD)/ha_pipeline_stall.m
	grep -q "^  WRITES : 4;" $(BUILD)/ha_pipeline_stall.m
	grep -q "^  COMPLETION_PORT_STALLS : true;" $(BUILD)/ha_pipeline_stall.m
	$(call check,ha_pipeline_stall,$(BUILD)/ha_pipeline_stall.m)

broken: tools
	$(foreach item,$(MESSAGE_BREAKS),$(call expect,ha_messages,$(item)))
	$(foreach item,$(PIPELINE_BREAKS),$(call expect,ha_pipeline,$(item)))
	@echo "== every broken variant failed as expected"

clean:
	rm -rf $(BUILD)/ha_messages* $(BUILD)/ha_pipeline* $(BUILD)/broken
