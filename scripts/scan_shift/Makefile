# make -f scripts/scan_shift/Makefile NETLIST=... OUT=..., from the root of the repository

# The model is compiled without optimization. At -Os the C++ of a 120,000-cell netlist took 35 minutes to
# build, and at -O0 it builds in 6 and shifts in 2.

NETLIST ?= build/mvi/12_views/mvi.v
OUT ?= build/mvi/scan_shift
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
VERILATOR ?= verilator
MEMORIES ?= tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SEED ?= 1
HERE := scripts/scan_shift

$(OUT)/passed: $(NETLIST) $(HERE)/prepare.py $(HERE)/scan_shift_tb.sv $(MEMORIES)
	rm -f $@
	$(PYTHON) $(HERE)/prepare.py --netlist $(NETLIST) --models $(PLATFORM_DIR)/verilog/stdcell --out $(OUT)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module scan_shift_tb -Mdir $(OUT)/obj $(HERE)/scan_shift_tb.sv $(NETLIST) $(OUT)/cells.v \
	  $(MEMORIES) > $(OUT)/build.log 2>&1 || (tail -30 $(OUT)/build.log; exit 1)
	$(OUT)/obj/Vscan_shift_tb +chains=$(OUT)/chains.hex +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	  > $(OUT)/run.log 2>&1 || (tail -30 $(OUT)/run.log; exit 1)
	tail -17 $(OUT)/run.log
	touch $@
