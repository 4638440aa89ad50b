include tools/tools.mk
include flow/config.mk


RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_OUT := build/signoff
SHELL := /bin/bash
comma := ,

.PHONY: all measure synth size-report floorplan macros pins taps pdn scan place report rank picture check-floorplan model bench bench-1400 verify early lock equiv-placed signoff ci clean
all: place

# a stamp holds the hashes of a stage's source files and is rewritten only when they change, so a stage
# reruns on a change of content and not on a touch
stamp = $(shell mkdir -p $(BUILD)/stamps; sha256sum $(2) > $(BUILD)/stamps/$(1).new; \
  cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) || mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1); \
  rm -f $(BUILD)/stamps/$(1).new)$(BUILD)/stamps/$(1)

# synthesis, with the views in flow/cells in place of the RTL modules of the same name
SYNTH_FILES = $(foreach file,$(RTL_FILES),$(firstword $(wildcard flow/cells/$(basename $(notdir $(file))).v) $(file)))
NETLIST := $(BUILD)/synth/$(TOP).v
$(NETLIST): $(call stamp,synth,$(SYNTH_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)
	mkdir -p $(BUILD)/synth
	$(call SYNTH,$(TOP),$(SYNTH_FILES),$(SDC_FUNC),$(BUILD)/synth) || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h 'FLOW-040' $(BUILD)/synth/synth.log

# cells, registers and area of each unit, from a synthesis that keeps the modules as groups of cells
SIZE := $(BUILD)/size
size-report: $(SIZE)/size.txt
$(SIZE)/size.txt: $(call stamp,size,$(SYNTH_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk) scripts/report_size.py
	mkdir -p $(SIZE)
	SYNTH_BY_UNIT=1 $(call SYNTH,$(TOP),$(SYNTH_FILES),$(SDC_FUNC),$(SIZE)) || (tail -20 $(SIZE)/synth.log; exit 1)
	$(PYTHON) scripts/report_size.py --netlist $(SIZE)/$(TOP).v --lef-dir $(PLATFORM_DIR)/lef > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# layout stages, each from the database of the one before
LAYOUT_ENV = LAYOUT_DIR=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC_FUNC)
define stage
$(BUILD)/$(1).odb: $(2) $$(call stamp,$(1),flow/setup.tcl $(3) $(SDC_FUNC) flow/config.mk tools/tools.mk)
	$$(LAYOUT_ENV) $$(LAYOUT) $(firstword $(3)) > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
endef
$(eval $(call stage,1_floorplan,$(NETLIST),flow/floorplan.tcl))
$(eval $(call stage,2_macros,$(BUILD)/1_floorplan.odb,flow/macros.tcl))
$(eval $(call stage,3_pins,$(BUILD)/2_macros.odb,flow/pins.tcl handoff/eco1/mvi.lef))
$(eval $(call stage,4_taps,$(BUILD)/3_pins.odb,flow/tapcell.tcl))
$(eval $(call stage,5_pdn,$(BUILD)/4_taps.odb,flow/pdn.tcl))
$(eval $(call stage,6_scan,$(BUILD)/5_pdn.odb,flow/scan.tcl))
$(eval $(call stage,7_place,$(BUILD)/6_scan.odb,flow/place.tcl flow/scan_chains.tcl))
$(eval $(call stage,8_global_route,$(BUILD)/7_place.odb,flow/report.tcl))

# misses at the grade's period by unit, on the placed design before the clock tree, with every logic cell
# RVT, the placement's own mix, all LVT and all SLVT
rank: $(BUILD)/8_rank.txt
$(BUILD)/8_rank.txt: $(BUILD)/7_place.odb flow/rank.tcl
	RANK_DB=$< RANK_OUT=$@ $(LAYOUT_ENV) $(LAYOUT) flow/rank.tcl > $(BUILD)/8_rank.log 2>&1 || (tail -20 $(BUILD)/8_rank.log; exit 1)

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
macros: $(BUILD)/2_macros.odb
pins: $(BUILD)/3_pins.odb
taps: $(BUILD)/4_taps.odb
pdn: $(BUILD)/5_pdn.odb
scan: $(BUILD)/6_scan.odb
place: $(BUILD)/7_place.odb
report: $(BUILD)/8_global_route.odb

# layout picture and routing demand map of the placed design
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/7_place.def PICTURE_LAYERS="" PICTURE_RESOLUTION=0.25 \
  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) flow/picture.tcl
picture: $(BUILD)/layout.png $(BUILD)/congestion.png
$(BUILD)/layout.png: $(BUILD)/7_place.odb flow/picture.tcl
	PICTURE_FILE=$@ PICTURE_HEATMAP="" $(PICTURE) > $(BUILD)/layout.log 2>&1
$(BUILD)/congestion.png: $(BUILD)/7_place.odb flow/picture.tcl
	PICTURE_FILE=$@ PICTURE_HEATMAP="Estimated Congestion (RUDY)" $(PICTURE) > $(BUILD)/congestion.log 2>&1

# the README's picture of the grade's final layout, with the lane operand registers that take the bank read
# data in red
PICTURE_LEF = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
doc-picture: $(BUILD)/final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/final.def --lef $(PICTURE_LEF) \
	  --mark 'u_lane\.operand_word' --scale 2 --out doc/layout_1600.png

# the current release's layout with its clock gates in red
doc-picture-gates: $(BUILD)/final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/final.def --lef $(PICTURE_LEF) \
	  --mark 'clock_gate\.u_icg' --scale 2 --out doc/layout_2_4.png

# floorplan and scan targets held to the placed design: the die and pins of release 1.1's view, the chains
# and the routing layers
check-floorplan: $(BUILD)/7_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(BUILD)/1_floorplan.def --scan $(BUILD)/6_scan.def \
	  --placed $(BUILD)/7_place.def --flow flow --same-as handoff/eco1/mvi.lef --limits signoff/$(GRADE).limits.toml \
	  --max-utilization 62.0

# power by unit from a sign-off run's instance table, how each unit's registers hold in the synthesized
# netlist, the clock energy of a flop and of a clock gate, and what the memories' part of the power holds
MEASURE = $(BUILD)/measure
measure: $(MEASURE)/power_by_unit.txt $(MEASURE)/register_holds.txt $(MEASURE)/macro_power.txt
$(MEASURE)/macro_power.txt: $(SIGNOFF_OUT)/$(GRADE)/report.json scripts/macro_power.py
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/macro_power.py --report $< --instances $(SIGNOFF_OUT)/$(GRADE)/power/instances.tsv \
	  --limits signoff/$(GRADE).limits.toml > $@.new
	mv $@.new $@
	cat $@
$(MEASURE)/clock_energy.txt: $(BUILD)/final.def $(SIGNOFF_OUT)/$(GRADE)/report.json scripts/clock_gate_energy.py
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/clock_gate_energy.py --platform $(PLATFORM_DIR) --def $(BUILD)/final.def \
	  --report $(SIGNOFF_OUT)/$(GRADE)/report.json --out $(MEASURE)/clock_energy.tsv > $@.new
	mv $@.new $@
$(MEASURE)/power_by_unit.txt: $(MEASURE)/clock_energy.txt scripts/power_by_unit.py scripts/block_units.py
	$(PYTHON) scripts/power_by_unit.py --platform $(PLATFORM_DIR) --report $(SIGNOFF_OUT)/$(GRADE)/report.json \
	  --instances $(SIGNOFF_OUT)/$(GRADE)/power/instances.tsv --def $(BUILD)/final.def \
	  --limits signoff/$(GRADE).limits.toml --clock-energy $(MEASURE)/clock_energy.tsv \
	  --out $(MEASURE)/power_by_unit.tsv > $@.new
	mv $@.new $@
	cat $@
$(MEASURE)/register_holds.txt: $(NETLIST) $(BUILD)/6_scan.odb scripts/register_holds.py scripts/block_units.py
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/register_holds.py --platform $(PLATFORM_DIR) --netlist $(NETLIST) \
	  --registers $(BUILD)/synth/$(TOP).registers.tsv --scan $(BUILD)/6_scan.def \
	  --floorplan $(BUILD)/1_floorplan.def --out $(MEASURE) > $@.new
	mv $@.new $@
	cat $@

model:
	$(MAKE) -C model/murphi

# A sign-off run keeps its output in build/signoff/NAME.log. On a failure the failed checks' own lines are
# printed again at the end, where a shortened log still shows them. A third argument names the
# configuration other than the grade's.
run_signoff = @mkdir -p $(SIGNOFF_OUT); set -o pipefail; \
  $(SIGNOFF) run signoff/$(or $(3),$(GRADE)).toml $(2) --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log || \
  { echo "== failed checks, as printed above =="; \
    awk '/^(FAIL|ERROR)/{p=1} /^(PASS|N\/A|OPEN)/{p=0} p' $(SIGNOFF_OUT)/$(1).log | head -60; \
    grep '^SIGNOFF' $(SIGNOFF_OUT)/$(1).log; exit 1; }

bench:
	$(call run_signoff,bench,--only lock$(comma)design$(comma)bench)

# the same testbench at release 1.x's limits and 714 ps
bench-1400:
	$(call run_signoff,bench_1400,--only lock$(comma)design$(comma)bench,mvi)

# the testbench with coverage and mutants
verify:
	$(call run_signoff,verify,-j 8 --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

early: $(BUILD)/7_place.odb
	$(call run_signoff,early,--early $(BUILD)/7_place.def)

lock:
	$(call run_signoff,lock,--only lock)

# equivalence of the placed netlist to the RTL
equiv-placed: place
	$(MAKE) equiv EQUIV_STAGE=7_place

# The whole sign-off of the grade's final layout, in both modes at every corner, after the project's own
# checks of the layout (scan shift, Vt mix, clock arrival) and the four-state simulation. It fails on any miss
# that signoff/pending does not list. SIGNOFF_FLAGS passes more options: --record writes the run's figures to
# runs/signoff.csv, and --release applies the release bars and compares the figures with that record, so the
# two go in runs of their own. Releases 1.0 and 1.1 have targets of their own (flow/releases.mk).
SIGNOFF_FLAGS ?=
signoff: back sim-xcheck
	$(call run_signoff,$(GRADE),-j 4 $(SIGNOFF_FLAGS))

# the testbench with coverage and mutants and the same testbench at release 1.x's limits, the four-state
# simulation, the port testbench, the clock gates' lockstep runs and the proof of the RTL against release 2.0's
# with the repairs, the grade's flow at full size through detailed routing to the finished layout with the
# flow gate and the proof of that layout's netlist against the RTL, the early constraint check and the
# floorplan and scan check on its placement, and release 1.0 rebuilt from its release commit and held to its
# final DEF's md5
ci: verify bench-1400 sim-xcheck sim-ports sim-gating equiv-release flow-gate equiv early check-floorplan release-1.0

clean:
	rm -rf $(BUILD)

include tools/sim.mk
include flow/back.mk
include tools/equiv.mk
include flow/releases.mk
