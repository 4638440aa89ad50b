tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/gating/gate_check.sv
tests/gating/gating_tb.sv
