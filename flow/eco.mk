# Functional ECO 1 (release 1.1) on the final database of release 1.0. The patch in eco/ is applied to a copy
# of the RTL, models, testbench and cases, and the layout stages after synthesis run again with BUILD set to
# the ECO's own folder, from the ECO stage on.

ECO := eco1
ECO_BUILD := build/$(ECO)
ECO_SOURCE := $(ECO_BUILD)/source
RELEASE_BUILD := build/mvi
ECO_COPIED := rtl tb model tests design.json
# The ECO's clock spread misses the plan's 35 ps, and its flow timing misses setup at SS on one release
# path, which signoff/pending lists under eco1_clock_skew and eco1_flow:slack:slow:setup.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json FINAL=12_eco \
  EQUIV_DIR=$(abspath $(ECO_BUILD)/equiv) SIM_OUT=$(ECO_BUILD)/sim CLOCK_PENDING=eco1_clock_skew GATE_NAME=eco1_flow

# the patched copy, and a design description that names its files and gives the testbench its cases
$(ECO_SOURCE)/applied: $(call stamp,eco_source,eco/$(ECO).patch flow/eco.mk $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < eco/$(ECO).patch
	sed -E -e 's#"(rtl|tb|model|tests)/#"$(ECO_SOURCE)/\1/#' -e 's#"(\+test=[^"]*)"#"\1 +case_dir=$(ECO_SOURCE)/tests/cases"#' \
	  $(ECO_SOURCE)/design.json > $(ECO_BUILD)/design.json
	touch $@

# The stage reads the release's synthesis next to the ECO's, and starts from the release's final database.
ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIB = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

# New registers get leaf buffers of their own, each for at most this many, and repair of
# the new logic keeps the margins of the recovery floors.
ECO_LEAF_SINKS ?= 30
ECO_PARENT_LEAVES ?= 5
ECO_LEAF_JOIN ?= 2
ECO_SETUP_MARGIN ?= 22
ECO_HOLD_MARGIN ?= 16
ECO_RELEASE_HOLD_MARGIN ?= 6
ECO_DENSITY ?= 0.9

$(ECO_BUILD)/12_eco_edits.tcl: $(ECO_BUILD)/synth/$(TOP).v $(RELEASE_BUILD)/synth/$(TOP).v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --release $(RELEASE_BUILD)/synth/$(TOP).v --patched $(ECO_BUILD)/synth/$(TOP).v \
	  --lef $(ECO_LEF) --lib $(ECO_LIB) --prefix $(ECO) --tcl $@ --report $(ECO_BUILD)/12_eco_cones.txt

$(ECO_BUILD)/12_eco.odb: $(RELEASE_BUILD)/11_finish.odb $(ECO_BUILD)/12_eco_edits.tcl \
  $(call stamp,12_eco,flow/eco_functional.tcl $(BACK_SOURCES))
	$(BACK_ENV) ECO_START=$(RELEASE_BUILD)/11_finish.odb ECO_EDITS=$(ECO_BUILD)/12_eco_edits.tcl ECO_PREFIX=$(ECO) \
	  ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_PARENT_LEAVES=$(ECO_PARENT_LEAVES) ECO_LEAF_JOIN=$(ECO_LEAF_JOIN) ECO_DENSITY=$(ECO_DENSITY) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RELEASE_HOLD_MARGIN=$(ECO_RELEASE_HOLD_MARGIN) \
	  $(LAYOUT) flow/eco_functional.tcl > $(ECO_BUILD)/12_eco.log 2>&1 || (tail -20 $(ECO_BUILD)/12_eco.log; exit 1)
$(ECO_BUILD)/12_eco.odb: THREADS_LAYOUT = 4

.PHONY: eco-source eco-synth eco-stage eco eco-bench eco-verify eco-gate eco-equiv eco-xcheck eco-handoff-update eco-signoff eco-picture

eco-source: $(ECO_SOURCE)/applied

eco-synth: eco-source
	$(ECO_MAKE) synth

eco-stage: eco-synth $(RELEASE_BUILD)/11_finish.odb
	$(ECO_MAKE) $(ECO_BUILD)/12_eco.odb

# the ECO's layout, GDS, hand-off views and the project's own checks of them
eco: eco-stage
	$(ECO_MAKE) final views handoff clock-report vt scan-shift

eco-gate: eco-stage
	$(ECO_MAKE) flow-gate

eco-equiv: eco-stage
	$(ECO_MAKE) equiv

eco-xcheck: eco-source
	$(ECO_MAKE) -f tools/sim.mk sim-xcheck

eco-handoff-update: eco
	mkdir -p handoff/$(ECO)
	cp $(addprefix $(ECO_BUILD)/handoff/,$(HANDOFF_VIEWS)) handoff/$(ECO)/

# the ECO's testbench on the patched RTL, and with coverage and mutants
eco-bench: eco-source
	$(call run_signoff,eco_bench,--only lock$(comma)design$(comma)bench,$(ECO))

eco-verify: eco-source
	$(call run_signoff,eco_verify,-j 8 --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(ECO))

eco-signoff: eco eco-xcheck
	$(call run_signoff,$(ECO),-j 4 $(SIGNOFF_FLAGS),$(ECO))

# the README's picture of the ECO layout, with the cells that the ECO added in red
eco-picture: $(ECO_BUILD)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(RELEASE_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --lef $(ECO_LEF) --scale 2 --out doc/eco_1.png
