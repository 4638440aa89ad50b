# Release 1.x's limits (1.40 GHz) on the RTL of record. On main this configuration serves the testbench
# (`make bench-1400`: lock, design, bench); the layouts that it signed off, releases 1.0 and 1.1, are built
# and signed off from their release commits with their own copies of it (flow/releases.mk). The grade's
# configuration is signoff/mvi_1600.toml.
include = "signoff/mvi.limits.toml"
design = "design.json"

# every tool's time-out doubled: at 103,000 cells the RTL comparison leans on 64 random runs of 20,000 cycles for
# the six bits of the slot count (a 64-input population count that the proof leaves undecided), and in a whole
# run at four cores it took about 14 minutes against 7 alone; the CI run of 4527cb9 failed that check, and the
# line that gave its cause lay outside the part of the output that was kept
patience = 2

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

# lockup latches that the scan stitching puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1), one at each change between the clk and pclk trees on a chain, open while the launching clock is low, so that the shift holds across the two trees"

# APB inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts its request in the setup phase on PSEL and holds PREADY low until the answer, so the access phase needs no PENABLE"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable fields are CTRL.ENABLE (bit 0) and the four ERROR bits (bits 3 to 0), so write data bits 31 to 4 are read by no register"

[[allow]]
what = "unread_input"
names = ["plane_data[108]"]
reason = "a slot is loading from its first accepted plane, so the plane's first flag is carried for the interface's sake and read by no logic; the interface lists a plane without first on a free slot among the violations that are not detected"
