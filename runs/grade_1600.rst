The 1.60 GHz grade
==================

The grade is release 1.1's RTL built at 625 ps in release 1.x's outline and
pins (``doc/plan.rst``, The 1.60 GHz grade). Figures below come from the
flow's own reports in ``build/mvi_1600`` and from sign-off runs of
``signoff/mvi_1600.toml``, each named with its commit. ``runs/runs.csv``
lists the layout runs.

Trial synthesis and placement
-----------------------------

Synthesis of release 1.1's RTL with the grade's SDC::

    Note: [FLOW-040] 112668 cells, 22793 of them registers, area 28420.3; the clock of 625 ps is
    missed by 85 ps, at clk, pclk by 37 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Release 1.1 synthesized to 110,164 cells at 714 ps. The grade adds no
register. The scan netlist and the macros fill 64.7% of release 1.x's core,
and the placement's repair ends at 67.3%.

``make rank`` timed the placement (commit b2e8de5) with every logic cell RVT,
with the placement's own mix, all LVT and all SLVT. With every cell RVT, 11,397
endpoints fail, the worst by 229.1 ps in ``mvi_fma3``. The placement's own
mix leaves 17 endpoints short by at most 10.0 ps, in ``mvi_fma3``, the
scoreboard and the issue stage, and all SLVT gives every unit over 60 ps. The
table by unit is in ``doc/plan.rst``. No path needed a restructuring or a
register stage, so the RTL stays release 1.1's and none of the planned stages
was added.

.. list-table:: Worst path classes with every cell RVT (``build/mvi_1600/8_rank.txt``)
   :header-rows: 1
   :widths: 12 12 76

   * - Slack (ps)
     - Endpoints
     - Class
   * - -229.1
     - 4
     - ``u_fma.sum_5`` to ``u_fma.biased_bottom_6`` (normalization)
   * - -223.8
     - 7
     - ``u_scoreboard.loading`` to ``u_scoreboard.slots_in_use``
   * - -221.2
     - 344
     - ``u_fma.product_rows_2`` to ``u_fma.product_3`` (multiplier rows)
   * - -218.4
     - 579
     - ``u_fma.term_vector_4`` to ``u_fma.sum_5`` (aligned sum)
   * - -210.5
     - 47
     - ``u_quad_in.waiting_valid`` to ``u_quad_in.entry_in_order`` (quad table offer)
   * - -206.9
     - 67
     - ``u_quad_in.entry_in_order`` to ``u_issue.group_offer`` (issue pick)

Congestion
----------

Cells fill 61% of the free core at placement against 48% in release 1.0, and
four runs each found one more place where the denser start ran out of
routing:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Change
     - Global route after the tree's repairs
   * - back2
     - release 1.x's settings (density 0.62)
     - one gcell edge one track over, in the datapath above bank 1
   * - back3
     - placement density 0.68
     - no overflow
   * - back4
     - pins from release 1.1's LEF (the grade's correct pins)
     - three edges over above the pin channel of banks 2 and 3
   * - gr5, gr6
     - pin channels held to 30% up to the core's top, band above the inner
       banks to 50%
     - one, then two edges over at the top-left of bank 3, where the quad
       table's logic spread into the band
   * - gr7 (back6)
     - M2 and M4 adjustments 0.15 and 0.05
     - no overflow; detailed routing 0 violations

The router's report of the full route before the last repair read a track
over on one M2 and one M4 edge above bank 3 (x 93.5 um, y 90 to 93 um), where
capacity is 14 to 23 tracks against about 30 elsewhere. M6 over the banks at
placement: at most 772 of 1,312 tracks (bank 3), against 812 at release 1.0's
placement.

Clock tree
----------

The tree is release 1.x's structure with SLVT buffers. With LVT buffers a
first trial had 444 ps of insertion through a lane's clock gate and lost
40 ps of setup on the multiplier paths to the derate on the unshared clock
path; with SLVT buffers the insertion fell to about 350 ps. On the final
database (``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk``
     - SS
     - FF
     - Target at SS
   * - Spread at the registers
     - 24.9 ps
     - 21.8 ps
     - 30 ps
   * - Insertion, latest register
     - 323.8 ps
     - 212.7 ps
     - 360 ps
   * - Insertion, mean
     - 311.2 ps
     - 198.8 ps
     -
   * - Memory clock pins ahead of the register mean
     - 1.9 to 36.9 ps
     -
     -

``pclk`` reaches its 57 APB port registers at 55.1 ps on average at SS. The
16 scan chains hold 1,423 to 1,424 flops.

Repair and recovery
-------------------

Timing at SS and FF in the functional mode at each step of run back7 (``ps``;
setup at SS, hold at SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup SS
     - Hold SS
     - Hold FF
   * - Placement, ideal clocks
     - -10.0
     - 16.9
     - 1.2
   * - Clock tree, before repair
     - -81.1
     - -40.2
     - -30.7
   * - Clock tree, repaired (SLVT allowed from here)
     - +9.6
     - 20.8
     - 10.0
   * - Global route, repaired
     - +8.1
     - 21.8
     - 10.0
   * - Detailed route, extracted
     - +11.4
     - 19.2
     - 7.7
   * - ECO repair stage (20 nets rerouted, 0 violations)
     - +11.4
     - 19.2
     - 7.7
   * - Leakage recovery, on its own extraction
     - +11.3
     - 23.3
     - 8.8

The recovery floors were derived again at 625 ps. On run back6, each
endpoint's slack in the flow (the recovery stage's extraction) was compared
with sign-off's (run try2, ``scripts/slack_gap.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check, endpoints compared
     - Sign-off less than the flow, at most
     - Mean of sign-off minus the flow
     - Floor
   * - Setup at SS, 20,282 endpoints under 200 ps
     - 11.25 ps
     - +7.54 ps
     - 16 ps
   * - Hold at FF, 45,042 endpoints under 100 ps
     - 12.14 ps
     - -0.85 ps
     - 17 ps

As for release 1.0, sign-off reads the long nets from the banks to the lanes'
operand registers worse than the flow in setup, and the memories' write data
pins worse in hold. Each floor is the largest shortfall and about 40% more.

.. list-table:: Threshold-voltage mix of the logic cells (``make vt``, 125,588 cells)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Vt
     - Before recovery
     - After recovery
     - Leakage at SS after
   * - RVT
     - 76,246 (60.7%)
     - 92,342 (73.5%)
     - 196.9 uW
   * - LVT
     - 25,313 (20.2%)
     - 25,486 (20.3%)
     - 394.6 uW
   * - SLVT
     - 24,029 (19.1%)
     - 7,760 (6.2%)
     - 870.4 uW

The recovery saved 1.01 mW of the cells' leakage at SS (2.08 to 1.07 mW),
with the memories' 1.29 mW on top.

Power and IR drop
-----------------

Run try1 (the back3 database, release 1.x's grid) read 184.94 mW and a
static drop of 2.07% on VDD (14.5 mV), at fragment buffer B
(253.7, 82.8 um), which lies between two VDD bumps of the north row, 25 um
from each. The drop map by 20 x 10 um tiles put every other tile at 9 mV or
less. Making the M7 straps twice as dense left 16 gcell edges over capacity,
since M7 carries signals; a trial with the fragment buffers' M6 straps twice as
wide was not judged, since that database had not yet the congestion fixes and
overflowed as the unchanged grid did. The M8 straps, which carry only power,
were widened from 1.6 to 2.0 um (the widest that the technology allows) on the same centres, so
the M9 pins and the bump map stay as they were. Run try2 (back6) then read
13.06 mV (1.87%) on VDD at the same place and 12.38 mV (1.77%) on VSS.

Worst paths at sign-off
-----------------------

Sign-off's slack check on the final database (record run, commit e793255;
``build/signoff/mvi_1600/timing/MODE/CORNER``), worst register path of each
kind, ps:

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Mode
     - Corner
     - Slack
     - Path
   * - func
     - SS setup
     - +6.1
     - bank 0 ``rd_out[25]`` to ``lane_slice[1].u_lane.operand_word[25]``
   * - func
     - FF setup
     - +143.6
     - bank 3 ``rd_out[6]`` to ``lane_slice[3].u_lane.operand_word[6]``
   * - func
     - SS hold
     - +23.4
     - ``u_scoreboard.loading[24]`` to ``u_scoreboard.loading[20]`` (scan input)
   * - func
     - FF hold
     - +8.7
     - ``u_scoreboard.loading[24]`` to ``u_scoreboard.loading[20]`` (scan input)
   * - shift
     - SS setup
     - +4,594
     - ``scan_lockup_5`` to ``u_apb_bridge.prdata[12]`` (scan input); to a port
       +3,328 (``rst_n`` to ``quad_ready``)
   * - shift
     - FF setup
     - +4,754
     - ``scan_lockup_7`` to ``u_apb_bridge.prdata[1]`` (scan input)
   * - shift
     - SS hold
     - +23.4
     - as func
   * - shift
     - FF hold
     - +8.7
     - as func

At TT: setup +99.7 (the same bank read path), hold +14.0 ps
(``u_fma.digit_two_1[11]`` to ``[12]``, scan input). The worst setup path at
SS, in short::

    u_plane_store.bank_slice[0].u_bank.u_macro/clk   0.2927 (memory clock 36 ps ahead of the register mean)
    .../rd_out[25] (fakeram_256x128)         0.2398   0.5325
    rebuffer30695/Y (BUFx3_ASAP7_75t_SL)     0.0414   0.5739
    rebuffer30696/Y (BUFx3_ASAP7_75t_L)      0.0978   0.6717
    _139246_/Y (AO332x1_ASAP7_75t_R)         0.1059   0.7776
    _139247_/Y (OR3x1_ASAP7_75t_L)           0.0517   0.8293
    _139248_/Y (AO32x1_ASAP7_75t_R)          0.0582   0.8875  operand_word[25]/D
    capture clock at the register            0.9207, less 21.0 ps uncertainty

The flow read the same path class at +11.3 ps; sign-off's longer wire
delays on the bank's output net take 5.2 ps, within the 16 ps setup floor of
the recovery.

Sign-off runs
-------------

Record run: ``make signoff SIGNOFF_FLAGS=--record`` at e793255, in the
working tree (build through the symbolic link ``build``), 94 minutes from
synthesis with releases 1.0 and 1.1 rebuilding at lower priority beside it;
the sign-off itself took 73 minutes at ``-j 4`` (the mutants, 54 minutes,
and the planted faults, 19, are the longest). It wrote the 16 figures of
``runs/signoff.csv`` (rows ``mvi_1600``, committed in 5a3d80b)::

    PASS: SLVT 6.2% (at most 25%), RVT 73.5% (at least 35%)
    PASS: the same size and the same pins
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 609 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  rtl          7 of 7 items passed, 964 s
            note: not a full proof: 6 of 69864 compare points rest on 20000 random cycles
            (u_scoreboard.slots_in_use[0], u_scoreboard.slots_in_use[1], u_scoreboard.slots_in_use[2] and 3 more)
    PASS  power        4 of 4 items passed, 1063 s
    PASS  slack        42 of 42 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1409 s
    PASS  routing      6 of 6 items passed, 2001 s
    PASS  gatesim      24 of 24 items passed, 2307 s
    PASS  drc          3 of 3 items passed, 2990 s
    PASS  clocks       16 of 16 items passed, 3190 s
    PASS  mutants      2 of 2 items passed, 3253 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1152 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvi_1600: 30 passed; not applicable: frozen, antenna, levels, record

An earlier record run of e793255, on another machine of the same kind,
ended with the rtl check in error: the RTL reader crashed with a heap error
("malloc(): unaligned tcache chunk detected"). The same reading, run again on
its own, passed twice, and the check passed in the run above. It is listed
here as a seen tool fault, not a result of the design.

The six registers that the rtl check leaves to random runs are the
scoreboard's count of slots in use. The project's own equivalence run
(``make equiv`` on the same build, ``tools/README.rst``) proved the RTL equal
to the synthesized netlist with the registers free (not paired one to one),
in 74 s, and the final netlist equal to the synthesized one, in 9 s, both with
``scan_en`` held at 0.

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

Releases 1.0 and 1.1 rebuilt
----------------------------

``make release-1.0 release-1.1`` at e793255, on this machine, beside the
record run::

    release 1.0: final DEF md5 5322ba85dc65, sign-off record 5322ba85dc65
    release 1.1: final DEF md5 920e4d8a6028, sign-off record 920e4d8a6028

Each extracted its release commit (6231203, 4482e03) into
``build/releases`` and built it with that commit's own scripts; both final
DEFs equal those of the releases' sign-offs.
