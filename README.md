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

**Status: release 1.1 signed off; release 2.0, a 1.60 GHz grade of the same block, in progress.** Release 1.1
(functional ECO 1) makes the plane tag check exact: a read gives a good result only when its row was written by
the slot's current primitive (`doc/interface.rst`, Slots), where release 1.0 could return a plane left from two
primitives earlier (design review M1 and M2). It was built as a functional ECO on release 1.0's signed-off
database (`runs/eco_1.rst`, `doc/release.rst`).

The RTL, models, testbench and cases on main carry release 1.1's function, and the flow on main builds the
1.60 GHz grade (`signoff/mvi_1600.toml`, 625 ps, the same outline and pins) from that RTL in `build/mvi_1600`.

![ECO 1 layout](doc/eco_1.png)

The ECO's layout, cells of release 1.0 in grey, memories dark, the 7,117 cells that the ECO added in red: most
sit in the scoreboard's written mask and the issue stage's selection of it.

### Releases 1.0 and 1.1

Both releases are rebuilt from their release commits, which make extracts from the repository's history into
`build/releases/1.0` and `build/releases/1.1` and builds there with the release's own scripts
(`flow/releases.mk`). The target fails unless the final DEF's md5 equals the one of the release's sign-off.

| release | release commit | rebuild | final DEF md5 | sign-off |
|---|---|---|---|---|
| 1.0 | 6231203 (tag `v1.0`) | `make release-1.0` (its `make back`) | 5322ba85dc65 | `make release-1.0-signoff`: SIGNOFF PASS, 31 checks (release run of 6231203) |
| 1.1 | 4482e03 (tag `v1.1`) | `make release-1.1` (its `make eco`, release 1.0 first) | 920e4d8a6028 | `make release-1.1-signoff`: SIGNOFF PASS, 32 checks (release run of 4482e03) |

A release's sign-off compares its folder with the lock beside it, `build/releases/shared/lock`, which must
then hold that release's locked limits file (`signoff/mvi.limits.toml`); make does not create it.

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

### Release 1.1 (functional ECO 1) beside release 1.0

Figures of the ECO are from sign-off run eco1-1 (`make eco-signoff SIGNOFF_FLAGS=--record` at cfcffae, record in
`runs/signoff.csv`, rows `mvi_eco1`) and the project's own reports of `make eco` on the same database (final DEF
md5 920e4d8a6028, the same in a clean clone); release 1.0's are from its release run (table above).

| target | release 1.0 | release 1.1 (ECO 1) |
|---|---|---|
| read rule | a plane from two primitives earlier can read as good (M1, M2) | a row not written by the current primitive reads 0x7FC00000 with ERROR.TAG; every new case fails on release 1.0 |
| setup, worst | +11.25 ps (func at SS) | +4.69 ps (func at SS, `current_slot` to `fragment_written[8]`); +125.0 at TT, +177.2 at FF |
| hold, worst | +8.73 ps (FF) | +9.86 ps (FF); +18.4 at TT, +29.8 at SS |
| clock tree at SS (plan: skew 35 ps, insertion 500 ps) | skew 33.9 ps, insertion 425.7 ps | skew 60.6 ps (missed, pending), insertion 455.4 ps; port register skew 17.5 ps against sign-off's 35.7 |
| Vt mix (SLVT at most 25%, RVT at least 35%) | 81.8% RVT, 18.2% LVT, 0% SLVT of 116,237 | 76.3% RVT, 23.7% LVT, 0% SLVT of 123,287 (`make vt`) |
| power at TT on the workload | 157.09 mW | 160.77 mW |
| static IR drop (2% per rail) | 1.79% | 1.81% (12.64 mV) |
| DRC, LVS | 0 violations; LVS passes | 0 violations; LVS passes |
| frozen against release 1.0 (goals: 0 moved, at most 7,500 added) | | ports, pins, pin order, outline, placement and clock tree pass with the listed exceptions; 7,117 added, 67 removed, 0 moved |
| equivalence | final netlist to the RTL | final netlist to the patched synthesis (equiv) and to the patched RTL (rtl) |
| testbench, coverage, mutants | 12 runs; 100% lines, 99.7% branches; 29 of 30, 19 of 20 | 12 runs with the new cases; 100% lines, 99.75% branches; 27 of 30, 19 of 20 |
| scan | 16 chains of 1,349 to 1,350 | 16 chains of 1,423 to 1,425 (within two flops, pending in the open items); all shift |
| sign-off | SIGNOFF PASS under `--release` (6231203) | SIGNOFF PASS under `--release` (4482e03), 32 checks, faults 7 of 7, record 18 of 18 |

## Open items

Of release 1.1:

- The ECO's clock spread at SS is 60.6 ps against the plan's 35 ps (release 1.0: 33.9 ps). The new scoreboard
  flops on copied leaf buffers far from their parent copy arrive up to 30 ps after the release's latest register.
  It stands in `signoff/pending` as `eco1_clock_skew`; sign-off's slack and clock checks pass on the layout.
- The ECO's scan chains hold 1,423 to 1,425 flops, balanced within two flops where the plan asks for one: the
  ECO gave the extra flop of its bands to the chains that already held the release's extra one.
- The ECO's flow timing ends 10.7 ps short of setup at SS on one release path (`u_quad_in.drained[17]`), which
  sign-off reads as met.
- The cell estimate made before the ECO's RTL (about 4,300 cells of new logic) was low: the patched synthesis gives
  5,416, and the ECO adds 7,117 cells in all; the goal of at most 7,500 was set from the stage's trial runs.
- Surviving mutants: the top bit of the FRAGMENTS counter cannot be reached in a short run (it needs 5.4 x 10^8
  cycles and has no preload). A stuck-at on the issue stage's favoured-group update (`u_issue.take` stuck at 1 in
  `group_favoured`) keeps the issue fairness bound of `doc/interface.rst` in every run that asserts it, so it is
  listed as equivalent for what the interface promises, not proved equivalent. On the patched RTL, a stuck reset
  of the generation bit survives, since the written masks make that bit redundant.
- Figures that involve the memories rest on their typical-only timing views with a 10% derate, and their power
  on the specification's figures, so they are estimates. Power comes from a simulation without cell delays.
- The IR drop depends on the assumed bump map (`scripts/feed_points.py`, `doc/plan.rst`), which the chip's real
  bump map replaces.
- No flat timing of a chip with the block has been run; `doc/integration.rst` gives what the ports need.

Closed in release 1.1: a plane omitted on two primitives in a row on one slot (design review M1 and M2) now reads
as 0x7FC00000 with ERROR.TAG; the cases `missing`, `halfpair`, `viewmasks`, `quickreuse`, `scenarios` and
`allslots` of `+test=reuse +stale` pass on the ECO's RTL and each fails on release 1.0's (`runs/eco_1.rst`).
The hand-off netlist is a build product (`build/mvi/12_views/mvi.v`, `build/eco1/12_views/mvi.v`), since the
project's scope rules out committed netlists.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), release note (`release.rst`) |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Python reference model, case generators, Murphi protocol models (`model/murphi/`) |
| `tb/`, `tests/` | top-level testbench, memory models, generated cases, unit benches of the arithmetic and the APB side, planted faults |
| `constraints/` | SDC of the functional and the scan-shift mode |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan through leakage recovery to hand-off views |
| `handoff/` | hand-off views of release 1.0 (`handoff/`), release 1.1 (`handoff/eco1/`) and the grade (`handoff/mvi_1600/`), generated by the flow and committed |
| `scripts/` | the project's own checks (floorplan and scan, Vt mix, clock arrival, scan shift) and reports |
| `signoff/` | sign-off configurations (`mvi_1600.toml` for the grade, `mvi.toml` for the testbench at release 1.x's limits) and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | every command of the synthesis, layout, simulation and equivalence tools, with versions (`tools/README.rst`) |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, Verilator,
Python 3, KLayout, the machine's `signoff` command (the project's sign-off) and the four tools named in
`tools/README.rst`. `build/` holds every result and is never committed.

| command | result |
|---|---|
| `make` | the grade's synthesis, floorplan, macros, pins, taps, power grid, scan swap, placement with chains stitched (`build/mvi_1600`) |
| `make rank` | misses at 625 ps by unit on the placed design, with every logic cell RVT, the placement's mix, all LVT and all SLVT |
| `make report picture` | global route, worst paths by stage, congestion map and layout pictures |
| `make recover` | clock tree, routing and the leakage recovery stage |
| `make back` | everything up to fill, GDS, hand-off views (LEF, Liberty at SS and FF each from a session of its own, netlist, SPEF, SDC), clock, Vt and scan-shift reports |
| `make handoff-update` | copies the hand-off views just built into `handoff/mvi_1600/` |
| `make flow-gate` | the flow's own gate on the finished layout (endpoints, constraints, macros, supplies, routing, slack) |
| `make gate-faults` | the gate on a copy of the layout with one planted fault of each kind; every check must fail |
| `make signoff` | the grade's layout, the project's own checks and its whole sign-off (`SIGNOFF_FLAGS=--release` for a release run) |
| `make release-1.0`, `make release-1.1` | the releases' final databases, rebuilt from their release commits and held to their md5 |
| `make release-1.0-signoff`, `make release-1.1-signoff` | the releases' sign-offs in their own folders |
| `make size-report` | cells, registers and area of each unit |
| `make equiv` | equivalence of the finished netlist to the RTL |
| `make bench` | the testbench runs through sign-off at the grade's limits (`lock`, `design`, `bench`) |
| `make bench-1400` | the same at release 1.x's limits (`signoff/mvi.toml`) |
| `make verify` | the testbench with coverage and mutants through sign-off |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench through sign-off with coverage and mutants at the grade's
limits (`make verify`) and at release 1.x's (`make bench-1400`), the four-state check of the control outputs,
and release 1.0's rebuild from its release commit, held to its final DEF's md5.

