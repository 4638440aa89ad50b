# The 1.60 GHz grade: release 1.1's function built from RTL at 625 ps in release 1.x's outline and pins (release
# 2.0), with register clock gating from release 2.1.
include = "signoff/mvi_1600.limits.toml"
design = "design_1600.json"

# every tool's time-out doubled: at 103,000 cells the RTL comparison leans on 64 random runs of 20,000 cycles for
# the six bits of the slot count (a 64-input population count that the proof leaves undecided), and in a whole
# run at four cores it took about 14 minutes against 7 alone; the CI run of 4527cb9 failed that check, and the
# line that gave its cause lay outside the part of the output that was kept
patience = 2

# Each entry of a lane's output queue has its own clock gate from release 2.1. Sign-off's reading of the RTL then
# names 36 of the queue's bits in the four lanes by their index in the flattened array, entries in reverse
# (queue[142] for entry 8, bit 7), where synthesis keeps every bit as queue[entry][bit], so those bits find no
# partner by name and the result registers that they feed rest on the random runs. The project's own proof
# (make equiv) shows the RTL and the synthesized netlist equal with the registers free.
[[retimed]]
registers = ["lane_slice*.u_lane.queue*"]
reason = "the RTL reading names some bits of the gated output queue by their flattened index, synthesis by entry and bit"

[files]
synth = "build/mvi_1600/synth/mvi.v"
def = "build/mvi_1600/final.def"
gds = "build/mvi_1600/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvi_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvi_1600_shift.sdc"]

# hand-off views, committed in handoff/ and built again by make handoff
[[rebuilt]]
committed = "handoff/mvi_1600/mvi.lef"
built = "build/mvi_1600/handoff/mvi.lef"

[[rebuilt]]
committed = "handoff/mvi_1600/mvi_SS.lib"
built = "build/mvi_1600/handoff/mvi_SS.lib"

[[rebuilt]]
committed = "handoff/mvi_1600/mvi_FF.lib"
built = "build/mvi_1600/handoff/mvi_FF.lib"

[[rebuilt]]
committed = "handoff/mvi_1600/mvi_func.sdc"
built = "build/mvi_1600/handoff/mvi_func.sdc"

[[rebuilt]]
committed = "handoff/mvi_1600/mvi_shift.sdc"
built = "build/mvi_1600/handoff/mvi_shift.sdc"

# release 2.1's power target: the power outside the memories, whose part rests on the limits' supply figures and
# on the memory views' own clock-pin energy
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 76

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
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]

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
reason = "asynchronous resets, each released through a two-flop reset synchronizer in every clock it reaches; in the APB bridge their assertion is taken by one synchronizer flop each, which every bridge register follows"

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

# feed points: the chip's bumps at a 50 um pitch for each rail, each bump's 16 um pad on the M9 strap of its
# rail, in two rows with the rails alternating along each row and swapping places from one row to the
# other; the table below is generated by scripts/feed_points.py
[power]
sources.VDD = [
  ["M9", 7.36, 20.16], ["M9", 7.36, 22.56], ["M9", 7.36, 24.96], ["M9", 7.36, 27.36],
  ["M9", 7.36, 29.76], ["M9", 7.36, 32.16], ["M9", 7.36, 34.56], ["M9", 27.36, 70.16],
  ["M9", 27.36, 72.56], ["M9", 27.36, 74.96], ["M9", 27.36, 77.36], ["M9", 27.36, 79.76],
  ["M9", 27.36, 82.16], ["M9", 27.36, 84.56], ["M9", 57.36, 20.16], ["M9", 57.36, 22.56],
  ["M9", 57.36, 24.96], ["M9", 57.36, 27.36], ["M9", 57.36, 29.76], ["M9", 57.36, 32.16],
  ["M9", 57.36, 34.56], ["M9", 77.36, 70.16], ["M9", 77.36, 72.56], ["M9", 77.36, 74.96],
  ["M9", 77.36, 77.36], ["M9", 77.36, 79.76], ["M9", 77.36, 82.16], ["M9", 77.36, 84.56],
  ["M9", 107.36, 20.16], ["M9", 107.36, 22.56], ["M9", 107.36, 24.96], ["M9", 107.36, 27.36],
  ["M9", 107.36, 29.76], ["M9", 107.36, 32.16], ["M9", 107.36, 34.56], ["M9", 127.36, 70.16],
  ["M9", 127.36, 72.56], ["M9", 127.36, 74.96], ["M9", 127.36, 77.36], ["M9", 127.36, 79.76],
  ["M9", 127.36, 82.16], ["M9", 127.36, 84.56], ["M9", 157.36, 20.16], ["M9", 157.36, 22.56],
  ["M9", 157.36, 24.96], ["M9", 157.36, 27.36], ["M9", 157.36, 29.76], ["M9", 157.36, 32.16],
  ["M9", 157.36, 34.56], ["M9", 177.36, 70.16], ["M9", 177.36, 72.56], ["M9", 177.36, 74.96],
  ["M9", 177.36, 77.36], ["M9", 177.36, 79.76], ["M9", 177.36, 82.16], ["M9", 177.36, 84.56],
  ["M9", 207.36, 20.16], ["M9", 207.36, 22.56], ["M9", 207.36, 24.96], ["M9", 207.36, 27.36],
  ["M9", 207.36, 29.76], ["M9", 207.36, 32.16], ["M9", 207.36, 34.56], ["M9", 227.36, 70.16],
  ["M9", 227.36, 72.56], ["M9", 227.36, 74.96], ["M9", 227.36, 77.36], ["M9", 227.36, 79.76],
  ["M9", 227.36, 82.16], ["M9", 227.36, 84.56], ["M9", 257.36, 20.16], ["M9", 257.36, 22.56],
  ["M9", 257.36, 24.96], ["M9", 257.36, 27.36], ["M9", 257.36, 29.76], ["M9", 257.36, 32.16],
  ["M9", 257.36, 34.56], ["M9", 277.36, 70.16], ["M9", 277.36, 72.56], ["M9", 277.36, 74.96],
  ["M9", 277.36, 77.36], ["M9", 277.36, 79.76], ["M9", 277.36, 82.16], ["M9", 277.36, 84.56],
  ["M9", 307.36, 20.16], ["M9", 307.36, 22.56], ["M9", 307.36, 24.96], ["M9", 307.36, 27.36],
  ["M9", 307.36, 29.76], ["M9", 307.36, 32.16], ["M9", 307.36, 34.56], ["M9", 327.36, 70.16],
  ["M9", 327.36, 72.56], ["M9", 327.36, 74.96], ["M9", 327.36, 77.36], ["M9", 327.36, 79.76],
  ["M9", 327.36, 82.16], ["M9", 327.36, 84.56], ["M9", 357.36, 20.16], ["M9", 357.36, 22.56],
  ["M9", 357.36, 24.96], ["M9", 357.36, 27.36], ["M9", 357.36, 29.76], ["M9", 357.36, 32.16],
  ["M9", 357.36, 34.56], ["M9", 377.36, 70.16], ["M9", 377.36, 72.56], ["M9", 377.36, 74.96],
  ["M9", 377.36, 77.36], ["M9", 377.36, 79.76], ["M9", 377.36, 82.16], ["M9", 377.36, 84.56],
  ["M9", 407.36, 20.16], ["M9", 407.36, 22.56], ["M9", 407.36, 24.96], ["M9", 407.36, 27.36],
  ["M9", 407.36, 29.76], ["M9", 407.36, 32.16], ["M9", 407.36, 34.56], ["M9", 427.36, 70.16],
  ["M9", 427.36, 72.56], ["M9", 427.36, 74.96], ["M9", 427.36, 77.36], ["M9", 427.36, 79.76],
  ["M9", 427.36, 82.16], ["M9", 427.36, 84.56], ["M9", 457.36, 20.16], ["M9", 457.36, 22.56],
  ["M9", 457.36, 24.96], ["M9", 457.36, 27.36], ["M9", 457.36, 29.76], ["M9", 457.36, 32.16],
  ["M9", 457.36, 34.56]]
sources.VSS = [
  ["M9", 4.16, 66.96], ["M9", 4.16, 69.36], ["M9", 4.16, 71.76], ["M9", 4.16, 74.16],
  ["M9", 4.16, 76.56], ["M9", 4.16, 78.96], ["M9", 4.16, 81.36], ["M9", 34.16, 16.96],
  ["M9", 34.16, 19.36], ["M9", 34.16, 21.76], ["M9", 34.16, 24.16], ["M9", 34.16, 26.56],
  ["M9", 34.16, 28.96], ["M9", 34.16, 31.36], ["M9", 54.16, 66.96], ["M9", 54.16, 69.36],
  ["M9", 54.16, 71.76], ["M9", 54.16, 74.16], ["M9", 54.16, 76.56], ["M9", 54.16, 78.96],
  ["M9", 54.16, 81.36], ["M9", 84.16, 16.96], ["M9", 84.16, 19.36], ["M9", 84.16, 21.76],
  ["M9", 84.16, 24.16], ["M9", 84.16, 26.56], ["M9", 84.16, 28.96], ["M9", 84.16, 31.36],
  ["M9", 104.16, 66.96], ["M9", 104.16, 69.36], ["M9", 104.16, 71.76], ["M9", 104.16, 74.16],
  ["M9", 104.16, 76.56], ["M9", 104.16, 78.96], ["M9", 104.16, 81.36], ["M9", 134.16, 16.96],
  ["M9", 134.16, 19.36], ["M9", 134.16, 21.76], ["M9", 134.16, 24.16], ["M9", 134.16, 26.56],
  ["M9", 134.16, 28.96], ["M9", 134.16, 31.36], ["M9", 154.16, 66.96], ["M9", 154.16, 69.36],
  ["M9", 154.16, 71.76], ["M9", 154.16, 74.16], ["M9", 154.16, 76.56], ["M9", 154.16, 78.96],
  ["M9", 154.16, 81.36], ["M9", 184.16, 16.96], ["M9", 184.16, 19.36], ["M9", 184.16, 21.76],
  ["M9", 184.16, 24.16], ["M9", 184.16, 26.56], ["M9", 184.16, 28.96], ["M9", 184.16, 31.36],
  ["M9", 204.16, 66.96], ["M9", 204.16, 69.36], ["M9", 204.16, 71.76], ["M9", 204.16, 74.16],
  ["M9", 204.16, 76.56], ["M9", 204.16, 78.96], ["M9", 204.16, 81.36], ["M9", 234.16, 16.96],
  ["M9", 234.16, 19.36], ["M9", 234.16, 21.76], ["M9", 234.16, 24.16], ["M9", 234.16, 26.56],
  ["M9", 234.16, 28.96], ["M9", 234.16, 31.36], ["M9", 254.16, 66.96], ["M9", 254.16, 69.36],
  ["M9", 254.16, 71.76], ["M9", 254.16, 74.16], ["M9", 254.16, 76.56], ["M9", 254.16, 78.96],
  ["M9", 254.16, 81.36], ["M9", 284.16, 16.96], ["M9", 284.16, 19.36], ["M9", 284.16, 21.76],
  ["M9", 284.16, 24.16], ["M9", 284.16, 26.56], ["M9", 284.16, 28.96], ["M9", 284.16, 31.36],
  ["M9", 304.16, 66.96], ["M9", 304.16, 69.36], ["M9", 304.16, 71.76], ["M9", 304.16, 74.16],
  ["M9", 304.16, 76.56], ["M9", 304.16, 78.96], ["M9", 304.16, 81.36], ["M9", 334.16, 16.96],
  ["M9", 334.16, 19.36], ["M9", 334.16, 21.76], ["M9", 334.16, 24.16], ["M9", 334.16, 26.56],
  ["M9", 334.16, 28.96], ["M9", 334.16, 31.36], ["M9", 354.16, 66.96], ["M9", 354.16, 69.36],
  ["M9", 354.16, 71.76], ["M9", 354.16, 74.16], ["M9", 354.16, 76.56], ["M9", 354.16, 78.96],
  ["M9", 354.16, 81.36], ["M9", 384.16, 16.96], ["M9", 384.16, 19.36], ["M9", 384.16, 21.76],
  ["M9", 384.16, 24.16], ["M9", 384.16, 26.56], ["M9", 384.16, 28.96], ["M9", 384.16, 31.36],
  ["M9", 404.16, 66.96], ["M9", 404.16, 69.36], ["M9", 404.16, 71.76], ["M9", 404.16, 74.16],
  ["M9", 404.16, 76.56], ["M9", 404.16, 78.96], ["M9", 404.16, 81.36], ["M9", 434.16, 16.96],
  ["M9", 434.16, 19.36], ["M9", 434.16, 21.76], ["M9", 434.16, 24.16], ["M9", 434.16, 26.56],
  ["M9", 434.16, 28.96], ["M9", 434.16, 31.36], ["M9", 454.16, 66.96], ["M9", 454.16, 69.36],
  ["M9", 454.16, 71.76], ["M9", 454.16, 74.16], ["M9", 454.16, 76.56], ["M9", 454.16, 78.96],
  ["M9", 454.16, 81.36]]

# Planted faults, one for each of the project's own checks. Each plants a bad input in a copy of the
# project and its build, and the check must fail on it where it passes on a clean copy. The builds that
# the checks read are named under needs, so that they are copied. The gate's make target gets -o on the
# finished layout and -B, so that the gate itself runs and nothing before it.

# scan shift: one scan flop of the routed netlist has its shift enable tied low, so it captures its
# functional input while the chain shifts
[[fault]]
name = "scan_flop_without_shift_enable"
build = "python3 tests/faults/plant.py scan-enable build/mvi_1600/12_views/mvi.v"
command = "make -f scripts/scan_shift/Makefile NETLIST=build/mvi_1600/12_views/mvi.v OUT=build/faults/scan_shift"
says = "15 passed, 1 failed"
needs = ["build/mvi_1600/12_views/mvi.v"]

# threshold-voltage mix: every RVT cell of the final layout becomes its SLVT twin
[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/plant.py slvt build/mvi_1600/11_finish.def"
command = "python3 scripts/report_vt.py --def build/mvi_1600/11_finish.def"
says = "FAIL: SLVT"
needs = ["build/mvi_1600/11_finish.def"]

# floorplan and scan check: one pin of the placed layout moves 2.16 um along its edge, off release 1.x's place
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/plant.py pin-move build/mvi_1600/7_place.def"
command = "python3 scripts/check_floorplan.py --floorplan build/mvi_1600/1_floorplan.def --scan build/mvi_1600/6_scan.def --placed build/mvi_1600/7_place.def --flow flow --same-as handoff/eco1/mvi.lef --limits signoff/mvi_1600.limits.toml"
says = "FAIL  pins"
needs = ["build/mvi_1600/1_floorplan.def", "build/mvi_1600/6_scan.def", "build/mvi_1600/7_place.def"]

# LEF comparison with release 1.1: one signal pin of the grade's view moves 2.16 um
[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/plant.py lef-pin-move build/mvi_1600/handoff/mvi.lef"
command = "python3 scripts/compare_lef.py handoff/eco1/mvi.lef build/mvi_1600/handoff/mvi.lef"
says = "has other shapes"
needs = ["build/mvi_1600/handoff/mvi.lef"]

# four-state simulation: the slot credit flag is left out of the reset
[[fault]]
name = "credit_flag_without_reset"
patch = "tests/faults/credit_flag_unreset.patch"
command = "make -f tools/sim.mk sim-xcheck SIM_OUT=build/faults/xcheck"
says = "unknown control output"

# flow gate: the router's report of the finished layout gains one short
[[fault]]
name = "router_short"
build = "python3 tests/faults/plant.py router-violation build/mvi_1600/11_finish_drc.rpt"
command = "make -B -o build/mvi_1600/11_finish.odb flow-gate"
says = "1 router violations"
needs = ["build/mvi_1600/11_finish.odb", "build/mvi_1600/11_finish.spef", "build/mvi_1600/11_finish_drc.rpt"]

# the arbiter's grant bound and the testbench's issue fairness bound, each against an arbiter or an issue
# stage that stops rotating
[[fault]]
name = "arbiter_fixed_priority"
patch = "tests/faults/arbiter_fixed_priority.patch"
fails = "bench"

[[fault]]
name = "issue_group_not_rotating"
patch = "tests/faults/issue_group_not_rotating.patch"
fails = "bench"

# floorplan check of release 2.1's start: 614 DECAPx10 cells (0.32 um2 each) join the scan netlist, which takes
# the start from 61.7% to 62.1% of the core, over the 62.0% that release 2.1 holds
[[fault]]
name = "start_over_62_percent"
build = "python3 tests/faults/plant.py decaps build/mvi_1600/6_scan.def"
command = "python3 scripts/check_floorplan.py --floorplan build/mvi_1600/1_floorplan.def --scan build/mvi_1600/6_scan.def --placed build/mvi_1600/7_place.def --flow flow --same-as handoff/eco1/mvi.lef --limits signoff/mvi_1600.limits.toml --max-utilization 62.0"
says = "FAIL  utilization"
needs = ["build/mvi_1600/1_floorplan.def", "build/mvi_1600/6_scan.def", "build/mvi_1600/7_place.def"]

# lockstep simulation of the clock gates against release 2.0's RTL: a scoreboard slot's gate misses its reset
# term, so a slot that holds markers or masks when rst_n falls keeps them through the reset
[[fault]]
name = "slot_gate_without_reset_term"
patch = "tests/gating/faults/no_reset_term.patch"
command = "make sim-gating GATING_OUT=build/faults/gating"
says = "BENCH FAIL"

# equivalence of release 2.1's RTL to release 2.0's: the memories' write data gates miss the scrub term, a
# fault that the lockstep runs do not reach and the proof finds
[[fault]]
name = "scrub_gate_without_scrub_term"
patch = "tests/gating/faults/scrub_term.patch"
command = "make equiv-release EQUIV_DIR=build/faults/equiv"
says = "release: exit 1"

# port testbench: the last-quad marker is recorded only as the quad leaves the head register, so a last quad
# held in the skid register keeps its slot from being returned
[[fault]]
name = "marker_at_table_write"
patch = "tests/faults/marker_at_table.patch"
command = "make sim-ports PORTS_OUT=build/faults/ports"
says = "BENCH FAIL"

# The port testbench's runs that need no internal signal, as a second bench of mvi. It counts for the coverage and
# mutants checks of a record run, not at a release: the locked testbench opens no APB transfer behind the
# previous acknowledge, and this bench's apb_back_to_back run catches the mutant of the bridge's HOLD state.
[[extra_bench]]
top = "ports_only_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tests/ports/ports_only_tb.sv"]
plusargs = ["+test=apb_back_to_back", "+test=slot_return", "+test=fragment_reads", "+test=following_quads",
  "+test=lane_order", "+test=return_check", "+test=random_traffic"]
