Release 2.1: power and area recovery of the grade
=================================================

Release 2.1 is the 1.60 GHz grade with register clock gating
(``doc/plan.rst``, Power and area recovery). Figures below come from the
flow's own reports, from ``make measure`` and ``make load-rates``, and from
sign-off runs, each named with its commit.

Rebuild of release 2.0
----------------------

``make release-2.0`` at 41ac398 extracted the release commit f14bbb7 into
``build/releases/2.0`` and ran its ``make final`` (synthesis through fill and
GDS, 6.4 minutes)::

    release 2.0: final DEF md5 f0dd9097cf2c, sign-off record f0dd9097cf2c

Measurements on release 2.0
---------------------------

``make measure`` at 579af06 read release 2.0's record sign-off run (e793255)
and its final database. Sign-off's groups::

    clock_power_mw             16.614
    sequential_power_mw        48.820
    combinational_power_mw     21.628
    macro_power_mw             97.399
    leakage_power_mw            1.442
    power_mw                  184.462
    power_mw - macro_power_mw  87.062

The instance table sums to 131.842 mW; the 52.620 mW between it and
``power_mw`` are the limits' memory supply figures (8 x 5.72 + 2 x 3.43 mW),
which sign-off adds to the macro group alone. 101,119 flat cells took their
unit from connectivity and 58 cells without power stayed unattributed.

Registers by how they hold in the synthesized netlist, and the start::

    core 461.538 x 101.520 um = 46855.34 um2
    cells 17697.73 um2 + macros 12640.32 um2 = 30338.05 um2, 64.75%
    at 62.0% the cells may take 16409.99 um2: 1287.74 um2 (7.28% of the cell area) must go
    all, upper bound    768 gates  201.55 um2, removed  1713.41 um2:  61.52% at the start
    plain enable only   641 gates  168.22 um2, removed  1281.64 um2:  62.37% at the start

``make load-rates`` at 1ace6f1 (workload, seed 1, 625 ps, 5,189 cycles after
the reset)::

    group  gates  flops/gate  flops  mean load  highest gate   highest load    saved
    Q1       128          21   2688      0.05%  entry[0]              0.06%   99.95%
    Q2       128           7    896      0.04%  entry_follower[0]     0.06%   99.96%
    Q3        64           7    448      0.10%  last_index[0]         0.10%   99.90%
    Q4        64           7    448      0.07%  waiting_index[0]      0.08%   99.93%
    Q5         1         292    292     55.44%  head                 55.44%   44.56%
    Q6         1         280    280     55.73%  skid                 55.73%   44.27%
    Q7         1          30     30      6.09%  chain                 6.09%   93.91%
    L1        48          45   2160      0.00%  lane[0].queue[0]      0.00%  100.00%
    L2         8         116    928      2.44%  lane[0].held[0]       2.45%   97.56%
    L3         4         197    788     78.01%  lane[0].operand      78.32%   21.99%
    L4         4          22     88     99.82%  lane[2].request      99.88%    0.18%
    L5         4          44    176     78.01%  lane[0].result_data  78.32%   21.99%
    S1        64          35   2240      0.12%  slot[0]               0.89%   99.88%
    P1         1         152    152      6.94%  request               6.94%   93.06%
    P2         2         110    220     99.79%  head                 99.79%    0.21%
    P3         2         128    256      8.40%  half_data[1]          8.50%   91.60%
    I1         1         118    118     19.50%  fragment             19.50%   80.50%

The load script was seen to fail on a count cut short, a malformed line and a
doctored change outside its enable (entry 7); the probe stops a run whose group
width differs from the RTL's. The same workload gives the same file on a
second run, and the testbench's output is the same with the probe in as
without it.

RTL and its checks
------------------

The gated RTL is 232ae48: 523 new gates over 11,900 flops, in the groups of
the plan, with groups L4 and P2 left on the free clock because their enables
are asserted in nearly every cycle. Every register keeps its name. Checks run
on it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make bench`` (locked testbench, grade's limits)
     - lock, design and bench pass, 16 of 16 items; first result 15 cycles,
       3.74 results per cycle, 5,240 cycles
   * - ``make bench-1400`` (release 1.x's limits)
     - pass; first result 15, 3.74 results per cycle
   * - ``make -f tools/sim.mk sim-bench sim-xcheck`` (four-state runs and
       the unknown-output check of the control outputs)
     - all 12 runs and the check pass
   * - ``make sim-gating`` (lockstep with release 2.0)
     - reset, reset_edge, enable and shift pass (46,794, 31,458, 50,076 and
       14,366 cycles)
   * - ``make sim-gating-faults``
     - 14 runs stop on 10 planted faults; the scrub-term fault passes every
       run and is a listed miss, caught by the proof below
   * - ``make equiv-release``
     - EQUIVALENT, 22,793 registers paired by name, 0 open, 15 s; register
       bits 22,955 on both sides
   * - ``make equiv-release-fault``
     - the result gate of lane 0 without its reset term: exit 2, 44 points
       differ, the gate named; the scrub-term fault: NOT-EQUIVALENT at a
       bank's write data
   * - sign-off's coverage and mutants (``--only
       lock,design,bench,coverage,mutants``, -j 6, 6 minutes)
     - lines 100%, branches 99.73%; mutants 26 of 30 (86.7%, bar 85%),
       control 18 of 20 (90%, bar 70%)

Survivors of the mutants, release 2.0's four among them::

    survivor 1 (all): rtl/mvi_clock_gate.sv:13: lane_slice[2].u_lane.u_operand_clock_gate.enable_latched stuck at 1
    survivor 10 (all): rtl/mvi_plane_store.sv:68: u_plane_store.scrub_row[0] stuck at 0 ... bank_slice[5].row
    survivor 11 (all): rtl/mvi_regs.sv:130: u_regs.fragments[31] stuck at 0
    survivor 18 (all): rtl/mvi_scoreboard.sv:185: u_core_reset.rst_n_sync stuck at 0 ... u_scoreboard.generation
    survivor 94 (control): rtl/mvi_issue.sv:158: u_issue.take stuck at 1 ... u_issue.group_favoured
    survivor 101 (control): rtl/mvi_scoreboard.sv:198: u_scoreboard.slot_state[54].marker_here stuck at 1

Survivor 101 sets a marker of slot 54 whenever the slot's gate opens. The
gating testbench catches it: planted as ``marker_always``, the reset and
enable runs stop at a slot credit of slot 54 that release 2.0 does not give.
Survivor 1 loads the operand register of lane 2 in every cycle; no run of
either testbench sees it, since the operand is read only in the cycle after a
read, when the gated register has loaded too. It is argued, not proved,
equivalent at the outputs. Release 2.0's four survivors stand as argued in its
record; the equivalence checker left ``fragments[31]`` undecided and found the
other three different only at memory pins (generation tag bit, bank 5
address bit 0, buffer A address bit 2), not at outputs within its bound.

Size and start
--------------

Synthesis of 232ae48::

    Note: [FLOW-040] 95234 cells, 22793 of them registers, area 26999.5; the clock of 625 ps is
    missed by 76 ps, at clk, pclk by 18 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Release 2.0 synthesized to 112,668 cells, area 28,420.3, missed by 85 ps by
the same estimate. ``make size-report`` by unit (cells and area in um2;
the register count includes the gates):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Unit
     - Cells 2.0
     - Cells 2.1
     - Area 2.0
     - Area 2.1
   * - Lanes with ``mvi_fma3``
     - 62,044
     - 56,048
     - 9,082.3
     - 8,548.3
   * - Scoreboard
     - 8,746
     - 8,942
     - 1,245.0
     - 1,275.0
   * - Quad input and quad table
     - 24,820
     - 15,877
     - 3,511.2
     - 2,867.4
   * - Issue
     - 6,072
     - 6,189
     - 826.7
     - 840.4
   * - Plane input and plane store
     - 2,322
     - 1,993
     - 361.1
     - 314.8
   * - Arbiters, crossbar, APB, top
     - 4,482
     - 4,445
     - 541.3
     - 538.4
   * - All
     - 108,486
     - 93,494
     - 15,567.7
     - 14,384.3

The scoreboard grows by its 64 gates, since its set bits keep their gates.
``make check-floorplan`` on the placed trial::

    PASS  utilization: 61.7% of the core (scan netlist and macros) in the earlier release's outline, at most 62.0%

A copy of the scan netlist with 614 planted DECAPx10 cells (0.32 um2 each)
reads 62.1% and fails the same check. The start is met at the first attempt,
so no further recovery of the plan's list was needed.

Placement and global route
--------------------------

Placement of 232ae48 (``make place report``): setup +10.9 ps at SS with ideal
clocks (release 2.0: -10.0 ps), hold +23.4 ps. Global route with no overflow
(final congestion 0 on every layer, M6 at 34.2%). M6 across the banks: bank 3
883 of 1,312 tracks (release 2.0: 772), the others at most 661. The worst
late paths at placement are the multiplier rows of ``mvi_fma3`` (+10.9 ps),
the slot count (+13.0 ps) and the quad table's offer (+13.4 ps), as in
release 2.0.

Clock tree
----------

Four trials from the same placement, each redone from the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Skew at SS
     - Latest at SS
     - Mean against 2.0
   * - Gates left to the repairs (252 ended LVT, 50 RVT)
     - 62.4 ps
     - 367.2 ps
     - +18.7 ps
   * - Gates SLVT and held, a buffer after small gates
     - the route stopped on one congested gcell
     -
     -
   * - Gates SLVT and held, no buffer after a gate
     - 40.2 ps
     - 344.4 ps
     - +13.8 ps
   * - As above, bound 20 ps and BUFx16f in the trunk
     - 37.2 ps
     - 354.9 ps
     - +28.8 ps (``pclk`` +20.9 ps)
   * - As the third, ``-may_skew 0``
     - the same tree as the third
     -
     -
   * - As the third, sink clusters of 12
     - stopped after the tree: the builder's latency rose to 357.7 to 380.6 ps (333.5 to 360.3)
     -
     -
   * - As the third, gates under ICGx4 taken to ICGx4 after the tree
     - 41.8 ps
     - 344.7 ps
     - +14.1 ps
   * - As the third, trunk buffers up to 150 um apart
     - 50.0 ps (39.5 at FF)
     - 333.7 ps
     - -1.7 ps (+0.3 at FF)
   * - As the last, with a buffer on the clock pin of each gate whose registers
       came over 8 ps early by the placement's estimate (28 gates)
     - 49.0 ps
     - 332.0 ps
     - -2.9 ps

The third is the flow's tree (4fd9517). Its clock report at SS and FF::

    clk at SS: insertion mean 325.0 ps, skew 40.2 ps (target 30.0), latest 344.4 ps (target 360.0)
      gated      19388 pins  mean   324.2 ps  earliest   304.1  latest   344.4  skew   40.2 ps
      ungated     3348 pins  mean   329.5 ps  earliest   311.8  latest   342.8  skew   31.1 ps
      memories      10 pins  mean   304.4 ps  earliest   250.1  latest   340.5  skew   90.4 ps
      527 clock gates with 19388 registers behind them, 7 to 1872 a gate
      clk    325.0 ps, release 2.0   311.2 ps, +13.8 ps
      pclk    55.1 ps, release 2.0    55.1 ps,  +0.0 ps
    clk at FF: insertion mean 206.4 ps, skew 29.8 ps, latest 220.6 ps
      gated      19388 pins  mean   205.9 ps  earliest   190.8  latest   220.6  skew   29.8 ps
      ungated     3348 pins  mean   209.0 ps  earliest   196.5  latest   219.5  skew   23.0 ps
      memories      10 pins  mean   199.7 ps  earliest   159.7  latest   233.0  skew   73.3 ps
      clk    206.4 ps, release 2.0   198.8 ps,  +7.6 ps
      pclk    34.3 ps, release 2.0    34.2 ps,  +0.1 ps

Skew and the mean at SS are still missed. The tree builder reports 26.8 ps of
skew in its own figure where the timer reads 40.2 ps (release 2.0: 15.2
against 24.9 ps). The latest registers sit behind the small gates of the quad
table's followers and destination order (7 flops each, 341 to 344 ps), whose
branch runs through one trunk level more than the earliest gates' (the quad
entries and the lanes' queues and fragment registers, 309 to 312 ps), and
through two leaf buffers above the gate. The memories' lead spreads from 75 ps
(bank 1) to -36 ps (bank 7) at SS. Tightening the builder's bound did not move
the timer's skew, a trunk of BUFx16f came out slower, smaller sink clusters
made the whole tree later, and larger gates left both figures where they were
(the small gates' own delay is not the cause). A balancing stage after the tree
that moved a late gate or leaf buffer onto the net above its feeding buffer
moved one driver only: a level takes 35 to 45 ps, more than the whole spread
of 18.5 ps below the mean by the placement's estimate, so a late branch would
come out earliest. The spread needs a finer step than a tree level, which
delays the early branches and with them the mean; both targets together need
the tree builder to balance the gated branches itself.

Trunk buffers up to 150 um apart (the latest branches had run through one
trunk level more) took the tree's latency from 333.5 to 360.3 ps down to 319.8
to 350.9 ps in the builder's figure and met both mean targets (-1.7 ps at SS,
+0.3 ps at FF), but widened the skew to 50.0 ps at SS: the earliest registers
are those of the lanes' fragment registers (283.6 ps), behind gates that the
shorter trunk now reaches early. The flow's setup ends at +8.1 ps and hold at
FF at +8.5 ps, +4.4 ps in shift. With the mean now 8 ps inside its target,
the early branches can be delayed in steps finer than a level (a buffer on a
gate's clock pin). A first such trial delayed the 28 gates that the
placement's estimate showed over 8 ps early, and the skew stayed at 49.0 ps:
the earliest registers after routing (the lanes' fragment registers, 283.1 ps)
were not among them, so the selection must come from extracted arrivals, in an
ECO after routing rather than at the tree.

The adopted tree
~~~~~~~~~~~~~~~~

The flow takes the sixth trial's spans of 150 um (``flow/cts.tcl``), for two
reasons found on the routed databases. The chip balances its interface
registers to the block's mean arrival, which release 2.1 must keep
(``doc/plan.rst``, Power and area recovery; design review P4): the 150 um tree holds it within 2 ps at
SS and FF, where the 100 um tree is 13.8 ps late at SS. And the 100 um tree's
database fails the flow's own gate (``make flow-gate``: setup -0.0 ps at SS,
seen when sign-off's faults check ran the gate on a clean copy of it), where
the 150 um database passes it (+8.1 ps). The skew target of 30 ps at SS stays a
listed miss (``mvi_1600_clock_tree`` in ``signoff/pending``, which the clock
report honours): 50.0 ps at SS and 39.5 ps at FF, with the lanes' fragment
registers earliest and the quad table's entries latest. Eight trials above
have not closed it. The arrivals summed by leaf and gate (``make
clock-report``, ``build/mvi_1600/clock_spread_SS.txt``) show what limits it::

    22736 registers on 2178 leaves, 283.6 to 333.7 ps, skew 50.0 ps
    widest leaf: u_quad_in.quad_entry\[126\].u_entry_clock_gate.u_icg, 21 registers over 8.3 ps
    for a skew of 30.0 ps below the latest register, 339 leaves with 4750 registers start before 303.7 ps, by up to 20.0 ps
      lane_slice\[2\].u_lane.u_fma_clock_gate.u_icg                        89  1872   297.6  328.6   31.0
      (ungated)                                                           189  3348   299.0  326.6   27.6
      lane_slice\[3\].u_lane.u_fma_clock_gate.u_icg                       124  1872   303.2  326.9   23.7

The spread lies inside the branches as much as between them: the tree that
the builder hangs below lane 2's FMA gate spreads its own 89 leaves over
31 ps, so a buffer on a gate's clock pin, the step of the seventh trial,
cannot close the target. A balancing step at the leaves would delay 339 leaf
buffers by up to 20 ps each, and with them the mean by some 2 ps; it has not
been tried, and stands as the way to close the target in a later release.

The flow with 150 um spans, rebuilt from the tree stage in the main build
(``make back``), gave the final DEF md5 6647f48253fe (sha256 9d8ca3bfc66d),
the same as a second build of the same flow in another folder. Its clock report
(``make clock-report``)::

    clk at SS: insertion mean 309.5 ps, skew 50.0 ps (target 30.0), latest 333.7 ps (target 360.0)
      gated      19388 pins  mean   309.3 ps  earliest   283.6  latest   333.7  skew   50.0 ps
      ungated     3348 pins  mean   310.6 ps  earliest   298.0  latest   328.0  skew   30.0 ps
      memories      10 pins  mean   300.3 ps  earliest   283.1  latest   323.9  skew   40.8 ps
      clk    309.5 ps, release 2.0   311.2 ps,  -1.7 ps
      pclk    55.0 ps, release 2.0    55.1 ps,  -0.1 ps
    clk at FF: insertion mean 199.1 ps, skew 39.5 ps, latest 221.9 ps
      gated      19388 pins  mean   199.0 ps  earliest   182.4  latest   221.9  skew   39.5 ps
      ungated     3348 pins  mean   199.5 ps  earliest   190.8  latest   214.8  skew   23.9 ps
      memories      10 pins  mean   202.0 ps  earliest   186.4  latest   227.4  skew   41.0 ps
      clk    199.1 ps, release 2.0   198.8 ps,  +0.3 ps
      pclk    34.3 ps, release 2.0    34.2 ps,  +0.1 ps

The memories' clock pins run from 26.4 ps ahead of the register mean (bank 0)
to 14.4 ps after it (bank 7) at SS, where release 2.0's were 1.9 to 36.9 ps
ahead; the bank read paths' timing that rests on it is judged by sign-off's
slack check. The least hold at the ports at FF is 8.5 ps at the quad input
(``quad_data[203]`` into the gated skid register; release 2.0: 21.6 ps) and
12.4 ps at the APB input.

The flow's timing of this tree at each step (ps)::

    placed     setup slow    10.9  hold slow    23.4 fast    -3.4  tns       0.0
    tree       setup slow  -103.2  hold slow   -26.6 fast   -34.5  tns   -3042.5
    repaired   setup slow     2.0  hold slow    21.1 fast    10.0  tns       0.0
    routed     setup slow   -91.8  hold slow    17.3 fast    -1.9  tns   -6296.2   (global route)
    rerouted   setup slow   -10.7  hold slow    23.3 fast     8.7  tns     -28.0
    repaired   setup slow    10.0  hold slow    24.3 fast    10.2  tns       0.0   (0 overflow)
    extracted  setup slow    12.5  hold slow    21.8 fast     0.5  tns       0.0   (detailed route, 0 violations)
    after      setup slow    12.4  hold slow    21.8 fast     0.4  tns       0.0   (ECO stage, 480 nets rerouted)
    extracted  setup slow     8.1  hold slow    23.2 fast     8.5  tns       0.0  shift hold slow    23.2 fast     4.4   (final)

``make flow-gate`` passes on it. Sign-off's slack, clocks and electrical
checks on the same database (``signoff run --only slack,clocks,electrical``,
46 minutes in a second build folder of the same flow, final DEF equal) pass
with 42 of 42, 16 of 16 and 13 of 13 items: setup +3.9 ps (func, SS), hold
+7.2 ps (FF, both modes), mean ``clk`` arrival 308.2 ps at SS and 199.3 ps at
FF (release 2.0: 311.3 and 199.9 ps in its record run), skew 51.0 ps and port
register skew 19.2 ps (limit 31.25 ps).

Routing and closure
-------------------

The flow's own timing at each step of the third trial (slow corner setup,
hold at SS and FF, in ps)::

    placed     setup slow    10.9  hold slow    23.4 fast    -3.4  tns       0.0
    tree       setup slow   -69.6  hold slow   -44.0 fast   -39.2  tns   -3705.6
    repaired   setup slow     0.3  hold slow    20.0 fast    10.0  tns       0.0
    routed     setup slow   -71.2  hold slow     9.2 fast     3.4  tns   -6417.8
    repaired   setup slow     7.9  hold slow    24.0 fast    10.0  tns       0.0   (global route)
    extracted  setup slow    -3.2  hold slow    24.2 fast     9.0  tns      -8.4   (detailed route)
    after      setup slow    -0.0  hold slow    24.2 fast     9.0  tns      -0.0   (ECO stage)
    extracted  setup slow    -0.0  hold slow    25.1 fast     9.0  tns      -0.0  shift hold slow    25.1 fast     9.0

Router and antenna violations 0. Sign-off's slack, clocks and electrical
checks on the routed trial (``signoff run --only slack,clocks,electrical``,
49 minutes, most of it the clocks check) pass: 42 of 42, 16 of 16 and 13 of 13
items. Its clock figures are the mean ``clk`` arrival 326.3 ps at SS and
209.0 ps at FF (release 2.0: 311.3 and 199.9), skew 40.3 ps and port register
skew 17.7 ps (limit 31.25 ps); sign-off's limits do not hold the skew at the
plan's 30 ps, so the target is the project's own. Worst slack by its reports (ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +6.7
     - +145.5
     - +24.5
     - +9.5
   * - shift
     - +3,304.1
     - +3,598.9
     - +24.5
     - +9.5
   * - release 2.0, func
     - +6.09
     - +143.6
     - +23.4
     - +8.72
 The recovery left 70.5% RVT, 21.1% LVT and
8.4% SLVT of 112,203 logic cells (``make vt``: PASS), against 58.0%, 27.3%
and 14.7% before it. The scan shift simulation of the routed netlist passed on
all 16 chains (1,423 and 1,424 flops). The LEF compare passes (same size and
pins as release 1.1's).

The hand-off Liberty against release 2.0's (``make liberty-compare``), 1,349
arcs in each view, none missing::

    SS: 1001 arcs change by more than 10.0 ps at the point nearest 40 ps of slew and 5 fF
    FF:  679 arcs change by more than 10.0 ps at the point nearest 40 ps of slew and 5 fF

The largest are the output transitions and clock-to-output times of the slot
credit, ``quad_ready`` and ``plane_ready`` (up to +136 ps of transition and
+50 ps of delay at SS), ``res_data`` (up to -97 ps), and input setup of
``quad_data`` (up to -92 ps), from the port drivers and repairs that this
layout chose. The lists are in ``build/mvi_1600/liberty_compare_*.txt``.

Power trial
-----------

Sign-off's power and IR drop checks on the routed third trial (``signoff run
signoff/mvi_1600.toml --only power,ir``, 14.6 minutes, both pass)::

    power_mw=160.91

.. list-table:: Sign-off's power groups at TT on the sustained workload (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Release 2.0
     - Trial of 2.1
   * - Clock network
     - 16.61
     - 14.16
   * - Sequential
     - 48.82
     - 28.88
   * - Combinational
     - 21.63
     - 20.39
   * - Memories
     - 97.40
     - 97.48
   * - Leakage (within the groups above)
     - 1.44
     - 1.49
   * - Total
     - 184.46
     - 160.91
   * - Total less memories
     - 87.06
     - 63.43
   * - IR drop, VDD
     - 1.87%
     - 1.79% (12.6 mV)

The instance table summed by unit (``scripts/power_by_unit.py`` on the trial's
table and final DEF), against the plan's budget:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - Release 2.0
     - Trial
     - Saved
     - Budget
   * - ``u_quad_in`` (Q1 to Q7)
     - 12.09
     - 3.32
     - 8.77
     - 9.81
   * - ``u_scoreboard`` (S1)
     - 4.88
     - 0.64
     - 4.24
     - 4.88
   * - Lanes' own registers (L1, L2, L3, L5)
     - 12.92
     - 6.88
     - 6.04
     - 7.20
   * - ``u_issue`` (I1)
     - 1.45
     - 1.27
     - 0.19
     - 0.21
   * - ``u_plane_in``, ``u_plane_store`` (P1, P3)
     - 2.48
     - 1.65
     - 0.83
     - 0.84
   * - Clock tree (not budgeted)
     - 16.61
     - 14.16
     - 2.45
     - 0

Each unit saves 87 to 100% of its budget. The shortfall is the gates' own
power and the D pins of stopped flops (design review P10), which the budget
leaves out, and the clock tree's saving more than covers it. The trial's
``power_mw - macro_power_mw`` of 63.43 mW meets the 76 mW target with 12.6 mW
to spare; the memories' part (97.48 mW) is the limits' 52.62 mW of supply
figures plus 44.86 mW of the memory views' own clock-pin energy and leakage.

Sign-off of the final database
------------------------------

The record run (``make signoff SIGNOFF_FLAGS=--record`` at ccd89c3, 83
minutes) on the final database (final DEF md5 6647f48253fe) gave SIGNOFF PASS
with 30 checks, faults 11 of 11 and the power goal met; its figures are the
rows ``mvi_1600`` of ``runs/signoff.csv``, and ``doc/release.rst`` quotes its
check lines. A first record run was stopped after its RTL comparison failed:
31 result registers of the lanes differed through 36 bits of the gated output
queues, which sign-off's reading of the RTL names by their index in the
flattened array (``queue[142]`` for entry 8, bit 7) while synthesis names
them by entry and bit. They are listed under ``[[retimed]]`` of
``signoff/mvi_1600.toml``, and the project's proof (``make equiv``, 308 s)
shows the RTL equal to synthesis and synthesis to the final netlist with the
registers free.

Worst slack by mode and corner (ps), from sign-off's timing reports:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Mode, corner
     - Check
     - Slack
     - Path
   * - func SS
     - setup
     - +3.9
     - bank 2's read data to ``lane_slice[0].u_lane.operand_word[71]``
   * - func SS
     - hold
     - +22.7
     - ``u_quad_in.entry_valid[21]`` to ``u_quad_in.free[26]``
   * - func FF
     - setup
     - +142.1
     - bank 1's read data to ``lane_slice[3].u_lane.operand_word[59]``
   * - func FF
     - hold
     - +7.2
     - ``quad_data[203]`` to ``u_quad_in.skid[203]``
   * - func TT
     - setup, hold
     - +97.6, +15.2
     - ``plane_data[58]`` to ``u_plane_in.head[58]``; ``quad_data[203]``
   * - shift SS, FF
     - setup
     - +3,365.1, +3,628.1
     - ``rst_n`` to ``quad_ready``
   * - shift SS, FF
     - hold
     - +22.7, +7.2
     - as in func

.. list-table:: Before and after (mW, TT, sustained workload)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Routed trial
     - Release 2.1
   * - Clock network
     - 16.61
     - 14.16
     - 14.30
   * - Sequential
     - 48.82
     - 28.88
     - 29.19
   * - Combinational
     - 21.63
     - 20.39
     - 20.60
   * - Memories
     - 97.40
     - 97.48
     - 97.50
   * - Leakage (within the groups)
     - 1.44
     - 1.49
     - 1.48
   * - Total
     - 184.46
     - 160.91
     - 161.59
   * - Total less memories (target 76)
     - 87.06
     - 63.43
     - 64.08
   * - IR drop VDD / VSS
     - 1.87% / 1.77%
     - 1.79% / -
     - 1.80% / 1.57%

By unit (``make measure`` on the record run's instance table): ``u_quad_in``
3.31 mW (release 2.0: 12.09), ``u_scoreboard`` 0.64 (4.88), the lanes' own
registers 6.92 (12.92), ``u_issue`` 1.27 (1.45), ``u_plane_in`` and
``u_plane_store`` 1.63 (2.48). The memories' 97.50 mW are the
specification's 52.62 mW plus the views' own 44.88 mW (clock-pin energy
43.07, switching 0.53, leakage 1.29; ``scripts/macro_power.py``).

Other figures of the record run: synthesized cells 95,224 (release 2.0:
112,658), cell area 17,858 um2 (18,803), wire length 923,527 um (963,163),
DRC 0 violations, LVS passes, coverage 100% and 99.73%, mutants 26 of 30 and
18 of 20, port register skew 19.2 ps. ``make vt``: 70.8% RVT, 21.3% LVT,
7.8% SLVT of 111,757 logic cells. Global route: no overflow; detailed route
and fill: 0 violations.

Surviving mutants against the design (``make equiv-mutant``, registers free,
every output and memory pin compared, 2 threads): the lane 2 operand gate
held open, UNDECIDED after 684 s; the generation reset, UNDECIDED at its
900 s budget; ``u_issue.take``, UNDECIDED after 490 s; ``fragments[31]``,
UNDECIDED after 365 s; ``scrub_row[0]``, NOT-EQUIVALENT at a memory address
pin 10 cycles after reset, no block output shown to differ. The caught mutant
3 fails the same target at ``plane_ready`` in 19 s. None of the survivors is
proved equivalent.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 55c4158 (tag
``v2.1``) with the locked limits beside it and an empty HOME rebuilt the
layout from synthesis to the same final DEF (md5 6647f48253fe) and gave
SIGNOFF PASS with 31 checks, faults 11 of 11 and record 19 of 19, in 96.5
minutes; its figures equal the record run's. ``.ci/run`` on a clean clone of
the same commit with an empty HOME passed in 16.4 minutes.
