# Merrimack-MVI

Merrimack-MVI is the multiview attribute interpolator of a stereo GPU's shader cluster. Setup writes barycentric
planes into eight plane banks, the rasterizer parks 2x2 quads of perspective-corrected barycentrics in two fragment
buffers, and four lanes evaluate base + i\*d1 + j\*d2 per attribute component in binary32, as a fused sum with one
round to nearest even. Results leave on four credit channels to the shader register file. The block is one hardened
level, `mvi`, on ASAP7 at 1.40 GHz, with ten SRAM macros (eight 256x128 banks and two 256x64 buffers) and an APB3
register port on its own 200 MHz clock. There is no partition below it, so its sign-off timing is the flat timing
of the block.

![placed layout of mvi](doc/layout.png)

The placed trial layout (`make picture`, run `placement_4`): banks along the south edge in facing pairs, the
fragment buffers against the north edge, lanes and crossbar in the middle.

**Status: not signed off.** The design is through synthesis, scan insertion and placement at full size, with
timing met at placement; see the table and the open items below.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock `clk` | 1.40 GHz (714 ps) at SS, 0.63 V, 100 C | placed setup worst +17.5 ps, total 0, ideal clocks, RVT and LVT only | `placement_4`, RTL 69441b7 |
| APB clock `pclk` | 200 MHz, asynchronous | constrained; crossings bounded; `--early` passes | `placement_4`, CI |
| uncertainty | 21 ps setup, 8 ps hold | in both SDCs; `--early` sdc check passes | CI |
| port budgets | planes 357 ps, quads 286 ps, results 321 ps, slot credits 357 ps, APB 2.0 ns | set from the mean clock arrival; `--early` passes; routed timing not yet on the current RTL | CI |
| hold at FF | no violation | +19.1 ps at placement with ideal clocks; not yet measured with a tree on the current RTL | `placement_4` |
| modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 1,349 to 1,350 flops, 3 lockup latches | `placement_4`, floorplan check |
| sustained throughput | at least 3.2 results per cycle at four lanes | 3.74 (`FIGURE results_per_cycle`) | bench `+test=workload`, CI dry run of d499ce5 |
| first-result latency | at most 18 cycles | 14 (`FIGURE first_result_cycles`) | bench `+test=latency`, CI dry run of d499ce5 |
| Vt mix | SLVT at most 25%, RVT at least 35% of logic cells | 61% RVT, 39% LVT, 0% SLVT on a routed trial layout (RTL 260816e); not yet on the current RTL | `route_trial_1` |
| outline | 4.5:1, long edges north and south, 62% starting utilization | core 461.5 x 101.5 um (4.55:1, height in whole 2.16 um steps), die 465.9 x 105.8 um, 62.0% | `placement_4` |
| pins | planes and quads north; results and credits south; clocks, resets, APB and scan west; nothing east | 704 pins, none east | floorplan check, CI |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7; global route of the current RTL with no overflow | `placement_4` |
| routing | no router violation or unrouted net | 0 router and 0 antenna violations, no overflow, on a routed trial of RTL 260816e | `route_trial_1` |
| static IR drop | within 2% per rail | not yet run | |
| size | about 80,000 cells, ten SRAM macros | 102,992 cells (21,597 registers), 27,219 um2 with 12,640 um2 of macros | synthesis of `placement_4` |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.7% branches; mutants 26 of 30 and 17 of 20 caught | CI dry run of d499ce5 (`make verify`) |
| equivalence | the last netlist of the flow proved equal to the RTL | placed netlist proved through the synthesized one (both exit 0, with `scan_en` held at 0) | CI dry run of d499ce5 (`make equiv-placed`) |
| sign-off | SIGNOFF PASS | not run as a whole; CI gives SIGNOFF PARTIAL with every check it runs passing | CI dry run of d499ce5 |

## Open items

- The whole sign-off has not been run on a routed layout of the current RTL. Every check that needs it is
  listed in `signoff/pending`. A routed trial layout of an earlier RTL (260816e) went through the timing checks and
  missed on four paths and one slew limit, also listed there.
- Detailed routing of the current RTL stopped at its gate on the first try: global routing left 7 congested cells
  over bank 4's pin channel. The routing adjustments have since been lightened; the rerun has not been made.
- Four constraint paths fail sign-off's slack on the routed trial (`runs/route_trial_1.rst`): the reset to the
  ready outputs, a scan input in the functional mode, and the clock crossings and `presetn` removal in shift mode.
- The size is about 29% over the planned 80,000 cells (design review M4). It stays inside the size check.
- A plane omitted on two primitives in a row on one slot is read as a good value (design review M1 and M2),
  because the generation tag is one bit.
- The outline is the trial outline. It is fixed at RTL freeze, which has not been declared.
- Figures that involve the memories rest on their typical-only timing views with a 10% derate, so they are
  estimates.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Python reference model, case generators, Murphi protocol models (`model/murphi/`) |
| `tb/`, `tests/` | top-level testbench, memory models, generated cases, unit benches of the arithmetic and the APB side |
| `constraints/` | SDC of the functional and the scan-shift mode |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to hand-off views |
| `scripts/` | the project's own checks (floorplan and scan, Vt mix, clock arrival, scan shift) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | every command of the synthesis, layout, simulation and equivalence tools, with versions (`tools/README.rst`) |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, Verilator,
Python 3, KLayout, the machine's `signoff` command (the project's sign-off) and the four tools named in
`tools/README.rst`. `build/` holds every result and is never committed.

| command | result |
|---|---|
| `make` | synthesis, floorplan, macros, pins, taps, power grid, scan swap, placement with chains stitched |
| `make report picture` | global route, worst paths by stage, congestion map and layout pictures |
| `make back` | clock tree, routing, fill, GDS, hand-off views, clock, Vt and scan-shift reports |
| `make bench` | the testbench runs through sign-off (`lock`, `design`, `bench`) |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench with coverage and mutants through sign-off, the four-state
check of the control outputs, the flow at full size through placement, `signoff run --early` on the placed DEF,
the floorplan and scan check, and the equivalence of the placed netlist to the RTL. A clean run took 10 minutes on
this machine.
