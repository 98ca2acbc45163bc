# MODEL CHECKING
BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := messages pipeline

.PHONY: model model-switches
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).pass)
	@cat $^

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# MODEL RUNS
# The lock keeps the two runs apart under make -j, so that no more than MODEL_THREADS cores are
# busy.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; flock $(MODEL_DIR)/run.lock timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log \
	   || ! grep -q 'State Space Explored' $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@echo "model $*: PASS, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//')" > $@

# SWITCHES
# With one switch off, the model must fail with the error named here. These runs use one thread
# so that the trace in the log is a shortest one.
SWITCH_DIR := $(MODEL_DIR)/switches
SWITCHES := \
  messages.WAIT_IN_ENTRY messages.HOLD_REPLICAS_AND_WRITES messages.OLDER_WRITE_BLOCKS \
  messages.ACK_EPOCH messages.RESET_DROPS_RESPONSES messages.GRANT_WAITS_FOR_WRITES \
  messages.RESTRICT_TO_WRITER \
  pipeline.BYPASS pipeline.RELEASE_IN_PIPELINE pipeline.WAIT_IN_ENTRY \
  pipeline.RESERVE_IN_FLIGHT

expect.messages.WAIT_IN_ENTRY := writes complete out of acceptance order
expect.messages.HOLD_REPLICAS_AND_WRITES := REPLICA to a peer without a copy
expect.messages.OLDER_WRITE_BLOCKS := writes complete out of acceptance order
expect.messages.ACK_EPOCH := a replica is recorded or being invalidated
expect.messages.RESET_DROPS_RESPONSES := unexpected READ_HOME
expect.messages.GRANT_WAITS_FOR_WRITES := a replica holds the home version
expect.messages.RESTRICT_TO_WRITER := invalidation to a peer without a replica
expect.pipeline.BYPASS := lookup decided on a row without every earlier update
expect.pipeline.RELEASE_IN_PIPELINE := lookup decided on a row without every earlier update
expect.pipeline.WAIT_IN_ENTRY := deadlock
expect.pipeline.RESERVE_IN_FLIGHT := write decided with the table full

model-switches: $(foreach s,$(SWITCHES),$(SWITCH_DIR)/$(s).fail)
	@cat $^

define switch_run
@mkdir -p $(@D)
@rm -f $@
sed 's/^  $*: true;/  $*: false;/' $< > $(@:.fail=.m)
@grep -q '^  $*: false;' $(@:.fail=.m) || { echo "switch $*: not found in $<"; exit 1; }
$(RUMUR) --threads 1 --deadlock-detection stuttering --output $(@:.fail=.c) $(@:.fail=.m)
$(MODEL_CC) -O2 -mcx16 -o $(@:.fail=.bin) $(@:.fail=.c) -lpthread
@status=0; timeout $(MODEL_SECONDS) $(@:.fail=.bin) > $(@:.fail=.log) 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || ! grep -q '$(expect.$(notdir $(@:.fail=)))' $(@:.fail=.log); then \
  echo "switch $(notdir $(@:.fail=)): expected '$(expect.$(notdir $(@:.fail=)))', exit $$status, see $(@:.fail=.log)"; exit 1; \
fi
@echo "switch $(notdir $(@:.fail=)): fails as expected, $(expect.$(notdir $(@:.fail=)))" > $@
endef

$(SWITCH_DIR)/messages.%.fail: formal/messages.m
	$(switch_run)

$(SWITCH_DIR)/pipeline.%.fail: formal/pipeline.m
	$(switch_run)
