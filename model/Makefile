# ============================================================================
# Makefile : Murphi runs of the ordering protocol models
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

MESSAGES := $(CURDIR)/psrt_messages.m
PIPELINE := $(CURDIR)/psrt_pipeline.m

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# Each variant is a source, sed edits of its constants and extra rumur flags.
messages_slot.src      := $(MESSAGES)
messages_slot.edit     :=
messages_slots.src     := $(MESSAGES)
messages_slots.edit    := -e 's/^  SLOTS    : 1;/  SLOTS    : 2;/' \
                          -e 's/^  INFLIGHT : 3;/  INFLIGHT : 2;/' \
                          -e 's/^  DEPTH    : 3;/  DEPTH    : 2;/' \
                          -e 's/^  CORE_EN_SENT : true;/  CORE_EN_SENT : false;/'
pipeline_w8.src        := $(PIPELINE)
pipeline_w8.edit       :=

fault = -e 's/^  FAULT    : 0;/  FAULT    : $(1);/'

retire_token.src       := $(MESSAGES)
retire_token.edit      := $(call fault,1)
retire_token.expect    := token stays within the window
batch_window.src       := $(MESSAGES)
batch_window.edit      := $(call fault,2)
batch_window.expect    := owner table gives the owner of every announced batch
grant_reserve.src      := $(MESSAGES)
grant_reserve.edit     := $(call fault,3)
grant_reserve.expect   := core beat arrived at a full queue
core_en_late.src       := $(MESSAGES)
core_en_late.edit      := $(call fault,4)
core_en_late.expect    := queued records of the current bin come from live cores
retire_unannounced.src    := $(MESSAGES)
retire_unannounced.edit   := $(call fault,5)
retire_unannounced.expect := owner table never hits a batch that was not announced
ended_core.src         := $(MESSAGES)
ended_core.edit        := $(call fault,6)
ended_core.expect      := deadlock
ended_core_drain.src   := $(MESSAGES)
ended_core_drain.edit  := $(call fault,6)
ended_core_drain.flags := --deadlock-detection off
ended_core_drain.expect := every bin can drain
pipeline_w6.src        := $(PIPELINE)
pipeline_w6.edit       := -e 's/^  HEAD_WINDOW   : 8;/  HEAD_WINDOW   : 6;/'
pipeline_w6.expect     := lanes lost in a replay beat
pipeline_two_runs.src  := $(PIPELINE)
pipeline_two_runs.edit := -e 's/^  EXPORTED_RUNS : 3;/  EXPORTED_RUNS : 2;/'
pipeline_two_runs.expect := token batch ended with no next batch known

POSITIVE := messages_slot messages_slots pipeline_w8
NEGATIVE := retire_token batch_window grant_reserve core_en_late \
            retire_unannounced ended_core ended_core_drain \
            pipeline_w6 pipeline_two_runs

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all negative clean $(POSITIVE) $(NEGATIVE)

all: $(POSITIVE)

negative: $(NEGATIVE)

$(BUILD)/%: $(MESSAGES) $(PIPELINE) Makefile
	@mkdir -p $(BUILD)
	sed -e '' $($*.edit) $($*.src) > $@.m
	test -z "$(strip $($*.edit))" || ! cmp -s $@.m $($*.src)
	$(RUMUR) --quiet --threads $(if $(filter $*,$(NEGATIVE)),1,$(THREADS)) $($*.flags) --output $@.c $@.m
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# A model passes only when the verifier exits 0 within the time limit and
# reports no error.
$(POSITIVE): %: $(BUILD)/%
	@echo "== $@"
	@/usr/bin/time -f "time $@ %e s" timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 \
	  || { grep -a -v 'states explored' $(BUILD)/$@.log | tail -40; echo "FAIL $@"; exit 1; }
	@grep -a "cover\|rules fired in\|^time" $(BUILD)/$@.log
	@grep -aq "No error found" $(BUILD)/$@.log || { echo "FAIL $@"; exit 1; }
	@echo "PASS $@"

# A planted fault passes only when the verifier finds it, with the expected
# message and a trace, within the time limit. Faults run on one thread, so
# the search is breadth first and the shortest trace is reported.
$(NEGATIVE): %: $(BUILD)/%
	@echo "== $@ (expected to fail: $($@.expect))"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "FAIL $@: fault not found"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "FAIL $@: time limit"; exit 1; fi
	@grep -aqE "error trace for the error|property .* violated" $(BUILD)/$@.log \
	  || { echo "FAIL $@: no trace"; exit 1; }
	@grep -aq "$($@.expect)" $(BUILD)/$@.log \
	  || { grep -a -A2 "error trace for" $(BUILD)/$@.log; echo "FAIL $@: other error"; exit 1; }
	@grep -a "rules fired in" $(BUILD)/$@.log
	@echo "PASS $@ (fault found)"

clean:
	rm -rf $(BUILD)
