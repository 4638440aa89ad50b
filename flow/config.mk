# design and constraints that the layout stages read
TOP := mvi
SDC_FUNC := constraints/mvi_func.sdc
SDC_SHIFT := constraints/mvi_shift.sdc
BUILD ?= build/mvi
