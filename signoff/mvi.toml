include = "signoff/mvi.limits.toml"
design = "design.json"

[files]
synth = "build/mvi/synth/mvi.v"
def = "build/mvi/final.def"
gds = "build/mvi/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvi_shift.sdc"]

# the kit's memory models OR their writes, so the testbench's own models stand in
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the scan ports carry no data in the functional mode, but the chains stay timed there with half a period
# outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "register request flag from the APB clock, taken by the two-flop synchronizer of the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "register acknowledge from the core clock, taken by the two-flop synchronizer of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "request fields load only as the request rises and hold until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "answer registers change only when a request is served and hold while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer in every clock it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the tester drives the resets straight to the registers, which shift with them held off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains after the first placement"

# feed points at the chip's 50 um bump pitch on each rail's M9 straps, two rows across the trial outline
[power]
sources.VDD = [
  ["M9", 27.36, 27.92], ["M9", 27.36, 77.92],
  ["M9", 77.36, 27.92], ["M9", 77.36, 77.92],
  ["M9", 127.36, 27.92], ["M9", 127.36, 77.92],
  ["M9", 177.36, 27.92], ["M9", 177.36, 77.92],
  ["M9", 227.36, 27.92], ["M9", 227.36, 77.92],
  ["M9", 277.36, 27.92], ["M9", 277.36, 77.92],
  ["M9", 327.36, 27.92], ["M9", 327.36, 77.92],
  ["M9", 377.36, 27.92], ["M9", 377.36, 77.92],
  ["M9", 427.36, 27.92], ["M9", 427.36, 77.92]]
sources.VSS = [
  ["M9", 54.16, 27.92], ["M9", 54.16, 77.92],
  ["M9", 104.16, 27.92], ["M9", 104.16, 77.92],
  ["M9", 154.16, 27.92], ["M9", 154.16, 77.92],
  ["M9", 204.16, 27.92], ["M9", 204.16, 77.92],
  ["M9", 254.16, 27.92], ["M9", 254.16, 77.92],
  ["M9", 304.16, 27.92], ["M9", 304.16, 77.92],
  ["M9", 354.16, 27.92], ["M9", 354.16, 77.92],
  ["M9", 404.16, 27.92], ["M9", 404.16, 77.92],
  ["M9", 454.16, 27.92], ["M9", 454.16, 77.92]]
