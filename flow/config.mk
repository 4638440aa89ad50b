# design and constraints that the layout stages read: the 1.60 GHz grade (release 2.0). Releases 1.0 and
# 1.1 are built from their release commits (flow/releases.mk).
TOP := mvi
GRADE := mvi_1600
DESIGN_JSON ?= design_1600.json
SDC_FUNC := constraints/mvi_1600_func.sdc
SDC_SHIFT := constraints/mvi_1600_shift.sdc
BUILD ?= build/$(GRADE)
