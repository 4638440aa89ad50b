# Merrimack-MVI

Merrimack-MVI is the multiview attribute interpolator of a stereo GPU's shader cluster. Setup writes barycentric
planes into eight plane banks, the rasterizer parks 2x2 quads of perspective-corrected barycentrics in two fragment
buffers, and four lanes evaluate base + i\*d1 + j\*d2 per attribute component in binary32, as a fused sum with one
round to nearest even. Results leave on four credit channels to the shader register file. The block is one hardened
level, `mvi`, on ASAP7 at 1.40 GHz, with ten SRAM macros (eight 256x128 banks and two 256x64 buffers) and an APB3
register port on its own 200 MHz clock. There is no partition below it, so its sign-off timing is the flat timing
of the block.

![placed layout of mvi](doc/layout.png)

The placed layout of release 1.0 (route 5, `make doc-picture`): the eight plane banks flush with the south edge in
facing pairs, four at each end, the two fragment buffers against the north edge in the middle, lanes, crossbar,
scoreboard and issue logic between them, and the APB bridge and scan ports in the west strip.

**Status: release 1.0, signed off.** The release run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of 6231203 (tag `v1.0`) with the locked limits beside it and an empty HOME, rebuilt the layout from synthesis
through leakage recovery to GDS (final DEF md5 5322ba85dc65), passed the project's own checks (Vt mix, clock
arrival, scan shift through all 16 chains, four-state simulation) and gave SIGNOFF PASS under the release bars
with 31 checks passing, lock, rebuilt views, planted faults and the record among them (`doc/release.rst`,
`runs/route_6.rst`). The final database is route 5's routed layout after the leakage recovery stage, so the Vt
targets are met on the database that sign-off passed. The RTL is frozen at 69441b7.

## Targets and measured results

Figures are from the release run of 6231203 and equal those of sign-off run 5 on the same database, which
`runs/signoff.csv` records; the rest come from the project's own reports of the same build.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 1.40 GHz (714 ps) at SS, 0.63 V, 100 C | setup worst +11.25 (func at SS; +128.8 at TT, +182.1 at FF; shift +3,209 at SS) ps over both modes and all corners, sign-off extraction | release run |
| APB clock `pclk` | 200 MHz, asynchronous | crossings bounded by one core period, listed and checked by the crossing check | release run |
| uncertainty | 21 ps setup, 8 ps hold | in both SDCs; sdc check passes | release run |
| port budgets | planes 357 ps, quads 286 ps, results 321 ps, slot credits 357 ps, APB 2.0 ns | set from the mean clock arrival; slack and clocks checks pass | release run |
| hold | no violation at any corner | worst +8.73 (func and shift at FF; +14.3 at TT, +21.0 at SS) ps; at the ports at FF at least 14.2 ps (APB input) and 19.9 ps (quad input) | release run, `make clock-report` |
| modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 1,349 to 1,350 flops, 12 lockup latches; both modes pass slack; all 16 chains shift through the routed netlist | release run |
| clock tree | skew and insertion targets of `doc/plan.rst` (35 ps, 500 ps) | skew 33.9 ps, insertion 425.7 ps at SS; 22.3 ps and 243.0 ps at FF (`make clock-report`) | `make back` of 6231203 |
| sustained throughput | at least 3.2 results per cycle at four lanes | 3.74 (`FIGURE results_per_cycle`) | bench `+test=workload`, release run |
| first-result latency | at most 18 cycles | 14 (`FIGURE first_result_cycles`) | bench `+test=latency`, release run |
| Vt mix | SLVT at most 25%, RVT at least 35% of logic cells, after leakage recovery | 81.8% RVT (95,074), 18.2% LVT (21,163), 0% SLVT of 116,237 logic cells; cell leakage at SS 205.4 uW RVT and 352.7 uW LVT (`make vt`); 64.0% RVT before the recovery stage | `make back` of 6231203 |
| outline | 4.5:1, long edges north and south, 62% starting utilization, die at most 49,307 um2 | die 470.448 x 104.544 um (4.500:1, 49,183 um2); core 461.538 x 101.520 um (4.546:1); 62.0% at the start | floorplan check, release run |
| pins | planes and quads north; results and credits south; clocks, resets, APB and scan west; nothing east | 704 pins, none east | floorplan check |
| routing | signals on M1 to M7, M8 and M9 for power; no router violation or unrouted net | signals on M2 to M7; 0 router violations; routing, placement, macros and grid checks pass | release run |
| static IR drop | within 2% per rail | worst 1.79% of 0.70 V (12.56 mV); VDD and VSS both pass, fed at the assumed bump map | release run |
| DRC and LVS | clean | DRC 0 violations (116,012 markers in the 15 rules that stock blocks break too, not judged; the deck ran on 106 of 528 windows); LVS passes (metal and vias traced to the cells' pins, as the kit has no LVS deck) | release run |
| power | reported | 157.09 mW at TT on the workload (85.49 of it the memories at the specification's figures, 13.41 clock, 1.33 leakage) | release run |
| size | the planned size: the freeze synthesis at LANES = 4 (`doc/plan.rst`, Size) | 102,982 synthesized cells; 103,333 by unit (`make size-report`) | release run |
| coverage and mutants | 90% lines and branches; mutants above the sign-off bars | 100% lines, 99.7% branches; mutants 29 of 30 (96.7%) and 19 of 20 control (95%) caught | release run |
| equivalence | the last netlist of the flow proved equal to the RTL | sign-off's equivalence and RTL checks pass | release run |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | LEF, Liberty and SDC committed in `handoff/`; the rebuilt check finds them equal to the views built in the release run; GDS, netlist and SPEF built by `make back` | release run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 31 checks pass, lock, rebuilt, faults (7 of 7) and record (18 of 18) included; frozen, antenna and levels not applicable | release run |

## Open items

- A plane omitted on two primitives in a row on one slot is read as a good value (design review M1 and M2),
  because the generation tag is one bit.
- Two mutants survive the testbench. The top bit of the FRAGMENTS counter cannot be reached in a short run (it needs 5.4 x 10^8 cycles and has no preload). A stuck-at on the issue stage's favoured-group update (`u_issue.take` stuck at 1 in `group_favoured`) keeps the issue fairness bound of `doc/interface.rst` in every run that asserts it, so it is listed as equivalent for what the interface promises, not proved equivalent.
- The hand-off netlist is built (`build/mvi/12_views/mvi.v`) but not committed, because the project's scope
  excludes committed netlists; the LEF, Liberty and SDC views are committed and checked as rebuilt.
- Figures that involve the memories rest on their typical-only timing views with a 10% derate, and their power
  on the specification's figures, so they are estimates. Power comes from a simulation without cell delays.
- The IR drop depends on the assumed bump map (`scripts/feed_points.py`, `doc/plan.rst`), which the chip's real
  bump map replaces.
- No flat timing of a chip with the block has been run; `doc/integration.rst` gives what the ports need.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), release note (`release.rst`) |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Python reference model, case generators, Murphi protocol models (`model/murphi/`) |
| `tb/`, `tests/` | top-level testbench, memory models, generated cases, unit benches of the arithmetic and the APB side, planted faults |
| `constraints/` | SDC of the functional and the scan-shift mode |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan through leakage recovery to hand-off views |
| `handoff/` | hand-off views of the final database (generated by `make handoff`, committed) |
| `scripts/` | the project's own checks (floorplan and scan, Vt mix, clock arrival, scan shift) and reports |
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
| `make recover` | clock tree, routing and the leakage recovery stage (`build/mvi/10_recover_report.txt`) |
| `make back` | everything up to fill, GDS, hand-off views (LEF, Liberty at SS and FF each from a session of its own, netlist, SPEF, SDC), clock, Vt and scan-shift reports |
| `make handoff-update` | copies the hand-off views just built into `handoff/` |
| `make flow-gate` | the flow's own gate on the finished layout (endpoints, constraints, macros, supplies, routing, slack) |
| `make gate-faults` | the gate on a copy of the layout with one planted fault of each kind; every check must fail |
| `make signoff` | the layout, the project's own checks and then the whole sign-off (`SIGNOFF_FLAGS=--release` for a release run) |
| `make size-report` | cells, registers and area of each unit |
| `make equiv` | equivalence of the finished netlist to the RTL |
| `make bench` | the testbench runs through sign-off (`lock`, `design`, `bench`) |
| `make verify` | the testbench with coverage and mutants through sign-off |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench through sign-off with coverage and mutants (`make verify`),
builds the flow at full size from synthesis through leakage recovery to GDS and the hand-off views with the clock,
Vt and scan-shift reports, and holds the finished layout to the flow gate (`flow/gate.tcl`). The gate fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted
net, a router violation or negative slack at the flow's extraction in either mode, unless `signoff/pending` lists
the sign-off check that judges it. Then come `signoff run --early` on the placed DEF, the floorplan and scan check,
the equivalence of the finished netlist to the RTL and the four-state check of the control outputs. The CI dry run of e114b27, in a clean clone with an empty HOME, passed
in 28.4 minutes while a whole sign-off ran beside it on the same machine.

The whole sign-off runs outside CI. `make signoff` builds the layout and the project's own checks first and
then runs every check of the command in both modes at every corner. The release run took 106.9 minutes at four cores
from a clean checkout, layout included.
