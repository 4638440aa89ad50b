# Merrimack-MVI

Merrimack-MVI is the multiview attribute interpolator of a stereo GPU's shader cluster. Setup writes barycentric
planes into eight plane banks, the rasterizer parks 2x2 quads of perspective-corrected barycentrics in two fragment
buffers, and four lanes evaluate base + i\*d1 + j\*d2 per attribute component in binary32, as a fused sum with one
round to nearest even. Results leave on four credit channels to the shader register file. The block is one hardened
level, `mvi`, on ASAP7, with ten SRAM macros (eight 256x128 banks and two 256x64 buffers) and an APB3 register port
on its own 200 MHz clock. There is no partition below it, so its sign-off timing is the flat timing of the block.

Release 2.4 is the block's current release: release 2.3 with an issue stage that takes a quad of a resident slot
ahead of the quads waiting in the quad table, and lanes that put a new fragment's first request ahead of the
fragment running beside it, so that every fragment's first result comes within 18 cycles of its acceptance behind
held quads and behind busy lanes (`doc/design_review.rst`, rows H1, H2 and J1 to J5), laid out anew from synthesis
with release 2.3's outline, pins and power target. Release 2.3 sent two fragments a cycle, release 2.2 mended four
faults of release 2.1 at its ports (rows D1 to D4), release 2.1 (`doc/plan.rst`, Power and area recovery (release
2.1)) gated release 2.0's registers, and release 2.0 built release 1.1's function anew for 1.60 GHz in release
1.x's outline and pins (`doc/plan.rst`, The 1.60 GHz grade); releases 1.0 and 1.1 are the same block at 1.40 GHz.

![final database of release 2.4 with its clock gates in red](doc/layout_2_4.png)

Release 2.4's final database (final DEF md5 8ddfa7ad3b55, `make doc-picture-gates`), with its 529 clock gates in
red: most sit in the quad table and the scoreboard west of the fragment buffers, one for each table entry,
destination and slot. The eight plane banks stand flush with the south edge in facing pairs, four at each end, and
the two fragment buffers against the north edge in the middle; `doc/layout_2_3.png`, `doc/layout_2_2.png`,
`doc/layout_2_1.png` and `doc/layout_1600.png` are the databases of releases 2.3 to 2.0.

**Status: release 2.4 is signed off by its record run: SIGNOFF PASS (`make signoff SIGNOFF_FLAGS=--record` at
f7ff9a1 on the main build, 71.5 minutes, final DEF md5 8ddfa7ad3b55, 30 checks pass, faults 12 of 12, goals 4 of
4), with the Vt targets met on the same database and the mean clock arrivals within 10 ps of release 2.0's.** Rows
`mvi_1600` of `runs/signoff.csv` hold its figures. The port testbench's `held_quads` and `busy_lanes` runs fail on
release 2.3's RTL and pass on release 2.4's; the RTL is proved equal to release 2.0's carrying the same changes, and
the final netlist equal to the RTL. No release run (`--release`) was made: at a release the mutants check counts
the locked testbench alone, which catches 24 of 30 (Open items). Releases 2.3, 2.2, 2.1, 2.0, 1.1 and 1.0 remain
signed off and rebuild identically from their release commits. `runs/release_2_4.rst` records release 2.4's runs,
and `doc/integration.rst` and `doc/release.rst` give what a chip needs to take it.

| target of release 2.4 | release 2.3 | release 2.4 | run of the 2.4 figure |
|---|---|---|---|
| first result within 18 cycles of acceptance for a resident quad accepted as 1 to 12 quads held in the table become ready, 0 to 15 cycles after the held slot's last plane, with 0 to 2 quads behind it (requirements; interface, Performance) | up to 40 cycles (380 of 576 cases above 18) | at most 17 cycles in all 576 cases; `held_quads` fails on release 2.3's RTL | `make sim-ports` (`held_quads`) |
| the same for a quad 1 to 8 cycles behind a quad of four 16-component fragments | 23 to 30 cycles (all 64 cases) | at most 16 cycles; `busy_lanes` fails on release 2.3's RTL | `make sim-ports` (`busy_lanes`) |
| first result of a quad that follows another and of a stream at the link's rate; of a quad accepted by an idle block | 16 and 17; 17; 15 cycles (FIGURE 14) | 16 and 17; 17; 15 cycles (FIGURE 14) | `make sim-ports` (`following_quads`); record run (goals) |
| results in destination order under random traffic with quads held in the table (interface, Results) | `random_traffic` passes | `random_traffic` passes | `make sim-ports` |
| results per cycle on the workload at least 3.2 | 3.94 | 3.80 | record run (goals) |
| issue bound (interface, Quad link); APB wait states | 212 quads (worst 63 in the locked testbench's runs); 3 (4 back to back) | 777 quads, derived again for the new order (worst 141 in the locked testbench's runs, which hold it to release 2.3's 212); 3 (4 back to back) | `make verify`; APB unit bench |
| `quad_ready` low at most 6 cycles in a row while ENABLE is 1 and the table has a free entry; 130 quads held; slot credit within 512 cycles of its last condition | 4 and 6; 130; 234 cycles | 6 (the hold for a waiting table quad included); 130; 234 cycles | `make sim-ports` |
| `power_mw - macro_power_mw`, TT, sustained workload, 1.60 GHz: at most 76 mW | 65.57 mW (total 163.31) | 66.60 mW (total 164.39: clock 15.55, sequential 29.84, combinational 21.21, memories 97.78, leakage 1.49) | record run (goal `logic_power_mw`) |
| setup and hold in both modes at every corner | +6.9 / +9.4 ps | setup +11.9 ps (func at SS, bank 0 read to lane 3's operand register), hold +9.4 ps (func and shift at FF, within lane 2's arithmetic on a scan path); the flow gate passes | record run |
| IR drop within 2% per rail | 1.75% VDD, 1.53% VSS | 1.79% VDD (12.5 mV, at fragment buffer B), 1.57% VSS | record run |
| routing, DRC, LVS | no overflow, 0 violations; DRC 0; LVS passes | no overflow, 0 router violations; DRC 0; LVS passes | record run, `make back` |
| coverage and mutants | 100% / 99.51%; 26 of 30 and 18 of 20 | 100% lines, 99.55% branches; 26 of 30 and 19 of 20 caught with the extra bench (24 of 30 and 17 of 20 by the locked testbench alone) | record run |
| netlist equal to the RTL | the record run's equiv and rtl checks pass | the record run's equiv and rtl checks pass; `make equiv` in CI | record run; CI |
| Vt mix after recovery: SLVT at most 25%, RVT at least 35% | 8.6% SLVT, 70.5% RVT of 112,987 | 8.4% SLVT, 71.1% RVT of 112,998 logic cells | `make vt`, same database |
| start at most 62.0%; die and pins of release 1.1 | 61.8% | 62.0% (`make check-floorplan`); `make lef-compare` passes | `make check-floorplan`, `make lef-compare` |
| mean `clk` and `pclk` arrivals within 10 ps of release 2.0's (311.2 / 198.8 and 55.1 / 34.2 ps at SS / FF) | 296.3 / 191.3 (missed at SS); 73.1 / 46.0 (missed) | 306.2 / 197.4 (-5.0 / -1.4); 55.1 / 34.1 | `make clock-report` |
| `clk` skew at most 30 ps and insertion at most 360 ps at SS | 50.1 ps (missed, listed), 325.2 ps | 33.3 ps (missed, listed), 326.4 ps; 20.5 ps at FF | `make clock-report` |
| synthesized cells; registers | 94,930; 23,001 | 95,906; 23,090 | `make back` |
| RTL equal to release 2.0's with the repairs | 23,165 register bits paired | EQUIVALENT, 23,254 register bits paired | `make equiv-release` |
| CI through detailed routing with the flow gate and the netlist proof, aiming at 30 minutes | 22.5 minutes | 24.3 minutes (1,460 s) on a clean clone of f7ff9a1, same final DEF as the main build | `.ci/run` on a clean clone |

Power is sign-off's figure at TT on the sustained workload at 1.60 GHz. Its memories' part holds the
specification's 5.72 and 3.43 mW for each bank and buffer instance (52.62 mW for the ten) plus what the memory views
themselves add (`make measure` gives the split).

## Releases

Release 2.4 is what main builds: `make back` gives its final database and `make signoff` its sign-off. Each earlier
release is rebuilt from its release commit, which make extracts from the repository's history into
`build/releases/VERSION` and builds there with the release's own scripts (`flow/releases.mk`). The target fails
unless the final DEF's md5 equals the one of the release's sign-off.

| release | what | release commit | rebuild | final DEF md5 | sign-off |
|---|---|---|---|---|---|
| 2.4 | release 2.3 with the issue order and the lanes' first requests | f7ff9a1 (tag `v2.4`) | `make back` | 8ddfa7ad3b55 | `make signoff SIGNOFF_FLAGS=--record` (f7ff9a1): SIGNOFF PASS, 30 checks pass, faults 12 of 12; frozen, antenna, levels and record not applicable; no `--release` run |
| 2.3 | release 2.2 with two fragments a cycle | 54dbd42 (tag `v2.3`) | `make release-2.3` (its `make final`) | b479b66ca7c9 | `make signoff SIGNOFF_FLAGS=--record` (54dbd42): SIGNOFF PASS, 30 checks pass, faults 12 of 12; frozen, antenna, levels and record not applicable; no `--release` run |
| 2.2 | release 2.1 with four repairs at its ports | 2a88987 (tag `v2.2`) | `make release-2.2` (its `make final`) | 0d3cf5d3a148 | `make signoff SIGNOFF_FLAGS=--record` (2a88987): SIGNOFF PASS, 30 checks pass, faults 12 of 12; frozen, antenna, levels and record not applicable; no `--release` run |
| 2.1 | release 2.0 with register clock gating | 55c4158 (tag `v2.1`) | `make release-2.1` (its `make final`) | 6647f48253fe | `make signoff`: SIGNOFF PASS under `--release` (55c4158): 31 checks pass, faults 11 of 11, record 19 of 19; frozen, antenna and levels not applicable |
| 2.0 | 1.60 GHz grade, release 1.1's function | f14bbb7 (tag `v2.0`) | `make release-2.0` (its `make final`) | f0dd9097cf2c | `make signoff`: SIGNOFF PASS under `--release` (f14bbb7): 31 checks pass, faults 8 of 8, record 18 of 18; frozen, antenna and levels not applicable |
| 1.1 | functional ECO 1 on release 1.0 | 4482e03 (tag `v1.1`) | `make release-1.1` (its `make eco`, release 1.0 first) | 920e4d8a6028 | `make release-1.1-signoff`: SIGNOFF PASS, 32 checks (release run of 4482e03) |
| 1.0 | 1.40 GHz | 6231203 (tag `v1.0`) | `make release-1.0` (its `make back`) | 5322ba85dc65 | `make release-1.0-signoff`: SIGNOFF PASS, 31 checks (release run of 6231203) |

The rebuilds of releases 1.0 and 1.1 were run again on this machine at e793255 (`make release-1.0 release-1.1`,
`runs/grade_1600.rst`), release 2.0's by `make release-2.0` in 6.4 minutes (`runs/release_2_1.rst`) and release
2.1's by `make release-2.1` at 153a831 in 5.9 minutes (`runs/release_2_2.rst`) and release 2.2's by `make release-2.2`
at ea19ce4 in 6.0 minutes (`runs/release_2_3.rst`) and release 2.3's by `make release-2.3` at 61622ce in 5.7
minutes (`runs/release_2_4.rst`): each final DEF matched its md5.
CI rebuilds release 1.0 on every landing. A release's sign-off compares its folder with the lock beside it,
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

Of release 2.4:

- A quad that misses its table write and second row, because the current quad waits for lane room, waits in the
  one-entry missed register ahead of the table's rotation; a second such quad, while the register is taken, waits
  in the rotation. In the reviewers' random issue-order runs the quads above 18 cycles (19 to 31 cycles; 47 of
  about 3,200 quads over four seeds) all had every lane's fragment registers full between their acceptance and
  their dispatch, which the Performance section's conditions exclude (design review J2, J3). The reviewers' runs
  are not part of the project's testbenches.
- The interface's issue bound is 777 quads, against release 2.3's 212: up to two quads at their table write may
  pass a waiting table quad for each quad taken from the table or the missed register. The locked testbench keeps
  its own check at 212 on its traffic and passes with 141.
- The workload gives 3.80 results per cycle against release 2.3's 3.94 (at least 3.2): a fragment whose lane lets
  a newer fragment's first request go ahead falls a cycle behind the lanes it shared bank reads with. Taking turns
  at every request gave 3.68 to 3.75.
- The clock tree's skew at SS is 33.3 ps against the plan's 30 ps (`mvi_1600_clock_tree` in `signoff/pending`;
  20.5 ps at FF); sign-off's clocks check judges the port registers. The memories' clock pins run from 25.6 ps
  ahead of the register mean (bank 1) to 29.5 ps after it (bank 7) at SS.
- The start is 62.0% of the core, at the limit that `make check-floorplan` holds.
- 1,004 arcs of the hand-off Liberty at SS and 535 at FF move by more than 10 ps against release 2.3's
  (`runs/release_2_4_liberty_SS.txt`, `_FF.txt`), mostly with the clock means moving back to release 2.0's.
- The pipeline model of `make model` still sends one fragment a cycle with table quads first; it was not run for
  releases 2.3 and 2.4.

Of release 2.2 (still open):

- A release run (`--release`) counts the locked testbench alone for the mutants check, which catches 24 of 30 there
  (release 2.3: 25): the mutants that only the ports-only bench catches, the bridge's HOLD state and the lanes'
  fragment order among them, are in an `[[extra_bench]]`, counted in the record run only. Releases 2.2 to 2.4 are
  signed off by their record runs; no release run was made.
- The port testbench reads four internal signals of `mvi` (`tests/ports/README.rst`), and its APB runs model a
  flop that resolves a reset's assertion late by forcing `u_apb_bridge.req` for one edge; a bridge that renames it
  must update the testbench. RTL simulation shows no metastability, so the testbenches see only the edge at which
  the bridge's synchronizer flop takes a reset, not the one after it.
- A document reading found points outside this release's repairs, not changed: the interface gives `clk` as
  1.40 GHz where release 2.x runs at 1.60 GHz; the block takes a result credit up to two cycles before its result
  without ERROR.CREDIT, where the locked testbench's credit model pairs a credit with a result in the same cycle;
  `plane_data[108]` (first) is never read; and the plan's latency budget table counts to the edge that loads the
  result register, 16 cycles in the interface's count against its design target of 15.
- Sign-off's RTL comparison pairs 36 bits of the lanes' gated output queues by no name, since its reading of the RTL
  names them by flattened index, so they and the result registers they feed rest on its random runs (`[[retimed]]`
  in `signoff/mvi_1600.toml`); the project's own proof (`make equiv`) shows the RTL and netlists equal.
- Surviving mutants: 26 of 30 caught over all modules with the extra bench and 19 of 20 in control logic. The
  survivors are release 2.1's: the operand gate of lane 2 held open, `scrub_row[0]` of bank 5, `fragments[31]` and
  the generation reset, and in control the slot 54 marker. The equivalence checker, mutant against design with the
  registers free at every output and memory pin (`make equiv-mutant`), left the operand gate, the generation reset
  and `fragments[31]` undecided and found `scrub_row[0]` different only at a memory pin (release 2.1's runs); none
  is proved equivalent. The slot 54 marker survivor is caught by the gating testbench, which sign-off's mutation
  check does not run.
- The scrub term of the memory write data gates is caught by the RTL proof against release 2.0 (a planted fault of
  sign-off's configuration), by neither testbench.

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
| `make doc-picture-gates` | `doc/layout_2_4.png` from the final database, the clock gates marked |
| `make clock-report` | clock arrival at SS and FF: skew, insertion, sink classes, gates, means against release 2.0's, memories' lead, hold at the ports, and the spread by leaf and gate (part of `make back`) |
| `make liberty-compare` | the hand-off Liberty against release 2.3's, arc by arc (part of `make back`) |
| `make vt` | the Vt mix of the final database with each Vt's Liberty leakage |
| `make handoff-update` | copies the hand-off views just built into `handoff/mvi_1600/` |
| `make flow-gate` | the flow's own gate on the finished layout (endpoints, constraints, macros, supplies, routing, slack) |
| `make gate-faults` | the gate on a copy of the layout with one planted fault of each kind; every check must fail |
| `make signoff` | the grade's layout, the project's own checks and its whole sign-off (`SIGNOFF_FLAGS=--release` for a release run) |
| `make release-1.0` to `make release-2.3` | the releases' final databases, rebuilt from their release commits and held to their md5 |
| `make release-1.0-signoff` to `make release-2.3-signoff` | the releases' sign-offs in their own folders |
| `make size-report` | cells, registers and area of each unit |
| `make equiv` | equivalence of the finished netlist to the RTL |
| `make equiv-mutant MUTANT=N` | one mutant of sign-off's mutation check against the design, registers free, at every output and memory pin; needs sign-off's mutant folder from `make verify`; not part of CI |
| `make equiv-release`, `make equiv-release-fault` | the RTL against release 2.0's with the later repairs (`tests/gating/repairs.patch`), registers paired by name, and the same with a dropped enable term, which must fail |
| `make sim-gating`, `make sim-gating-faults` | the clock gates' lockstep runs against release 2.0's RTL with the repairs (`tests/gating/`), and the planted gating faults that they must catch |
| `make sim-ports` | the port testbench (`tests/ports/`): slot return, fragment reads, a quad that follows another and a stream behind it, `quad_ready` with a full table, the return check's bound, the APB bridge under resets, random traffic with quads held in the table, quads behind held quads and behind busy lanes, and each lane's fragment order |
| `tests/apb/run.sh` | the APB unit bench (`tests/apb/`; not part of CI) |
| `make measure` | power by unit, the memories' part of the power and the registers' hold structure, from a sign-off run's tables |
| `make load-rates` | the load rate of each candidate gating group on the sustained workload |
| `make bench` | the testbench runs through sign-off at the grade's limits (`lock`, `design`, `bench`) |
| `make bench-1400` | the same at release 1.x's limits (`signoff/mvi.toml`) |
| `make verify` | the testbench with coverage and mutants through sign-off |
| `make model` | the two Murphi protocol models (needs the `rumur` package; not part of CI) |
| `make ci` | the test command: what `.ci/run` calls |

The test command is `make ci`. It runs the testbench through sign-off with coverage and mutants at the grade's
limits (`make verify`, whose `lock`, `design` and `bench` are the grade's bench) and at release 1.x's
(`make bench-1400`), the four-state check of the control outputs, the port testbench (`make sim-ports`), the clock
gates' lockstep runs and the proof of the RTL against release 2.0's with the repairs (`make sim-gating`, `make
equiv-release`), the grade's flow at full size through detailed routing to the finished layout with the flow gate
(`make flow-gate`: unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted nets, router
violations and negative slack not listed in `signoff/pending`), the proof of the finished netlist against the RTL
(`make equiv`), sign-off's early constraint check and the project's floorplan and scan check on its placement, and
release 1.0's rebuild from its release commit, held to its final DEF's md5. The whole sign-off runs under `make
signoff`. A run of `.ci/run` on a clean clone of 3d77dce with an empty HOME passed in 23.9 minutes (1,432 s), and its
flow gave the main build's final DEF (md5 8ddfa7ad3b55); an earlier one on f7ff9a1, with the record sign-off beside
it, passed in 24.3 minutes (1,460 s). The commits after 3d77dce change only documents.
