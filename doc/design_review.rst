Merrimack-MVI design review
===========================

The plan was reviewed by working concrete cases through it, and every fault
below comes with its failing case. Rows R1 to R14 are from the review of the
first plan, S1 and S2 from the review of the changes that followed, M1
to M4 from the protocol models and the trial runs, C1 to C5 from a
reading of the signed-off project against the specification, E1 to E8
from the review of the plan of functional ECO 1 (release 1.1), and G1 to
G14 from the review of the 1.60 GHz grade (G1 to G5 on the architecture's
section for the grade, G6 to G14 by a reviewer given only the
requirements, the interface and the grade's plan), P1 to P11 from the
review of power and area recovery (release 2.1), D1 to D4 from faults of
release 2.1 seen at its ports, F1 to F5 from the review of their repairs
(release 2.2) by a reviewer given the requirements, the plan and the
interface, H1 to H4 from the review of the issue stage that sends two
fragments a cycle (release 2.3), given the same documents and the RTL, and J1
to J5 from two reviews of the issue order and the lanes of release 2.4, given
the same. The
fixes are part of the specification (``doc/plan.rst`` and
``doc/interface.rst``). Testbench runs are named by their plusarg, and
``make model`` runs the two protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Quads of slot s are parked while s is loading, and both last-quad
       markers arrive. No read is outstanding, so both views retire and s is
       returned as soon as its last plane lands. Setup reloads s, and the
       parked quads read the new primitive's planes with matching tags.
       Rotating priority that issues a view's last quad before an earlier one
       does the same.
     - high
     - Covered fragments are counted per slot and view from the quad-table
       write, in the same cycle as the marker, until their last read grant. A
       view retires on its marker and a zero count, and the slot returns only
       when resident. Both markers clear at return.
     - ``+test=reuse`` (quads before planes, markers first),
       ``+test=conflicts``, pipeline model with a waiting quad
   * - R2
     - One fragment register per lane leaves a refill gap of 3 to 5 cycles per
       16-component fragment. That gives 4 x 16/20 = 3.20 results per cycle
       with no margin, 3.17 once quad writes hold the buffer ports, and less
       for fewer components. An 8-entry output queue caps a lane at 0.8.
     - high
     - Two fragment registers per lane with prefetch, barycentrics carried
       with each request, fragments dispatched one at a time, and an output
       queue one entry deeper than the request-to-queue latency.
     - ``+test=workload`` (FIGURE results_per_cycle at least 3.2),
       ``+test=credits``
   * - R3
     - An APB write raises its request, then ``rst_n`` falls before the core
       samples it. Either PREADY waits through the whole reset, or PSLVERR is
       returned with the request still high and the core performs the write
       after reset, which can leave CTRL.ENABLE at 0 and the quad link closed.
     - high
     - The bridge ends the transfer with PSLVERR and drops its request when
       it sees the core in reset, and raises no new request until its
       synchronized acknowledge reads 0. ``rst_n`` lasts at least 20 ns,
       which covers the bridge and the core's request synchronizer.
     - ``+test=core_reset``, ``+test=apb_reset`` (``rst_n`` in each ``pclk``
       cycle of a transfer), APB unit bench
   * - R4
     - At a true 62% starting utilization, 9,000 um2 of cells give a core of
       396 x 88 um, 4 um taller than the 84 um banks. Fewer lanes give a core
       shorter than a bank. The earlier outline of 410 x 91 um came from the
       area after repair, which is 58% at the start.
     - high
     - Outline from the starting area, banks flush with the south edge with
       rows in the band above, and LANES stays 4. Turning the banks is
       rejected because their pins are on M4, a horizontal layer.
     - Trial floorplan and placement, floorplan check in CI (utilization,
       orientation, pin sides), outline frozen at RTL freeze
   * - R5
     - CTRL.ENABLE = 0 while a slot is half loaded and its quads are parked.
       ``plane_ready`` falls, the slot never becomes resident, STATUS.IDLE
       never rises, and a disable followed by polling hangs.
     - medium
     - ENABLE = 0 closes only ``quad_ready``, and planes keep flowing. IDLE
       means no held quad, no fragment in a lane, empty output queues and
       empty pipelines.
     - ``+test=apb`` (disable in mid-traffic with parked quads, then poll
       IDLE)
   * - R6
     - The second primitive on slot 5 omits planes 8 to 11 while its quads
       ask for 12 components. The rows still hold the first primitive's
       planes with matching tags, so stale values leave as good results. Bank
       contents also survive ``rst_n``.
     - medium
     - A generation bit per slot in the tag, toggled at return, and a
       256-cycle scrub of all tags after ``rst_n`` with ``plane_ready`` low.
       The single bit catches a plane omitted after the previous primitive
       on the slot. A plane left from two primitives earlier matches again,
       and the interface states this.
     - ``+test=reuse`` (missing planes on a reused slot and on the first use
       after reset), ``+test=core_reset``
   * - R7
     - ``rst_n`` falls just after an edge with ``plane_valid`` and
       ``plane_ready`` high. The synchronous reset acts only at the next edge,
       where the handshake completes into logic in reset. A credit counter
       behind a clock gate whose enable is low misses its reset.
     - medium
     - Ready outputs are gated by the reset pin of their domain, and clock
       gate enables are forced on during reset.
     - ``+test=core_reset`` (reset falling in each cycle of a plane, quad and
       result handshake), ``+test=both_reset`` from a random start state
   * - R8
     - base = 2^-126, i = 2^-26, d1 = -2^-126. The exact sum
       2^-126 - 2^-152 rounds to 2^-126, but flushing before rounding gives
       0, and the plan allowed both.
     - low
     - Round as if the exponent range were unbounded, then flush a magnitude
       below 2^-126.
     - ``+test=fpcorner`` with this vector and its neighbours, unit test of
       ``mvi_fma3``
   * - R9
     - A tag error sets an ERROR bit in the cycle in which a write of 1
       clears it, and the outcome was unstated.
     - low
     - The set wins.
     - ``+test=apb``
   * - R10
     - The size limit is 160,000 cells, twice the plan, so synthesis could
       reach 240,000 cells without failing the size check.
     - medium
     - No change. The limit is a locked value that cannot be amended, and
       synthesis settings alone move the count by half. The plan's 80,000 is
       held by the plan and by setting LANES at trial synthesis.
     - Trial synthesis cell count, recorded in ``runs/``
   * - R11
     - 3.2 results per cycle cannot be met at three or two lanes.
     - medium
     - No change. 3.2 results per cycle is the display's fragment rate and an
       absolute requirement. LANES stays 4, and fewer lanes would stand as a
       listed miss.
     - ``+test=workload``
   * - R12
     - The bank read stage was budgeted for 200 um of wire, but bank 0 to the
       farthest lane is about 280 um. About 180 ps of slack remains by
       estimate.
     - low
     - Budget corrected to 280 um.
     - Slow-corner timing of the bank read stage at trial placement, the
       routed timing of route 4 and the sign-off slack check of it
   * - R13
     - Over a bank only M6 runs east-west (about 1,300 tracks), and the outer
       banks' read data, the write data and the addresses share it. Not shown
       to fail.
     - low
     - Recorded as a floorplan risk.
     - Global-route congestion map at trial placement, and global routes 1
       to 4 (``runs/route_4.rst``), the last with no overflow
   * - R14
     - The IR feed points were left to an unstated bump pitch, and feeding
       every strap would hide the drop.
     - low
     - Feed points on M9 at a 50 um pitch for each rail, from a bump map
       written by ``scripts/feed_points.py``.
     - Sign-off IR check of route 4
   * - S1
     - A 6-bit destination names only 64 quads while 128 can be parked, so two
       parked quads can share a destination, and their results leave mixed
       under identical tags.
     - high
     - A quad is held from issue until every result of every older quad with
       the same destination has left the block, so results of quads with one
       destination leave in acceptance order.
     - ``+test=destorder`` (128 quads in flight with repeated destinations),
       pipeline model
   * - S2
     - A core reset during an APB read can clear the read data before the
       bridge samples it, which gives 0 without PSLVERR, or torn data.
     - medium
     - Read data and response are held in ``clk`` registers without reset
       that change only when a new request is served. The read returns the
       served value or PSLVERR.
     - ``+test=core_reset``, ``+test=apb_reset`` (``rst_n`` in each ``pclk``
       cycle of a read), APB unit bench

   * - M1
     - Slot s carries primitives A, B and C. A sends component 1, B and C
       leave it out, and a quad of C reads it. The row still holds A's plane,
       whose generation bit equals C's, so the stale value leaves as a good
       result with no ERROR.TAG. Found by the slot protocol model.
     - medium
     - Fixed in release 1.1 (functional ECO 1): each slot keeps a written
       mask of its view-select 0 rows, and the dependence mask marks its
       view-select 1 rows. A read is good only when its row was written by
       the slot's current primitive. Release 1.0 leaves it open.
     - Slot protocol model (missing-plane runs find no stale good read),
       ``+test=reuse`` with the ECO's cases ``missing``, ``viewmasks`` and
       ``quickreuse``, each seen to fail on release 1.0
   * - M2
     - A sends component 1 as a view-dependent pair, B leaves it out, and C
       sends only its mask 01 plane. A view 1 quad of C reads row v' = 1,
       which still holds A's plane with a matching generation bit. Found by
       the slot protocol model.
     - medium
     - Fixed in release 1.1 as M1. The dependence bit is set only by a mask
       10 plane, so C's view 1 quad reads the view-select 0 row, whose view
       mask 01 does not contain view 1.
     - Slot protocol model, ``+test=reuse`` with the ECO's cases
       ``halfpair`` and ``viewmasks``
   * - M3
     - An ERROR bit set by the core in the cycle in which an APB write of 1
       clears it. The outcome (set wins) is fixed in the register file, but
       the core's error pulse cannot be placed on that cycle from the pins,
       so a register file in which the clear wins passes the top-level
       testbench.
     - low
     - No design change. The rule is tested at the register file's ports.
     - APB unit bench (``tests/apb``), ``+test=apb`` provokes it at every
       ``clk`` offset without deciding it
   * - M4
     - The trial synthesis gives about 103,000 cells and 14,600 um2 of logic,
       against the plan's 80,000 cells and 9,000 um2, mostly the quad table
       (128 entries of 32 bits and their pointers) and the four arithmetic
       units of 11,000 cells each. The outline grows to about 466 x 102 um.
     - medium
     - LANES stays 4 because 3.2 results per cycle needs four lanes. The
       outline follows the synthesized area at 62%. The count stays within
       the size check (1.5 times 160,000) and this machine's sign-off range.
     - Trial synthesis and placement runs in ``runs/``
   * - C1
     - The die that the chip places is 465.858 x 105.840 um, 4.40:1. Only
       the core is 4.55:1, while the specification's outline is 4.5:1 with
       the long edges north and south.
     - medium
     - The core and its origin stay (62% at the start, rows and M4 tracks
       aligned). The north margin shrinks to 0.864 um and the east margin
       widens to 6.75 um, which gives a die of 470.448 x 104.544 um, 4.500:1,
       49,183 um2. The floorplan check now holds the die to 4.5:1 within
       0.5%.
     - Floorplan check in CI (outline row), route 5
   * - C2
     - The size plan still gave the first estimate of 77,500 cells, while
       3.2 results per cycle needs LANES = 4 and the freeze synthesis gives
       103,000 cells.
     - low
     - The plan's size table gives the measured cells, registers and area of
       each unit (``make size-report``) and says which units grew and why.
       The measured size is the planned size.
     - ``make size-report``
   * - C3
     - The conflicts run reaches a CONFLICTS count of 1, so one-cycle bank
       arbitration, a losing lane's retry and the LANES + 1 grant bound are
       barely exercised at the top.
     - medium
     - The conflicts run sends one-pixel quads that keep the lanes on one bank
       with different rows, while other slots' planes are written, and fails
       below a CONFLICTS count of 4,000 (4,445 reached). Each bank arbiter
       asserts the LANES + 1 grant bound on every request.
     - ``+test=conflicts``; the arbiter's grant-bound assertion, seen to
       fail on a fixed-priority arbiter (planted fault ``arbiter_fixed_priority``)
   * - C4
     - A stuck favoured-group update in the issue stage survives the
       testbench. Issue order across destinations is free, but forward
       progress of a quad that can issue was never stated.
     - medium
     - ``doc/interface.rst`` states the bound: at most 127 quads are picked
       ahead of a quad that can issue, and at most 212 quads accepted after
       it give a result first while credits return within four cycles. The
       testbench checks it on every quad of every run that returns credits
       at once (worst 66). The mutant that survives (the favoured-group
       update made unconditional) changes the pick order but has not broken
       the bound in any run, so it stays listed.
     - Every testbench run; ``+test=destorder`` holds the table full of
       quads that can issue; planted fault ``issue_group_not_rotating``
   * - C5
     - The integration notes said that flat timing at the chip "can read a
       few ps worse" than the block, which no run supported, and gave no hold
       figures at the ports.
     - low
     - The notes give the minimum input and output delays of each interface,
       the clock arrival they count from, the worst hold path at each
       interface at FF and what the chip must guarantee, from
       ``make clock-report`` on the final layout.
     - ``make clock-report``
   * - E1
     - A new register hung on a leaf of the clock tree behind a clock gate
       whose enable does not cover its own set and clear keeps a stale
       written bit when its slot returns, which is the release 1.0 fault
       again.
     - high
     - The new registers' synthesis has no clock gate, and the ECO stage
       takes only tree nets reached from the clock port through buffers and
       inverters. The only clock gates in the block are the lanes' gates in
       front of ``mvi_fma3``, and no new register lies behind them.
     - Equivalence of the ECO's netlist to the patched synthesis (sign-off
       equiv), ``+test=reuse`` on the patched RTL
   * - E2
     - The 1,024 new scoreboard flops sit among the dependence flops. Hung on
       the release's leaves, they add at least 15% to those leaves' loads and
       move the clock arrival of locked release flops on the 42 ps and 68 ps
       paths.
     - medium
     - The new registers get leaf buffers of their own, copies of the
       nearest release leaf buffer, hung on the same tree net and each
       driving at most 30 new registers, so the release's leaves keep their
       loads. Each tree net takes at most four of them.
     - Sign-off setup and hold in both modes at SS and FF; skew and insertion
       against release 1.0 in ``runs/eco_1.rst``
   * - E3
     - The issue stage's new bit, written[c] OR (v AND dependence[c]), is the
       twin path plus a gate, and its selection loads the dependence flops,
       whose nets drive the 42 ps path.
     - medium
     - The issue stage stores written[current_slot] unchanged, and each lane
       carries the request's written bit and its view-select to the tag
       check, which accepts a view-select 1 row on the dependence bit. Each
       release net that the new logic reads drives one added buffer, which
       feeds all of the new loads.
     - Sign-off timing; the slack of the new paths and their twins before and
       after in ``runs/eco_1.rst``
   * - E4
     - Stitching the new flops into the chain that passes nearest puts most
       of them on the few chains through the scoreboard and breaks the
       balance of 16 chains.
     - medium
     - Each chain takes its share of the new flops, balanced to one flop,
       from bands of the new flops ordered from the south.
     - Scan shift simulation through all 16 chains of the ECO's netlist
   * - E5
     - The final database of release 1.0 is filled, so with every release
       cell locked no site is free for the new cells.
     - medium
     - The stage removes the fill first and fills again after routing, as
       the release's finish does.
     - The ECO stage's report (largest move of a new cell), frozen placement
       check
   * - E6
     - A core reset while slot 5 is loading, with quads waiting. If setup or
       the rasterizer is not reset with the core, old quads can read the
       next primitive's planes as good values.
     - medium
     - No design change. The interface requires that the core reset is
       applied with setup's and the rasterizer's (section Resets), and the
       block drops every plane and quad that it holds.
     - ``+test=core_reset``, ``+test=reuse`` with the ECO's reset case
   * - E7
     - A plane with mask 00, and two planes of one component to one row
       (11 then 01, or 01 then 11), have no stated outcome.
     - low
     - The interface gives both: a plane with mask 00 is dropped with
       ERROR.PLANE and sets no mask bit, and the later of two planes to one
       row is kept while the masks are only ever set.
     - Reference model's hand cases
   * - E8
     - The plan does not say whether cones are compared by structure or by
       function, so a full synthesis that maps unchanged logic differently
       would copy timing-closed release logic. The plan gave the ECO no
       proof and no sign-off configuration.
     - low
     - Cones are compared by value on 4,096 random patterns, and every input
       whose logic reads a new register counts as changed. The changed
       inputs came out as the nine expected: ``plane_dependent``, each lane's
       ``error_tag`` and tag bit of ``mvi_fma3``. The ECO has its own
       sign-off configuration, whose equiv check proves the final netlist
       equal to the patched synthesis.
     - ``signoff/mvi_eco1.toml`` (equiv, rtl, frozen)

Review of the 1.60 GHz grade
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The grade keeps release 1.x's core of 46,855 um2. Release 1.1's RTL
       with scan and macros starts at 64.7% of it, not 62%, and the
       floorplan check's 62% rule fails. M6 over bank 4 already carried 812 of
       1,312 tracks at 62%.
     - high
     - The outline is the chip's, so the grade starts at what its netlist
       gives (64.7%) and its floorplan check holds release 1.1's die and pin
       shapes instead. The denser start was seen to route before any RTL
       change: global route with no overflow, M6 over the banks at most 772
       of 1,312 tracks (bank 3, ``make report`` on the final flow's
       placement).
     - Trial placement and global route of the grade (``make place report
       rank``); ``make check-floorplan`` and the fault ``pin_moved``
   * - G2
     - Release 1.1 synthesizes to about 110,000 cells, at what one level
       signs off on the build machine, and each added stage adds registers.
     - high
     - No stage is added (see G6). The grade synthesizes to 112,668 cells
       with 22,793 registers, none added.
     - Trial synthesis at 625 ps; sign-off run time in
       ``runs/grade_1600.rst``
   * - G3
     - 15 cycles today, plus a bank register, an ``mvi_fma3`` stage and an
       issue stage, reach 18 to 20 cycles against 18.
     - medium
     - No stage is added, and the written mask's selection and the issue
       pick stay in the issue stage, so the first result stays at 15 cycles.
     - ``+test=latency``; placed timing of the issue paths at 625 ps
       (``make rank``)
   * - G4
     - A register in the band above the banks adds about 85 um up and back
       to the crossbar and misses by 10 to 30 ps.
     - medium
     - No bank-output register is needed: the bank read stage closes with
       LVT and SLVT on its paths, the memories clocked ahead of the register
       mean. Should one be needed, it goes at the bank pins in the pair's pin
       channel, as the plan states.
     - Placed timing of the read stage (``make report``: +20.9 ps); sign-off
       slack of the routed grade
   * - G5
     - Misses ranked on release 1.1's final database would read its ECO
       clock's 60.6 ps of skew and its recovery's 76% RVT as logic.
     - low
     - The ranking is made on a placement of release 1.1's RTL with the
       grade's constraints, before the clock tree and recovery.
     - The ranking table in ``doc/plan.rst`` (``make rank``)
   * - G6
     - Vt closure is not shown. With every cell LVT the worst units keep 2 to
       24 ps, less than the 30 ps skew bound, and the all-SLVT column is four
       times the SLVT cap. ``mvi_fma3`` is about 40% of the cells.
     - high
     - The routed trial closes with the cap kept: after the clock tree's
       repair +9.6 ps at SS, +11.4 ps on extracted wires after detailed
       routing with 19.1% SLVT, and after recovery 73.5% RVT and 6.2% SLVT
       (run back7, the final database).
     - Routed trial of the grade and its sign-off slack check
       (``runs/grade_1600.rst``); ``make vt`` on the final database
   * - G7
     - Output ports are at +23 ps with ideal clocks, and a port register
       31 ps late against the mean arrival would miss.
     - medium
     - No design change. The tree keeps the spread at 21.7 ps, and the port
       budgets are judged on the routed layout.
     - ``make clock-report``; sign-off slack and clocks checks
   * - G8
     - The bank read stage closes by LVT alone at +20.9 ps, and no target
       bounds the memories' clock lead.
     - medium
     - The memories stay hung two levels above their nearest leaf, which
       clocks them 6 to 46 ps ahead of the register mean at SS, and repair
       may use SLVT on the read paths. The clock report gives each memory's
       lead.
     - ``make clock-report`` (memory clock pins); sign-off slack of the
       bank read endpoints
   * - G9
     - The 62% start cannot be met in the locked outline: it needs 1,288 um2
       fewer cells or a die of about 51,300 um2.
     - medium
     - Recorded as the grade's departure from release 1.x's start. The
       grade's limits hold the outline (at most 49,307 um2), and the
       floorplan check holds its die and pins.
     - ``make check-floorplan``; the goal ``die_area_um2``
   * - G10
     - The IR drop scales to 2.07% on release 1.x's grid and bump map, and
       the plan names no change.
     - medium
     - A routed trial read 2.07% on VDD at fragment buffer B, between two
       VDD bumps. The grid is made stronger as ``doc/plan.rst`` states.
     - Sign-off ir check of the routed grade
   * - G11
     - The latency table sums to 15 and ``mvi_fma3`` has seven stages, so
       the grade's 15 cycles looks misstated.
     - low
     - The plan states ``FMA_LATENCY`` = 7 and the measured 15 cycles, and
       that each added stage on the path adds one.
     - ``+test=latency``
   * - G12
     - A fallback stage in ``mvi_fma3`` costs 267 to 312 registers a lane,
       not about 160, and lengthens the queue's need.
     - low
     - Costs corrected in the plan. The queue depth follows
       ``FMA_LATENCY`` in ``mvi_pkg.sv``.
     - None needed: no stage is added
   * - G13
     - The evidence for the 0.68 density was a global route before the
       tree, where the overflow at 0.62 appeared after the tree's repairs.
     - low
     - The flow's own global route after the tree and its repairs shows no
       overflow at 0.68, and detailed routing leaves no violation.
     - The routed trial's global route summary (``runs/grade_1600.rst``)
   * - G14
     - 426 ps is 60% of 714 ps, not 68%, and a 400 ps target would be a
       larger share of the period than release 1.0's.
     - low
     - The insertion target is 360 ps at SS, 58% of 625 ps.
     - ``make clock-report``

``+test=smoke`` runs a few primitives before the others and covers no single
finding.

Review of power and area recovery (release 2.1)
-----------------------------------------------

Rows P1 to P5 come from a reading of the architecture's section on power and
area recovery, and P6 to P11 from a reviewer given only the requirements,
the interface, the plan's section on power and area recovery and the clock
gate wrapper. Gate groups are named as in the plan's table of candidate
groups (Q1 to Q7, L1 to L5, S1, P1 to P3, I1), so a group is always called
"group P1" and a row "row P1". The reviewer's figures marked as estimates
were worked from release 2.0's final database, before the gated RTL was
synthesized.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With a group defined as the registers of one load enable, the
       scoreboard's per-slot bits (about 2,400, each with its own set term)
       become groups of one flop, below the size at which a gate pays for
       its own clock energy.
     - high
     - The slot record (group S1, 35 flops a slot) shares the slot's wider
       enable (plane, marker, return or reset) with the set terms kept in the
       data inputs, and ``loading`` and ``resident`` stay on the free clock.
       The plan gives the saving by group (22.95 mW expected, so 64.1 mW
       against 76 mW and a margin of 11.9 mW) and names the next groups
       (the issue stage's current quad and the register file's counters)
       should the routed trial fall short.
     - Sign-off's power check on a routed trial of the gated RTL
       (``power_mw - macro_power_mw`` at most 76 mW), with sign-off's
       instance table summed by group against the plan's table, and
       ``make load-rates`` on the gated RTL
   * - P2
     - Only registers that rarely load have a hold gate to remove. Gating
       gives about 540 to 930 um2 of the 1,288 um2 that a 62.0% start needs
       (estimate). The recoveries that the plan now names add up to about
       1,005 um2 (960 um2 from the gated groups, 20 um2 from gating L4 and
       P2, 25 um2 from the issue stage and the register file), so the last
       280 um2 rest on the unmeasured higher synthesis effort.
     - medium
     - The plan counts the removable hold gates by unit (12,259 gates,
       1,486 um2, of which the gated groups hold about 9,100) and lists the
       further recoveries with gain and timing cost. The best start stands as
       a listed miss if 62.0% is out of reach after three founded attempts.
     - Trial synthesis of the gated RTL with ``make size-report`` by unit,
       and ``make check-floorplan`` with the ceiling at 62.0%
   * - P3
     - With every gate's enable forced on in reset, a data register without
       reset loads in every reset cycle in which release 2.0 holds it, and a
       proof with registers matched by name fails.
     - medium
     - A gate's enable carries the reset only where every register behind
       it takes the reset (groups S1 and L5). The data-only groups gate on
       their load enable alone, so each register's next state equals release
       2.0's in every cycle, the reset included.
     - Equivalence of release 2.0's RTL with release 2.1's, registers
       matched by name, with a planted dropped enable term seen to fail it.
       ``+test=core_reset`` and ``+test=both_reset``
   * - P4
     - The chip balances its interface registers to the block's mean
       register arrival (311.2 ps at SS, 198.8 ps at FF). A tree with several
       hundred gate sinks can move the mean by tens of ps while it still
       meets the skew and insertion targets.
     - medium
     - The plan holds the mean ``clk`` arrival at SS and FF and the ``pclk``
       mean within 10 ps of release 2.0's, and the clock report checks it.
       The hand-off Liberty at SS and FF is compared arc by arc with release
       2.0's (``scripts/compare_liberty.py``), changes over 10 ps listed.
     - ``make clock-report`` against release 2.0's means, and ``make
       liberty-compare``
   * - P5
     - An RVT gate in an SLVT tree clocks its registers 6 to 9 ps early at FF
       (estimate), against release 2.0's worst hold of +8.72 ps at FF.
     - low
     - The gates are SLVT from the clock tree on and the leakage recovery
       leaves them alone. Skew at FF is reported by sink class (row P9).
     - ``make clock-report`` at FF by sink class, and sign-off's hold at FF
       in both modes
   * - P6
     - The plan puts a gate's clock 30 to 60 ps ahead of its flops and
       counts no latch setup. Release 2.0's four lane gates are clocked
       about 130 to 150 ps ahead of the register mean at SS, and their
       latches need 45 ps (ICGx2 SLVT), 73 ps (ICGx8DC SLVT) and 97 ps
       (ICGx8DC LVT) of setup, where a flop needs 15 to 34 ps. On release
       2.0's final database at SS the latest enables of the new groups
       arrive at 792 ps (group Q4), 754 ps (group Q2, ``followed`` through
       ``chain_follow``) and 743 ps (group P1, ``pop`` from the lanes'
       request registers through the bank arbiters' write grants). With a
       gate 60 ps ahead and 45 ps of setup that leaves about +19, +57 and
       +69 ps, and with a gate 130 ps ahead -51, -13 and -1 ps (estimates).
       Group P1's enable passes through the one-cycle bank arbitration,
       against the plan's statement that no enable does, and it cannot be
       computed a cycle early because it needs the same cycle's write grant.
     - medium
     - The plan gives each group's enable budget from release 2.0's
       database (enable arrival, the gate's lead over its flops from a clock
       tree trial, the sized gate's setup) and keeps each small gate beside
       its flops so that it drives them without a buffer. Groups P1, Q4 and
       Q2 are named as the groups that stay on the free clock if their
       gating check fails. Together they save about 2.9 mW of the 11.9 mW
       margin.
     - Clock tree trial of the gated RTL with each gate's lead from
       ``make clock-report``, the flow's gating checks after the tree, and
       sign-off's slack check (clock gating setup at SS) on the routed trial
   * - P7
     - Release 2.0's worst hold at FF is a chain link in shift: over 14,710
       scan inputs the least slack is +8.75 ps
       (``u_scoreboard.loading[57]`` into ``loading[61]``, captured 26 ps
       after launch), 1% are under 14.9 ps and 5% under 18.0 ps. A link is
       a bare wire from QN to SI, so its margin is the flop's clock to output
       less hold, uncertainty and skew. Chains are stitched by location and
       will cross between 519 gated branches and the free tree many
       thousands of times. The flow repairs hold only in the functional
       mode, where ``scan_en`` is held at 0 and no SI pin is timed, while
       the plan says that hold below the gates is repaired in both modes.
     - medium
     - The hold repair after the tree and after routing also takes the
       shift mode for the scan inputs of the chains. The reason the shift
       mode was left out of repair (the ``clk`` to ``pclk`` crossings) does
       not apply to SI pins. The clock report gives the skew at FF between
       chain neighbours on different branches.
     - Sign-off's slack check in the shift mode at FF on the routed trial,
       and the scan shift simulation through all 16 chains of its netlist
   * - P8
     - Groups Q5 and Q6 take ``quad_data`` straight from the ports, and
       group L5 drives ``res_data``. At FF the quad input hold of release 2.0
       is +21.6 ps (``quad_data[198]`` into ``head[198]``) and +21.7 ps
       (``quad_data[194]`` into ``skid[194]``), and the hold gates that
       gating removes from those paths are 13.6 and 15.4 ps of it (AO32).
       Without them the slack falls to about 6 to 8 ps before the gate's
       branch moves the capture clock. The repair then pads up to 280 quad
       inputs, and the input hold in the hand-off Liberty and the
       integration notes' hold figures change, in a release that must drop
       into release 2.0's place. Q5 and Q6 also stay open in every idle
       cycle, since their enables leave out ``quad_valid``.
     - medium
     - Groups Q5, Q6 and L5 stay on the free clock with their hold gates, as
       group P2 does at the plane port. They save about 0.66 mW, and
       keeping them costs about 90 um2 of the area recovery (748 hold
       gates), which row P2 must count. Gating them again needs the port
       hold table and the Liberty arcs of these ports within a stated bound
       of release 2.0's.
     - ``make clock-report`` (hold at the ports at FF) against release
       2.0's, sign-off's clocks and slack checks, and the Liberty comparison
       of row P4
   * - P9
     - The plan's gate is ICGx1 and SLVT from the tree on. In release 2.0
       the four ICGx1 RVT gates left the clock tree stage as ICGx8DC LVT
       (lane 0), ICGx2 SLVT (lanes 1 and 2) and ICGx8DC SLVT (lane 3), and
       stayed so to the final database. No step sets a gate's threshold
       voltage, and an ICGx8DC needs up to twice an ICGx2's setup (row P6).
       The plan's gate energy and area use ICGx1.
     - low
     - The clock tree stage takes every gate to SLVT before the tree is
       built and again after the tree's own repair, and then holds the gates
       out of every later repair and the leakage recovery (``flow/cts.tcl``).
       The tree builder sizes each gate for its registers. The start is
       counted on the scan netlist, so sizing at the tree does not affect
       row P2.
     - ``make clock-report`` listing each gate's cell, and ``make vt`` on
       the routed trial
   * - P10
     - With the hold gate gone, a gated flop's D pin follows its source in
       every cycle while its clock is stopped low. The kit's typical Liberty
       charges an SDFHx1 (RVT) about 0.49 fJ for each D transition with the
       clock low, 40% of its 1.21 fJ clock cycle. The 2,160 flops of group
       L1 take the lane's result word, which changes in about 78% of cycles,
       so at half the bits toggling they draw about 0.66 mW (estimate) less
       what the removed hold gates drew. The budget counts none of this.
     - low
     - The budget adds each group's D-pin energy from the workload's toggle
       counts. The 11.9 mW margin covers it, so no group changes.
     - Sign-off's power check on the routed trial, with the instance table
       summed by group
   * - P11
     - The plan's Resets section still says that every clock gate's enable
       is forced on while its domain is in reset, and the ``rst_n`` length
       table counts a low phase for it, while the release 2.1 section forces
       only the gates of groups S1 and L5 and the four lane gates. The
       specification then states two rules for one case.
     - low
     - The Resets and Clock structure sections now state the rule once: a
       gate's enable carries the reset where every register behind it takes
       the reset, and nowhere else. The length table is unchanged, since the
       gated registers that reset still need the low phase.
     - The proof of row P3

   * - D1
     - Slot C is resident and its view 0 last quad (no coverage) accepted. A
       covered quad of a free slot B waits in the head register for a table
       entry behind 128 parked quads of a loading slot A, and C's view 1
       last quad (no coverage) waits behind it in the skid register. Setup
       holds A's last plane until it sees C's credit. The marker of C's view
       1 is recorded only as its quad leaves the head register, so no credit
       comes and the quad link stays closed.
     - high
     - The markers are recorded when the last quad is accepted at the port,
       and the return check also looks the slot up in the head and skid
       registers, where a covered quad holds its slot.
     - Port testbench run ``slot_return``; planted fault
       ``marker_at_table_write`` of sign-off's configuration
   * - D2
     - A fresh quad of four fragments is followed by quads at the link's
       rate. Every table write takes both fragment buffers for two cycles,
       and only a quad's first fragment bypasses them, so its later
       fragments wait: their first results come at t+18 to t+20, and at
       t+40 with eleven quads behind, against 18 cycles.
     - medium
     - A read for the quad in the issue stage goes ahead of a waiting table
       write for up to three cycles in a row; ``quad_ready`` is then low at
       most 6 cycles in a row while the table has a free entry (interface,
       Link handshake).
     - Port testbench runs ``fragment_reads`` (t+15 to t+18 with up to
       eleven quads behind) and ``table_full`` (6 cycles)
   * - D3
     - Forty slots wait for their fragments while plane traffic recurs with
       the return check's pass. A residency broadcast in the lookup cycle
       counts as a hit and moves the rotation past the slot, so slot 15 is
       returned 651 cycles after its last result.
     - medium
     - The lookup is repeated in the next cycle, so a broadcast delays a
       check by one cycle. The credit follows within 512 cycles of its last
       condition (interface, Slot return): at most 64 checks of 4 cycles and
       126 broadcasts.
     - Port testbench run ``return_check`` (worst 234 cycles)
   * - D4
     - ``rst_n`` falls 100 ps before a ``pclk`` edge while a write of CTRL
       waits. The bridge's state and request flops sample the asynchronous
       assertion apart: the state answers with PSLVERR and the request stays
       high, so the core serves the write after its reset and every later
       transfer hangs. ``presetn`` can split the request from its fields in
       the same way, and the previous write is repeated.
     - high
     - Each reset's assertion is taken by one synchronizer flop, which every
       bridge register follows. A waiting transfer, also one behind the
       previous acknowledge (state HOLD), is refused from that flop in the
       same cycle, and ``apb_pslverr`` is held low by ``presetn`` as
       ``apb_pready`` is.
     - Port testbench runs ``apb_core_reset``, ``apb_core_reset_setup`` and
       ``apb_bridge_reset``; APB unit bench, core reset sweep with transfers
       opened back to back and one cycle apart
   * - F1
     - Two quads of different destinations on resident slots arrive on
       consecutive edges with the block idle, the first with four covered
       pixels of one component. The second quad's table write waits for the
       first quad's three reads, and its first result comes 19 cycles after
       its acceptance (20 in release 2.1), although every condition of the
       interface's Performance section holds.
     - medium
     - Mended in release 2.3. The issue stage sends one of pixels 0 and 1
       and one of pixels 2 and 3 a cycle, and a quad that may issue is taken
       at its table write also in the cycle in which the current quad sends
       its last fragments, from the input register and then from a copy of
       pixels 1 and 3 of the last quad written, so it reads no buffer. The
       second quad now gives its first results at 16 and 17 cycles. Rows H1
       to H4 review the change.
     - Port testbench run ``following_quads`` (fails on release 2.2's RTL)
   * - H1
     - Quad W of a loading slot waits in the table. Its last plane lands, and
       W is picked in the cycle of the table write of quad 1 (resident slot,
       four pixels, one component), with quads 2 and 3 of other resident
       slots behind it at the link's rate and every other condition of the
       interface's Performance section met. W goes first, and quads 1 to 3
       give first results 21, 24 and 24 cycles after acceptance. In a stream
       at the link's rate, every later quad then went through the table at
       25 to 26 cycles until the stream paused. Twelve held one-pixel quads
       that become ready as a resident quad arrives give it 40 cycles.
     - high
     - Mended in release 2.4. A quad that may issue at its table write, or
       at the end of its second row, now goes ahead of quads in the table. A
       table quad is taken only while the input registers are empty and
       ``quad_ready`` is low, and while it waits the issue stage holds
       ``quad_ready`` low for up to six cycles in a row, so the quads behind
       a quad at its write are not held back by the table quad's reads.
       The port testbench's ``held_quads`` sends this pattern with 1 to 12
       held quads, a resident quad 0 to 15 cycles after the held slot's last
       plane and 0 to 2 quads behind it, and gives at most 17 cycles; the
       reviewer's directed case was not run again. The issue bound is derived
       again (interface, Quad link: 777 quads, rows J1 to J5).
     - Port testbench run ``held_quads`` (fails on release 2.3's RTL: 380 of
       576 cases above 18 cycles, worst 40)
   * - H2
     - Quad A (four pixels, 16 components) fills every lane, and quad B
       (one pixel, one component, another destination) comes one cycle
       later. Each lane still has a free fragment register, so the
       interface's conditions hold, but B waits for a lane to finish A's
       fragment and gives its first result 30 cycles after acceptance.
       Release 2.2 gives the same.
     - medium
     - Mended in release 2.4. A lane puts a new fragment's first request
       ahead of the remaining requests of the fragment that runs in its other
       register, and the older fragment then runs to its end. B now gives its
       first result 15 or 16 cycles after acceptance, 1 to 8 cycles behind A.
     - Port testbench runs ``busy_lanes`` (fails on release 2.3's RTL, worst
       30) and ``lane_order`` (the older fragment goes on after one request)
   * - H3
     - The plan's throughput rows did not follow the new reads: a quad read
       from the table takes 2 + R port cycles, R being the larger of its
       covered pixels among pixels 0 and 1 or 2 and 3, not 2 + C, and a
       quad taken at its write reads the buffers when no lane has room for
       it in its second row cycle.
     - low
     - The plan gives Cn/(2+R) for quads that read the buffers, and says
       that only a quad that a later write has followed reads them.
     - Locked testbench ``workload``
   * - H4
     - Random traffic with held quads and eight destinations (found by the
       reviewer's random runs of the first version of the change, 2 of 12
       seeds): quad Q2 is written in the cycle in which Q1, the older quad
       of its destination, finishes, so Q2 goes to the drain wait. Q1's
       leaving then clears the destination's last mark, and Q3 of the same
       destination is put in order at once and issued before Q2. The
       results of Q3 are taken for Q2's.
     - high
     - A leaving quad keeps the last mark when another quad of its
       destination settled in its release cycle, the one case in which a
       quad without a follower is no longer the last. Release 2.2 has the
       same rule; it was not seen to fail there.
     - Port testbench run ``random_traffic``
   * - J1
     - First order of release 2.4: a table quad went first once it had
       waited seven cycles or a quad was accepted while it waited. Quads of
       slot 8 (resident) and nine quads held for slot 36 that become ready; a
       table quad waits while the current quad waits for lane room, and
       ``quad_ready`` is held low for six cycles. Quad N (coverage 1100, two
       components) is accepted as ``quad_ready`` rises, the table quad goes
       first at N's table write, N misses its second row too and waits in the
       rotation: first results 34 and 35 cycles after acceptance.
     - high
     - Mended. The time-out and an acceptance only release the table quad
       from waiting for empty input registers; a table quad goes ahead of a
       quad at its table write only after two such quads have passed it.
       The same case now gives N its first result 15 cycles after
       acceptance.
     - The reviewer's issue-order runs (``mixed``, seed 3, 15 cases; not part
       of the project's testbenches)
   * - J2
     - A quad of a resident slot arrives while the current quad waits for
       lane room, misses its table write and second row, and waits in the
       table's rotation behind the quads held there: 50 to 59 cycles with 24
       held quads after two quads of 16 components fill the lanes, up to 80
       cycles in random runs. The lanes were full, so the interface's
       conditions did not hold throughout.
     - medium
     - Partly mended. Such a quad is kept in a one-entry register ahead of
       the rotation, the two taking turns: 19 to 25 cycles in the first case
       (the lanes' own wait), worst 20 to 31 cycles over six random seeds of
       400 cases. A second quad that misses meanwhile still waits in the
       rotation, since a register for each would cost a second pick per
       group of the table.
     - The reviewer's issue-order runs (``owed_fresh``; ``mixed``, seeds 1
       to 6, 400 cases each; not part of the project's testbenches)
   * - J3
     - The interface named no time for the condition that a lane has a free
       fragment register. In random runs a quad accepted while one or two
       lanes had a free register, with those registers then taken by the
       fragments of a quad issued before it, gave its first result 19 to 21
       cycles after acceptance, although a lane was free at its acceptance.
     - low
     - The Performance section now says that the register must be free from
       the quad's acceptance until the fragment is dispatched, after the
       fragments of the quads issued before it, which is the order in which
       the issue stage dispatches.
     - The reviewer's issue-order runs (``mixed``, with full lanes counted)
   * - J4
     - The interface said that at most two quads accepted while a quad waits
       in the table are issued ahead of it. A table quad of slot 36 was a
       candidate from edge 650 and was taken at edge 691, while six quads of
       slot 8 accepted from edge 666 to 688 were each taken at their table
       write and the table took six other entries in between.
     - high
     - The statement was wrong, not the design: the two quads are counted
       between two takes from the table or the missed register, as the
       bound's derivation counts them. The interface now says so.
     - The second reviewer's issue-order runs (``mixed``, seed 7; not part of
       the project's testbenches)
   * - J5
     - The count of quads taken ahead of a waiting table quad was kept only
       while a group of the table was offered. In the cycle after a take from
       the only offered group that group is passed over, so a quad taken at
       its table write then was not counted and the count started again.
     - low
     - Argued from the RTL, not run. A table quad now counts as waiting from
       the registered group valids, which cover that cycle.
     - Lockstep runs and the proof against release 2.0 with the repairs
       patch (the same change), port runs
   * - F2
     - The plan said that the three cycles of reads cover a quad's reads
       after its first fragment. The count of waiting cycles runs on from
       one quad to the next, so a quad picked from the table can have its
       reads split by a write.
     - low
     - The plan now says which quads send back to back: one taken at its
       table write sends its first fragment from the input register and the
       other three back to back, and a picked quad's reads are split at most
       once. A count per quad was tried and cost the workload 3.94 to 3.76
       results per cycle.
     - Port testbench run ``fragment_reads``; locked testbench ``workload``
   * - F3
     - The plan's fragment buffer bound, 2Cn/(4+C), counts the two buffers as
       independent read ports, but the issue stage reads one fragment a
       cycle. Twelve full quads of one component take 5 cycles each, 0.8
       results a cycle against 1.0. Release 2.1 was the same.
     - low
     - The bound is Cn/(2+C), or Cn/(1+C) for a quad taken at its table
       write (plan, Throughput). The lanes still bind at 16 components.
     - Locked testbench ``workload``
   * - F4
     - The plan's reset length tables still counted one ``pclk`` for the
       bridge to drop its request, and the bridge's two new flops that
       sample the resets' assertion stood outside the synchronizer wrapper.
     - low
     - The tables count two ``pclk`` (``rst_n`` needs 12.1 ns, 17.1 ns with
       the assertion taken one cycle late), and the two flops sit in
       ``mvi_sync``, off the scan chains.
     - APB unit bench, resets of 10 ns on eight seeds
   * - F5
     - Quad QA of a loading slot A is held, and quad QB of a resident slot B
       with the same destination waits behind it. Setup waits for B's credit
       before A's planes. B's credit needs no further quad to be accepted,
       so the interface allowed the wait, and nothing moves. Release 2.1 was
       the same.
     - low
     - The interface (Quad link) now asks that setup finish the planes of a
       slot with held quads without waiting for a credit whose return
       conditions do not all hold yet.
     - None; a rule for setup

The reviewer checked the following and found it sound. The plan's sums hold: sign-off's
groups add up to 184.46 mW and 87.06 mW outside the memories, the memories'
97.40 mW is 52.62 mW of supply figures and 44.78 mW of their views, the
saving table recomputes to 20.10, 4.01, 1.17 and 22.95 mW over 519 gates and
11,900 flops, the least paying group is two, three and six flops at load
rates of 0.25, 0.5 and 0.75, and the start needs 1,288 um2 with about 960 um2
from the gated groups (62.7%). Every group's enable is exactly its registers'
load condition in release 2.0's RTL (group Q4's two terms with the drain
first, group P3's scrub, group L5's reset, group S1's four events), the
wider enable of group S1 leaves each bit's next state in its data input, and
only groups S1 and L5 hold registers that take the reset, so no register's
next state changes. Release 2.0's lane gates already take the core reset with
56 to 83 ps of gating slack at SS, and an asynchronous reset that cuts a gate's
pulse can only upset registers that take the reset and are reset again within
the 20 ns minimum. No gate is on ``pclk``, so ``presetn`` alone is untouched.
In shift every gate passes the clock on ``scan_en``, chains take gated flops
in their source clock's domain, and in capture the reset comes from the pin,
so the gates' enables stay controllable. No enable reads CTRL.ENABLE, so a
disable or enable in mid-traffic changes only ``quad_ready``. The memories
are hung on the free tree by a walk that passes only buffers and inverters,
so their lead is kept, and gating group L3 removes the AO32 at the end of the
bank read path (43.3 ps of the worst path, +16.0 ps at SS) for a few ps of
derate on the gate's branch. Sign-off's power check reads the activity of
clock pins from the workload, so gated clocks count in the 76 mW target.
These figures come from a timing session with the open timer on release
2.0's final DEF (md5 f0dd9097cf2c) and its extracted SPEF at SS and FF in
both modes. The gate leads of 30 to 150 ps are estimates until a clock tree
trial of the gated RTL exists.

The runs that cover these rows, on the gated RTL 232ae48 and release 2.1's
final database (final DEF md5 6647f48253fe, ``runs/release_2_1.rst``):
sign-off's power check gives 64.08 mW outside the memories, each unit saving
most of its budget (P1, P10); the start is 61.7% (P2); the equivalence proof
pairs all 22,793 registers by name and fails on a dropped reset term and on
the scrub-term fault, both planted faults of sign-off's configuration (P3,
P11); the clock report reads the mean ``clk`` arrival 1.7 ps early at SS and
0.3 ps late at FF, ``pclk`` within 0.1 ps, and 1,132 arcs at SS change by more
than 10 ps (P4: the means are met, the arcs are listed in the integration
notes); the gates end SLVT and the skew at FF is 39.5 ps, gated 39.5 and free
23.9 ps (P5, P9; the skew misses its 30 ps target, a listed miss); sign-off's
slack check passes with setup +3.9 ps at SS, gating checks included (P6);
hold at FF is +7.2 ps in both modes (P7). Groups Q5, Q6 and L5 stayed gated,
since the routed trial of the 100 um tree kept the quad input hold at +27.5 ps.
On the final tree, with trunk spans of 150 um, the quad input hold at FF is
+8.5 ps into the gated skid register (release 2.0: +21.6 ps), the band that
row P8 foresaw; it is positive at every corner, the integration notes give it,
and the Liberty's ``quad_data`` hold arcs are among the listed changes (P8,
open against its bound of release 2.0's figures).

For rows F1 to F5 the reviewer also checked the following and found it sound,
reading the RTL and running directed cases of its own against it and against
release 2.1's. The return check finds every covered fragment: one that is in
an input register, the table or the issue stage's current quad in the lookup
cycle is found there, one in the issue stage's sent register is in a lane's
fragment register in the next cycle, which holds it until its last read is
granted, and a marker is visible two cycles after acceptance, when its quad
is already in the input registers. A lookup that a broadcast takes is thrown
away and repeated. The credit bound recomputes to about 386 cycles: 63 other
checks and the slot's own at 4 cycles, and at most 126 broadcasts (63 slots
that become resident once and 63 returned and loaded again). ``quad_ready``
is low for at most 6 cycles in a row when a full table frees one entry: one
cycle until the table offers it, three of reads, two of the write. The issue
bound of 212 quads is unchanged, since at most one quad is dispatched a
cycle. APB transfers keep three wait states, four after a HOLD. Under a core
reset a waiting transfer ends at the second ``pclk`` edge after the fall (the
third when the fall is too close), the request is low about 12 ns after the
fall at the core's synchronizer, and the core leaves reset no earlier than
20.6 ns after it, so it never serves a withdrawn request. A request raised at
the edge at which the bridge takes an APB reset is a whole ``pclk`` cycle
long with stable fields and is served once. When both resets fall together
the two synchronizer flops can take them at different edges, and the
``presetn`` pin holds the outputs low through that cycle.
