# Update sequencer model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600
SEQUENCER_BUILD ?= ../build/models/sequencer

SEQUENCER_VERIFIERS = $(addprefix $(SEQUENCER_BUILD)/,sequencer sequencer_drain sequencer_broken)

# Run one verifier, keep its log and show the progress of its first thread
define run_sequencer_verifier
{ timeout $(MODEL_TIMEOUT) $(1); echo $$? > $(1).status; } | tee $(1).log | \
  grep --line-buffered -E 'thread 0: [0-9]+00000 states|liveness constraints|No error|error\(s\) found|Assertion|read of undefined' ; true
endef

.PHONY: sequencer sequencer-broken

sequencer: $(SEQUENCER_BUILD)/sequencer $(SEQUENCER_BUILD)/sequencer_drain
	@echo "sequencer: safety over every table value"
	@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/sequencer)
	@test "$$(cat $(SEQUENCER_BUILD)/sequencer.status)" = 0 && grep -q "No error found" $(SEQUENCER_BUILD)/sequencer.log || \
	  { tail -n 40 $(SEQUENCER_BUILD)/sequencer.log; echo "sequencer: FAIL"; exit 1; }
	@grep -A2 "State Space Explored" $(SEQUENCER_BUILD)/sequencer.log | tail -n 1
	@echo "sequencer: queue drain over one table value"
	@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/sequencer_drain)
	@test "$$(cat $(SEQUENCER_BUILD)/sequencer_drain.status)" = 0 && grep -q "No error found" $(SEQUENCER_BUILD)/sequencer_drain.log || \
	  { tail -n 40 $(SEQUENCER_BUILD)/sequencer_drain.log; echo "sequencer: FAIL"; exit 1; }
	@grep -A2 "State Space Explored" $(SEQUENCER_BUILD)/sequencer_drain.log | tail -n 1
	@echo "sequencer: PASS"

# The broken copy lets a slot go ahead over a descriptor and must fail
sequencer-broken: $(SEQUENCER_BUILD)/sequencer_broken
	@echo "sequencer-broken: slot access without the cancel on conflict"
	@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/sequencer_broken)
	@if [ "$$(cat $(SEQUENCER_BUILD)/sequencer_broken.status)" = 0 ]; then \
	  echo "sequencer-broken: the model passed a broken sequencer"; exit 1; \
	elif grep -q "descriptor read displaced by a sequencer access" $(SEQUENCER_BUILD)/sequencer_broken.log; then \
	  echo "sequencer-broken: failed as expected"; \
	else \
	  tail -n 40 $(SEQUENCER_BUILD)/sequencer_broken.log; echo "sequencer-broken: failed for another reason"; exit 1; \
	fi

# Model copies
$(SEQUENCER_BUILD)/sequencer.m: sequencer.m
	@mkdir -p $(@D)
	cp $< $@

$(SEQUENCER_BUILD)/sequencer_drain.m: sequencer.m
	@mkdir -p $(@D)
	sed -e 's/^  ANY_VALUE: true;/  ANY_VALUE: false;/' -e 's/^  CHECK_DRAIN: false;/  CHECK_DRAIN: true;/' $< > $@.tmp
	@grep -q "^  ANY_VALUE: false;" $@.tmp && grep -q "^  CHECK_DRAIN: true;" $@.tmp
	@mv $@.tmp $@

$(SEQUENCER_BUILD)/sequencer_broken.m: sequencer.m
	@mkdir -p $(@D)
	sed -e 's/^  return slot_cycle() & !lane\[0\].stage1 & !lane\[1\].stage1;/  return slot_cycle();/' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@

# Verifiers
$(SEQUENCER_VERIFIERS): %: %.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread
