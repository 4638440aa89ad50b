# Merrimack-MVI

Merrimack-MVI is the multiview attribute interpolator of a stereo GPU's shader cluster. Setup writes barycentric
planes into eight plane banks, the rasterizer parks 2x2 quads of perspective-corrected barycentrics in two fragment
buffers, and four lanes evaluate base + i\*d1 + j\*d2 per attribute component in binary32, as a fused sum with one
round to nearest even. Results leave on four credit channels to the shader register file. The block is one hardened
level, `mvi`, on ASAP7 at 1.40 GHz, with ten SRAM macros (eight 256x128 banks and two 256x64 buffers) and an APB3
register port on its own 200 MHz clock. There is no partition below it, so its sign-off timing is the flat timing
of the block.

![placed layout of mvi](doc/layout.png)

The placed layout of route 4 (`make doc-picture`): banks along the south edge in facing pairs, the fragment buffers
against the north edge, lanes and crossbar in the middle, the APB bridge and scan ports in the west strip.

**Status: signed off.** Sign-off run 4, `make signoff` on a clean checkout of 1818e6b with the locked limits
beside it, rebuilt route 4 from synthesis (identical final DEF), passed the project's own checks and gave
SIGNOFF PASS with all 29 applicable checks passing (`runs/signoff_3.rst`). The RTL is
frozen (commit 69441b7), and the outline with it: a die of 465.858 x 105.840 um, 49,306 um2, derived in
`doc/plan.rst` from 62% starting utilization at 4.5:1. Route 4 of that RTL went to GDS and through the whole
sign-off in both modes at every corner (`runs/route_4.rst`).

## Targets and measured results

Figures are from route 4 (layout of RTL 69441b7 built by commit d374cff, identical when rebuilt at 9b4eb1a and
at c1976e1) and its whole sign-off runs, unless named otherwise. Sign-off run 2 (`signoff run signoff/mvi.toml
--record`) wrote `runs/signoff.csv`, and sign-off runs 3 and 4 gave the same figures and SIGNOFF PASS.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 1.40 GHz (714 ps) at SS, 0.63 V, 100 C | setup worst +15.0 (func at SS; +132 at TT, +176 at FF; shift +3,223 at SS) ps over both modes and all corners, sign-off extraction | sign-off run 2 |
| APB clock `pclk` | 200 MHz, asynchronous | crossings bounded by one core period, listed and checked by the crossing check | sign-off run 2 |
| uncertainty | 21 ps setup, 8 ps hold | in both SDCs; sdc check passes | sign-off run 2 |
| port budgets | planes 357 ps, quads 286 ps, results 321 ps, slot credits 357 ps, APB 2.0 ns | set from the mean clock arrival; slack and clocks checks pass | sign-off run 2 |
| hold | no violation at any corner | worst +5.2 (func and shift at FF; +9.8 at TT, +15.0 at SS) ps | sign-off run 2 |
| modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 1,349 to 1,350 flops, 12 lockup latches; both modes pass slack; all 16 chains shift through the routed netlist | route 4, `make scan-shift` |
| clock tree | skew and insertion targets of `doc/plan.rst` (35 ps, 500 ps) | skew 33.3 ps, insertion 443.8 ps at SS; 17.0 ps and 252.8 ps at FF (`make clock-report`) | route 4 |
| sustained throughput | at least 3.2 results per cycle at four lanes | 3.74 (`FIGURE results_per_cycle`) | bench `+test=workload`, sign-off run 2 |
| first-result latency | at most 18 cycles | 14 (`FIGURE first_result_cycles`) | bench `+test=latency`, sign-off run 2 |
| Vt mix | SLVT at most 25%, RVT at least 35% of logic cells | 66.1% RVT, 33.9% LVT, 0% SLVT of 115,674 logic cells (`make vt`) | route 4 |
| outline | 4.5:1, long edges north and south, 62% starting utilization | core 461.538 x 101.520 um (4.55:1, height in whole 2.16 um steps), die 465.858 x 105.840 um, 62.0% at the start, 65% after routing | route 4 |
| pins | planes and quads north; results and credits south; clocks, resets, APB and scan west; nothing east | 704 pins, none east | floorplan check, CI |
| routing | signals on M1 to M7, M8 and M9 for power; no router violation or unrouted net | signals on M2 to M7; 0 router violations; routing, placement, macros and grid checks pass | route 4, sign-off run 2 |
| static IR drop | within 2% per rail | worst 1.80% of 0.70 V (12.6 mV); VDD and VSS both pass, fed at 19 bumps a rail | sign-off run 2 |
| DRC and LVS | clean | DRC 0 violations (112,954 markers in the 17 rules that stock blocks break too, not judged; the deck ran on 104 of 517 windows); LVS passes (metal and vias traced to the cells' pins, as the kit has no LVS deck) | sign-off run 2 |
| power | reported | 157.4 (85.5 of it the memories at the specification's figures, 13.6 clock, 1.3 leakage) mW at TT on the workload | sign-off run 2 |
| size | about 80,000 cells, ten SRAM macros | 102,980 synthesized cells (21,597 registers); 30,445 um2 placed with 12,640 um2 of macros | sign-off run 2, route 4 |
| coverage and mutants | 90% lines and branches; mutants above the sign-off bars | 100% lines, 99.7% branches; mutants 29 of 30 (96.7%) and 19 of 20 control (95%) caught | sign-off run 2 |
| equivalence | the last netlist of the flow proved equal to the RTL | sign-off's equivalence and RTL checks pass; `make equiv` proves the finished netlist through the synthesized one (both exit 0, with `scan_en` held at 0 and the scan outputs removed) | sign-off run 2, `make equiv` on route 4 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, lock included; frozen, antenna, rebuilt, levels and faults not applicable | sign-off run 4 (`make signoff`, 1818e6b) |

`mvi` is one flat level with no partition below it, so its sign-off timing is the flat timing of the block.

## Open items

- The size is about 29% over the planned 80,000 cells (design review M4). It stays inside the size check.
- A plane omitted on two primitives in a row on one slot is read as a good value (design review M1 and M2),
  because the generation tag is one bit.
- Two mutants survive the testbench. The top bit of the FRAGMENTS counter cannot be reached in a run of 30 s
  (it needs 5.4 x 10^8 cycles and has no preload), and a stuck-at on the issue stage's favoured-group update
  only changes the order of quads of different destinations, which the interface leaves free.
- The `conflicts` run reaches a CONFLICTS count of only 1 on the current RTL, so its check that the count is
  nonzero rests on one cycle.
- Figures that involve the memories rest on their typical-only timing views with a 10% derate, and their power
  on the specification's figures, so they are estimates. Power comes from a simulation without cell delays.
- The IR drop depends on the assumed bump map (`scripts/feed_points.py`, `doc/plan.rst`), which the chip's real
  bump map replaces.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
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
| `make back` | clock tree, routing, fill, GDS, hand-off views (LEF, Liberty at SS and FF each from a session of its own, netlist, SPEF, SDC), clock, Vt and scan-shift reports |
| `make flow-gate` | the flow's own gate on the finished layout (endpoints, constraints, macros, supplies, routing, slack) |
| `make gate-faults` | the gate on a copy of the layout with one planted fault of each kind; every check must fail |
| `make signoff` | the layout, the project's own checks and then the whole sign-off |
| `make equiv` | equivalence of the finished netlist to the RTL |
| `make bench` | the testbench runs through sign-off (`lock`, `design`, `bench`) |
| `make verify` | the testbench with coverage and mutants through sign-off |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench through sign-off with coverage and mutants (`make verify`),
builds the flow at full size from synthesis to GDS and the hand-off views with the clock, Vt and scan-shift
reports, and holds the finished layout to the flow gate (`flow/gate.tcl`). The gate fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router
violation or negative slack at the flow's extraction in either mode, unless `signoff/pending` lists the sign-off
check that judges it. Then come `signoff run --early` on the placed DEF, the floorplan and scan check, the
equivalence of the finished netlist to the RTL and the four-state check of the control outputs. The CI dry run of
30a44ee, in a clean clone with an empty HOME, passed in 20.0 minutes.

The whole sign-off runs outside CI. `make signoff` builds the layout and the project's own checks first and
then runs every check of the command in both modes at every corner. From a clean checkout that took 57.0
minutes at four cores (sign-off run 4).
