# four-state runs of the testbench and the unknown-output check, outside sign-off
# (make -f tools/sim.mk sim-bench sim-xcheck from the repository root)

SIMULATE ?= poppy
SIM_OUT ?= build/tb/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.625
SIM_RUNS := smoke workload latency conflicts credits fpcorner reuse destorder apb core_reset apb_reset both_reset
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(or $(DESIGN_JSON),design.json)"))["files"]))')
SIM_FLAGS = --threads 1 --build-threads 1 --seed $(SIM_SEED)

.PHONY: sim-bench sim-xcheck load-rates

sim-bench: $(foreach run,$(SIM_RUNS),$(SIM_OUT)/$(run).log)

# a run passes on exit 0 with BENCH PASS as its last line
$(SIM_OUT)/%.log: design.json tools/sim/mvi_tb.f tb/mvi_tb.sv $(SIM_RTL)
	mkdir -p $(SIM_OUT)
	$(SIMULATE) sim $(SIM_FLAGS) $(SIM_RTL) -f tools/sim/mvi_tb.f --top mvi_tb +test=$* +period_ns=$(SIM_PERIOD_NS) \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	tail -1 $@.part | grep -qx "BENCH PASS" || { tail -20 $@.part; exit 1; }
	mv $@.part $@

sim-xcheck:
	mkdir -p $(SIM_OUT)
	$(SIMULATE) sim $(SIM_FLAGS) $(SIM_RTL) -f tools/sim/mvi_xcheck_tb.f --top mvi_xcheck_tb \
	  > $(SIM_OUT)/xcheck.log 2>&1 || { tail -20 $(SIM_OUT)/xcheck.log; exit 1; }
	tail -1 $(SIM_OUT)/xcheck.log | grep -qx "BENCH PASS" || { tail -20 $(SIM_OUT)/xcheck.log; exit 1; }

# load rates of the clock-gating candidates, from the testbench with the load probe bound into the RTL
LOAD_PROBE = scripts/load_rates/load_probe.sv
LOAD_OUT ?= build/load_rates
.PRECIOUS: $(LOAD_OUT)/%.rates
load-rates: $(LOAD_OUT)/workload.txt

# the probe writes its counts when the run ends, failed or not, so they are kept only from a run that passed
$(LOAD_OUT)/%.rates: $(or $(DESIGN_JSON),design.json) tools/sim/mvi_tb.f tb/mvi_tb.sv $(LOAD_PROBE) $(SIM_RTL)
	mkdir -p $(LOAD_OUT)
	$(SIMULATE) sim $(SIM_FLAGS) $(SIM_RTL) -f tools/sim/mvi_tb.f $(LOAD_PROBE) --top mvi_tb +test=$* \
	  +period_ns=$(SIM_PERIOD_NS) +load_rates=$@.part > $(LOAD_OUT)/$*.log 2>&1 || { tail -20 $(LOAD_OUT)/$*.log; exit 1; }
	tail -1 $(LOAD_OUT)/$*.log | grep -qx "BENCH PASS" || { tail -20 $(LOAD_OUT)/$*.log; exit 1; }
	mv $@.part $@

$(LOAD_OUT)/%.txt: $(LOAD_OUT)/%.rates scripts/load_rates/summarize.py
	python3 scripts/load_rates/summarize.py $< > $@.part
	mv $@.part $@
	cat $@

# lockstep runs of the clock gating hazards against release 2.0, and the planted faults that they must catch
GATING_OUT ?= build/gating
GATING_RELEASE ?= f14bbb7
# release 2.0 with the repairs of the later releases, which change what the ports show
GATING_REPAIRS ?= tests/gating/repairs.patch
GATING_RUNS := reset reset_edge enable shift
GATING_BENCH := tests/gating/gating.f tests/gating/gating_tb.sv tests/gating/gate_check.sv
GATING_FILES = -f $(GATING_OUT)/reference/reference.f -f tests/gating/gating.f
GATING_SIM = $(SIMULATE) sim $(SIM_FLAGS) --top gating_tb +period_ns=$(SIM_PERIOD_NS)
# each fault with the runs that must stop on it
GATING_CAUGHT := no_reset_term/reset no_reset_term/reset_edge no_marker_term/reset no_marker_term/enable \
  result_reset_term/reset send_over_reset/reset_edge ctrl_enable_in_gate/enable \
  test_enable_tied/shift test_enable_scan_mode/shift gate_without_latch/reset gate_without_latch/shift \
  marker_always/reset marker_always/enable

.PHONY: sim-gating sim-gating-faults

sim-gating: $(foreach run,$(GATING_RUNS),$(GATING_OUT)/runs/$(run).log)

$(GATING_OUT)/reference/reference.f: tests/gating/reference.py $(GATING_REPAIRS)
	python3 tests/gating/reference.py --commit $(GATING_RELEASE) --patch $(GATING_REPAIRS) --out $(GATING_OUT)/reference

# a run passes on exit 0 with BENCH PASS as its last line
$(GATING_OUT)/runs/%.log: $(GATING_OUT)/reference/reference.f $(GATING_BENCH) $(SIM_RTL)
	mkdir -p $(@D)
	$(GATING_SIM) $(SIM_RTL) $(GATING_FILES) +test=$* > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	tail -1 $@.part | grep -qx "BENCH PASS" || { tail -20 $@.part; exit 1; }
	mv $@.part $@

sim-gating-faults: $(foreach pair,$(GATING_CAUGHT),$(GATING_OUT)/faults/$(pair).caught)

$(GATING_OUT)/faults/%/rtl.f: tests/gating/plant.py tests/gating/faults/%.patch $(SIM_RTL)
	python3 tests/gating/plant.py $* --design $(or $(DESIGN_JSON),design.json) --out $(GATING_OUT)/faults/$*

# a planted fault is caught when the run stops on one of the testbench's checks
.SECONDEXPANSION:
$(GATING_OUT)/faults/%.caught: $(GATING_OUT)/faults/$$(*D)/rtl.f $(GATING_OUT)/reference/reference.f $(GATING_BENCH)
	$(GATING_SIM) -f $< $(GATING_FILES) +test=$(*F) > $(@:.caught=.log) 2>&1 && { echo "$*: the run passed"; exit 1; } || true
	grep -q "^BENCH FAIL" $(@:.caught=.log) || { tail -20 $(@:.caught=.log); exit 1; }
	grep -m1 "^FAIL" $(@:.caught=.log) > $@

# port-level runs of the faults of release 2.1, of quad_ready with a full quad table and of random traffic
PORTS_OUT ?= build/ports
PORTS_RUNS := slot_return fragment_reads following_quads held_quads busy_lanes lane_order table_full return_check \
  random_traffic apb_core_reset apb_core_reset_setup apb_bridge_reset
PORTS_BENCH := tests/ports/ports.f tests/ports/ports_tb.sv
# the interface's bound on the cycles in a row with quad_ready low while the quad table has room
PORTS_READY_LOW_MAX ?= 6

.PHONY: sim-ports

sim-ports: $(foreach run,$(PORTS_RUNS),$(PORTS_OUT)/$(run).log)

# a run passes on exit 0 with BENCH PASS as its last line, and a failed run leaves its log as .part
$(PORTS_OUT)/%.log: $(PORTS_BENCH) $(SIM_RTL)
	mkdir -p $(@D)
	$(SIMULATE) sim $(SIM_FLAGS) $(SIM_RTL) -f tests/ports/ports.f --top ports_tb +test=$* +period_ns=$(SIM_PERIOD_NS) \
	  +ready_low_max=$(PORTS_READY_LOW_MAX) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	tail -1 $@.part | grep -qx "BENCH PASS" || { tail -20 $@.part; exit 1; }
	mv $@.part $@
