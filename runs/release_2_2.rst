Release 2.2: repairs of four faults at the ports
================================================

Release 2.2 is release 2.1 with four faults of its RTL mended (``doc/design_review.rst``, rows D1 to D4) and
laid out anew from synthesis. The runs below are of the grade's flow (``make flow-gate``, ``make back``), the
project's testbenches and proofs, and the record sign-off, each named with its commit.

Faults and their tests
----------------------

Each fault has a run of the port testbench (``tests/ports/``, ``make sim-ports``) that fails on release 2.1's RTL
and passes on release 2.2's. On the RTL of 55c4158::

    slot_return      slot 46: no slot credit within 512 cycles of edge 569, the latest of its conditions
    fragment_reads   first results of Q1's pixels at t+15 t+38 t+39 t+40 (eleven quads behind)
    return_check     slot 15 returned at edge 1563, 723 cycles after the latest of its conditions
    apb_core_reset   the bridge still requests the core when rst_n rises; CTRL.ENABLE is not 1
    apb_bridge_reset CTRL after presetn: 0x004 reads 0x00000000, expected 0x00000001

On release 2.2's RTL all seven runs pass: slot 46 is returned 6 cycles after its last quad, Q1 gives t+15 to
t+18 with up to eleven quads behind it, the worst credit of ``return_check`` comes 234 cycles after its last
condition (bound 512), ``quad_ready`` is low at most 4 cycles in a row while quads stream in and 6 when a full
table frees entries (``table_full``, bound 6), and a waiting APB transfer ends with PSLVERR at the second
``pclk`` edge after the fall of ``rst_n``. The planted fault ``marker_at_table_write`` of sign-off's configuration
(the marker recorded as the quad leaves the head register) fails ``slot_return``.

The bridge took four tries, each found by a test before any layout was signed off:

- Sampling both resets through one flop each answered a waiting transfer one ``pclk`` edge late, and the
  locked testbench's ``apb_reset`` run failed 6 checks (``apb_pready rose 7.60 ns after rst_n fell, later than
  the next pclk edge``). The refusal was made combinational from that flop.
- A transfer opened back to back, idle behind the previous acknowledge, then still got a wait state; the APB
  unit bench found it once its core reset sweep opened transfers back to back. Refusing an idle access phase
  fixed it, and ended a transfer opened during the bridge's own reset with PSLVERR (the locked testbench's
  ``both_reset`` run from a random start state, seed 7), so the refusal waits for that reset.
- Reading ``apb_psel`` and ``apb_penable`` in the refusal put combinational arcs from them to ``apb_pready`` and
  ``apb_pslverr`` into the hand-off views, which ``make liberty-compare`` failed. A HOLD state for a transfer
  behind the previous acknowledge replaced the reading.
- The design review put the two flops into the synchronizer wrapper (row F4).

A count of write waits per quad (design review row F2) took the workload from 3.94 to 3.76 results per cycle and
was not kept.

Lockstep and proof against release 2.0
--------------------------------------

The clock gates' lockstep testbench and the proof against release 2.0 compare the RTL with release 2.0's RTL
carrying the same repairs (``tests/gating/repairs.patch``). At 1930e11 the four lockstep runs pass, the 13
planted gating faults are caught (``make sim-gating-faults``), and ``make equiv-release`` is EQUIVALENT with
22,959 register bits paired by name, none missing or added.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Run
     - Commit
     - Result
   * - repair 1
     - 0cf42ee
     - Global route after repair at +6.9 ps, but the last full route left one M4 edge in the quad table's band
       above the inner west bank at its adjusted capacity (22 of 22), which stops detailed routing.
   * - repair 2
     - 0cf42ee, M4 at 0
     - M4 keeps every track: no overflow, 0 router violations, flow gate setup +15.8 ps and hold +9.6 ps, 7.7
       minutes from synthesis.
   * - repair 3
     - 2f6cb8b
     - Table writes held back only in a cycle that the issue stage reads: flow gate +4.0 / +9.8 ps in 6.7
       minutes, ``make equiv`` EQUIVALENT in 3.3 minutes.
   * - repair 4, 5
     - 5e97145, 6bca67e
     - The bridge's third and fourth tries: flow gate +0.4 and +4.0 ps setup; superseded.
   * - repair 6
     - 1e0f8cc
     - The final RTL: flow gate +6.8 / +8.2 ps, but ``make clock-report`` read the mean ``clk`` arrival 19.9 ps
       early at SS (291.3 ps against release 2.0's 311.2) and 11.1 ps early at FF: the tree came one trunk level
       short.
   * - repair 7, 8
     - 1e0f8cc and a root buffer
     - A BUFx12 between ``clk`` and the tree's root, put in before the tree's repairs, moved them enough to leave
       one M2 edge at capacity at global route (23 of 23), and again with M2's reserve at 0.1 (20 of 20).
   * - repair 9
     - 1930e11
     - The root buffer after the tree's repairs: mean arrival 312.7 ps at SS and 201.8 ps at FF, skew 50.4 and
       35.4 ps, insertion 344.6 ps; global route +7.7 ps with no overflow, detailed route 0 violations, flow gate
       setup +8.3 ps and hold +7.7 ps, 6.5 minutes; ``make back`` 15.6 minutes. Final DEF md5 0d3cf5d3a148.

Run 9's flow gate::

    pass     routing      drc            0 router violations in 11_finish_drc.rpt
    pass     slack        slow:setup     worst 8.3 ps
    pass     slack        fast:hold      worst 7.7 ps
    pass     slack        shift_fast:hold worst 7.7 ps

Run 9's clock report at SS::

    insertion mean    312.7 ps
    skew               50.4 ps  (target 30.0)
    insertion         344.6 ps  (target 360.0, latest pin)
    clk    312.7 ps, release 2.0   311.2 ps,  +1.5 ps

Run 9's Vt mix after recovery (``make vt``)::

    RVT       79008   71.6%     180.6      13.1       8.6
    LVT       22727   20.6%     353.3      36.3      19.7
    SLVT       8608    7.8%    1113.2     182.0     116.5
    PASS: SLVT 7.8% (at most 25%), RVT 71.6% (at least 35%)

CI and the rebuild of release 2.1
---------------------------------

``.ci/run`` on a clean clone of 2a88987 under /work with an empty HOME, with a record sign-off running beside
it, passed in 1,478 s (24.6 minutes): ``make verify`` (mutants 26 of 30 and 18 of 20 with the ports-only bench, 25
and 18 by the locked testbench alone), the bench at release 1.x's limits, the four-state run, the port testbench,
the lockstep runs, the proof against release 2.0 with the repairs, the grade's flow to the finished layout with
its gate (setup +8.3 ps, hold +7.7 ps, 0 router violations; final DEF md5 0d3cf5d3a148, the main build's), the
netlist proof (144 s and 19 s), the early check, the floorplan and scan check, and release 1.0's rebuild::

    release 1.0: final DEF md5 5322ba85dc65, sign-off record 5322ba85dc65
    exit 0 after 1478 s

The same on a clean clone of a261f8f, with nothing beside it, passed in 1,425 s (23.8 minutes) with the same final
DEF::

    release 1.0: final DEF md5 5322ba85dc65, sign-off record 5322ba85dc65
    exit 0 after 1425 s

``make release-2.1`` at 153a831 extracted 55c4158 and ran its ``make final`` in 5.9 minutes::

    release 2.1: final DEF md5 6647f48253fe, sign-off record 6647f48253fe

Record sign-off
---------------

``make signoff SIGNOFF_FLAGS=--record`` at bd4fb57 (79.6 minutes) failed one check::

    FAIL  mutants      1 of 2 items passed, 3648 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 11 (all): rtl/mvi_apb_bridge.sv:86: bit 1 of a constant inverted in 'if (refused)
            begin', in the logic of u_apb_bridge.state (Yosys's $eq, pin B, bit 1 of 2)

The mutant breaks the bridge's HOLD state, which the locked testbench never enters, since it opens no APB
transfer behind the previous acknowledge. The port testbench's runs that need no internal signal became a
ports-only bench (``tests/ports/ports_only_tb.sv``), whose ``apb_back_to_back`` run fails on the mutant (the waiting
write ends at the third ``pclk`` edge after the fall of ``rst_n`` and is served after the reset), and sign-off's
configuration names it as ``[[extra_bench]]``, which counts for the coverage and mutants checks of a record run.

``make signoff SIGNOFF_FLAGS=--record`` at 2a88987 on the same build (71.8 minutes, a CI run beside it for its first
25 minutes)::

    PASS  mutants      2 of 2 items passed, 3292 s
    PASS  faults       12 of 12 items passed, 1002 s
    SIGNOFF PASS mvi_1600: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_cycles=5016 bench_results_per_cycle=3.94 bench_first_result_cycles=14 synth_cells=94995
    cell_area_um2=17621 power_mw=163.09 setup_slack_ns=0.009658 hold_slack_ns=0.007676 logic_power_mw=65.357

Every figure of the two runs is the same except coverage and mutants: 100% of lines and 99.49% of branches with
both benches (99.1% and 98.5% by the locked testbench alone), 26 of 30 and 18 of 20 mutants caught (25 and 18 by
the locked testbench alone). Setup is +9.7 ps (func at SS, bank 2's read data to lane 3's operand register), hold
+7.7 ps (func and shift at FF, ``u_issue.current_index[3]`` into the scan input of ``u_quad_in.free_index[2]``),
the drop 1.81% on VDD (12.7 mV at fragment buffer B) and 1.58% on VSS, DRC 0 violations, LVS passes, port register
skew 20.6 ps against 31.25, power 163.09 mW with 65.36 mW outside the memories (goal 76).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup / hold, sign-off
     - +3.9 / +7.2 ps
     - +9.7 / +7.7 ps
   * - Power; outside the memories
     - 161.59; 64.08 mW
     - 163.09; 65.36 mW
   * - Results per cycle on the workload
     - 3.74
     - 3.94
   * - Synthesized cells; cell area
     - 95,224; 17,858 um2
     - 94,995; 17,621 um2
   * - ``clk`` mean at SS / FF; skew at SS
     - 309.5 / 199.1; 50.0 ps
     - 312.7 / 201.8; 50.4 ps
   * - Vt: RVT / LVT / SLVT
     - 70.8 / 21.3 / 7.8%
     - 71.6 / 20.6 / 7.8%

What was not run, or not met
----------------------------

- The clock skew misses the plan's 30 ps (50.4 ps at SS), a listed miss as in release 2.1.
- Design review row F1: a quad that arrives while another quad is dispatched can give its first result 19
  cycles after acceptance (20 in release 2.1). No testbench run holds it.
- No release run on a clean clone was made for release 2.2. At a release the mutants check counts the locked
  testbench alone, 25 of 30.
