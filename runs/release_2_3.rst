Release 2.3: two fragments a cycle
==================================

Release 2.3 is release 2.2 with an issue stage that sends two fragments a cycle (``doc/design_review.rst``, rows
F1 and H1 to H4), laid out anew from synthesis. The runs below are of the grade's flow (``make back``), the
project's testbenches and proofs, and the record sign-off, each named with its commit.

The fault and its test
----------------------

A quad that followed another gave its later fragments' first results 19 to 22 cycles after its acceptance, because
the issue stage held one quad at a time and sent one covered pixel a cycle. The port testbench's run
``following_quads`` (``tests/ports/``, ``make sim-ports``) sends a full quad of one component on slot 29 and, 1 to
4 cycles later, a quad of two components on slot 49 (coverage 1100 or 1111), then a stream of 32 quads at the
link's rate, with CONFLICTS read before and after each case. On release 2.2's RTL::

    B 1 cycle after A, coverage 1100: A accepted at t+0, first results at t+15 t+16 t+17 t+18, B accepted at t+1, first results at t+20 t+21
    stream: 32 quads accepted at t to t+121, FIRST_RESULT_MAX 24

On release 2.3's RTL A gives t+15 t+16 t+15 t+16, B 1 cycle behind gives t+17 t+18 (16 and 17 cycles after its
acceptance), and the stream ``FIRST_RESULT_MAX 17``.

What the review and the random runs found
-----------------------------------------

The first version (4f21930) sent two fragments a cycle and kept pixels 1 and 3 of a quad taken at its table write.
A reviewer's directed runs showed that a quad held in the table and picked in the cycle of a resident quad's write
put that quad and every later quad of a stream at the link's rate through the table, at 25 to 26 cycles, until
the stream paused (H1). A take at the end of the second row, with a copy of the last quad written, mended the
stream. The same reviewer's random runs, with held quads and eight destinations, then gave results of a later
quad of a destination before those of an older one on 2 of 12 seeds (H4): a quad settled in the release cycle
of the older quad went to the drain wait, and the older quad's leaving cleared the destination's last mark. The
port testbench's ``random_traffic`` run fails on that rule (25 of 36 seeds) and passes with the mended one.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Run
     - Commit
     - Result
   * - issue 1
     - 4f21930
     - Copy of pixels 1 and 3: finish setup +12.2 ps, hold +9.0 ps. Superseded after the review (H1).
   * - issue 2
     - 589386c
     - Copy of all four pixels and the take at the end of the second row: detailed route +6.7 / +9.2 ps, but the
       start is 62.1% of the core, and CI's floorplan check fails it against 62.0%. The buffer between ``clk``
       and the tree's root, which release 2.2 needed, put the mean arrival at 343.1 ps at SS, 31.9 ps after
       release 2.0's, and the latest pin at 361.4 ps over the 360 ps target.
   * - issue 3
     - cbe8d96
     - Copy of pixels 1 and 3 (a quad taken late reads pixels 0 and 2 back), and the root buffer only where the
       tree is short: start 62.2%, finish setup -0.4 ps. The 64-way lookup of the destination's last index
       was the cost.
   * - issue 4
     - 0802e3c
     - The last mark kept by a flag of the release cycle: start 61.8% (114.6 um2 under the limit), but one
       horizontal gcell edge above the inner west bank at capacity (25 of 25) after global route.
   * - issue 5
     - 7829966
     - M2 holds back 0.1: no overflow, detailed route 0 violations, finish setup +9.6 ps and hold +9.5 ps at FF.
       ``make back`` 15.4 minutes. Final DEF md5 b479b66ca7c9.

Run 5's reports::

    global     setup slow     5.7  hold slow    23.3 fast     6.3  tns       0.0
    extracted  setup slow     7.8  hold slow    22.7 fast     8.1  tns       0.0
    after      setup slow     7.8  hold slow    22.7 fast     9.6  tns       0.0
    extracted  setup slow     9.6  hold slow    22.6 fast     9.5  tns       0.0  shift hold slow    22.6 fast     9.5

    Swaps from LVT to RVT: 22706 of 45666 candidates, which save 714.9 of the 1477.3 uW of slow-corner
    Liberty leakage that all candidates would save.

    clk    296.3 ps, release 2.0   311.2 ps, -14.9 ps        (SS; FF 191.3 ps, -7.5 ps)
    pclk    73.1 ps, release 2.0    55.1 ps, +18.0 ps        (SS; FF 46.0 ps, +11.8 ps)

The tree stage decided against the root buffer on its own estimate, 307.0 ps at SS; the extracted tree reads
296.3 ps, 14.9 ps early, so the buffer would have brought the mean closer. The ``pclk`` tree came one level
deeper than release 2.2's (three against two). Both means are listed as missed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.3
   * - ``following_quads``, B at t+1, worst first result of B
     - 20 cycles
     - 17 cycles
   * - Stream of 32 quads behind them
     - 24 cycles
     - 17 cycles
   * - Stream behind a held quad (reviewer's run)
     - growing past 200 cycles
     - 20 for the quads written while it issues, then 17
   * - Synthesized cells; registers
     - 94,995; 22,795
     - 94,930; 23,001
   * - Start
     - 61.7%
     - 61.8%

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 54dbd42 on the main build (final DEF md5 b479b66ca7c9, 67.3 minutes)::

    PASS  slack        42 of 42 items passed, 882 s
    PASS  ir           2 of 2 items passed, 1498 s
    PASS  mutants      2 of 2 items passed, 3031 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 990 s
    SIGNOFF PASS mvi_1600: 30 passed; not applicable: frozen, antenna, levels, record

Setup +6.9 ps (func at SS, bank 0's read data to ``lane_slice[3].u_lane.operand_word[2]``), hold +9.4 ps (func
and shift at FF, ``u_quad_in.entry_in_order[88]`` to ``entry_valid[82]``); 163.31 mW at TT, 65.57 mW outside the
memories (goal 76); IR drop 1.75% on ``VDD`` and 1.53% on ``VSS``; DRC 0, LVS passes; lines 100%, branches 99.51%;
mutants 26 of 30 and 18 of 20 with the ports-only bench (25 of 30 and 16 of 20 by the locked testbench alone),
with release 2.2's survivors; 3.94 results per cycle and a first result of 15 cycles (FIGURE 14). Vt mix on the
same database (``make vt``): 70.5% RVT, 20.9% LVT, 8.6% SLVT of 112,987 logic cells.

An earlier record run at 589386c was stopped when the committed hand-off views failed its rebuilt check, and one
at c52e92d when the start (62.1%) and the clock means (issue 2 above) sent the RTL and the tree stage back; their
finished checks had passed, slack included.

CI and rebuilds
---------------

``.ci/run`` on a clean clone of 54dbd42 with an empty HOME passed in 1,353 s (22.5 minutes, a sign-off run beside
it), with the same final DEF md5 as the main build, and on a clean clone of 8fd7e0f, whose later commits are
documents, the release 2.2 rebuild target and the layout picture, in 1,465 s (24.4 minutes) with the same final DEF.
A clean clone of c52e92d had failed ``make check-floorplan``
(``FAIL  utilization: 62.1% of the core (scan netlist and macros) in the earlier release's outline, at most 62.0%``).
``make release-2.2`` at ea19ce4 rebuilt release 2.2 from 2a88987 in 6.0 minutes with its final DEF md5
0d3cf5d3a148.

Not run or not met
------------------

The mean clock arrivals (``clk`` 14.9 ps early at SS, ``pclk`` 18.0 ps late) and the skew (50.1 ps) miss their
targets, listed in the README. The reviewer's directed runs of rows H1 and H2 and the protocol models
(``make model``) were not run as part of this release's checks. No ``--release`` sign-off run was made.
