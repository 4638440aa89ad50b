Sign-off runs 3 and 4: SIGNOFF PASS on route 4, and CI without the whole sign-off
=================================================================================

CI of 4527cb9 built route 4 from a clean checkout and ran the whole sign-off inside ``make ci``. After 4,200 s it
ended with every check passing except the RTL comparison::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mvi (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The part of the CI output that was kept did not hold the line that gave the cause. The same check on the same
layout, run alone with ``--only rtl``, passed in 412 s (3.0 GB). It proves 66,270 of 66,276 compare points and
leaves the six bits of the slot count, a population count over 64 slot states, to 64 random runs of 20,000
cycles. In the whole runs at four cores it had ended 597 s and 894 s after the start, so it takes up to about 14
minutes among the other checks, which is taken as the cause: the check's time-out. Every tool's time-out was
doubled (``patience = 2``, c1976e1), and a failed sign-off now prints the failed checks' lines again at the end
of its output.

Sign-off run 3 is that configuration on a clean clone of c1976e1 with an empty HOME, through the old ``make ci``
(flow to GDS, whole sign-off, four-state check, early check, floorplan and scan check, equivalence). It rebuilt
route 4 (final DEF identical, md5 869bb06727b1), and every step passed in 70.8 minutes, with at most 22.8 GB in
use::

    PASS  slack        42 of 42 items passed, 1038 s
    PASS  rtl          7 of 7 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  gatesim      24 of 24 items passed, 2009 s
    PASS  drc          3 of 3 items passed, 2795 s
    PASS  exceptions   3 of 3 items passed, 2888 s
    PASS  mutants      2 of 2 items passed, 2973 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=157.4 period_ns=0.714 setup_slack_ns=0.014988 hold_slack_ns=0.005192 ... excepted_endpoints=7204
    SIGNOFF PASS mvi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in that clone, which has no copy of the locked limits beside it. The mutant
survivors and the RTL comparison's incomplete proof are as in run 2.

CI now runs what a landing needs, in 20.0 minutes for the dry run of 30a44ee: the testbench with coverage and mutants, the flow at
full size to GDS with the hand-off views and the project's reports, the flow gate (``flow/gate.tcl``), the early
check, the floorplan and scan check, the equivalence of the finished netlist and the four-state simulation. The
whole sign-off moved to ``make signoff``. The gate reads the finished database and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply, an unrouted net, a router
violation or negative slack in either mode, unless ``signoff/pending`` lists the check. On route 4 it passes in 16 s::

    pass     constrained  endpoints      0 unconstrained endpoints
    pass     grid         supplies       1312022 supply pins, 0 unconnected
    pass     routing      nets           120648 nets routed, 0 unrouted
    pass     slack        slow:setup     worst 5.1 ps
    pass     slack        fast:hold      worst 6.0 ps
    pass     slack        shift_fast:hold worst 5.1 ps

``make gate-faults`` plants one fault of each kind in a copy of route 4 (an unrouted net, an open VDD pin, a
macro at the die origin, a new output port with no delay, a constraint on a missing pin, output delays that
break setup and hold, a router report with one short). Every check then fails, and with slack listed as pending
the slack rows read ``pending`` while the rest still fail.

Sign-off run 4: ``make signoff`` from a clean checkout
-----------------------------------------------------

Sign-off run 4 is ``make signoff`` on a clean clone of 1818e6b that has the locked limits beside it, with an
empty HOME. It rebuilt route 4 from synthesis (final DEF md5 869bb06727b1 again), ran the project's own checks
(scan shift through all 16 chains, Vt mix 66.1% RVT, 33.9% LVT, 0% SLVT, clock arrival, the four-state
simulation) and then the whole sign-off. Everything passed in 57.0 minutes, with at most 23.1 GB in use::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 718 s
    PASS  slack        42 of 42 items passed, 779 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  gatesim      24 of 24 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 2517 s
    PASS  mutants      2 of 2 items passed, 2674 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mvi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: ``frozen`` and ``rebuilt`` (no ECO and no rebuilt view), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block below ``mvi``) and ``faults`` (no planted fault is listed). The figures
equal those of runs 2 and 3.
