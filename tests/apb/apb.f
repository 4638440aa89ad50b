rtl/mvi_sync.sv
rtl/mvi_reset_sync.sv
rtl/mvi_clock_gate.sv
rtl/mvi_apb_bridge.sv
rtl/mvi_regs.sv
tests/apb/apb_tb.sv
