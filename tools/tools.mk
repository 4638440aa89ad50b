# the team's tools and how each step calls them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS_SYNTH ?= 4
THREADS_LAYOUT ?= 8
MACROS := fakeram_256x128 fakeram_256x64

# synthesis
SYNTH = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(4) \
        SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS_SYNTH) PLATFORM_DIR=$(PLATFORM_DIR) \
        gatesyn tools/synth.tcl > $(4)/synth.log 2>&1

# layout stages: one Tcl script in the router, with the stage's settings in the environment
LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(THREADS_LAYOUT) laypnr -exit

# pictures and reading layouts back
OPENROAD = openroad -no_init -exit
OPENROAD_PYTHON = openroad -python -no_init -exit

# sign-off
SIGNOFF = signoff

# simulation of the testbench
SIMULATE = poppy

# equivalence
EQUIV = eqcheck

# scripts of the project
PYTHON = python3
