Release 2.4: issue order and lanes
==================================

Release 2.4 is release 2.3 with a new order in the issue stage and a new request order in the lanes
(``doc/design_review.rst``, rows H1, H2 and J1 to J5), laid out anew from synthesis. The runs below are of the
project's testbenches and proofs, the grade's flow (``make back``) and the record sign-off, each named with its
commit.

The faults and their tests
--------------------------

Two cases of the 18-cycle first result failed on release 2.3's RTL with every condition of the interface's
Performance section met. A resident quad written while quads held in the table became ready waited for them,
since ``take_fresh`` and ``take_late`` required that no table quad was offered. A fragment that found every lane
running waited in the lane's second fragment register until the running fragment's last request. The port
testbench has a run for each (``tests/ports/``, ``make sim-ports``):

- ``held_quads``: 1 to 12 held quads of a loading slot, a quad N of a resident slot 0 to 15 cycles after the held
  slot's last plane, and 0 to 2 quads of that slot behind N at the link's rate, 576 cases.
- ``busy_lanes``: a quad of four 16-component fragments, and a one- or two-pixel quad 1 to 8 cycles behind it, 64
  cases.

On release 2.3's RTL::

    held_quads: 576 cases, 0 not met, 380 with a fragment of N or its followers above 18 cycles, first result at most 40 cycles after acceptance (K 12, d 2, 2 followers)
    busy_lanes: 64 cases, 0 not met, 64 with a fragment of B above 18 cycles, first result at most 30 cycles after acceptance (B 1 after A, coverage 0001, count 1)

On release 2.4's RTL the worst first results are 17 and 16 cycles. ``held_quads`` counts N's first results from
its own acceptance, which ``quad_ready`` may delay by up to six cycles: 126 of its cases had N accepted one or
more cycles after its offer.

The issue order in three steps
------------------------------

The first order (9282f12) took a quad at its table write or at the end of its second row ahead of table quads,
took a table quad only with empty input registers and ``quad_ready`` low, held ``quad_ready`` low while a table
quad waited, and let the table quad go first after seven cycles or an acceptance. A reviewer's random issue-order
runs (``mixed``, ``owed_fresh``) found a quad accepted as the hold ended pushed into the rotation by that rule, 34
cycles (J1), and quads that missed their write while the lanes were full waiting behind 24 held quads, 50 to 80
cycles (J2). The second order (c95742d) lets the table quad go first only after two quads have passed it. The
third (416ab25) keeps a quad that misses its table write and second row in a one-entry register ahead of the
rotation, taking turns with it. A second review found a wrong sentence in the interface's Quad link section (J4)
and a cycle in which passing quads were not counted (J5, d50054e).

.. list-table:: Random issue-order runs of the reviewers' scratch testbench (not part of the project), quads of
   a resident slot while 1 to 24 quads of another slot become ready, 400 cases a seed
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - Quads above 18 cycles, seeds 1 to 4
     - Worst first result
     - ``owed_fresh`` (N 1 to 9 cycles behind C)
   * - second order (c95742d)
     - 38 (13, 9, 11 and 5)
     - 80 cycles
     - 50 to 59 cycles
   * - missed register (416ab25)
     - 47 (15, 8, 11 and 13)
     - 20 to 31 cycles a seed over seeds 1 to 6
     - 19 to 25 cycles (N 1 to 7 cycles behind C)

Every case above 18 cycles had every lane's two fragment registers full between the quad's acceptance and its
dispatch. With the Performance section's lane condition as it is now worded, the second reviewer's filter found
no case above 18 cycles in 1,700 cases on 416ab25 (seeds 1 to 4 with 300 cases each, 7 and 9 with 250; 2,353
quads met the condition), worst 18.

The lanes put a new fragment's first request ahead of the rest of the running fragment and then let the older
fragment run to its end. Taking turns between the two fragment registers at every request gave 3.68 to 3.75
results per cycle on the workload, since fragments fell out of step with the lanes they had shared bank reads
with; the first request alone gives 3.80 (release 2.3: 3.94).

The tests of the change
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result on 0fa59e8 (the signed-off RTL)
   * - Locked testbench (``make verify``)
     - passes; first result 14 (FIGURE), 3.80 results per cycle, issue fairness worst 141 of the locked
       testbench's 212; coverage 99.2% lines and 98.6% branches by the locked testbench alone; mutants 26 of 30
       and 19 of 20 with the extra bench (24 of 30 and 17 of 20 by the locked testbench alone)
   * - Port testbench (``make sim-ports``, 12 runs)
     - pass; ``held_quads`` 17, ``busy_lanes`` 16, ``following_quads`` 16 and 17 for the second quad and 17 in
       the stream, ``fragment_reads`` 16, ``quad_ready`` low at most 6 cycles in a row with a free entry,
       ``lane_order`` at most one result of a later quad inside a fragment
   * - ``lane_order`` on the mutant of the lanes' ``older`` rule that survived the first mutants check
     - fails (36 cases, three later results inside a fragment), in both port testbenches
   * - Lockstep testbench (``make sim-gating``) and its 13 planted faults
     - pass, every fault caught; ``reset_edge`` now sends 48 resets, since 24 no longer reached the quad table
       write
   * - ``make equiv-release``
     - EQUIVALENT to release 2.0 with ``tests/gating/repairs.patch``, 23,254 register bits paired
   * - APB unit bench (``tests/apb/run.sh 1 2 3``)
     - pass (474,480 to 474,907 checks a seed); a transfer takes 5 ``pclk`` cycles at rest (three wait states)
       and 6 back to back (four)

Clock means
-----------

Release 2.3's layout came 14.9 ps early on ``clk`` at SS and 18.0 ps late on ``pclk``. The tree stage had decided
on the root buffer from the placement estimate, which read the ``clk`` means of releases 2.1 to 2.3 10.7 to
15.4 ps later than extraction did; an estimate on wires priced by the kit's extraction rules came within 4.4 ps of
extraction on all three (0.5 ps on ``pclk``). The timing-driven build gave ``pclk``'s 62 registers, in one column
beside their port, a third level (the root driving four buffers above 12 leaves, about 22 ps a level at SS); a
build without timing gives a root and 10 leaves. With these two changes (613479d), release 2.3's placement gave
``clk`` 313.6 / 202.3 ps and ``pclk`` 56.5 / 34.9 ps at SS / FF, and sign-off's slack, electrical and clocks checks
passed on that layout (setup +8.4 ps at SS, hold +9.2 ps at FF). A build that also chose among trunk spans of 100,
150 and 200 um gave 309.6 / 198.1 ps on that placement; it was not taken into the flow.

The tree's mean moves by about a trunk level from one netlist to the next, and a root buffer can only delay it.
The layouts of the new RTL with the standard leaf clusters of 24 flops within 30 um read 331.6 / 211.0 ps (order
3, 20.4 ps late) and 326.9 / 209.7 ps on the extraction rules' wires (order 4's tree stage). On order 3's placement,
trees built in trials read:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - Mean at SS (ps)
     - Mean at FF (ps)
     - Latest at SS (ps)
   * - leaf clusters of 24 within 30 um, trunks 150 um apart
     - 333.5
     - 211.5
     - 346.0
   * - trunks 100 / 200 / 250 um apart
     - 345.6 / 333.5 / 333.4
     - 213.5 / 211.5 / 211.3
     - 358.7 / 346.0 / 345.5
   * - clusters of 32 within 40 um
     - 316.4
     - 200.7
     - 330.3
   * - clusters of 16 within 20 um
     - 313.0
     - 200.3
     - 325.4

The tree stage now builds the standard clusters in a trial and, when their means lie more than 5 ps from release
2.0's, clusters of 16 and 20 flops as well, and keeps the nearest (0fa59e8); the root buffers then go in one at a
time where they bring an early tree nearer. On order 4 it kept clusters of 16 (308.6 / 198.6 ps forecast) and no
root buffer (a buffer would have given 326.5 ps at SS). The extracted means are 306.2 / 197.4 ps for ``clk`` and
55.1 / 34.1 ps for ``pclk``, and the skew at SS fell from 50.1 to 33.3 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at f7ff9a1 on the main build (final DEF md5 8ddfa7ad3b55), 71.5 minutes::

    PASS  slack        42 of 42 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 3222 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 1050 s
    SIGNOFF PASS mvi_1600: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4 (f7ff9a1)
     - Release 2.3 (54dbd42)
   * - Setup, worst
     - +11.9 ps, func at SS, bank 0 read to lane 3's ``operand_word[7]``
     - +6.9 ps
   * - Hold, worst
     - +9.4 ps, FF, both modes, within lane 2's arithmetic on a scan input
     - +9.4 ps
   * - Power; outside the memories
     - 164.39 mW; 66.60 mW
     - 163.31 mW; 65.57 mW
   * - IR drop VDD / VSS
     - 1.79% / 1.57%
     - 1.75% / 1.53%
   * - Clock skew (sign-off); port register skew at SS
     - 32.2 ps; 11.6 ps of 31.25
     - 51.6 ps; 20.4 ps
   * - Coverage; mutants
     - 100% / 99.55%; 26 of 30 and 19 of 20
     - 100% / 99.51%; 26 of 30 and 18 of 20
   * - Workload; first result
     - 3.80 results per cycle; 14 (FIGURE)
     - 3.94; 14

Hold at the ports at FF, from the register mean: quad input 14.1 ps, result credit input 14.1 ps, APB input 13.8 ps,
plane input 16.5 ps. 1,004 hand-off Liberty arcs at SS and 535 at FF move by more than 10 ps against release 2.3's.
CI (``.ci/run`` on a clean clone of f7ff9a1, empty HOME) passed in 1,460 s with the same final DEF. ``make
release-2.3`` rebuilt release 2.3 at 61622ce with its md5 b479b66ca7c9 in 5.7 minutes.

Not run: a release run (``--release``), whose mutants check would count the locked testbench alone (24 of 30); the
pipeline model of ``make model``; the reviewers' issue-order testbench as part of the project.
