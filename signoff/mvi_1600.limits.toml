# Merrimack-MVI interpolator block, 1.60 GHz grade: the specification's targets for the top level `mvi` built
# for 1.60 GHz, with the function of release 1.1. Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup
# and hold are judged at each.
kind = "block"
kit = "asap7"

# twice the block's planned size of about 80,000 cells, as for release 1.x, since synthesis settings alone move
# the count by half; release 1.1 synthesizes to 110,164 cells and the grade adds a few thousand registers
cells = 160000

[limits]
# static drop per supply net, as a share of the supply
ir_drop_pct = 2

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# supply current assumed for each memory instance: the 1.40 GHz figures of 5 and 3 mW scaled by 1.60 / 1.40,
# rounded up
macro_mw.fakeram_256x128 = 5.72
macro_mw.fakeram_256x64 = 3.43

# core clock 1.60 GHz and APB clock 200 MHz in functional mode; the uncertainty is the same absolute
# allowance as at 1.40 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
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

# Port budgets: each neighbour keeps the share of the period that it has at 1.40 GHz: planes and slot credits
# half the period, quads 40.1% and results 45.0%, rounded up to the picosecond.

# plane link, both directions of its handshake
[[timing.port]]
name = ["plane_*"]
modes = ["func"]
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]

# quad link, both directions of its handshake
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.251]
output_ns = [0.0, 0.251]

# result channels and their credit returns
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.281]
output_ns = [0.0, 0.281]

# slot credits back to setup
[[timing.port]]
name = ["slot_*"]
modes = ["func"]
output_ns = [0.0, 0.3125]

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

# the grade takes release 1.x's place in the chip: the same outline, at most 49,307 um2
[[goal]]
figure = "die_area_um2"
max = 49307
