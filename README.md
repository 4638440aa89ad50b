# Merrimack-MVI

Merrimack-MVI is the multiview attribute interpolator of a stereo GPU's shader cluster. Setup writes barycentric
planes into eight plane banks, the rasterizer parks 2x2 quads of perspective-corrected barycentrics in two fragment
buffers, and four lanes evaluate base + i\*d1 + j\*d2 per attribute component in binary32, as a fused sum with one
round to nearest even. Results leave on four credit channels to the shader register file. The block is one hardened
level, `mvi`, on ASAP7, with ten SRAM macros (eight 256x128 banks and two 256x64 buffers) and an APB3 register port
on its own 200 MHz clock. There is no partition below it, so its sign-off timing is the flat timing of the block.

Release 2.1 is the block's current release: the 1.60 GHz grade (625 ps) of release 2.0 with register clock gating,
for less power and a smaller start with release 2.0's function, cycles, outline, pins and clock latencies
(`doc/plan.rst`, Power and area recovery (release 2.1)). Release 2.0 built release 1.1's function and RTL anew for
1.60 GHz in release 1.x's outline and pins (`doc/plan.rst`, The 1.60 GHz grade), so that it drops into the same
place in the chip; releases 1.0 and 1.1 are the same block at 1.40 GHz.

![final database of release 2.1 with its clock gates in red](doc/layout_2_1.png)

Release 2.1's final database (final DEF md5 6647f48253fe, `make doc-picture-gates`), with its 527 clock gates in
red: most sit in the quad table and the scoreboard west of the fragment buffers, one for each table entry,
destination and slot. The eight plane banks stand flush with the south edge in facing pairs, four at each end, and
the two fragment buffers against the north edge in the middle; `doc/layout_1600.png` is release 2.0's database.

**Status: release 2.1 is signed off: SIGNOFF PASS under `--release` on a clean checkout of 55c4158 (tag `v2.1`;
the release run: `make signoff SIGNOFF_FLAGS=--release`, empty HOME, 96.5 minutes from synthesis, final DEF md5
6647f48253fe, 31 checks, faults 11 of 11, record 19 of 19), with the power goal in its configuration and the Vt
targets met on the same database.** Its figures equal those of the record run (`make signoff
SIGNOFF_FLAGS=--record` at ccd89c3, 83 minutes, rows `mvi_1600` of `runs/signoff.csv`). Its RTL (232ae48) is proved equal to release 2.0's with the 22,793 registers paired by
name, and its final netlist equal to its RTL. Releases 2.0, 1.1 and 1.0 remain signed off and rebuild identically
from their release commits. `runs/release_2_1.rst` records release 2.1's runs, and `doc/integration.rst` and
`doc/release.rst` give what a chip needs to take it.

| target of release 2.1 | release 2.0 | release 2.1 | run of the 2.1 figure |
|---|---|---|---|
| `power_mw - macro_power_mw`, TT, sustained workload, 1.60 GHz: at most 76 mW | 87.06 mW (total 184.46: clock 16.61, sequential 48.82, combinational 21.63, memories 97.40, leakage 1.44) | 64.08 mW (total 161.59: clock 14.30, sequential 29.19, combinational 20.60, memories 97.50, leakage 1.48) | record and release runs (goal `logic_power_mw`) |
| start, scan netlist's cells and the macros over the core: at most 62.0% | 64.7% | 61.7% (`make check-floorplan` holds it at 62.0%; 62.1% fails, a planted fault) | `make check-floorplan`; sign-off's faults |
| first result; results per cycle: the same | 15 cycles; 3.74 | 15 cycles; 3.74 | bench, release run |
| registers, no stage added; all on the 16 chains within one flop | 22,793; 16 chains of 1,423 to 1,424 | 22,793, paired by name with release 2.0's; 16 chains of 1,423 to 1,424, all shifting through the routed netlist | `make equiv-release`, `make scan-shift` |
| RTL equal to release 2.0's; netlist equal to release 2.1's RTL | | EQUIVALENT, 22,793 registers paired, each gate as its registers' load enable, 0 open; a dropped enable term and a missing scrub term fail it; final netlist equal to synthesis and synthesis to the RTL with registers free | `make equiv-release`, `make equiv` |
| mean `clk` arrival within 10 ps of release 2.0's at SS and FF; `pclk` mean likewise | 311.2 / 198.8 ps; `pclk` 55.1 / 34.2 ps | 309.5 ps (-1.7) / 199.1 ps (+0.3); `pclk` 55.0 / 34.3 ps | `make clock-report` |
| `clk` skew at most 30 ps and insertion at most 360 ps at SS; skew at FF by sink class | 24.9 and 323.8 ps | skew 50.0 ps (missed, listed), insertion 333.7 ps; at FF 39.5 ps (gated 39.5, ungated 23.9, memories 41.0) | `make clock-report` |
| Vt mix after recovery: SLVT at most 25%, RVT at least 35% | 6.2%, 73.5% | 7.8% SLVT, 70.8% RVT of 111,757 logic cells | `make vt`; sign-off's faults |
| IR drop within 2% per rail | 1.87% VDD, 1.77% VSS | 1.80% VDD (12.6 mV, at fragment buffer B), 1.57% VSS | record and release runs |
| setup and hold in both modes at every corner | +6.09 / +8.72 ps | setup +3.9 ps (func at SS, bank 2 read to lane 0's operand register), hold +7.2 ps (func and shift at FF, `quad_data[203]` into the skid register); the flow gate passes | record and release runs |
| routing | 0 violations, no overflow | 0 router violations, global route with no overflow; DRC 0 violations; LVS passes | record and release runs |

Power is sign-off's figure at TT on the sustained workload at 1.60 GHz. Its memories' part (97.50 mW in release 2.1,
97.40 mW in release 2.0) holds the specification's 5.72 and 3.43 mW for each bank and buffer instance (52.62 mW for
the ten) plus what the memory views themselves add: the internal energy of their clock pins, charged on every edge
(43.07 mW), their pins' switching (0.53 mW) and their leakage (1.29 mW), 44.88 mW in all (`make measure`,
`scripts/macro_power.py`, on the record run's tables). Release 2.0's 97.40 mW is likewise 52.62 mW of the
specification's figures and 44.78 mW of the views'.

## Releases

Release 2.1 is what main builds: `make back` gives its final database and `make signoff` its sign-off. Each earlier
release is rebuilt from its release commit, which make extracts from the repository's history into
`build/releases/VERSION` and builds there with the release's own scripts (`flow/releases.mk`). The target fails
unless the final DEF's md5 equals the one of the release's sign-off.

| release | what | release commit | rebuild | final DEF md5 | sign-off |
|---|---|---|---|---|---|
| 2.1 | release 2.0 with register clock gating | 55c4158 (tag `v2.1`) | `make back` | 6647f48253fe | `make signoff`: SIGNOFF PASS under `--release` (55c4158): 31 checks pass, faults 11 of 11, record 19 of 19; frozen, antenna and levels not applicable |
| 2.0 | 1.60 GHz grade, release 1.1's function | f14bbb7 (tag `v2.0`) | `make release-2.0` (its `make final`) | f0dd9097cf2c | `make signoff`: SIGNOFF PASS under `--release` (f14bbb7): 31 checks pass, faults 8 of 8, record 18 of 18; frozen, antenna and levels not applicable |
| 1.1 | functional ECO 1 on release 1.0 | 4482e03 (tag `v1.1`) | `make release-1.1` (its `make eco`, release 1.0 first) | 920e4d8a6028 | `make release-1.1-signoff`: SIGNOFF PASS, 32 checks (release run of 4482e03) |
| 1.0 | 1.40 GHz | 6231203 (tag `v1.0`) | `make release-1.0` (its `make back`) | 5322ba85dc65 | `make release-1.0-signoff`: SIGNOFF PASS, 31 checks (release run of 6231203) |

The rebuilds of releases 1.0 and 1.1 were run again on this machine at e793255 (`make release-1.0 release-1.1`,
`runs/grade_1600.rst`), and release 2.0's by `make release-2.0` in 6.4 minutes (`runs/release_2_1.rst`): each
final DEF matched its md5. A release's sign-off compares its folder with the lock beside it,
`build/releases/shared/lock`, which must then hold that release's locked limits file (`signoff/mvi.limits.toml`
for releases 1.0 and 1.1, `signoff/mvi_1600.limits.toml` for release 2.0); make does not create it.

## Targets and measured results of release 2.0

The grade's figures are from the release run of f14bbb7 (`make signoff SIGNOFF_FLAGS=--release` on a clean
checkout, empty HOME), whose figures equal those of the record run (`make signoff SIGNOFF_FLAGS=--record` at
e793255, rows `mvi_1600` of `runs/signoff.csv`), made on the same database; the rest come from the project's own reports
of `make back` of that build (final DEF md5 f0dd9097cf2c in both). Release 1.1's are from its sign-off run eco1-1
and release run (`doc/release.rst`). Setup and hold are worst over both modes and all corners with sign-off's
extraction.

| target | specification | release 2.0 (1.60 GHz) | release 1.1 (1.40 GHz) | run of the 2.0 figure |
|---|---|---|---|---|
| core clock `clk` | 1.60 GHz (625 ps) at SS, 0.63 V, 100 C; 1.40 GHz (714 ps) for release 1.x | setup worst +6.09 ps (func at SS, bank 0 read data to lane 1's operand register); +99.7 at TT, +143.6 at FF; shift +3,328 at SS | +4.69 ps (func at SS) at 714 ps | release run |
| APB clock `pclk` | 200 MHz, asynchronous | crossings listed and checked by the crossing check (8 of 8) | the same | release run |
| uncertainty | 21 ps setup, 8 ps hold | in both SDCs; sdc check passes | the same | release run |
| port budgets | planes 312.5 ps, quads 251, results 281, slot credits 312.5, APB 2.0 ns (release 1.x: 357, 286, 321, 357) | set from the mean clock arrival; slack and clocks checks pass; port register skew at most 11.2 ps (limit 31.25) | met at release 1.x's budgets | release run |
| hold | no violation at any corner | worst +8.72 ps (func and shift at FF, `u_scoreboard.loading`); +14.0 at TT, +23.4 at SS; at the ports at FF at least 12.6 ps (APB input) and 21.6 ps (quad input) | +9.86 ps (FF) | release run, `make clock-report` |
| modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 1,423 to 1,424 flops (within one flop); both modes pass slack; all 16 chains shift through the routed netlist (`make scan-shift`) | 1,423 to 1,425 (within two, listed) | release run |
| clock tree | skew 30 ps and insertion 360 ps at SS (`doc/plan.rst`, The 1.60 GHz grade) | skew 24.9 ps, insertion 323.8 ps (mean 311.2) at SS; 21.8 ps and 212.7 ps at FF | 60.6 ps (missed, listed) and 455.4 ps against 35 and 500 | `make clock-report` in the release run's build |
| sustained throughput | at least 3.2 results per cycle at four lanes | 3.74 (`FIGURE results_per_cycle`), 5.98 Gresults/s | 3.74 | bench `+test=workload`, release run |
| first-result latency | at most 18 cycles | 15 cycles, 9.38 ns | 15 cycles, 10.7 ns | bench `+test=latency`, release run |
| Vt mix | SLVT at most 25%, RVT at least 35% of logic cells, after leakage recovery | 73.5% RVT (92,342), 20.3% LVT (25,486), 6.2% SLVT (7,760) of 125,588; cell leakage at SS 196.9, 394.6 and 870.4 uW (`make vt`); 60.7% RVT and 19.1% SLVT before recovery | 76.3% RVT, 23.7% LVT, 0% SLVT of 123,287 | `make vt` in the release run's build |
| outline and pins | release 1.x's die and pins; die at most 49,307 um2 | die 470.448 x 104.544 um (49,183 um2); the LEF has release 1.1's size and 706 pins (`make lef-compare`: PASS); 64.7% utilization at the start, where release 1.x started at 62% (design review G9) | the same die and pins; 62.0% at the start | floorplan check and `make lef-compare`, release run |
| routing | signals on M1 to M7, M8 and M9 for power; no router violation or unrouted net | signals on M2 to M7; global route with no overflow; 0 router violations; routing, placement, macros and grid checks pass; M6 over the banks at most 772 of 1,312 tracks at placement | 0 violations | release run; `make report` |
| static IR drop | within 2% per rail | 1.87% on VDD (13.1 mV, at fragment buffer B), 1.77% on VSS, with M8 straps of 2.0 um; 2.07% with release 1.x's grid | 1.81% | release run |
| DRC and LVS | clean | DRC 0 violations (121,813 markers in the 15 rules that stock blocks break too, not judged; the deck ran on 106 of 528 windows); LVS passes (metal and vias traced to the cells' pins, as the kit has no LVS deck) | 0 violations; LVS passes | release run |
| power | reported | 184.46 mW at TT on the workload at 1.60 GHz (97.40 of it the memories: 52.62 at the specification's 5.72 and 3.43 mW an instance, 44.78 of the memory views' own clock-pin energy, switching and leakage; 16.61 clock, 1.44 leakage) | 160.77 mW at 1.40 GHz | release run |
| size | the planned size: release 1.1's RTL, no stage added | 112,658 synthesized cells, 22,793 registers (none added) | 110,154 | release run |
| coverage and mutants | 90% lines and branches; mutants above the sign-off bars | 100% lines, 99.75% branches; mutants 27 of 30 (90%) and 19 of 20 control (95%) caught | 100%, 99.75%; 27 of 30, 19 of 20 | release run |
| equivalence | the last netlist of the flow proved equal to the RTL | equiv: the final netlist equal to synthesis (22,793 registers, 223 outputs); rtl: synthesis equal to the RTL at every output and macro pin, with 6 of 22,793 registers' next states resting on 64 random runs of 20,000 cycles; the equivalence checker's proof of both steps (`make equiv`) passes | equiv and rtl pass | release run; `make equiv` at c0575b8 |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | LEF, Liberty (one corner a session) and SDC committed in `handoff/mvi_1600/`; the rebuilt check finds them equal to the views built in the release run; GDS, netlist and SPEF built by `make back` | `handoff/eco1/` | release run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release` (f14bbb7): 31 checks pass, faults 8 of 8, record 18 of 18; frozen, antenna and levels not applicable | SIGNOFF PASS under `--release` (4482e03), 32 checks | release run |

## Open items

Of release 2.1:

- The clock tree misses the plan's skew target: 50.0 ps at SS against 30 (39.5 ps at FF), listed in
  `signoff/pending` as `mvi_1600_clock_tree`. The mean arrivals, which the chip balances to, are within 2 ps of
  release 2.0's, and sign-off's clocks check passes (port register skew 19.2 ps against 31.25). The spread lies
  inside the gated branches: the tree below lane 2's FMA gate spreads its 89 leaves over 31 ps, and 339 leaves with
  4,750 registers lie more than 30 ps before the latest register (`make clock-report`). Eight trials have not
  closed it (`runs/release_2_1.rst`, Clock tree); a balancing step at the leaves has not been tried.
- The memories' clock pins run from 26.4 ps ahead of the register mean (bank 0) to 14.4 ps after it (bank 7) at
  SS, where release 2.0 kept them ahead; sign-off's slack check passes on the bank read paths.
- Hold at the quad input at FF is 8.5 ps (release 2.0: 21.6 ps), the least margin at the ports (design review P8).
- 1,132 arcs of the hand-off Liberty at SS and 761 at FF move by more than 10 ps against release 2.0's at the
  constraints' operating point (`runs/release_2_1_liberty_SS.txt`, `_FF.txt`); the chip must time the new views.
- Sign-off's RTL comparison pairs 36 bits of the lanes' gated output queues by no name, since its reading of the RTL
  names them by flattened index, so they and the result registers they feed rest on its random runs (`[[retimed]]`
  in `signoff/mvi_1600.toml`); the project's own proof (`make equiv`) shows the RTL and netlists equal.
- Surviving mutants: release 2.0's four and the operand gate of lane 2 held open. The equivalence checker, mutant
  against design with the registers free at every output and memory pin (`make equiv-mutant`), left the operand
  gate, the generation reset, `u_issue.take` and `fragments[31]` undecided and found `scrub_row[0]` different only at
  a memory pin; none is proved equivalent. The slot 54 marker survivor is caught by the gating testbench, which
  sign-off's mutation check does not run.
- The scrub term of the memory write data gates is caught by the RTL proof against release 2.0 (a planted fault of
  sign-off's configuration), by neither testbench.
- The lockstep testbench of the gates is not part of sign-off's mutation check, which runs the locked testbench
  only.

Of release 2.0:

- Sign-off's rtl check proves 22,787 of the 22,793 registers' next states equal to the RTL; the other six
  (`u_scoreboard.slots_in_use`) rest on 64 random runs of 20,000 cycles with no difference. The project's own
  equivalence run (`make equiv`) proves the RTL and the synthesized netlist equal at every output and macro pin
  with the registers free, and the final netlist equal to synthesis.
- A tool fault seen twice: sign-off's rtl check ended in error when its RTL reader crashed (a heap error, and
  once exit -11) in an earlier record run of e793255 and in a first release run of c0575b8, which was stopped and
  run again from a new clone. The same reading on its own passed each of 16 times, and the check passed in the
  record and release runs (`runs/grade_1600.rst`). No row is pending for it.
- Surviving mutants, the same four as release 1.1's: the top bit of the FRAGMENTS counter (5.4 x 10^8 cycles to
  reach, no preload); `u_issue.take` stuck at 1 in `group_favoured`, which keeps the interface's issue fairness
  bound in every run that asserts it (equivalent for what the interface promises, not proved); the generation
  bit's reset, which the written masks make redundant; `scrub_row[0]` stuck at 0 in bank 5's row select, with
  which the scrub after reset clears only that bank's even rows: a row reads as good only once the slot's current
  primitive has written it (the written mask), so an odd row's old content never reaches a result (argued
  equivalent by that reasoning, not proved).
- The grade starts at 64.7% utilization in release 1.x's core, not the 62% that release 1.x started at (design
  review G9): the chip fixes the outline. It routes with no overflow and no violation.
- Sign-off reads setup 5.2 ps worse than the flow on the bank read paths (+6.1 against +11.3 ps); the recovery
  floors (16 ps setup, 17 ps hold) were derived at 625 ps to cover that gap.
- Figures that involve the memories rest on their typical-only timing views with a 10% derate, and their power on
  the specification's figures, so they are estimates. Power comes from a simulation without cell delays.
- The IR drop depends on the assumed bump map (`scripts/feed_points.py`), which the chip's real bump map replaces.
- No flat timing of a chip with the block has been run; `doc/integration.rst` gives what the ports need,
  including the grade's lower clock latencies.

Of release 1.1 (unchanged): the ECO's clock spread of 60.6 ps against 35 ps (`eco1_clock_skew` in that release's
pending list), its scan chains balanced within two flops, and its flow timing 10.7 ps short on one path that
sign-off reads as met (`doc/release.rst`). The grade, built anew from RTL, has none of these.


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
| `make lef-compare` | the grade's LEF against release 1.1's: same size and the same pins (part of `make back`) |
| `make doc-picture-gates` | `doc/layout_2_1.png` from the final database, the clock gates marked |
| `make clock-report` | clock arrival at SS and FF: skew, insertion, sink classes, gates, means against release 2.0's, memories' lead, hold at the ports, and the spread by leaf and gate (part of `make back`) |
| `make liberty-compare` | the hand-off Liberty against release 2.0's, arc by arc (part of `make back`) |
| `make vt` | the Vt mix of the final database with each Vt's Liberty leakage |
| `make handoff-update` | copies the hand-off views just built into `handoff/mvi_1600/` |
| `make flow-gate` | the flow's own gate on the finished layout (endpoints, constraints, macros, supplies, routing, slack) |
| `make gate-faults` | the gate on a copy of the layout with one planted fault of each kind; every check must fail |
| `make signoff` | the grade's layout, the project's own checks and its whole sign-off (`SIGNOFF_FLAGS=--release` for a release run) |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | the releases' final databases, rebuilt from their release commits and held to their md5 |
| `make release-1.0-signoff`, `make release-1.1-signoff`, `make release-2.0-signoff` | the releases' sign-offs in their own folders |
| `make size-report` | cells, registers and area of each unit |
| `make equiv` | equivalence of the finished netlist to the RTL |
| `make equiv-mutant MUTANT=N` | one mutant of sign-off's mutation check against the design, registers free, at every output and memory pin; needs sign-off's mutant folder from `make verify`; not part of CI |
| `make equiv-release`, `make equiv-release-fault` | release 2.1's RTL against release 2.0's with registers paired by name, and the same with a dropped enable term, which must fail |
| `make sim-gating`, `make sim-gating-faults` | the clock gates' lockstep runs against release 2.0's RTL (`tests/gating/`), and the planted gating faults that they must catch |
| `make measure` | power by unit, the memories' part of the power and the registers' hold structure, from a sign-off run's tables |
| `make load-rates` | the load rate of each candidate gating group on the sustained workload |
| `make bench` | the testbench runs through sign-off at the grade's limits (`lock`, `design`, `bench`) |
| `make bench-1400` | the same at release 1.x's limits (`signoff/mvi.toml`) |
| `make verify` | the testbench with coverage and mutants through sign-off |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench through sign-off with coverage and mutants at the grade's
limits (`make verify`, whose `lock`, `design` and `bench` are the grade's bench) and at release 1.x's
(`make bench-1400`), the four-state check of the control outputs, the clock gates' lockstep runs against release
2.0's RTL (`make sim-gating`) and the proof of the RTL against release 2.0's (`make equiv-release`), the grade's flow
through placement with sign-off's early constraint check and the project's floorplan and scan check (`make
check-floorplan`), and release 1.0's rebuild from its release commit, held to its final DEF's md5. The layout and the
whole sign-off run under `make signoff`. A run of `.ci/run` on a clean clone of 55c4158 with an empty HOME passed in
16.4 minutes; the commits after it change only documents.
