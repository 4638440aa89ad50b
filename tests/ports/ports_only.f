tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/ports/ports_only_tb.sv
