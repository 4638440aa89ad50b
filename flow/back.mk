# stages after placement, each from the database of the one before

LAYOUT_HOOKS ?= tools/hooks
FINAL ?= 11_finish
BACK_ENV = LAYOUT_DIR=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
BACK_SOURCES = flow/setup.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) flow/config.mk tools/tools.mk $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# Detailed routing starts only if global routing leaves the slow corner within this many ps of setup.
ROUTE_SETUP_FLOOR ?= -20

define back_stage
$(BUILD)/$(1).odb: $(2) $$(call stamp,$(1),$(3) $(BACK_SOURCES))
	$$(BACK_ENV) $(4) $$(LAYOUT) $(firstword $(3)) > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
endef
$(eval $(call back_stage,8_cts,$(BUILD)/7_place.odb,flow/cts.tcl,))
$(eval $(call back_stage,9_global_route,$(BUILD)/8_cts.odb,flow/route.tcl,ROUTE_STEP=global))
$(eval $(call back_stage,10_detail_route,$(BUILD)/9_global_route.odb,flow/route.tcl,\
  ROUTE_STEP=detail ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR)))
$(eval $(call back_stage,10_eco,$(BUILD)/10_detail_route.odb,flow/eco.tcl $(ECO_EDITS) $(ECO_SPEF),\
  ECO_EDITS=$(ECO_EDITS) ECO_SPEF=$(ECO_SPEF)))
$(eval $(call back_stage,10_recover,$(BUILD)/10_eco.odb,flow/recover.tcl,))
$(eval $(call back_stage,11_finish,$(BUILD)/10_recover.odb,flow/finish.tcl,))

# the router's and the recovery's own thread counts, so that their results do not move with the machine
$(BUILD)/10_detail_route.odb: THREADS_LAYOUT = 8
$(BUILD)/10_eco.odb: THREADS_LAYOUT = 8
$(BUILD)/10_recover.odb: THREADS_LAYOUT = 4

# GDS with the cells' own layouts as instances; the memories stay black boxes
GDS := $(BUILD)/$(FINAL).gds
$(GDS): $(BUILD)/$(FINAL).odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(BUILD)/$(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --top $(TOP) --out $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# the final layout under the names that sign-off reads
$(BUILD)/final.def: $(BUILD)/$(FINAL).odb
	cp $(BUILD)/$(FINAL).def $@
$(BUILD)/final.gds: $(GDS)
	cp $< $@

# hand-off views, one corner a session
VIEWS := $(BUILD)/12_views
$(VIEWS)/mvi_%.lib: $(BUILD)/$(FINAL).odb $(call stamp,12_views,flow/views.tcl $(BACK_SOURCES))
	$(BACK_ENV) VIEW_CORNER=$* FINAL_STAGE=$(FINAL) $(LAYOUT) flow/views.tcl > $(BUILD)/12_views_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/12_views_$*.log; exit 1)
# the corner-free views come from the slow session
$(VIEWS)/mvi_FF.lib: $(VIEWS)/mvi_SS.lib

# Hand-off views as they are committed in handoff/, each with a first line that names its generator. The
# netlist, GDS and SPEF stay in the build.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := mvi.lef mvi_SS.lib mvi_FF.lib mvi_func.sdc mvi_shift.sdc
$(HANDOFF)/%: $(VIEWS)/mvi_SS.lib $(VIEWS)/mvi_FF.lib scripts/handoff_view.py
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_view.py $(VIEWS)/$* $@

# the committed views, renewed from the build
handoff-update: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	mkdir -p handoff/$(GRADE)
	cp $^ handoff/$(GRADE)/

# the hand-off timing views against release 2.3's, arc by arc, changes over 10 ps listed
LIBERTY_RELEASE := 54dbd42
LIBERTY_NEW_ARCS :=
$(BUILD)/liberty_compare_%.txt: $(HANDOFF)/mvi_%.lib scripts/compare_liberty.py
	git show $(LIBERTY_RELEASE):handoff/$(GRADE)/mvi_$*.lib > $(BUILD)/release_mvi_$*.lib
	$(PYTHON) scripts/compare_liberty.py $(LIBERTY_NEW_ARCS) $(BUILD)/release_mvi_$*.lib $< > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# the grade's LEF against release 1.1's: the same size and the same pins
LEF_RELEASE := handoff/eco1/mvi.lef
$(BUILD)/lef_compare.txt: $(HANDOFF)/mvi.lef $(LEF_RELEASE) scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py $(LEF_RELEASE) $(HANDOFF)/mvi.lef > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply, an unrouted net, a router violation or negative slack, unless signoff/pending lists it.
GATE = $(BUILD)/gate
flow-gate: $(GATE)/passed
$(GATE)/passed: $(BUILD)/$(FINAL).odb flow/gate.tcl signoff/pending $(BACK_SOURCES)
	rm -f $@
	$(BACK_ENV) GATE_DB=$(BUILD)/$(FINAL).odb GATE_SPEF=$(BUILD)/$(FINAL).spef GATE_DRC=$(BUILD)/$(FINAL)_drc.rpt GATE_NAME=$(GATE_NAME) \
	  GATE_OUT=$(GATE) $(LAYOUT) flow/gate.tcl > $(BUILD)/gate.log 2>&1 || (cat $(GATE)/gate.txt || tail -20 $(BUILD)/gate.log; exit 1)
	cat $(GATE)/gate.txt
	touch $@

# the gate on a copy of the finished layout with one planted fault of each kind, once with the project's
# pending list and once with slack listed as pending
GATE_FAULTS = $(BUILD)/gate_faults
gate_fault_run = ! $(BACK_ENV) GATE_DB=$(GATE_FAULTS)/faulted.odb GATE_EXTRA_SDC=$(GATE_FAULTS)/faulted.sdc \
  GATE_DRC=$(GATE_FAULTS)/drc.rpt GATE_SPEF=$(BUILD)/11_finish.spef GATE_PENDING=$(2) GATE_OUT=$(GATE_FAULTS)/$(1) \
  $(LAYOUT) flow/gate.tcl > $(GATE_FAULTS)/$(1).log 2>&1 || { tail -5 $(GATE_FAULTS)/$(1).log; exit 1; }; \
  cat $(GATE_FAULTS)/$(1)/gate.txt
gate-faults: $(BUILD)/11_finish.odb flow/gate.tcl flow/gate_faults.tcl
	$(BACK_ENV) GATE_OUT=$(GATE_FAULTS) $(LAYOUT) flow/gate_faults.tcl > $(GATE_FAULTS).log 2>&1 \
	  || (tail -20 $(GATE_FAULTS).log; exit 1)
	$(call gate_fault_run,project,signoff/pending)
	$(call gate_fault_run,planted,$(GATE_FAULTS)/pending)
	cd $(GATE_FAULTS) && for row in "fail +sdc" "fail +constrained" "fail +macros" "fail +placement" "fail +grid" \
	  "fail +routing +nets" "fail +routing +drc" "fail +slack +slow:setup" "fail +slack +slow:hold" \
	  "pending +slack +slow:setup"; do \
	  grep -Eq "^$$row" project/gate.txt planted/gate.txt || { echo "gate missed: $$row"; exit 1; }; \
	done
	@echo "gate faults: every planted fault failed its check"

# clock arrival at the registers, Vt mix and scan shift, on the final layout. The clock report's targets are
# a listed miss of release 2.1, under this key in signoff/pending.
CLOCK_PENDING ?= mvi_1600_clock_tree
$(BUILD)/clock_%.txt: $(VIEWS)/mvi_%.lib scripts/report_clock.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(BUILD)/$(FINAL).def CLOCK_SPEF=$(VIEWS)/mvi_$*.spef CLOCK_CORNER=$* CLOCK_PENDING=$(CLOCK_PENDING) CLOCK_TABLE=$(BUILD)/clock_$*.tsv \
	  SDC=$(SDC_FUNC) CLOCK_REPORT=$@ $(OPENROAD) scripts/report_clock.tcl > $(BUILD)/clock_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/clock_$*.log; exit 1)
$(BUILD)/clock_spread_%.txt: $(BUILD)/clock_%.txt scripts/clock_spread.py
	$(PYTHON) scripts/clock_spread.py $(BUILD)/clock_$*.tsv > $@.new
	mv $@.new $@
	cat $@
$(BUILD)/vt.txt: $(BUILD)/$(FINAL).odb scripts/report_vt.py
	$(PYTHON) scripts/report_vt.py --def $(BUILD)/$(FINAL).def --lef-dir $(PLATFORM_DIR)/lef \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM > $@.new \
	  || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@
$(BUILD)/scan_shift/passed: $(VIEWS)/mvi_SS.lib $(wildcard scripts/scan_shift/*)
	$(MAKE) -f scripts/scan_shift/Makefile NETLIST=$(VIEWS)/mvi.v OUT=$(BUILD)/scan_shift \
	  PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON)

.PHONY: cts global-route detail-route recover finish gds final views handoff handoff-update eco clock-report vt scan-shift lef-compare liberty-compare back flow-gate gate-faults
cts: $(BUILD)/8_cts.odb
global-route: $(BUILD)/9_global_route.odb
detail-route: $(BUILD)/10_detail_route.odb
recover: $(BUILD)/10_recover.odb
finish: $(BUILD)/11_finish.odb
gds: $(GDS)
final: $(BUILD)/final.def $(BUILD)/final.gds
views: $(VIEWS)/mvi_SS.lib $(VIEWS)/mvi_FF.lib
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
eco: $(BUILD)/10_eco.odb
clock-report: $(BUILD)/clock_SS.txt $(BUILD)/clock_FF.txt $(BUILD)/clock_spread_SS.txt $(BUILD)/clock_spread_FF.txt
vt: $(BUILD)/vt.txt
scan-shift: $(BUILD)/scan_shift/passed
lef-compare: $(BUILD)/lef_compare.txt
liberty-compare: $(BUILD)/liberty_compare_SS.txt $(BUILD)/liberty_compare_FF.txt
back: final views handoff clock-report vt scan-shift lef-compare liberty-compare
