# Murphi models of the step protocol and the bank pipeline (make model)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= ../build/model
THREADS ?= 8
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16

# The pipeline's states are permuted cheaply enough to canonicalize exactly;
# the message model runs faster with the default heuristic.
messages_SYMMETRY := heuristic
pipeline_SYMMETRY := exhaustive
messages_c0_SYMMETRY := heuristic
pipeline_c0_SYMMETRY := exhaustive

# A0 and B0, then C0
MODELS := messages pipeline messages_c0 pipeline_c0

# Each variant breaks one rule and must stop on the check named here.
VARIANTS := messages.1 messages.2 messages.3 messages.4 messages.5 messages.6 \
            pipeline.1 pipeline.2 pipeline.3 pipeline.4 pipeline.5 \
            messages_c0.1 messages_c0.2 messages_c0.3 messages_c0.4 \
            pipeline_c0.1 pipeline_c0.2 pipeline_c0.3
messages.1_CHECK := context evicted before its queued steps replayed
messages.2_CHECK := fill read overtakes the eviction's writes
messages.3_CHECK := status of a step leaves ahead of an earlier step of its handle
messages.4_CHECK := each fill waits in a way of its own
messages.5_CHECK := fill data written into the way of another handle
messages.6_CHECK := a queued miss without a way waits for a retry
pipeline.1_CHECK := commit write has no read data
pipeline.2_CHECK := read returns a context other than the last one written
pipeline.3_CHECK := read returns a context other than the last one written
pipeline.4_CHECK := each fill waits in a way of its own
pipeline.5_CHECK := fill read overtakes the eviction's writes
messages_c0.1_CHECK := heads of a set are served in arrival order
messages_c0.2_CHECK := a way of a set with a waiting miss goes to its oldest waiting miss
messages_c0.3_CHECK := a way of a set with a waiting miss goes to its oldest waiting miss
messages_c0.4_CHECK := a ready fill read waits behind at most 2 write requests
pipeline_c0.1_CHECK := a step that lost its bank loses it again only to a reserved slot or a limit
pipeline_c0.2_CHECK := a fill write loses its bank in at most 6 cycles
pipeline_c0.3_CHECK := the head update loses its bank in at most 7 cycles

.PHONY: all variants grant grant-break clean $(MODELS) $(VARIANTS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# model.m -> C -> verifier; a run past LIMIT seconds is a failure
$(MODELS): %: | $(BUILD)
	$(RUMUR) --threads $(THREADS) --symmetry-reduction $($*_SYMMETRY) --output $(BUILD)/$*.c $*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	/usr/bin/time -f "$*: %e s" timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 \
	  || { grep -E "error|Assertion|Invariant|Deadlock|cover" $(BUILD)/$*.log | head -20; \
	       echo "$*: failed, or ran past $(LIMIT) s"; exit 1; }
	grep -E "No error found|states, " $(BUILD)/$*.log
	tail -1 $(BUILD)/$*.log

variants: $(VARIANTS)

# a variant passes only when its verifier stops on the expected check
$(VARIANTS): | $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(subst .,,$(suffix $@));/' $(basename $@).m > $(BUILD)/$@.m
	grep -q "VARIANT: $(subst .,,$(suffix $@));" $(BUILD)/$@.m
	$(RUMUR) --threads $(THREADS) --symmetry-reduction $($(basename $@)_SYMMETRY) \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; test $$? -eq 1
	grep -F "$($@_CHECK)" $(BUILD)/$@.log
	grep -E "states, " $(BUILD)/$@.log

# Exhaustive search of one bank's grant in revision C0, and a grant without step aging
# that must fail it
grant:
	timeout $(LIMIT) python3 grant.py

grant-break: | $(BUILD)
	timeout $(LIMIT) python3 grant.py --break > $(BUILD)/grant-break.log 2>&1; test $$? -eq 1
	grep -F "EXCEEDS" $(BUILD)/grant-break.log

clean:
	rm -rf $(BUILD)
