tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/mvi_tb.sv
