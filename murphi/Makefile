BUILD ?= ../build/murphi
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

# model file and the constants changed from it
checked := link_ring2 link_ring3 link_ring4 issue_ring2 issue_ring3

link_ring2 := link.m RING_SIZE=2
link_ring3 := link.m
link_ring4 := link.m RING_SIZE=4
issue_ring2 := issue.m RING_SIZE=2
issue_ring3 := issue.m

# rejected rules, each of which must fail with its error
variants := link_own_chunk_first link_credit_only_for_buffered link_lone_reset \
	link_reset_shorter_than_flight link_beats_dropped_before_start \
	link_bypass_past_buffered_beats issue_no_turn_wait issue_one_scale_register \
	issue_flip_only_at_reduce_scatter issue_live_phase issue_live_scale

link_own_chunk_first := link.m OWN_CHUNK_FIRST=true
link_own_chunk_first.error := deadlock
link_credit_only_for_buffered := link.m CREDIT_ONLY_FOR_BUFFERED=true
link_credit_only_for_buffered.error := no credit lost or doubled
link_lone_reset := link.m LONE_RESET=true
link_lone_reset.error := no credit lost or doubled
link_reset_shorter_than_flight := link.m RESET_SHORTER_THAN_FLIGHT=true
link_reset_shorter_than_flight.error := no credit lost or doubled
link_beats_dropped_before_start := link.m BEATS_DROPPED_BEFORE_START=true
link_beats_dropped_before_start.error := no credit lost or doubled
link_bypass_past_buffered_beats := link.m BYPASS_PAST_BUFFERED_BEATS=true
link_bypass_past_buffered_beats.error := beat out of order
issue_no_turn_wait := issue.m NO_TURN_WAIT=true
issue_no_turn_wait.error := beat overtaken on link transmit
issue_one_scale_register := issue.m ONE_SCALE_REGISTER=true
issue_one_scale_register.error := rescale with another group's scale
issue_flip_only_at_reduce_scatter := issue.m FLIP_ONLY_AT_REDUCE_SCATTER=true
issue_flip_only_at_reduce_scatter.error := rescale reads a word never stored
issue_live_phase := issue.m LIVE_PHASE=true
issue_live_phase.error := half written while it holds a group not yet rescaled
issue_live_scale := issue.m LIVE_SCALE=true
issue_live_scale.error := rescale with another group's scale

.PHONY: model clean

# one verifier at a time, each on its own threads
.NOTPARALLEL:
model: $(foreach name,$(checked) $(variants),$(BUILD)/$(name).result)

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:

$(BUILD)/%.m: $$(firstword $$($$*)) Makefile | $(BUILD)
	@cp $< $@.tmp
	@for setting in $(wordlist 2,$(words $($*)),$($*)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: no constant $$name in $<"; exit 1; }; \
	done
	@mv $@.tmp $@

# variants run on one thread, so that their counterexample is the same every run
$(BUILD)/%.c: $(BUILD)/%.m
	@$(RUMUR) --quiet --threads $(if $(filter $*,$(variants)),1,$(THREADS)) \
	  --counterexample-trace full --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@$(CC) $(CFLAGS) -o $@ $< -lpthread

# every run repeats, the models and verifiers are kept
$(BUILD)/%.result: $(BUILD)/% FORCE
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*\([0-9]* states\).*/\1/'); \
	found=$$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$*.log | sed 's/^[[:space:]]*//;s/^Assertion failed: [^ ]* //'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(TIME_LIMIT) s"; exit 1; \
	elif [ -z "$($*.error)" ] && [ $$status -ne 0 ]; then \
	  echo "$*: FAIL, $$found"; exit 1; \
	elif [ -z "$($*.error)" ]; then \
	  echo "$*: pass, $$states, $$seconds s" | tee $@; \
	elif [ $$status -eq 0 ]; then \
	  echo "$*: FAIL, no error found where one is expected ($($*.error))"; exit 1; \
	elif echo "$$found" | grep -qF "$($*.error)"; then \
	  echo "$*: fails as expected, $$found" | tee $@; \
	else \
	  echo "$*: FAIL, expected $($*.error), got $$found"; exit 1; \
	fi

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%

FORCE:

clean:
	rm -rf $(BUILD)
