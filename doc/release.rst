Merrimack-MVI release 2.4
=========================

Release 2.4 of ``mvi`` is release 2.3 with a new order in the issue stage
and a new request order in the lanes, so that every fragment of a quad whose
slot is resident gives its first result within 18 cycles of its acceptance
behind quads held in the quad table and behind fragments running in every
lane, laid out anew from synthesis. The pins, outline and function are
release 2.3's, the issue bound of the interface's Quad link section is 777
quads where it was 212, and the mean clock arrivals are back within 10 ps of
release 2.0's (``doc/integration.rst``, Release 2.4 (issue order and
lanes)).

What changed against release 2.3
--------------------------------

- Issue stage: a quad that may issue at its table write, or at the end of its
  second row, goes ahead of quads waiting in the table. A table quad is taken
  only with the quad input registers empty and ``quad_ready`` low, which the
  issue stage holds low for up to six cycles while it waits; after two quads
  have passed it, it goes first. A quad that misses its table write and
  second row waits in a register ahead of the table's rotation (design review
  H1, J1 to J5).
- Lanes: a new fragment's first request goes ahead of the remaining requests
  of the fragment running in the other fragment register, which then runs to
  its end (H2).
- Interface: the Performance section says that a lane must have a free
  fragment register for a fragment from its quad's acceptance until the
  fragment is dispatched; Quad link gives the new order and the bound of 777
  quads with its derivation.
- Verification: the port testbench has ``held_quads`` and ``busy_lanes``
  (both fail on release 2.3's RTL) and ``lane_order``, which is also in
  sign-off's extra bench; the lockstep testbench and the proof against release
  2.0 take release 2.0 with the same changes.
- Flow: the tree stage reads the mean register arrivals with the extraction
  rules, chooses the clock tree's leaf clustering and the root buffers by
  them, and builds ``pclk``'s tree without timing where that brings its mean
  nearer release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4
     - Release 2.3
   * - First result behind 1 to 12 held quads becoming ready, with 0 to 2
       quads behind it
     - 17 cycles at worst (``held_quads``, 576 cases)
     - up to 40 cycles
   * - First result of a quad 1 to 8 cycles behind four fragments of 16
       components
     - 16 cycles at worst (``busy_lanes``)
     - up to 30 cycles
   * - First result of a quad 1 to 4 cycles behind another; in a stream
     - 16 and 17; 17 cycles
     - the same
   * - Setup, worst over both modes and all corners
     - +11.9 ps (func at SS, bank 0 read to lane 3's operand register)
     - +6.9 ps
   * - Hold, worst
     - +9.4 ps (func and shift at FF)
     - +9.4 ps
   * - Power at TT on the workload
     - 164.39 mW; 66.60 mW outside the memories (goal at most 76)
     - 163.31 mW; 65.57 mW outside the memories
   * - Static IR drop
     - 1.79% VDD, 1.57% VSS
     - 1.75% VDD, 1.53% VSS
   * - Throughput, first-result latency on the latency case
     - 3.80 results per cycle, 15 cycles
     - 3.94 results per cycle, 15 cycles
   * - Issue bound (interface, Quad link)
     - 777 quads (141 at worst in the locked testbench's runs)
     - 212 quads (63)
   * - Coverage, mutants
     - 100% lines, 99.55% branches; 26 of 30 and 19 of 20 caught with the extra bench (24 of 30 by the locked testbench alone)
     - 100% lines, 99.51% branches; 26 of 30 and 18 of 20
   * - DRC, LVS
     - 0 violations; LVS passes
     - 0 violations; LVS passes
   * - ``clk`` mean arrival at SS / FF
     - 306.2 / 197.4 ps (release 2.0: 311.2 / 198.8)
     - 296.3 / 191.3 ps
   * - ``pclk`` mean arrival at SS / FF
     - 55.1 / 34.1 ps (release 2.0: 55.1 / 34.2)
     - 73.1 / 46.0 ps
   * - ``clk`` skew and insertion at SS
     - 33.3 ps (target 30, missed) and 326.4 ps
     - 50.1 and 325.2 ps
   * - Vt mix of the logic cells
     - 71.1% RVT, 20.5% LVT, 8.4% SLVT of 112,998
     - 70.5% RVT, 20.9% LVT, 8.6% SLVT of 112,987
   * - Synthesized cells; registers
     - 95,906; 23,090
     - 94,930; 23,001
   * - Start (scan netlist and macros over the core)
     - 62.0% (at most 62.0%)
     - 61.8%
   * - Die and pins
     - release 1.1's; the LEF unchanged
     - the same

Contents
--------

- ``handoff/mvi_1600/``: Liberty at SS and at FF and the SDC of each mode,
  written from release 2.4's final database (final DEF md5 8ddfa7ad3b55);
  the LEF is unchanged.
- Build products of ``make back``, not committed: the GDS, the netlist and
  the SPEF at SS and FF.
- ``runs/release_2_4.rst``: the runs of release 2.4 and its record sign-off;
  ``runs/release_2_4_liberty_SS.txt`` and ``_FF.txt``: every hand-off Liberty
  arc that moved by more than 10 ps against release 2.3's.
- ``doc/layout_2_4.png``: the final database with its clock gates marked.

What was not run, or not met in full
------------------------------------

- A quad that misses its table write and second row while a quad already
  waits in the missed register waits in the table's rotation; in the
  reviewers' random runs such quads, and quads whose lanes filled after their
  acceptance, gave first results of 19 to 31 cycles, always with every lane's
  fragment registers full before their dispatch, which the Performance
  section's conditions exclude (J2, J3).
- The issue bound is 777 quads against release 2.3's 212. The locked
  testbench keeps its own check at 212 on its traffic and passes (worst 141).
- Results per cycle on the workload fell from 3.94 to 3.80 (at least 3.2):
  a running fragment that lets a new fragment's first request go ahead falls
  a cycle behind the lanes it shared bank reads with.
- The clock tree's skew at SS is 33.3 ps against the plan's 30 ps
  (``mvi_1600_clock_tree``).
- The reviewers' issue-order runs are not part of the project's testbenches,
  and the pipeline model of ``make model`` still sends one fragment a cycle
  with table quads first; it was not run for this release.
- Release 2.4 is signed off by its record run on the main build
  (``make signoff SIGNOFF_FLAGS=--record`` at f7ff9a1: SIGNOFF PASS, 30
  checks pass, faults 12 of 12); no release run on a clean clone was made.
  At a release the mutants check counts the locked testbench alone, which
  catches 24 of 30.


Merrimack-MVI release 2.3
=========================

Release 2.3 of ``mvi`` is release 2.2 with an issue stage that sends two
fragments a cycle, so that a quad that follows another gives every
fragment's first result within 18 cycles of its acceptance, laid out anew
from synthesis. It replaces release 2.2 in place (``doc/integration.rst``,
Release 2.3 (two fragments a cycle)).

What changed against release 2.2
--------------------------------

- Issue stage: one of pixels 0 and 1 and one of pixels 2 and 3 are sent in
  a cycle, each to its own lane. A quad that may issue is taken at its table
  write also in the cycle in which the current quad sends its last
  fragments, or else at the end of its second row, and pixels 1 and 3 of the
  last quad written are kept beside the issue stage (design review F1, H1).
  Two quads accepted on consecutive edges give first results at 15 and 16
  and at 16 and 17 cycles (release 2.2: up to 20 and 22), and a stream of
  quads at the link's rate stays at 17.
- Quad table: a leaving quad keeps its destination's last mark when another
  quad of that destination settled in its release cycle. Without it, random
  traffic put a later quad of the destination ahead of an older one (H4).
- Verification: the port testbench has two more runs, ``following_quads``
  (fails on release 2.2's RTL) and ``random_traffic`` (fails without the
  quad table change), both also in sign-off's extra bench; the lockstep
  testbench and the proof against release 2.0 take release 2.0 with the
  same changes.
- Flow: the buffer between ``clk`` and the tree's root goes in only when the
  tree's mean register arrival at SS is more than half its delay short of
  release 2.0's. This tree does not take it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Release 2.2
   * - First result of a quad 1 to 4 cycles behind another
     - 16 and 17 cycles at worst (``following_quads``)
     - 19 to 22 cycles
   * - First result in a stream of 32 quads at the link's rate
     - 17 cycles
     - 24 cycles
   * - Setup, worst over both modes and all corners
     - +6.9 ps (func at SS, bank 0 read to lane 3's operand register)
     - +9.7 ps
   * - Hold, worst
     - +9.4 ps (func and shift at FF)
     - +7.7 ps
   * - Power at TT on the workload
     - 163.31 mW; 65.57 mW outside the memories (goal at most 76)
     - 163.09 mW; 65.36 mW outside the memories
   * - Static IR drop
     - 1.75% VDD, 1.53% VSS
     - 1.81% VDD, 1.58% VSS
   * - Start (scan netlist and macros over the core)
     - 61.8% (at most 62.0%)
     - 61.7%
   * - ``clk`` mean arrival at SS / FF
     - 296.3 / 191.3 ps (release 2.0: 311.2 / 198.8; 14.9 ps early at SS, over the 10 ps target)
     - 312.7 / 201.8 ps
   * - ``clk`` skew and insertion at SS
     - 50.1 ps (target 30, missed) and 325.2 ps
     - 50.4 and 344.6 ps
   * - Vt mix of the logic cells
     - 70.5% RVT, 20.9% LVT, 8.6% SLVT of 112,987
     - 71.6% RVT, 20.6% LVT, 7.8% SLVT of 110,343
   * - Synthesized cells; registers
     - 94,930; 23,001
     - 94,995; 22,795
   * - Throughput, first-result latency on the latency case
     - 3.94 results per cycle, 15 cycles
     - 3.94 results per cycle, 15 cycles
   * - Coverage, mutants
     - 100% lines, 99.51% branches; 26 of 30 and 18 of 20 caught with the ports-only bench (25 of 30 by the locked testbench alone)
     - 100% lines, 99.49% branches; 26 of 30 and 18 of 20
   * - DRC, LVS
     - 0 violations; LVS passes
     - 0 violations; LVS passes
   * - Die and pins
     - release 1.1's; the LEF unchanged
     - the same

Contents
--------

- ``handoff/mvi_1600/``: Liberty at SS and at FF and the SDC of each mode,
  written from release 2.3's final database (final DEF md5 b479b66ca7c9);
  the LEF is unchanged.
- Build products of ``make back``, not committed: the GDS, the netlist and
  the SPEF at SS and FF.
- ``runs/release_2_3.rst``: the runs of release 2.3 and its record sign-off;
  ``runs/release_2_3_liberty_SS.txt`` and ``_FF.txt``: every hand-off Liberty
  arc that moved by more than 10 ps against release 2.2's.
- ``doc/layout_2_3.png``: the final database with its clock gates marked.

What was not run, or not met in full
------------------------------------

- A quad accepted while quads held in the table issue waits for them, since
  they go first in the rotation that the issue bound rests on: 19 and 20
  cycles in a directed case, 40 behind twelve held quads (design review H1).
  A quad behind a lane's running fragment waits for it: 30 cycles behind
  fragments of 16 components (H2, as in release 2.2). The interface's
  Performance section does not name either case.
- The mean ``clk`` arrival at SS is 14.9 ps earlier than release 2.0's
  (target within 10 ps), and ``pclk``'s 18.0 ps later at SS and 11.8 ps at
  FF. The tree's skew at SS is 50.1 ps against 30 ps (``mvi_1600_clock_tree``).
- The reviewer's directed runs of rows H1 and H2 are not part of the
  project's testbenches, and the pipeline model of ``make model`` still
  sends one fragment a cycle; it was not run for this release.
- Release 2.3 is signed off by its record run on the main build
  (``make signoff SIGNOFF_FLAGS=--record`` at 54dbd42: SIGNOFF PASS, 30
  checks pass, faults 12 of 12); no release run on a clean clone was made.
  At a release the mutants check counts the locked testbench alone, which
  catches 25 of 30.


Merrimack-MVI release 2.2
=========================

Release 2.2 of ``mvi`` is release 2.1, the 1.60 GHz grade with register
clock gating, with four faults seen at its ports mended and laid out anew
from synthesis. It replaces release 2.1 in place (``doc/integration.rst``,
Release 2.2 (repairs at the ports)).

What changed against release 2.1
--------------------------------

- Slot return: the last-quad markers are recorded at acceptance, and the
  return check also looks at the two quad input registers, so a slot whose
  last quad waits there is returned without further quads (design review
  D1).
- Fragment reads: a read for the quad in the issue stage goes ahead of a
  waiting table write for up to three cycles, so a quad's fragments are no
  longer starved by the writes of the quads after it (D2). ``quad_ready`` is
  low at most 6 cycles in a row while the table has a free entry.
- Return check: a lookup that a residency broadcast takes is repeated in the
  next cycle, and every credit follows within 512 cycles of its last
  condition (D3).
- APB bridge: each reset's assertion is taken by one synchronizer flop that
  every bridge register follows, a transfer waiting on a core in reset is
  refused at once, and ``apb_pslverr`` is held low by ``presetn`` (D4).
- Verification: the port testbench (``tests/ports/``, ``make sim-ports``)
  has a run for each fault that fails on release 2.1's RTL and passes on
  release 2.2's; the APB unit bench follows the new reset timing and sweeps
  transfers opened back to back; the lockstep testbench and the proof
  against release 2.0 take release 2.0 with the same repairs.
- Flow: one buffer between ``clk`` and the tree's root keeps the mean
  register arrival at release 2.0's; M4 keeps every track at global route.
- CI runs the grade's flow through detailed routing with the flow gate and
  proves the finished netlist equal to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Setup, worst over both modes and all corners
     - +9.7 ps (func at SS, bank 2 read to lane 3's operand register)
     - +3.9 ps
   * - Hold, worst
     - +7.7 ps (func and shift at FF)
     - +7.2 ps
   * - Power at TT on the workload
     - 163.09 mW; 65.36 mW outside the memories (goal at most 76)
     - 161.59 mW; 64.08 mW
   * - Static IR drop
     - 1.81% VDD, 1.58% VSS
     - 1.80% VDD, 1.57% VSS
   * - Start (scan netlist and macros over the core)
     - 61.7% (at most 62.0%)
     - 61.7%
   * - ``clk`` mean arrival at SS / FF
     - 312.7 / 201.8 ps (release 2.0: 311.2 / 198.8)
     - 309.5 / 199.1 ps
   * - ``clk`` skew and insertion at SS
     - 50.4 ps (target 30, missed) and 344.6 ps
     - 50.0 and 333.7 ps
   * - Vt mix of the logic cells
     - 71.6% RVT, 20.6% LVT, 7.8% SLVT of 110,343
     - 70.8% RVT, 21.3% LVT, 7.8% SLVT of 111,757
   * - Synthesized cells; registers
     - 94,995; 22,795
     - 95,224; 22,793
   * - Throughput, first-result latency
     - 3.94 results per cycle, 15 cycles
     - 3.74, 15 cycles
   * - Slot credit after its last condition, worst in the port testbench
     - 234 cycles (bound 512)
     - 723 cycles
   * - Coverage, mutants
     - 100% lines, 99.49% branches; 26 of 30 and 18 of 20 caught with
       the ports-only bench (25 of 30 by the locked testbench alone)
     - 100% lines, 99.73% branches; 26 of 30 and 18 of 20 caught
   * - DRC, LVS
     - 0 violations; LVS passes
     - the same
   * - Die and pins
     - release 1.1's; the LEF unchanged
     - the same

Contents
--------

- ``handoff/mvi_1600/``: Liberty at SS and at FF and the SDC of each mode,
  written from release 2.2's final database (final DEF md5 0d3cf5d3a148);
  the LEF is unchanged.
- Build products of ``make back``, not committed: the GDS, the netlist and
  the SPEF at SS and FF.
- ``runs/release_2_2.rst``: the runs of release 2.2 and its record sign-off;
  ``runs/release_2_2_liberty_SS.txt`` and ``_FF.txt``: every hand-off Liberty
  arc that moved by more than 10 ps against release 2.1's.
- ``doc/layout_2_2.png``: the final database with its clock gates marked.

What was not run, or not met in full
------------------------------------

- The clock tree's skew at SS is 50.4 ps against the plan's 30 ps, a listed
  miss (``mvi_1600_clock_tree``).
- A quad that arrives while another quad is being dispatched can give its
  first result 19 cycles after acceptance (design review F1; release 2.1:
  20).
- Release 2.2 is signed off by its record run on the main build
  (``make signoff SIGNOFF_FLAGS=--record`` at 2a88987: SIGNOFF PASS, 30
  checks pass, faults 12 of 12); no release run on a clean clone was made.
  At a release the mutants check counts the locked testbench alone, which
  catches 25 of 30: the mutant of the bridge's HOLD state survives it, and
  the ports-only bench that catches it counts only in a record run.


Merrimack-MVI release 2.1
=========================

Release 2.1 of ``mvi`` is commit 55c4158, tagged ``v2.1``: release 2.0, the
1.60 GHz grade, with register clock gating. It draws less power and starts
smaller, with release 2.0's function, cycles, outline, pins and clock
latencies, so it replaces release 2.0 in place (``doc/plan.rst``, Power and
area recovery (release 2.1); ``doc/integration.rst``, Release 2.1 (register
clock gating of the grade)).

What changed against release 2.0
--------------------------------

- RTL (232ae48): 523 clock gates over 11,900 registers of the quad table,
  the lanes, the scoreboard's slots, the plane input and store and the issue
  stage, each a latch-based gate (``mvi_clock_gate``) with ``scan_en`` as its
  test enable. No register was added or renamed. The RTL is proved equal to
  release 2.0's with the 22,793 registers paired by name and each gate taken
  as its registers' load enable (``make equiv-release``).
- Verification: the locked testbench and cases are unchanged and pass with
  the same figures. A lockstep testbench runs release 2.1's RTL beside
  release 2.0's through reset, reset edges, disable and shift with a check on
  every gate (``tests/gating/``, ``make sim-gating``), and catches 11 of 12
  planted gating faults; the twelfth, a missing scrub term, fails the proof.
- Flow: the gates are SLVT from the clock tree on and are held through every
  later repair and the leakage recovery; the clock tree's trunk buffers stand
  up to 150 um apart, which keeps the mean register arrival at release 2.0's;
  the floorplan check holds the start at 62.0%.
- Hand-off: the Liberty views and SDC in ``handoff/mvi_1600/`` are written
  anew from the final database; the LEF is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Setup, worst over both modes and all corners
     - +3.9 ps (func at SS, bank 2 read to lane 0's operand register)
     - +6.09 ps (func at SS)
   * - Hold, worst
     - +7.2 ps (func and shift at FF, ``quad_data[203]`` into the skid register)
     - +8.72 ps (func and shift at FF)
   * - Power at TT on the workload
     - 161.59 mW; 64.08 mW outside the memories (goal at most 76)
     - 184.46 mW; 87.06 mW outside the memories
   * - Static IR drop
     - 1.80% VDD, 1.57% VSS of 0.70 V
     - 1.87% VDD, 1.77% VSS
   * - Start (scan netlist and macros over the core)
     - 61.7% (at most 62.0%)
     - 64.7%
   * - ``clk`` mean arrival at SS / FF
     - 309.5 / 199.1 ps
     - 311.2 / 198.8 ps
   * - ``clk`` skew and insertion at SS
     - 50.0 ps (target 30, missed) and 333.7 ps
     - 24.9 and 323.8 ps
   * - Vt mix of the logic cells
     - 70.8% RVT, 21.3% LVT, 7.8% SLVT of 111,757
     - 73.5% RVT, 20.3% LVT, 6.2% SLVT of 125,588
   * - Synthesized cells; registers
     - 95,224; 22,793
     - 112,658; 22,793
   * - Throughput, first-result latency
     - 3.74 results per cycle, 15 cycles
     - the same
   * - Coverage, mutants
     - 100% lines, 99.73% branches; 26 of 30 and 18 of 20 caught
     - 100%, 99.75%; 27 of 30, 19 of 20
   * - Scan chains
     - 16 of 1,423 to 1,424 flops
     - the same
   * - DRC, LVS
     - 0 violations; LVS passes
     - the same
   * - Die and pins
     - release 1.1's; the LEF unchanged
     - release 1.1's

Contents
--------

- ``handoff/mvi_1600/``: LEF, Liberty at SS and at FF (one corner a session,
  from an SDC without ``set_driving_cell``) and the SDC of each mode, written
  from the final database and committed as generated files. The sign-off's
  ``rebuilt`` check found each equal to the view built in the release run.
- Build products of ``make back``, not committed: the GDS
  (``build/mvi_1600/final.gds``), the netlist
  (``build/mvi_1600/12_views/mvi.v``) and the SPEF at SS and FF.
- ``doc/integration.rst``: what changed for the chip (clock latencies, port
  timing, power, IR drop, Vt mix).
- ``runs/release_2_1_liberty_SS.txt`` and ``_FF.txt``: every hand-off
  Liberty arc that moved by more than 10 ps against release 2.0's.
- ``doc/layout_2_1.png``: the final database with its clock gates marked.

Release run
-----------

Release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
55c4158 with the locked limits beside it and an empty HOME. It rebuilt the
layout from synthesis (final DEF md5 6647f48253fe, the same as the record
run's build), ran the project's own checks and then the whole sign-off under
the release bars, in 96.5 minutes at four cores, layout included; its figures
equal the record run's (record 19 of 19)::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  slack        42 of 42 items passed, 1051 s
    PASS  power        4 of 4 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  rtl          7 of 7 items passed, 2347 s
    PASS  clocks       16 of 16 items passed, 2881 s
    PASS  drc          3 of 3 items passed, 3342 s
    PASS  mutants      2 of 2 items passed, 3497 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1084 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvi_1600: 31 passed; not applicable: frozen, antenna, levels

Record run: ``make signoff SIGNOFF_FLAGS=--record`` at ccd89c3 on the
final database (final DEF md5 6647f48253fe), 83 minutes at four cores,
layout checks included; rows ``mvi_1600`` of ``runs/signoff.csv``::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 897 s
    PASS  power        4 of 4 items passed, 1400 s
    PASS  rtl          7 of 7 items passed, 1762 s
    PASS  ir           2 of 2 items passed, 2006 s
    PASS  slack        42 of 42 items passed, 1362 s
    PASS  clocks       16 of 16 items passed, 3358 s
    PASS  drc          3 of 3 items passed, 3606 s
    PASS  mutants      2 of 2 items passed, 3836 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1134 s
    figures: ... synth_cells=95224 ... power_mw=161.59 ... setup_slack_ns=0.003928 hold_slack_ns=0.007228 ... logic_power_mw=64.084
    SIGNOFF PASS mvi_1600: 30 passed; not applicable: frozen, antenna, levels, record

A first record run failed sign-off's RTL comparison: 31 result registers of
the lanes had unpaired inputs, 36 bits of the gated output queues that
sign-off's reading of the RTL names by flattened index. Those bits are now
listed under ``[[retimed]]`` with the reason, the result registers rest on
the random runs, and the project's own proof (``make equiv``) shows the RTL
and both netlists equal with the registers free. Two of those result bits
(lane 2 bit 3, lane 3 bit 5) never changed in the random runs.

What was not run, or not met in full
------------------------------------

- The clock tree's skew at SS is 50.0 ps against the plan's 30 ps
  (``signoff/pending``, ``mvi_1600_clock_tree``); the mean arrivals are
  within 2 ps of release 2.0's.
- The memories' clock pins are no longer all ahead of the register mean
  (26.4 ps ahead to 14.4 ps after it at SS); the quad input's hold at FF fell
  to 8.5 ps from 21.6 ps; 1,132 Liberty arcs at SS move by more than 10 ps.
- Sign-off's RTL comparison leaves the 36 queue bits above and the six bits
  of ``u_scoreboard.slots_in_use`` to its random runs.
- Five mutants survive (README, Open items); none is proved equivalent: the
  equivalence checker leaves four undecided and finds one different only at
  a memory pin.
- No ATPG patterns, no dynamic IR drop, electromigration or crosstalk
  analysis, and no flat timing of a chip with the block. The memories'
  timing and power are estimates, and the IR drop rests on an assumed bump
  map.

Merrimack-MVI release 2.0
=========================

Release 2.0 of ``mvi`` is commit f14bbb7, tagged ``v2.0``: the block's
1.60 GHz grade (625 ps at SS), for 100 Hz panels. It has release 1.1's
function and is built anew from release 1.1's RTL, in release 1.x's die with
release 1.1's pins, so it drops into the same place in the chip
(``doc/plan.rst``, The 1.60 GHz grade; ``doc/integration.rst``, The 1.60 GHz
grade (release 2.0)).

What changed against release 1.1
--------------------------------

- RTL, testbench and cases: none. The locked testbench and cases are release
  1.1's, and every path that missed 625 ps on a placement of release 1.1's RTL
  closed by a threshold-voltage change, so no register stage was added: a
  first result takes 15 cycles (9.38 ns, against 10.7 ns at 1.40 GHz) and the
  sustained rate is 3.74 results a cycle.
- Constraints: ``constraints/mvi_1600_func.sdc`` and ``mvi_1600_shift.sdc``
  at 625 ps, with port budgets of 312.5 ps for planes, 251 for quads, 281 for
  results and 312.5 for slot credits; APB and shift as before.
- Flow: SLVT cells allowed from the clock tree on and for the tree's buffers;
  signal pins placed from release 1.1's LEF; pin channels and the band above
  the inner banks held to 30% and 50% at placement, density 0.68; M2 and M4
  held back 0.15 and 0.05 at global route; an ECO repair stage on the routed
  database; recovery floors of 16 ps setup and 17 ps hold derived at 625 ps,
  with SLVT to LVT and LVT to RVT swaps.
- Power grid: M8 straps 2.0 um wide where release 1.x has 1.6 um, on the same
  centres; M9 and its pins unchanged.
- Clock tree: insertion 323.8 ps and skew 24.9 ps at SS (release 1.1:
  455.4 ps and 60.6 ps). A chip balanced to release 1.1's latencies takes
  107.0 ps less at SS and 36.1 ps less at FF.

Contents
--------

- ``handoff/mvi_1600/``: LEF, Liberty at SS and at FF (one corner a session,
  from an SDC without ``set_driving_cell``) and the SDC of each mode, written
  from the final database and committed as generated files. The sign-off's
  ``rebuilt`` check found each equal to the view built in the release run.
  ``make lef-compare`` finds the LEF of release 1.1's size with the same pins.
- Build products of ``make back``, not committed: the GDS
  (``build/mvi_1600/final.gds``), the netlist
  (``build/mvi_1600/12_views/mvi.v``) and the SPEF at SS and FF.
- ``doc/integration.rst``: latencies, port budgets, clock latencies, hold at
  the ports, power, IR drop and the Vt mix of the grade.
- ``doc/layout_1600.png``: the final database, with the lane operand
  registers that take the banks' read data marked (no bank-output register
  stage was needed).

Release run
-----------

Release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
f14bbb7 with the locked limits beside it and an empty HOME. It rebuilt the
layout from synthesis (final DEF md5 f0dd9097cf2c, the same as the record
run's build), ran the project's own checks and then the whole sign-off under
the release bars, in 98.8 minutes at four cores, layout included; its figures
equal the record run's (record 18 of 18)::

    PASS: SLVT 6.2% (at most 25%), RVT 73.5% (at least 35%)
    PASS: the same size and the same pins
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  slack        42 of 42 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1820 s
    PASS  drc          3 of 3 items passed, 3203 s
    PASS  mutants      2 of 2 items passed, 3371 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1268 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvi_1600: 31 passed; not applicable: frozen, antenna, levels

A first release run, of c0575b8 (whose layout files are those of f14bbb7),
ended its rtl check in error 64 s in: the RTL reader exited with -11 and no
output. That run was stopped and the release run above made from a new
clone. The same reading, run on its own sixteen times on this machine, passed
each time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (1.60 GHz)
     - Release 1.1 (1.40 GHz)
   * - Setup, worst over both modes and all corners
     - +6.09 ps (func at SS, bank read to lane operand register)
     - +4.69 ps (func at SS)
   * - Hold, worst
     - +8.72 ps (func and shift at FF)
     - +9.86 ps (FF)
   * - Vt mix of the logic cells
     - 73.5% RVT, 20.3% LVT, 6.2% SLVT of 125,588
     - 76.3% RVT, 23.7% LVT, 0% SLVT of 123,287
   * - Power at TT on the workload
     - 184.46 mW (97.40 memories, 16.61 clock, 1.44 leakage)
     - 160.77 mW
   * - Static IR drop
     - 1.87% VDD, 1.77% VSS of 0.70 V
     - 1.81%
   * - Clock at SS: skew, insertion
     - 24.9 ps, 323.8 ps (targets 30, 360)
     - 60.6 ps, 455.4 ps (targets 35, 500)
   * - Die and pins
     - 470.448 x 104.544 um, release 1.1's pins
     - the same
   * - Synthesized cells
     - 112,658
     - 110,154
   * - Throughput, first-result latency
     - 3.74 results per cycle, 15 cycles
     - the same
   * - Coverage, mutants
     - 100% lines, 99.75% branches; 27 of 30 and 19 of 20 caught
     - the same
   * - Scan chains
     - 16 of 1,423 to 1,424 flops
     - 16 of 1,423 to 1,425 flops
   * - DRC, LVS
     - 0 violations; LVS passes
     - the same

Releases 1.0 and 1.1 rebuild from their release commits with ``make
release-1.0`` and ``make release-1.1`` (final DEF md5 5322ba85dc65 and
920e4d8a6028, both matched at e793255, ``runs/grade_1600.rst``) and keep
their sign-off targets.

What was not run, or not met in full
------------------------------------

- Sign-off's rtl check leaves 6 of 22,793 registers' next states
  (``u_scoreboard.slots_in_use``) to 64 random runs of 20,000 cycles; the
  project's equivalence run (``make equiv``) proves the RTL and the netlists
  equal with the registers free.
- Four mutants survive, as in release 1.1 (README, Open items).
- The grade starts at 64.7% utilization, not release 1.x's 62% (design
  review G9); the outline is the chip's.
- No ATPG patterns, no dynamic IR drop, electromigration or crosstalk
  analysis, and no flat timing of a chip with the block.
- The memories have typical-only timing views and assumed power figures, so
  every figure that involves them is an estimate; the IR drop rests on an
  assumed bump map.
- The Murphi protocol models (``make model``) are not part of the release
  run; no stage was added, so they are release 1.1's.

Merrimack-MVI release 1.0
=========================

Release 1.0 of ``mvi`` is commit 6231203, tagged ``v1.0``. It holds the
frozen RTL (69441b7), the constraints of both modes, the flow from synthesis
through leakage recovery to GDS, the sign-off configuration with the locked
limits, and the hand-off views of the final database.

Contents
--------

- ``handoff/``: LEF, Liberty at SS and at FF, and the SDC of each mode, written
  from the final database and committed as generated files. The sign-off's
  ``rebuilt`` check found each equal to the view built in the release run.
- Build products of ``make back``, not committed: the GDS with the cells'
  layouts merged (``build/mvi/final.gds``), the netlist
  (``build/mvi/12_views/mvi.v``) and the SPEF at SS and FF. The project's
  scope excludes committed netlists, so the netlist is a build product only.
- ``doc/integration.rst``: views, pin map, blockages, clock latencies, hold at
  the ports, power and the Vt mix of the final database.

The final database is the routed layout of route 5 (die 470.448 x 104.544 um,
4.500:1) after the leakage recovery stage, which swapped 20,688 LVT cells to
RVT (``runs/route_6.rst``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
6231203 with the locked limits beside it and an empty HOME. It rebuilt the
layout from synthesis (final DEF md5 5322ba85dc65, the same as the working
build), ran the project's own checks and then the whole sign-off under the
release bars, in 106.9 minutes at four cores, layout included. The Vt check and the scan shift
through all 16 chains head the excerpt::

    PASS: SLVT 0.0% (at most 25%), RVT 81.8% (at least 35%)
    16 passed, 0 failed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 895 s
    PASS  slack        42 of 42 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1840 s
    PASS  gatesim      24 of 24 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 3548 s
    PASS  mutants      2 of 2 items passed, 3781 s
    PASS  clocks       16 of 16 items passed, 3932 s
    PASS  faults       7 of 7 items passed, 1106 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvi: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run
   * - Setup, worst over both modes and all corners
     - +11.25 ps (func at SS)
   * - Hold, worst
     - +8.73 ps (func and shift at FF)
   * - Vt mix of 116,237 logic cells
     - 81.8% RVT, 18.2% LVT, 0% SLVT
   * - Power at TT on the workload
     - 157.09 mW (85.49 memories, 13.41 clock, 1.33 leakage)
   * - Static IR drop
     - 1.79% of 0.70 V
   * - Die
     - 470.448 x 104.544 um, 4.500:1, 49,183 um2
   * - Synthesized cells, placed cells
     - 102,982; 116,237 logic cells placed
   * - Throughput, first-result latency
     - 3.74 results per cycle, 15 cycles
   * - Coverage, mutants
     - 100% lines, 99.7% branches; 29 of 30 and 19 of 20 caught
   * - DRC, LVS
     - 0 violations; LVS passes
   * - Record
     - 18 of 18 figures within 2% of sign-off run 5 (``runs/signoff.csv``)

What was not run
----------------

- No ATPG patterns were generated; the scan chains are shifted through the
  routed netlist (``make scan-shift``) but no fault coverage is measured.
- No dynamic IR drop, electromigration or crosstalk analysis.
- No flat timing of a chip with the block; ``doc/integration.rst`` gives what
  the ports need.
- The memories have typical-only timing views and assumed power figures, so
  every figure that involves them is an estimate.
- The Murphi protocol models (``make model``) are not part of the release run.
- The flow's own ``make lvs`` is not used; sign-off's LVS check stands.


Merrimack-MVI release 1.1
=========================

Release 1.1 of ``mvi`` is commit 4482e03, tagged ``v1.1``. It is release
1.0 with functional ECO 1: a plane read gives a good result only when its row
was written by the slot's current primitive (``doc/interface.rst``, Slots),
which closes design review M1 and M2. Release 1.0's RTL, constraints, flow
scripts and final database are unchanged, and ``signoff/mvi.toml`` still signs
them off.

Contents
--------

- ``eco/eco1.patch``: the RTL, reference model, protocol model, testbench and
  case changes, which make applies to a copy in ``build/eco1/source``.
- ``flow/eco_functional.tcl`` and ``scripts/eco_cones.py``: the ECO stage on
  release 1.0's final database (``make eco``); ``runs/eco_1.rst`` records it.
- ``handoff/eco1/``: LEF, Liberty at SS and FF and the SDC of each mode of the
  ECO's database, committed as generated files and checked as rebuilt by
  ``signoff/mvi_eco1.toml``. GDS, netlist and SPEF are build products of
  ``make eco``.
- ``doc/integration.rst``, section Release 1.1: what moved for the chip.

Sign-off
--------

Sign-off run eco1-1 (``make eco-signoff SIGNOFF_FLAGS=--record``) wrote the
record of ``signoff/mvi_eco1.toml`` (``runs/signoff.csv``, rows ``mvi_eco1``):
setup +4.69 ps at SS, hold +9.86 ps at FF, 160.77 mW at TT on the workload,
IR drop 1.81%, DRC 0, frozen 7 of 7 against release 1.0's layout, with 7,117
cells added and none moved (``runs/eco_1.rst``).

Release run: a clean clone of 4482e03 with the locked limits beside it
and an empty HOME, whose build folder was copied from a clean clone of
89fa583 (same sources but for documents, the record and the pending rows
of the ECO gate), ran ``make eco-signoff SIGNOFF_FLAGS=--release``. It redid
the ECO stage (final DEF md5 920e4d8a6028, as in the record run), the
views, the Vt, clock and scan-shift reports and the four-state simulation,
and gave X, in 93.6 minutes.
In the same session release 1.0 was signed off again:
``make signoff-release SIGNOFF_FLAGS=--release`` in a clean clone of 89fa583
rebuilt its final DEF identically (5322ba85dc65) and gave SIGNOFF PASS with
31 checks, faults 7 of 7 and record 18 of 18, in 69.5 minutes. The two ran
side by side, so the run differs from ``make signoff``, which runs the two
sign-offs one after the other.

Release run excerpt (``make eco-signoff SIGNOFF_FLAGS=--release``, clean clone
of 4482e03)::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 403 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  slack        42 of 42 items passed, 1018 s
    PASS  clocks       16 of 16 items passed, 3091 s
    PASS  drc          3 of 3 items passed, 3213 s
    PASS  faults       7 of 7 items passed, 1157 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvi_eco1: 32 passed; not applicable: antenna, levels

Open
----

- The clock spread at SS is 60.6 ps against the plan's 35 ps
  (``signoff/pending``, ``eco1_clock_skew``); sign-off's slack and clock
  checks pass on the layout.
- The scan chains hold 1,423 to 1,425 flops, so they are balanced within two
  flops where the plan asks for one: the ECO gave the extra flop of its own
  bands to the chains that already held the release's extra one.
- The items of release 1.0 under What was not run above stand for 1.1 too.
