# Update sequencer model

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
SEQUENCER_BUILD ?= ../build/models/sequencer

SEQUENCER_VERIFIERS = $(addprefix $(SEQUENCER_BUILD)/,sequencer sequencer_drain sequencer_broken \
  sequencer_mirror sequencer_mirror_drain sequencer_mirror_early_mark sequencer_mirror_shared_row)

# Mirror runs: tables kept from entry to entry, two list versions, and
# descriptors only in the granted cycle, where they cancel the slot
SEQUENCER_MIRROR_SETTINGS = -e 's/^  MIRROR_READS: false;/  MIRROR_READS: true;/' \
  -e 's/^  VERSIONS: 4;/  VERSIONS: 2;/' \
  -e 's/^  FIRST_DESCRIPTOR_AGE: 3;/  FIRST_DESCRIPTOR_AGE: 4;/' \
  -e 's/^  LAST_DESCRIPTOR_AGE: 6;/  LAST_DESCRIPTOR_AGE: 4;/'

# Run one verifier, keep its log and show the progress of its first thread
define run_sequencer_verifier
{ timeout $(MODEL_TIMEOUT) $(1); echo $$? > $(1).status; } | tee $(1).log | \
  grep --line-buffered -E 'thread 0: [0-9]+00000 states|liveness constraints|No error|error\(s\) found|Assertion|read of undefined' ; true
endef

# Pass: exit status 0 and no error in the log
define sequencer_pass
@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/$(1))
@test "$$(cat $(SEQUENCER_BUILD)/$(1).status)" = 0 && grep -q "No error found" $(SEQUENCER_BUILD)/$(1).log || \
  { tail -n 40 $(SEQUENCER_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
@grep -A2 "State Space Explored" $(SEQUENCER_BUILD)/$(1).log | tail -n 1
endef

# Expected failure on one named property
define sequencer_failure_on
@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/$(1))
@if [ "$$(cat $(SEQUENCER_BUILD)/$(1).status)" = 0 ]; then \
  echo "$(1): the model passed a broken sequencer"; exit 1; \
elif grep -qF '$(2)' $(SEQUENCER_BUILD)/$(1).log; then \
  echo "$(1): failed as expected"; \
else \
  tail -n 40 $(SEQUENCER_BUILD)/$(1).log; echo "$(1): failed for another reason"; exit 1; \
fi
endef

.PHONY: sequencer sequencer-broken sequencer-mirror sequencer-mirror-broken

sequencer: $(SEQUENCER_BUILD)/sequencer $(SEQUENCER_BUILD)/sequencer_drain sequencer-mirror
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

sequencer-mirror: $(SEQUENCER_BUILD)/sequencer_mirror $(SEQUENCER_BUILD)/sequencer_mirror_drain
	@echo "sequencer-mirror: mirror reads between the slots of an update"
	$(call sequencer_pass,sequencer_mirror)
	@echo "sequencer-mirror: the mirror settles, one queue entry"
	$(call sequencer_pass,sequencer_mirror_drain)
	@echo "sequencer-mirror: PASS"

# A bit set when the entry is taken, and mirror read data in row_data
sequencer-mirror-broken: $(SEQUENCER_BUILD)/sequencer_mirror_early_mark $(SEQUENCER_BUILD)/sequencer_mirror_shared_row
	@echo "sequencer-mirror-broken: pending bit set when the entry is taken"
	$(call sequencer_failure_on,sequencer_mirror_early_mark,invariant "mirror holds the up mask of the row when idle" failed)
	@echo "sequencer-mirror-broken: mirror read data taken into row_data"
	$(call sequencer_failure_on,sequencer_mirror_shared_row,written row differs from the update)
	@echo "sequencer-mirror-broken: PASS"

# The broken copy lets a slot go ahead over a descriptor and must fail. Which
# of the two checks of that fault fires first depends on the threads.
sequencer-broken: $(SEQUENCER_BUILD)/sequencer_broken sequencer-mirror-broken
	@echo "sequencer-broken: slot access without the cancel on conflict"
	@$(call run_sequencer_verifier,$(SEQUENCER_BUILD)/sequencer_broken)
	@if [ "$$(cat $(SEQUENCER_BUILD)/sequencer_broken.status)" = 0 ]; then \
	  echo "sequencer-broken: the model passed a broken sequencer"; exit 1; \
	elif grep -qE "descriptor read displaced by a sequencer access|conflicted slot writes a copy" $(SEQUENCER_BUILD)/sequencer_broken.log; then \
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

$(SEQUENCER_BUILD)/sequencer_mirror.m: sequencer.m
	@mkdir -p $(@D)
	sed $(SEQUENCER_MIRROR_SETTINGS) $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 4
	@mv $@.tmp $@

$(SEQUENCER_BUILD)/sequencer_mirror_drain.m: sequencer.m
	@mkdir -p $(@D)
	sed $(SEQUENCER_MIRROR_SETTINGS) -e 's/^  DEPTH: 2;/  DEPTH: 1;/' -e 's/^  CHECK_MIRROR: false;/  CHECK_MIRROR: true;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 6
	@mv $@.tmp $@

$(SEQUENCER_BUILD)/sequencer_mirror_early_mark.m: sequencer.m
	@mkdir -p $(@D)
	sed $(SEQUENCER_MIRROR_SETTINGS) -e 's/^  SET_AT_WRITE: true;/  SET_AT_WRITE: false;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 5
	@mv $@.tmp $@

$(SEQUENCER_BUILD)/sequencer_mirror_shared_row.m: sequencer.m
	@mkdir -p $(@D)
	sed $(SEQUENCER_MIRROR_SETTINGS) -e 's/^  MIRROR_DATA_APART: true;/  MIRROR_DATA_APART: false;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 5
	@mv $@.tmp $@

# Verifiers
$(SEQUENCER_VERIFIERS): %: %.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread
