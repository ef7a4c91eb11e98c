# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
SYNC_BUILD ?= ../build/models/sync_link

# Rule switches of the sync model, each of which must make it fail
SYNC_RULES = QUIET_AFTER_RESET ANSWER_BASE_AT_SEND ACK_ONLY_WHEN_UP ANSWER_BEFORE_ACK \
  RESTART_ONLY_WHILE_WAITING

# Rule switches of link-state mirroring, each of which must make the mirror
# run fail
MIRROR_RULES = SESSION_UP_MARKS RESTART_MARKS MEMBER_WRITE_MARKS RESERVE_AT_PICK SEND_WAITS_FOR_FILL \
  CLEAR_AT_READ

# Mirror run: one walking side, one message each way on the link, resets at
# half the number space, and no sync beats from side 1
SYNC_MIRROR_SETTINGS = -e 's/^  MIRROR: false;/  MIRROR: true;/' \
  -e 's/^  NEAR_RESET: true;/  NEAR_RESET: false;/' \
  -e 's/^  PEER_LEARN_EVENTS: 1;/  PEER_LEARN_EVENTS: 0;/' \
  -e 's/^  CHANNEL_SIZE: 2;/  CHANNEL_SIZE: 1;/'

SYNC_VERIFIERS = $(addprefix $(SYNC_BUILD)/,sync_link sync_framing sync_no_skip sync_beat_loss \
  $(addprefix sync_without_,$(SYNC_RULES)) sync_mirror sync_mirror_echo \
  $(addprefix sync_mirror_without_,$(MIRROR_RULES)))

.PHONY: all broken sync-link sync-link-broken sync-link-rules sync-mirror sync-mirror-broken

all: sync-link sync-mirror sequencer

broken: sync-link-broken sync-mirror-broken sequencer-broken

include sequencer.mk

# Run one verifier, keep its log and show its progress
define run_sync_verifier
{ timeout $(MODEL_TIMEOUT) $(1); echo $$? > $(1).status; } | tee $(1).log | \
  grep --line-buffered -E 'thread 0: [0-9]+000000 states|No error|error\(s\) found|Assertion|invariant .* failed|read of undefined|not hit' ; true
endef

# Pass: exit status 0 and no error in the log
define expect_pass
@$(call run_sync_verifier,$(SYNC_BUILD)/$(1))
@test "$$(cat $(SYNC_BUILD)/$(1).status)" = 0 && grep -q "No error found" $(SYNC_BUILD)/$(1).log || \
  { tail -n 40 $(SYNC_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
@grep -A2 "State Space Explored" $(SYNC_BUILD)/$(1).log | tail -n 1
endef

# Expected failure: a property of the model fails, not the run itself
define expect_failure
@$(call run_sync_verifier,$(SYNC_BUILD)/$(1))
@if [ "$$(cat $(SYNC_BUILD)/$(1).status)" = 0 ]; then \
  echo "$(1): the model passed a broken rule"; exit 1; \
elif grep -qE 'Assertion failed|invariant ".*" failed' $(SYNC_BUILD)/$(1).log; then \
  echo "$(1): failed as expected"; \
else \
  tail -n 40 $(SYNC_BUILD)/$(1).log; echo "$(1): failed for another reason"; exit 1; \
fi
endef

# Expected failure on one named property
define expect_failure_on
@$(call run_sync_verifier,$(SYNC_BUILD)/$(1))
@if [ "$$(cat $(SYNC_BUILD)/$(1).status)" = 0 ]; then \
  echo "$(1): the model passed a broken rule"; exit 1; \
elif grep -qF '$(2)' $(SYNC_BUILD)/$(1).log; then \
  echo "$(1): failed as expected"; \
else \
  tail -n 40 $(SYNC_BUILD)/$(1).log; echo "$(1): failed for another reason"; exit 1; \
fi
endef

sync-link: $(SYNC_BUILD)/sync_link $(SYNC_BUILD)/sync_framing
	@echo "sync-link: session protocol over a lossy link"
	$(call expect_pass,sync_link)
	@echo "sync-link: receive decoder framing"
	$(call expect_pass,sync_framing)
	@echo "sync-link: PASS"

# A handshake without the quiet time, and a decoder that takes the first
# beat after reset as a header
sync-link-broken: $(SYNC_BUILD)/sync_without_QUIET_AFTER_RESET $(SYNC_BUILD)/sync_no_skip
	@echo "sync-link-broken: restart answers accepted right after reset"
	$(call expect_failure,sync_without_QUIET_AFTER_RESET)
	@echo "sync-link-broken: decoder without the skip to a start beat"
	$(call expect_failure,sync_no_skip)

# Every handshake rule, and whole-message loss, is needed
sync-link-rules: $(addprefix $(SYNC_BUILD)/sync_without_,$(SYNC_RULES)) $(SYNC_BUILD)/sync_no_skip \
  $(SYNC_BUILD)/sync_beat_loss
	@echo "sync-link-rules: answers accepted right after reset"
	$(call expect_failure,sync_without_QUIET_AFTER_RESET)
	@echo "sync-link-rules: answer base latched when the restart arrives"
	$(call expect_failure,sync_without_ANSWER_BASE_AT_SEND)
	@echo "sync-link-rules: acknowledgements sent while waiting"
	$(call expect_failure,sync_without_ACK_ONLY_WHEN_UP)
	@echo "sync-link-rules: acknowledgements sent ahead of a due answer"
	$(call expect_failure,sync_without_ANSWER_BEFORE_ACK)
	@echo "sync-link-rules: restart sent after the session is up"
	$(call expect_failure,sync_without_RESTART_ONLY_WHILE_WAITING)
	@echo "sync-link-rules: decoder without the skip to a start beat"
	$(call expect_failure,sync_no_skip)
	@echo "sync-link-rules: link that drops single beats"
	$(call expect_failure,sync_beat_loss)

sync-mirror: $(SYNC_BUILD)/sync_mirror
	@echo "sync-mirror: link-state mirroring over the session protocol"
	$(call expect_pass,sync_mirror)
	@echo "sync-mirror: PASS"

# Each mirroring rule is needed. A peer-live write that sets a bit shows
# only when both sides walk.
sync-mirror-broken: $(addprefix $(SYNC_BUILD)/sync_mirror_without_,$(MIRROR_RULES)) \
  $(SYNC_BUILD)/sync_mirror_echo
	@echo "sync-mirror-broken: no rows marked when the session comes up"
	$(call expect_failure_on,sync_mirror_without_SESSION_UP_MARKS,invariant "mirrored rows converge" failed)
	@echo "sync-mirror-broken: no rows marked when a restart arrives"
	$(call expect_failure_on,sync_mirror_without_RESTART_MARKS,invariant "mirrored rows converge" failed)
	@echo "sync-mirror-broken: member-list write that clears up bits marks nothing"
	$(call expect_failure_on,sync_mirror_without_MEMBER_WRITE_MARKS,invariant "mirrored rows converge" failed)
	@echo "sync-mirror-broken: window entry taken at the read instead of the pick"
	$(call expect_failure_on,sync_mirror_without_RESERVE_AT_PICK,invariant "mirrored rows converge" failed)
	@echo "sync-mirror-broken: north stream sends an unfilled entry"
	$(call expect_failure_on,sync_mirror_without_SEND_WAITS_FOR_FILL,unfilled entry sent)
	@echo "sync-mirror-broken: pending bit cleared at the pick"
	$(call expect_failure_on,sync_mirror_without_CLEAR_AT_READ,row picked with nothing new to send)
	@echo "sync-mirror-broken: peer-live write marks its row, both sides walking"
	$(call expect_failure_on,sync_mirror_echo,row picked with nothing new to send)
	@echo "sync-mirror-broken: PASS"

# Model copies
$(SYNC_BUILD)/sync_link.m: sync_link.m
	@mkdir -p $(@D)
	cp $< $@

$(SYNC_BUILD)/sync_framing.m: sync_link.m
	@mkdir -p $(@D)
	sed -e 's/^  FRAMING: false;/  FRAMING: true;/' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_no_skip.m: sync_link.m
	@mkdir -p $(@D)
	sed -e 's/^  FRAMING: false;/  FRAMING: true;/' -e 's/^  SKIP_TO_START: true;/  SKIP_TO_START: false;/' $< > $@.tmp
	@grep -q "^  SKIP_TO_START: false;" $@.tmp
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_beat_loss.m: sync_link.m
	@mkdir -p $(@D)
	sed -e 's/^  FRAMING: false;/  FRAMING: true;/' -e 's/^  BEAT_LOSS: false;/  BEAT_LOSS: true;/' $< > $@.tmp
	@grep -q "^  BEAT_LOSS: true;" $@.tmp
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_without_%.m: sync_link.m
	@mkdir -p $(@D)
	sed -e 's/^  $*: true;/  $*: false;/' $< > $@.tmp
	@grep -q "^  $*: false;" $@.tmp
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_mirror.m: sync_link.m
	@mkdir -p $(@D)
	sed $(SYNC_MIRROR_SETTINGS) $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 4
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_mirror_echo.m: sync_link.m
	@mkdir -p $(@D)
	sed $(SYNC_MIRROR_SETTINGS) -e 's/^  WALKERS: 1;/  WALKERS: 2;/' \
	  -e 's/^  PEER_WRITE_UNMARKED: true;/  PEER_WRITE_UNMARKED: false;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 6
	@mv $@.tmp $@

$(SYNC_BUILD)/sync_mirror_without_%.m: sync_link.m
	@mkdir -p $(@D)
	sed $(SYNC_MIRROR_SETTINGS) -e 's/^  $*: true;/  $*: false;/' $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 5
	@mv $@.tmp $@

# Verifiers
$(SYNC_VERIFIERS): %: %.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread
