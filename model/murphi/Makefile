RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300
BUILD ?= ../../build/murphi

RUNS = slots slots-early-return slots-keep-masks slots-generation-only \
       slots-missing-component slots-missing-view \
       pipeline pipeline-early-return pipeline-rotation pipeline-hold

all: $(RUNS:%=$(BUILD)/%.ok)

# the pipeline model at three quad table entries, past the five-minute budget
long: $(BUILD)/pipeline-entries3.ok

$(BUILD)/pipeline-entries3.ok: SETTING = ENTRIES : 3
$(BUILD)/pipeline-entries3.ok: THREADS = 4
$(BUILD)/pipeline-entries3.ok: TIMEOUT = 900

# Rows belong to one slot, so the setup errors are checked on a single slot.
# At two slots the missing-component run takes about twelve minutes.
$(BUILD)/slots-missing-component.ok: SETTING = MISSING : 1, SLOTS : 1
$(BUILD)/slots-missing-view.ok: SETTING = MISSING : 2, SLOTS : 1

# planted faults, each expected to fail with its own message
$(BUILD)/slots-early-return.ok: SETTING = FAULT : 1
$(BUILD)/slots-early-return.ok: EXPECT = slot returned while a quad of its primitive can still read it

$(BUILD)/slots-keep-masks.ok: SETTING = FAULT : 2
$(BUILD)/slots-keep-masks.ok: EXPECT = tag error on a plane that setup sent

$(BUILD)/slots-generation-only.ok: SETTING = FAULT : 3, MISSING : 1, SLOTS : 1
$(BUILD)/slots-generation-only.ok: EXPECT = read returns the plane of another primitive

$(BUILD)/pipeline-early-return.ok: SETTING = FAULT : 1
$(BUILD)/pipeline-early-return.ok: EXPECT = slot returned with a read outstanding

$(BUILD)/pipeline-rotation.ok: SETTING = FAULT : 2
$(BUILD)/pipeline-rotation.ok: EXPECT = plane write not granted within LANES+1 cycles

$(BUILD)/pipeline-hold.ok: SETTING = FAULT : 3
$(BUILD)/pipeline-hold.ok: EXPECT = result leaves ahead of an older quad with the same destination

# one thread gives the shortest counterexample, the same on every run
FAULT_RUNS = slots-early-return slots-keep-masks slots-generation-only \
             pipeline-early-return pipeline-rotation pipeline-hold
$(FAULT_RUNS:%=$(BUILD)/%.ok): THREADS = 1

# The message model has a final state, so a state with no rule enabled is a
# deadlock. The pipeline model always has a cycle to take and checks
# deadlock with its own assertion.
$(BUILD)/slots.ok $(BUILD)/slots-%.ok: DEADLOCK = stuck
$(BUILD)/pipeline.ok $(BUILD)/pipeline-%.ok: DEADLOCK = off

.SECONDEXPANSION:
$(BUILD)/%.ok: MODEL = $(firstword $(subst -, ,$*))
$(BUILD)/%.ok: $$(firstword $$(subst -, ,$$*)).m Makefile
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	cp $(MODEL).m $(BUILD)/$*.m
	@echo '$(SETTING)' | tr ',' '\n' | while read -r name colon value; do \
	  test -n "$$name" || continue; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(BUILD)/$*.m; \
	  grep -qx "  $$name : $$value;" $(BUILD)/$*.m || { echo "$*: setting $$name : $$value not applied"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --colour off --deadlock-detection $(DEADLOCK) \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@rm -f $@
	@timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, no verdict within $(TIMEOUT) s"; exit 1; fi; \
	if [ -z "$(EXPECT)" ]; then \
	  grep -q "No error found" $(BUILD)/$*.log || { echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; }; \
	else \
	  grep -qF "$(EXPECT)" $(BUILD)/$*.log || { echo "$*: FAIL, expected \"$(EXPECT)\", see $(BUILD)/$*.log"; exit 1; }; \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$*.log > $(BUILD)/$*.trace; \
	  test -s $(BUILD)/$*.trace || { echo "$*: FAIL, no counterexample trace"; exit 1; }; \
	fi; \
	summary="$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.log | tr -s ' \t' ' ')"; \
	test -n "$$summary" || { echo "$*: FAIL, no state count in $(BUILD)/$*.log"; exit 1; }; \
	if [ -z "$(EXPECT)" ]; then echo "$*: PASS,$$summary"; else echo "$*: counterexample as expected,$$summary, trace in $(BUILD)/$*.trace"; fi
	@touch $@

clean:
	rm -rf $(BUILD)

.PHONY: all long clean
.NOTPARALLEL:
