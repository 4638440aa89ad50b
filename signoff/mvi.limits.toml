# Merrimack-MVI interpolator block: the specification's targets for the top level.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup and hold are judged at each.
kind = "block"
kit = "asap7"

# twice the planned size of about 80,000 cells at four lanes, since synthesis settings alone move the count by half
cells = 160000

[limits]
# static drop per supply net, as a share of the supply
ir_drop_pct = 2

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# supply current assumed for each memory instance
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# core clock 1.40 GHz and APB clock 200 MHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz on every clock input
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# plane link, both directions of its handshake
[[timing.port]]
name = ["plane_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

# quad link, both directions of its handshake
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# result channels and their credit returns
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]

# slot credits back to setup
[[timing.port]]
name = ["slot_*"]
modes = ["func"]
output_ns = [0.0, 0.357]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# tester interface in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# neighbouring blocks drive and load every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload at four lanes
[[goal]]
figure = "bench_results_per_cycle"
min = 3.2

# first result of a fragment whose planes are resident, with no bank conflict
[[goal]]
figure = "bench_first_result_cycles"
max = 18

# outline at RTL freeze: the core that 62% starting utilization gives to the freeze netlist and its macros,
# with the die's pin margins; the ceiling above 49,306.4 um2 allows only for rounding
[[goal]]
figure = "die_area_um2"
max = 49307
