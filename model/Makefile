# ===========================================================================
# Makefile    Build and check the protocol models
# ===========================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
THREADS := 4
LIMIT   := 300

# ---------------------------------------------------------------------------
# Models and configurations that must pass
# ---------------------------------------------------------------------------

MODELS  := bis_messages bis_pipeline
CONFIGS := bis_pipeline_rearm

bis_pipeline_rearm_model := bis_pipeline
bis_pipeline_rearm_set   := ENTRIES=4 REPLAY_DEPTH=3 LINES_B=0

# ---------------------------------------------------------------------------
# Variants: each clears one rule and must fail on the named property
# ---------------------------------------------------------------------------

VARIANTS := messages_early_snoop messages_head_needs_slot \
            pipeline_free_on_current pipeline_short_interlock \
            pipeline_head_needs_slot pipeline_waiters_at_dequeue \
            pipeline_no_victim_search

messages_early_snoop_model      := bis_messages
messages_early_snoop_set        := SNOOP_AFTER_RESPONSES=false
messages_early_snoop_expect     := every slice that may hold a line

messages_head_needs_slot_model  := bis_messages
messages_head_needs_slot_set    := HEAD_EXEMPT_FROM_SLOT=false
messages_head_needs_slot_expect := deadlock|can always return to idle

pipeline_free_on_current_model  := bis_pipeline
pipeline_free_on_current_set    := FREE_ON_NEXT_STATE=false
pipeline_free_on_current_expect := no waiter on a free entry|completes once traffic stops

pipeline_short_interlock_model  := bis_pipeline
pipeline_short_interlock_set    := INTERLOCK=4
pipeline_short_interlock_expect := stale directory read

pipeline_head_needs_slot_model  := bis_pipeline
pipeline_head_needs_slot_set    := HEAD_EXEMPT_FROM_SLOT=false
pipeline_head_needs_slot_expect := deadlock|completes once traffic stops

pipeline_waiters_at_dequeue_model  := bis_pipeline
pipeline_waiters_at_dequeue_set    := WAITERS_FALL_AT_DECISION=false
pipeline_waiters_at_dequeue_expect := no waiter on a free entry

# The re-arm lies deep in the search, so this one runs on every thread.
pipeline_no_victim_search_model   := bis_pipeline
pipeline_no_victim_search_set     := $(bis_pipeline_rearm_set) VICTIM_SEARCH=false
pipeline_no_victim_search_expect  := one line is never in two tracker entries
pipeline_no_victim_search_threads := $(THREADS)

.PHONY: all variants clean $(MODELS) $(CONFIGS) $(VARIANTS)
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS) $(CONFIGS)

variants: $(VARIANTS)

$(BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Checkers
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Configurations and variants are copies with some constants changed.
$(BUILD)/%.m: $$($$*_model).m | $(BUILD)
	cp $< $@.new
	for pair in $($*_set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -Ei "s/^(  $$name +: *)[^;]*;/\1$$value;/" $@.new; \
	  grep -qE "^  $$name +: *$$value;" $@.new || exit 1; \
	done
	mv $@.new $@

# One thread keeps the search breadth-first, so a variant's trace is a shortest one.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(if $(filter $*,$(VARIANTS)),$(or $($*_threads),1),$(THREADS)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A model passes only when its checker exits 0 inside the time limit.
$(MODELS) $(CONFIGS): %: $(BUILD)/%.bin
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  grep -E 'cover|states,' $(BUILD)/$@.log; \
	  echo "$@ passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v '^$$' $(BUILD)/$@.log | grep -A4 -E 'error|failed|not hit' | head -40; \
	  echo "$@ FAILED (exit $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi

# A variant passes only when its checker stops on the expected property.
$(VARIANTS): %: $(BUILD)/%.bin
	@echo "== $@ (expected to fail)"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$@ did not fail"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "$@ timed out"; exit 1; \
	elif grep -qE '$($*_expect)' $(BUILD)/$@.log; then \
	  grep -v '^$$' $(BUILD)/$@.log | grep -E 'failed|deadlock|assertion' | head -3; \
	  grep -cE '^Rule|^Startstate' $(BUILD)/$@.log | xargs echo "trace steps:"; \
	  echo "$@ failed as expected"; \
	else \
	  grep -v '^$$' $(BUILD)/$@.log | grep -A2 'error' | head -10; \
	  echo "$@ failed on an unexpected property"; exit 1; \
	fi

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log $(BUILD)/*.m
