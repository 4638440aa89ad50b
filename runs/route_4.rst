Routes 1 to 4: the current RTL to GDS, and its sign-off
=======================================================

These runs take RTL 69441b7 (the freeze RTL) through every stage to GDS. Each was built from scratch with
``make BUILD=build/rN back`` on the commit named below, at eight threads, and each stage repeats exactly: route 4
rebuilt after a change to the shift-mode SDC gave the same final DEF.

Route 1 (e0864dd) carried the constraint fixes of route trial 1. Its global route left six gcells congested in the
die margin under bank 4 and ended at -67.7 ps of setup after repair. The placer had filled the pin channel between
banks 4 and 5 with lane 2's arithmetic, so one of its nets crossed bank 4::

     2   25.4  332.7  147.9 1000.3 ^ _144569_/Y (AO32x1_ASAP7_75t_L)
               365.0   57.1 1057.4 ^ _144589_/B (AND2x2_ASAP7_75t_R)

Route 2 held the four bank pin channels to 30% density through global placement. The channels then carried
logic at about that density, the margin under bank 4 cleared, and one M2 gcell above bank 3 stayed full, among
the many-pin gates of the quad table in the band over the west banks. Route 3 (9185168) added routability-driven
placement, which spread that band: no overflow, and +7.0 ps of setup after repair at global route.

Route 3 went through the whole sign-off (sign-off run 1, below). Its chains ended on APB flops, so six scan
outputs were launched from ``pclk`` and timed against ``clk``: the crossing check listed them, and in shift mode
they missed hold by up to 174 ps. Route 4 (d374cff) puts the APB flops of a chain just ahead of its last
core-clock flop, so every chain starts and ends on a ``clk`` flop, with a lockup latch at each change of clock
(12 in all).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Route 1
     - Route 2
     - Route 3
     - Route 4
   * - Global route overflow after repair (gcells)
     - 6
     - 1
     - 0
     - 0
   * - Setup at global route after repair, SS (ps)
     - -67.7
     - -29.8
     - +7.0
     - -8.9
   * - Router and antenna violations
     - not routed
     - not routed
     - 0, 0
     - 0, 0
   * - Setup after extraction, SS (ps)
     -
     -
     - +10.8
     - +5.1
   * - Hold after extraction, FF (ps)
     -
     -
     - +9.0
     - +6.0
   * - Clock skew and insertion at SS (ps)
     -
     -
     - 20.2, 380.7
     - 33.3, 443.8
   * - Vt mix of logic cells (RVT, LVT, SLVT)
     -
     -
     - 64.2%, 35.8%, 0%
     - 66.1%, 33.9%, 0%
   * - Scan shift through the routed netlist
     -
     -
     - 16 of 16 chains
     - 16 of 16 chains

Route 4's stages, at the slow corner unless named::

    placed     setup slow    15.3  hold slow    17.6 fast     1.5  tns       0.0
    repaired   setup slow    12.7  hold slow    20.8 fast    10.0  tns       0.0   (clock tree)
    repaired   setup slow    -8.9  hold slow    27.6 fast     9.9  tns     -33.3   (global route)
    extracted  setup slow     5.1  hold slow    12.6 fast     6.0  tns       0.0   (detailed route)
    extracted  setup slow     5.1  hold slow    12.6 fast     6.0  tns       0.0  shift hold slow 12.8 fast 5.1

The worst register path after routing is the arithmetic's coarse shift in lane 3 (+9.6 ps); the reset to the
ready outputs, which missed by 242 ps in route trial 1, has +62.7 ps.

Sign-off
--------

Sign-off run 1 judged route 3 with the configuration of that time. Besides rows of the pending list whose checks
now passed, it failed on the unlisted lockup latches and unread inputs, the crossings at the scan outputs named
above, a shift-mode hold exception that its exception check saw matching no path, and IR drop (VDD 2.30%, VSS
6.40%). The feed points had left the west 54 um without a VSS bump and sat between the VSS via stacks; with the
bump map of ``scripts/feed_points.py`` the drop on route 3 was 1.80% for VDD and 1.62% for VSS.

Sign-off run 2 judged route 4, with ``--record``::

    PASS  slack        42 of 42 items passed, 838 s
    PASS  clocks       16 of 16 items passed, 2883 s
    PASS  ir           2 of 2 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 2798 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  gatesim      24 of 24 items passed, 1909 s
    PASS  mutants      2 of 2 items passed, 2961 s
    FAIL  exceptions   2 of 3 items passed, 2882 s
            fail paths: 2 of 16 exceptions match no path in any mode: set_max_delay at constraints/mvi_shift.sdc:62,
            set_false_path at constraints/mvi_shift.sdc:63
    figures: ... power_mw=157.4 period_ns=0.714 setup_slack_ns=0.014988 hold_slack_ns=0.005192 ...
    SIGNOFF FAIL mvi (not signed off): 27 passed; failed: exceptions

Every other check passed. The two exceptions are the shift-mode bound on paths from the APB flops into core-clock
registers. Read in one session on route 4's extraction at SS, the shift mode without them misses hold by 299.7 ps
at ``u_regs.u_req_sync.sync_stage[0]`` and on the ERROR register's functional inputs, and with them its worst
hold is +17.1 ps, so they do match those paths.

The sign-off's own report of the two lines ("match no path") came from their form, a clock with ``-through``
pins. Written as ``-from`` the edge-triggered ``pclk`` registers ``-to`` the ``clk`` registers (49df49f), the
same bound and hold cut pass the exception check on route 4 and leave slack unchanged::

    PASS  slack        42 of 42 items passed, 631 s
    PASS  exceptions   3 of 3 items passed, 2653 s
    figures: period_ns=0.714 setup_slack_ns=0.014988 hold_slack_ns=0.005192 exceptions=16 excepted_endpoints=7204

Not run on these layouts: a timing check at a voltage or temperature other than the kit's three corners, and any
analysis of dynamic IR drop or crosstalk, which the sign-off does not ask for.
