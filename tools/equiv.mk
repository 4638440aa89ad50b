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
