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
     - 3.74 results per cycle, 14 cycles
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
