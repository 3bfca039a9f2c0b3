MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16 -std=gnu11

# RUNS
# Each run is a model with some of its constants changed. A run listed in
# MODEL_FAULTS must fail with the message given, which shows that the check
# it stands for can fail.
link_messages.model        := link_messages
link_progress.model        := link_messages
link_progress.set          := PROGRESS=1 LOSSES=0
replay_pipeline.model      := replay_pipeline
replay_pipeline_wide.model := replay_pipeline
replay_pipeline_wide.set   := SEQ_MOD=8 WINDOW=4 FRAME_ROWS=3

fault_stale_restart.model  := link_messages
fault_stale_restart.set    := RESTART_ECHO=0
fault_stale_restart.expect := slot freed for a frame the partner never stored
fault_reset_flush.model    := link_messages
fault_reset_flush.set      := RESET_FLUSH=0 RESETS=2 LOSSES=0
fault_reset_flush.expect   := slot freed for a frame the partner never stored
fault_abort_credit.model   := link_messages
fault_abort_credit.set     := CREDIT_SIGNED=0
fault_abort_credit.expect  := frame in sequence does not fit although covered by credits
fault_slot_reuse.model     := replay_pipeline
fault_slot_reuse.set       := HOLD_READ_SLOT=0
fault_slot_reuse.expect    := slot read after a new frame was written into it
fault_latency.model        := replay_pipeline
fault_latency.set          := LATENCY_MAX=8
fault_latency.expect       := acknowledgement to replay over the limit

MODEL_PASSES := link_messages link_progress replay_pipeline replay_pipeline_wide
MODEL_FAULTS := fault_stale_restart fault_reset_flush fault_abort_credit fault_slot_reuse fault_latency

.PHONY: model model-tools
# Only the verifiers' own files are kept. A bare .SECONDARY makes every file
# of the project intermediate, and make then reruns each layout stage below a
# target that does not exist yet, such as a first hand-off view.
.SECONDARY: $(foreach name,$(MODEL_PASSES) $(MODEL_FAULTS),$(addprefix $(MODEL_BUILD)/$(name),.m .c .bin))
.SECONDEXPANSION:

model: $(MODEL_PASSES:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fail)

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# SOURCES
# A constant that the pattern does not find stops the run.
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/$$($$*.model).m $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: *\)[0-9]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name: *$$value;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --value-type int32_t --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# CHECKS
# The verifier's log is kept in NAME.log, and the marker file is written only
# when the run ends as expected within the time limit.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s, threads $(MODEL_THREADS)" >> $(MODEL_BUILD)/$*.log; \
	grep -h "states, \|wall time" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; echo "$*: FAIL"; exit 1; fi; \
	echo "$*: PASS"; touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -h "states, " $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -ne 1 ] || ! grep -q "$($*.expect)" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, expected the error \"$($*.expect)\""; exit 1; fi; \
	echo "$*: fails as expected ($($*.expect))"; touch $@
