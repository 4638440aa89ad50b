# equivalence of the netlists to the RTL

EQUIV_DIR ?= $(abspath build/equiv)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200
EQUIV_STAGE ?= $(or $(FINAL),11_finish)
EQUIV_ODB ?= $(BUILD)/$(EQUIV_STAGE).odb
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_REF = gatesyn ref --top $(TOP) $(foreach macro,$(MACROS),--lib $(EQUIV_LIB_DIR)/$(macro).lib) \
  --threads $(EQUIV_THREADS)

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# build folder with every input one folder below
EQUIV_REAL = $(realpath $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR))

# reference
$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) tools/equiv.mk
	mkdir -p $(@D)
	$(EQUIV_REF) --findings $@.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (cat $(EQUIV_DIR)/ref.log; exit 1)

# The flow's synthesis is run again with its stages written out, which guide the search. The run must give
# the flow's netlist byte for byte, or the stages would describe another netlist.
$(EQUIV_DIR)/in/stages/hints.lec: $(EQUIV_DIR)/in/synth.v tools/equiv/synth_stages.tcl
	rm -rf $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/resynth
	mkdir -p $(EQUIV_DIR)/resynth
	EQUIV_STAGES=$(EQUIV_DIR)/in/stages \
	  $(subst tools/synth.tcl,tools/equiv/synth_stages.tcl,$(call SYNTH,$(TOP),$(SYNTH_FILES),$(SDC_FUNC),$(EQUIV_DIR)/resynth)) \
	  || (tail -20 $(EQUIV_DIR)/resynth/synth.log; exit 1)
	cmp $(NETLIST) $(EQUIV_DIR)/resynth/$(TOP).v

# The copies are refreshed on every call, since BUILD or EQUIV_ODB can name an older file than the last
# copy. The synthesized one keeps its time stamp when its content is unchanged.
$(EQUIV_DIR)/in/synth.v: $(NETLIST) equiv-refresh
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# layout netlist without fill, taps and decaps, and a copy without the scan outputs
$(EQUIV_DIR)/in/$(EQUIV_STAGE).v: $(EQUIV_ODB) tools/equiv/write_netlist.tcl equiv-refresh
	mkdir -p $(@D)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_ODB=$< EQUIV_NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v EQUIV_CHECKED=$@ \
	  $(LAYOUT) tools/equiv/write_netlist.tcl > $(EQUIV_DIR)/layout.log 2>&1 || (tail -20 $(EQUIV_DIR)/layout.log; exit 1)

# job file from the template, then the check; any exit but 0 fails, including 2 (no answer)
equiv_job = mkdir -p $(EQUIV_DIR)/$(1) && sed -e "s|@GOLDEN@|$(2)|; s|@CANDIDATE@|$(3)|; s|@NAME@|$(1)|g" \
  -e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|' \
  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
  tools/equiv/job.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
equiv_run = (cd $(EQUIV_REAL) || exit 5; start=$$(date +%s); $(EQUIV) --config $(1)/job.yaml > $(1)/run.log 2>&1; \
  status=$$?; grep -h 'Verdict' $(1)/run.log; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status)
empty :=
space := $(empty) $(empty)
comma := ,

# the RTL as golden is read in word cells, with the synthesis stages as hints
EQUIV_RTL_KEYS = printf "coarse_cells: true\nhints: ['in/stages']\n" >> $(EQUIV_DIR)/$(1)/job.yaml

.PHONY: equiv-synth equiv equiv-fault equiv-refresh
equiv-refresh:

equiv-synth: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/in/stages/hints.lec tools/equiv/job.yaml.in
	$(call equiv_job,synth,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/synth.v'$(comma) 'in/ref.v.boxes'])
	$(call EQUIV_RTL_KEYS,synth)
	$(call equiv_run,synth)

# The layout is proved against the synthesized netlist, which equiv-synth proves against the RTL. The
# direct check of the RTL against the layout found no register pairing within 20 minutes.
$(EQUIV_DIR)/in/synth_scan.v: $(EQUIV_DIR)/in/synth.v tools/equiv/remove_output.py
	$(PYTHON) tools/equiv/remove_output.py --port scan_out $< $@

equiv: equiv-synth $(EQUIV_DIR)/in/synth_scan.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v
	$(call equiv_job,$(EQUIV_STAGE),'in/synth_scan.v','in/$(EQUIV_STAGE).v')
	$(call equiv_run,$(EQUIV_STAGE))

# The check must reject a layout netlist with the inputs of one gate swapped. A difference (exit 1) or no
# answer (exit 2) both fail equiv, while a refused job or a tool that cannot run says nothing of the fault.
equiv-fault: $(EQUIV_DIR)/in/synth_scan.v $(EQUIV_DIR)/in/$(EQUIV_STAGE).v tools/equiv/swap_pins.py
	$(PYTHON) tools/equiv/swap_pins.py $(EQUIV_DIR)/in/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/fault.v
	$(call equiv_job,fault,'in/synth_scan.v','in/fault.v')
	$(call equiv_run,fault); status=$$?; test $$status -eq 1 || test $$status -eq 2

# The RTL against release 2.0's with the later repairs, with registers paired by name. The checker refuses word cells
# in a candidate, so the new RTL is lowered to Yosys's gate cells, and the lower job proves the lowering.
# Both designs read the block's clock gate as the kit's gate, which the checker takes for the load enable
# of its flops, and the gate job proves that the RTL gate acts as that enable.
EQUIV_BASE ?= f14bbb7
# release 2.0 with the repairs of the later releases, as in the lockstep testbench
EQUIV_REPAIRS ?= tests/gating/repairs.patch
EQUIV_RTL_DIR ?= rtl
EQUIV_RELEASE = $(EQUIV_DIR)/release
EQUIV_GATE_LIB = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_RELEASE_LIBS = $(EQUIV_GATE_LIB) $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_RELEASE_REF = $(EQUIV_REF) --lib $(EQUIV_GATE_LIB)
EQUIV_FUNCTIONAL = {scan_en: 0, scan_mode: 0}

# the views of flow/cells stand in for the RTL modules of the same name, as in synthesis
equiv_views = $(foreach file,$(1),$(firstword $(wildcard $(2)flow/cells/$(basename $(notdir $(file))).v) $(2)$(file)))
EQUIV_NEW_FILES = $(call equiv_views,$(patsubst rtl/%,$(EQUIV_RTL_DIR)/%,$(RTL_FILES)),)

# the inputs are rebuilt when the base commit or the content of the new RTL changes, as with the stamps
# of the flow, since another RTL folder can hold older files
EQUIV_BASE_ID = $(shell mkdir -p $(BUILD)/stamps; git rev-parse $(EQUIV_BASE)^{commit} > $(BUILD)/stamps/equiv_base.new 2> /dev/null; \
  cmp -s $(BUILD)/stamps/equiv_base.new $(BUILD)/stamps/equiv_base || mv $(BUILD)/stamps/equiv_base.new $(BUILD)/stamps/equiv_base; \
  rm -f $(BUILD)/stamps/equiv_base.new)$(BUILD)/stamps/equiv_base

$(EQUIV_RELEASE)/base/$(DESIGN_JSON): $(EQUIV_BASE_ID) tools/equiv.mk $(EQUIV_REPAIRS)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(EQUIV_BASE) rtl flow/cells $(DESIGN_JSON) | tar -x -m -C $(@D)
	patch -p1 --forward --batch --quiet -d $(@D) < $(EQUIV_REPAIRS)

$(EQUIV_RELEASE)/in/golden.v: $(EQUIV_RELEASE)/base/$(DESIGN_JSON)
	mkdir -p $(@D)
	$(EQUIV_RELEASE_REF) -o $@ --findings $@.findings \
	  $(call equiv_views,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))'),$(<D)/) \
	  > $(EQUIV_RELEASE)/golden.log 2>&1 || (cat $(EQUIV_RELEASE)/golden.log; exit 1)

$(EQUIV_RELEASE)/in/candidate_words.v: $(call stamp,equiv_release,$(EQUIV_NEW_FILES)) tools/equiv.mk
	mkdir -p $(@D)
	$(EQUIV_RELEASE_REF) -o $@ --findings $@.findings $(EQUIV_NEW_FILES) > $(EQUIV_RELEASE)/candidate.log 2>&1 \
	  || (cat $(EQUIV_RELEASE)/candidate.log; exit 1)

EQUIV_GATE_FILES = $(EQUIV_RTL_DIR)/mvi_clock_gate.sv tools/equiv/gate_check.sv
$(EQUIV_RELEASE)/in/gate_load.v $(EQUIV_RELEASE)/in/gate_clocked_words.v &: $(call stamp,equiv_gate,$(EQUIV_GATE_FILES))
	mkdir -p $(@D)
	gatesyn ref --top gate_load -o $(EQUIV_RELEASE)/in/gate_load.v $(EQUIV_GATE_FILES) > $(EQUIV_RELEASE)/gate.log 2>&1
	gatesyn ref --top gate_clocked -o $(EQUIV_RELEASE)/in/gate_clocked_words.v $(EQUIV_GATE_FILES) >> $(EQUIV_RELEASE)/gate.log 2>&1

# gate-level copies for the candidate side
$(EQUIV_RELEASE)/in/%.v: $(EQUIV_RELEASE)/in/%_words.v tools/equiv/lower.tcl
	EQUIV_WORDS=$< EQUIV_GATES=$@ yosys -q -l $(EQUIV_RELEASE)/lower_$*.log -c tools/equiv/lower.tcl

# job name, template, golden, candidate, constants
equiv_release_job = mkdir -p $(EQUIV_RELEASE)/$(1) && sed -e "s|@GOLDEN@|$(3)|g; s|@CANDIDATE@|$(4)|; s|@NAME@|$(1)|g" \
  -e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|; s|@CONSTANTS@|$(5)|' \
  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_RELEASE_LIBS),'$(lib)'))|" \
  tools/equiv/$(2).yaml.in > $(EQUIV_RELEASE)/$(1)/job.yaml
equiv_release_run = (cd $(EQUIV_REAL)/release || exit 5; start=$$(date +%s); $(EQUIV) --config $(1)/job.yaml > $(1)/run.log 2>&1; \
  status=$$?; grep -h 'Verdict' $(1)/run.log; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status)

.PHONY: equiv-release equiv-release-fault
equiv-release: $(EQUIV_RELEASE)/in/golden.v $(EQUIV_RELEASE)/in/candidate_words.v $(EQUIV_RELEASE)/in/candidate.v \
  $(EQUIV_RELEASE)/in/gate_load.v $(EQUIV_RELEASE)/in/gate_clocked.v tools/equiv/release.yaml.in tools/equiv/gate.yaml.in
	$(call equiv_release_job,gate,gate)
	$(call equiv_release_run,gate)
	$(call equiv_release_job,lower,release,in/candidate_words.v,in/candidate.v,{})
	$(call equiv_release_run,lower)
	$(call equiv_release_job,release,release,in/golden.v,in/candidate.v,$(EQUIV_FUNCTIONAL))
	$(call equiv_release_run,release)
	$(PYTHON) tools/equiv/registers_kept.py $(EQUIV_RELEASE)/in/golden.v $(EQUIV_RELEASE)/in/candidate_words.v

# One term is dropped from the enable of the first new gate whose enable is an OR. The check must fail on
# it with the changed gate among the suspects, as a difference (exit 1) or as no answer (exit 2), which
# the checker gives on this design when it finds no trace from power-up.
equiv-release-fault: $(EQUIV_RELEASE)/in/golden.v $(EQUIV_RELEASE)/in/candidate.v tools/equiv/drop_enable_term.py
	$(PYTHON) tools/equiv/drop_enable_term.py --skip-gates-of $(EQUIV_RELEASE)/in/golden.v \
	  --gate-out $(EQUIV_RELEASE)/fault_gate.txt $(EQUIV_RELEASE)/in/candidate.v $(EQUIV_RELEASE)/in/fault.v
	$(call equiv_release_job,fault,release,in/golden.v,in/fault.v,$(EQUIV_FUNCTIONAL))
	$(call equiv_release_run,fault); status=$$?; test $$status -eq 1 || test $$status -eq 2 || exit 1; \
	  grep -h 'diagnosis: points that differ' $(EQUIV_RELEASE)/fault/run.log | cut -c 40-300; \
	  grep -F "suspect: $$(cat $(EQUIV_RELEASE)/fault_gate.txt) " $(EQUIV_RELEASE)/fault/run.log | cut -c 40-300 | grep .

# One mutant of sign-off's mutation check against the design, with the registers free, so that a mutant
# that changes what a register holds can still be proved at the block's outputs. Sign-off's netlist of all
# mutants is copied with the chosen one switched on (MUTANT, a number of its list) and with none, and the
# two copies are lowered to Yosys's gate cells. The netlist holds no register names of the RTL, and both
# copies number them alike, so every register that the mutant leaves alone has a partner by name, and those
# that it reaches are renamed. The memories are boxes compared at their pins. equiv-mutant-design proves
# the copy with no mutant against the RTL.
MUTANTS_DIR ?= $(SIGNOFF_OUT)/verify/mutants
EQUIV_MUTANT = $(EQUIV_DIR)/mutant
EQUIV_MUTANT_MODE ?= reset
EQUIV_RESET_CYCLES ?= 4
EQUIV_MUTANT_LIBS = $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_MUTANT_JOB = $(MUTANT)_$(EQUIV_MUTANT_MODE)

$(EQUIV_MUTANT)/in/%_words.v: $(MUTANTS_DIR)/mutated.v $(MUTANTS_DIR)/mutants.csv tools/equiv/write_mutant.py
	mkdir -p $(@D)
	$(PYTHON) tools/equiv/write_mutant.py --list $(MUTANTS_DIR)/mutants.csv --number $* $< $@

$(EQUIV_MUTANT)/in/%_gates.v: $(EQUIV_MUTANT)/in/%_words.v tools/equiv/lower_mutant.tcl
	EQUIV_MUTANT=$< EQUIV_GATES=$@ EQUIV_TOP=$(TOP) EQUIV_BOXES=$(MUTANTS_DIR)/boxes.v EQUIV_MACROS="$(MACROS)" \
	  yosys -q -l $(EQUIV_MUTANT)/lower_$*.log -c tools/equiv/lower_mutant.tcl > /dev/null 2>&1 \
	  || (tail -20 $(EQUIV_MUTANT)/lower_$*.log; exit 1)
.PRECIOUS: $(EQUIV_MUTANT)/in/%_words.v $(EQUIV_MUTANT)/in/%_gates.v

# job name, golden, candidate, mode, extra keys
equiv_mutant_job = mkdir -p $(EQUIV_MUTANT)/$(1) && sed -e "s|@GOLDEN@|$(2)|; s|@CANDIDATE@|$(3)|; s|@NAME@|$(1)|g" \
  -e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|; s|@MODE@|$(4)|; s|@CYCLES@|$(EQUIV_RESET_CYCLES)|' \
  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_MUTANT_LIBS),'$(lib)'))|" \
  tools/equiv/mutant.yaml.in > $(EQUIV_MUTANT)/$(1)/job.yaml && printf "$(5)" >> $(EQUIV_MUTANT)/$(1)/job.yaml
equiv_mutant_run = (cd $(EQUIV_REAL)/mutant || exit 5; start=$$(date +%s); $(EQUIV) --config $(1)/job.yaml > $(1)/run.log 2>&1; \
  status=$$?; grep -h 'Verdict' $(1)/run.log; grep -h 'diagnosis: points that differ' $(1)/run.log | cut -c 40-400; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status)

.PHONY: equiv-mutant equiv-mutant-design
equiv-mutant: $(EQUIV_MUTANT)/in/none_gates.v $(EQUIV_MUTANT)/in/$(MUTANT)_gates.v tools/equiv/mutant.yaml.in
	$(call equiv_mutant_job,$(EQUIV_MUTANT_JOB),in/none_gates.v,in/$(MUTANT)_gates.v,$(EQUIV_MUTANT_MODE),)
	$(call equiv_mutant_run,$(EQUIV_MUTANT_JOB))

equiv-mutant-design: $(EQUIV_DIR)/in/ref.v $(EQUIV_MUTANT)/in/none_gates.v tools/equiv/mutant.yaml.in
	mkdir -p $(EQUIV_MUTANT)/in
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_MUTANT)/in/
	$(call equiv_mutant_job,design,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/none_gates.v'$(comma) 'in/ref.v.boxes'],replace,coarse_cells: true\n)
	$(call equiv_mutant_run,design)
