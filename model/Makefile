# ============================================================================
# Makefile : Murphi checks of the scheduler protocol
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

MODELS  := mcs_messages mcs_pair_loop mcs_pair_loop_three

# --------------------------------------------------------- design rules
# Each counterexample run switches one rule off and must end in an error.
mcs_messages_RULES  := STALE_RING_ERROR FILL_DISCARD START_BIT \
                       BEATS_BEFORE_FREEZE HANDSHAKE_IDLE_PHY \
                       BIST_CLEARS_CACHE BIST_MODE_GUARD METADATA_LOCK \
                       PREDECESSOR_YOUNGER
mcs_pair_loop_RULES := PREDECESSOR_YOUNGER FORWARD_NOMINEE SKIP_AFTER_GRANT \
                       METADATA_WAITS_TIMERS ENQUEUE_SEES_NEXT_STATE

# The age rule needs a third entry before a stream of other commands can
# hold the guarded entry back. HOLD_ACTIVATE is left out, because the bound
# holds without it.
mcs_pair_loop_three_RULES := HOLD_BACK HOLD_DIRECTION HOLD_PRECHARGE \
                             HOLD_BANK_COLUMNS GUARD_ROW_FIRST RAS_COVERS_LAG

COUNTEREXAMPLES := $(foreach m,$(MODELS),$(addprefix $(BUILD)/$(m)_no_,$($(m)_RULES)))

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --quiet

.PHONY: all check counterexamples clean
.SECONDARY:

all: check counterexamples

check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

counterexamples: $(addsuffix .fail,$(COUNTEREXAMPLES))

# ------------------------------------------------------- build and check
$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# the pair loop again, with three queue entries
$(BUILD)/mcs_pair_loop_three.m: mcs_pair_loop.m | $(BUILD)
	sed "s/^\(  QUEUE_DEPTH *: *\)2;/\13;/" $< > $@
	grep -q "^  QUEUE_DEPTH *: *3;" $@ || { rm -f $@; exit 1; }

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that runs past LIMIT seconds fails like one that finds an error.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "^\s+[0-9]+ states, " $(BUILD)/$*.log | sed "s/^\s*/$*: /"; \
	echo "$*: $$((end - start)) s, exit status $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi
	@touch $@

# -------------------------------------------------------- counterexamples
# The verifier must stop on an error within LIMIT seconds. The first line
# of its trace names the check that failed.
define counterexample
@rm -f $@
@name=$(notdir $(basename $@)); stem=$(basename $@); \
sed "s/^\(  $* *: *\)true;/\1false;/" $< > $$stem.m; \
grep -q "^  $* *: *false;" $$stem.m || { echo "$$name: no rule $*"; exit 1; }; \
$(RUMUR) $(RUMUR_FLAGS) --output $$stem.c $$stem.m || exit 1; \
$(CC) $(CFLAGS) -o $$stem.bin $$stem.c -lpthread || exit 1; \
timeout $(LIMIT) $$stem.bin > $$stem.log 2>&1; status=$$?; \
if [ $$status -eq 124 ] || ! grep -q "error(s) found" $$stem.log; then \
  echo "$$name: no counterexample, see $$stem.log"; exit 1; \
fi; \
check=$$(sed -n '/error trace for the error/{n;n;p;q}' $$stem.log \
         | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]+: //'); \
echo "$$name: $$check"
@touch $@
endef

$(BUILD)/mcs_messages_no_%.fail: mcs_messages.m | $(BUILD)
	$(counterexample)

$(BUILD)/mcs_pair_loop_no_%.fail: mcs_pair_loop.m | $(BUILD)
	$(counterexample)

$(BUILD)/mcs_pair_loop_three_no_%.fail: $(BUILD)/mcs_pair_loop_three.m
	$(counterexample)

clean:
	rm -rf $(BUILD)
