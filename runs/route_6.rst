Route 6: leakage recovery on route 5, and release 1.0
=====================================================

Route 6 is the routed layout of route 5 (die 470.448 x 104.544 um, 4.500:1) after the new leakage recovery
stage (``make recover``, ``flow/recover.tcl``), and it is the final database of release 1.0. The stage swaps LVT
cells to their RVT twins on the routed database, after the last timing repair and before fill: no cell moves and
no wire changes. Clock tree cells and the 28 registers at the ports are left alone. Candidates go in batches by
the setup slack through them, and within a batch by the leakage that each saves; after each batch the swaps
behind any endpoint under its floor are taken back until none is.

Floors
------

A first recovery used floors of 22 ps for setup and 5 ps for hold (``route_6_trial`` in ``runs.csv``). Sign-off's
slack, electrical, clocks, power and IR checks were run on it (``signoff run --only``; the clocks check was
stopped unfinished when the floors changed), and ``scripts/slack_gap.tcl`` compared sign-off's slack at every
endpoint with the flow's on the same layout::

    sign-off minus flow, max slack at SS, mvi_func.sdc, endpoints under 200 ps at sign-off
    endpoints 18302 (0 not found in the layout)
    least -15.56 ps, mean 9.10 ps, most 30.45 ps
    lane_slice[0].u_lane.operand_word[36]$_DFFE_PP_/D                    22.97     38.53    -15.56

    sign-off minus flow, min slack at FF, mvi_func.sdc, endpoints under 100 ps at sign-off
    endpoints 41519 (0 not found in the layout)
    least -11.16 ps, mean -0.80 ps, most 3.10 ps
    u_plane_store.bank_slice[6].u_bank.u_macro/wd_in[52]                 74.91     86.07    -11.16

The operand path from bank 0 to lane 0 reads 15.6 ps worse at sign-off because the long nets from the bank to
the lane get more delay in its extraction: with the same timer and constraints, the two inverters that drive the
path across the block take 5.5 and 4.2 ps longer with sign-off's SPEF than with the flow's. The setup floor of 22 ps
covers that shortfall with 40% to spare. The hold floor of 5 ps did not cover the 11.2 ps that sign-off reads
less at the memories' write pins, so it was raised to 16 ps, and the endpoints under it before the stage (915)
may lose at most 0.5 ps (``doc/plan.rst``, Threshold voltage plan). On the final database, against sign-off run 5, the comparison
gives the same extremes: setup at most 15.56 ps less at sign-off over 18,270 endpoints, hold at most 11.16 ps
less over 41,543. With those floors the stage kept 20,688 swaps,
274 more than the trial, since the back-off takes other swaps back once the held endpoints differ, and they save
1.1 uW less slow-corner Liberty leakage.

The stage
---------

The stage's report (``build/mvi/10_recover_report.txt``), on its own extraction with the platform's via
resistances::

    check                            floor    before     after
    setup slow                       22.00     11.05     11.32
    setup shift_slow                 22.00   3276.60   3204.32
    hold fast                        16.00      8.68      8.59
    hold shift_fast                  16.00      8.68      8.59
    Endpoints under a floor before the stage, held within 0.5 ps: 15 setup, 915 hold
    Slew, capacitance and fanout violations: 0 0 0 before, 0 0 0 after

    Power in mW, with the timer's default activity
    quantity                        before     after     saved
    leakage SS                      1.8715    1.7034    0.1681
    leakage TT                      1.3454    1.3272    0.0181
    leakage FF                      1.3214    1.3120    0.0094
    leakage of logic cells SS       0.5825    0.4144    0.1681
    leakage of logic cells TT       0.0564    0.0382    0.0181
    leakage of logic cells FF       0.0324    0.0230    0.0094
    total TT                      347.2855  344.9211    2.3644

    Vt       before   share    after   share
    RVT       74386   64.0%    95074   81.8%
    LVT       41851   36.0%    21163   18.2%

    Swaps from LVT to RVT: 20688 of 40597 candidates, which save 236.8 of the 511.0 uW of slow-corner
    Liberty leakage that all candidates would save. 1253 clock tree cells and 28 port registers are left out.

Most of the rest lies on paths with less than 45 ps of setup slack, where the batches at 35, 28 and 22 ps took
back over 90% of their swaps. The memories' leakage (1.29 mW at every corner, by their one view) is most of the
block's. The stage's total power is at the timer's default activity; on the workload, sign-off measured
157.48 mW before the stage (route 5) and 157.09 mW after it.

Two runs of the stage at four threads on the same routed database gave the same DEF, and the release run's clean
rebuild gave the same final DEF as the working build (md5 5322ba85dc65).

Before and after
----------------

Route 4 is the layout that sign-off runs 2 to 4 passed; route 6 is the final database, with figures from
sign-off run 5 (``--record``) and the project's own reports of the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Route 4 (sign-off runs 2 to 4)
     - Route 6 (sign-off run 5)
   * - Die (um), ratio, area
     - 465.858 x 105.840, 4.40:1, 49,306 um2
     - 470.448 x 104.544, 4.500:1, 49,183 um2
   * - Core (um), ratio
     - 461.538 x 101.520, 4.546:1
     - 461.538 x 101.520, 4.546:1
   * - Utilization, at the start and routed
     - 62.0%, 65%
     - 62.0%, 65.0%
   * - Setup, func at SS, TT, FF (ps)
     - +15.0, +132, +176
     - +11.25, +128.8, +182.1
   * - Setup, shift at SS, TT, FF (ps)
     - +3,223 at SS
     - +3,209.0, +3,443.6, +3,576.4
   * - Hold, func at SS, TT, FF (ps)
     - +15.0, +9.8, +5.2
     - +21.0, +14.3, +8.73
   * - Hold, shift at SS, TT, FF (ps)
     - +5.2 at FF
     - +21.0, +14.3, +8.73
   * - Clock skew and insertion at SS, FF (ps, ``make clock-report``)
     - 33.3 and 443.8, 17.0 and 252.8
     - 33.9 and 425.7, 22.3 and 243.0
   * - Vt mix RVT, LVT, SLVT of logic cells
     - 66.1%, 33.9%, 0% of 115,674
     - 81.8%, 18.2%, 0% of 116,237
   * - Cell leakage at SS (``make vt``, Liberty)
     - not measured
     - RVT 205.4 uW, LVT 352.7 uW
   * - Static IR drop, worst rail
     - 1.80% (12.6 mV)
     - 1.79% (12.56 mV)
   * - Power at TT on the workload (mW)
     - 157.4
     - 157.09 (memories 85.49, clock 13.41, leakage 1.33)
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Between the two, route 5 moved the die to 4.5:1 and closed at +18.95 ps setup and +8.81 ps hold at sign-off
(``--only slack,electrical``) with 157.48 mW (``--only power``), all before recovery. The recovery stage took
7.7 ps of sign-off setup slack on the worst endpoint and 0.4 mW of power. The worst endpoint is now lane 0's operand register bit 10, fed from bank 1:
the swaps brought it to 22.2 ps in the flow, just over the floor, and sign-off reads it 11.0 ps lower, at
+11.25 ps, within the 15.6 ps of shortfall that the floor was set to cover.

Sign-off
--------

Sign-off run 5 is ``signoff run signoff/mvi.toml -j 4 --record`` on the working build of d2f41f7, whose final DEF
equals that of a clean rebuild. It wrote ``runs/signoff.csv`` and passed every check in 74.1 minutes, while a CI
dry run shared the machine for its first 28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 609 s
    PASS  slack        42 of 42 items passed, 874 s
    PASS  power        4 of 4 items passed, 1381 s
    PASS  ir           2 of 2 items passed, 1922 s
    PASS  gatesim      24 of 24 items passed, 2392 s
    PASS  clocks       16 of 16 items passed, 3235 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  mutants      2 of 2 items passed, 3400 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1032 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=157.09 period_ns=0.714 setup_slack_ns=0.011252 hold_slack_ns=0.00873 ...
    SIGNOFF PASS mvi: 30 passed; not applicable: frozen, antenna, levels, record

The two mutant survivors are those of route 4 (``README.md``, open items). The RTL check proves 66,270 of 66,276
compare points and leaves the six bits of the slot count to random cycles, as before.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 6231203 (tag ``v1.0``) with
the locked limits beside it and an empty HOME. It rebuilt the final DEF identically (md5 5322ba85dc65), passed
the project's own checks and gave SIGNOFF PASS under the release bars in 106.9 minutes; its record check found all
18 figures within 2% of sign-off run 5 (they are equal)::

    PASS  faults       7 of 7 items passed, 1106 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvi: 31 passed; not applicable: frozen, antenna, levels

``doc/release.rst`` gives the excerpt and the figures.
