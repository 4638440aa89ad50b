Merrimack-MVI integration notes
===============================

``mvi`` is delivered as one hardened block with no partition below it.
Release 2.0, the 1.60 GHz grade, is described in its own section near the
end, The 1.60 GHz grade (release 2.0), with what differs from release 1.x,
release 2.1, which replaces it in place, in the section Release 2.1
(register clock gating of the grade), release 2.2, which replaces
release 2.1 in place, in the section Release 2.2 (repairs at the ports), and
release 2.3, which replaces release 2.2 in place, in the last section,
Release 2.3 (two fragments a cycle). Every
other figure here is of release 1.0's final database, the route 5 layout after
threshold-voltage recovery (``runs/route_6.rst``), as ``make back`` builds it
and as the release run signed it off
(``doc/release.rst``).

Views
-----

``make handoff`` writes the views below from the final database, and
``make handoff-update`` copies them into ``handoff/``, where they are committed
as generated files, each with a first line that names its generator. The
sign-off's ``rebuilt`` check compares each committed view with the one just
built. The netlist, GDS and SPEF are build products only: the project commits
no netlist, GDS or SPEF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - View
     - Corner
     - How it is made
   * - ``handoff/mvi.lef``
     - none
     - Abstract of the final database (``flow/views.tcl``, in the SS session):
       outline, pins with their shapes and layers, the ``VDD`` and ``VSS``
       straps on M9 as pins, and obstructions on M1 to M9 over the whole
       outline.
   * - ``handoff/mvi_SS.lib``
     - SS, 0.63 V, 100 C
     - Timing model of the final database with the sign-off extraction,
       written in a session that has only the SS libraries loaded, from the
       functional SDC without ``set_driving_cell``, so that no port driver is
       counted into the arcs.
   * - ``handoff/mvi_FF.lib``
     - FF
     - As the SS model, in a session of its own with only the FF libraries.
   * - ``handoff/mvi_func.sdc``, ``handoff/mvi_shift.sdc``
     - as read
     - The constraints of each mode as the timer holds them on the final
       database (``write_sdc``), with register lists written out. The source
       constraints are ``constraints/mvi_func.sdc`` and
       ``constraints/mvi_shift.sdc``.
   * - ``build/mvi/12_views/mvi.v``
     - none
     - Netlist of the final database without fill and tap cells. Built, not
       committed.
   * - ``build/mvi/final.gds``
     - none
     - Layout with the standard cells' own layouts merged. The ten memories
       are black boxes by their LEF and must be merged from the memory views
       of the chip. Built, not committed.
   * - ``build/mvi/12_views/mvi_SS.spef``, ``mvi_FF.spef``
     - SS, FF
     - Parasitics of the final database. ASAP7 has one set of extraction
       rules, so both hold the same values. Built, not committed.

Outline and pins
----------------

The die is 470.448 x 104.544 um (4.500:1, 49,183 um2) with the long edges north
and south. Pin positions below are the centres of the pin shapes, in um from
the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span
   * - ``plane_valid``, ``plane_ready``, ``plane_data[109:0]``
     - north
     - M5
     - 112
     - x 183.564 to 194.220
   * - ``quad_valid``, ``quad_ready``, ``quad_data[279:0]``
     - north
     - M5
     - 282
     - x 235.020 to 261.996
   * - ``res_valid[3:0]``, ``res_data[175:0]``, ``res_credit[3:0]``
     - south
     - M5
     - 184
     - x 168.780 to 297.036, a group of 46 for each lane
   * - ``slot_credit_valid``, ``slot_credit_id[5:0]``
     - south
     - M5
     - 7
     - x 353.388 to 353.964
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4
     - 34
     - y 33.900 to 37.068
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - west
     - M4
     - 4
     - y 54.732 to 55.020
   * - ``apb_*`` (``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``)
     - west
     - M4
     - 81
     - y 86.892 to 94.572

The east edge has no pins, so the block can abut a neighbour there. The
tables of ``handoff/mvi.lef`` give every pin's shape.

Blockages
---------

The abstract obstructs M1 to M9 over the whole outline: block signals use M2
to M7, and M8 and M9 carry the block's power mesh, so no chip signal may cross
the block on any layer. The chip reaches the block's signal pins on M4 (west)
and M5 (north and south) at the die edge, and its supplies on the M9 straps.

Power
-----

``VDD`` and ``VSS`` are 1.6 um straps on M9 at a 10 um pitch for each rail,
joined to M8 below. Sign-off run 5 and the release run measured 157.09 mW at TT on the sustained
workload (85.49 mW of it the memories at the specification's
figures, 13.41 mW the clock network and 1.33 mW leakage); the
memories' part rests on assumed figures, so the total is an estimate. The
static drop was 1.79% of 0.70 V, with feed points at an assumed bump map:
two rows of bumps at 50 um, each with a 16 um pad on an M9 strap of its rail
(``doc/plan.rst``, Power grid). The chip's real bumps must be at least as
dense for that figure to hold, and the drop in the chip's own grid adds to it.

Threshold-voltage mix
---------------------

The final database holds RVT and LVT cells only. ``make vt`` counts every
placed standard cell with a logic function (tap, fill and decap cells and the
memories left out) and sums each Vt's Liberty leakage, without state:

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 18 18

   * - Vt
     - Cells
     - Share
     - Leakage SS (uW)
     - Leakage TT (uW)
     - Leakage FF (uW)
   * - RVT
     - 95,074
     - 81.8%
     - 205.4
     - 15.0
     - 9.9
   * - LVT
     - 21,163
     - 18.2%
     - 352.7
     - 36.3
     - 19.7
   * - SLVT
     - 0
     - 0%
     - 0
     - 0
     - 0
   * - All
     - 116,237
     - 100%
     - 558.1
     - 51.2
     - 29.6

The specification allows at most 25% SLVT and asks for at least 35% RVT. The
recovery stage swapped 20,688 LVT cells to RVT; before it the mix was 64.0%
RVT and 36.0% LVT (``runs/route_6.rst``).

Clocks
------

``clk`` enters on the west edge. Its tree reaches the 21,540 register clock
pins, from the port:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - 391.8
     - 409.5
     - 425.7
     - 33.9
   * - FF
     - 220.7
     - 230.2
     - 243.0
     - 22.3

The memory clock pins are placed 15.7 to 57.8 ps ahead of the register mean
at SS, and from 29.7 ps ahead to 9.5 ps after it at FF.
``pclk`` drives only the APB bridge and its synchronizers in the west strip
and is asynchronous to ``clk``; its mean arrival at the 57 registers of the
APB ports is 93.3 ps at SS and 53.6 ps at FF. The timing models carry
these latencies in their arcs, so the chip balances its own registers on the
interface against the models, not against the ports.

Interface timing
----------------

Each port has a register next to its pin. The block was closed with the
following time outside it, counted from the mean clock arrival at the block's
registers of the port's clock (``clk``, or ``pclk`` for ``apb_*``), with a
BUFx4 driver and 5 fF of load on every port. The minimum input and output
delay of every interface is 0 ps from that same mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 16 32

   * - Ports
     - Input, max (ps)
     - Output, max (ps)
     - Input and output, min (ps)
     - Clock arrival counted from
   * - ``plane_*``
     - 357
     - 357
     - 0
     - mean of ``clk`` at the registers
   * - ``quad_*``
     - 286
     - 286
     - 0
     - mean of ``clk`` at the registers
   * - ``res_*``
     - 321
     - 321
     - 0
     - mean of ``clk`` at the registers
   * - ``slot_*``
     -
     - 357
     - 0
     - mean of ``clk`` at the registers
   * - ``apb_*``
     - 2,000
     - 2,000
     - 0
     - mean of ``pclk`` at the registers

The worst hold path at each interface, at FF in the functional mode with the
final extraction (``make clock-report``, ``build/mvi/clock_FF.txt``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 34 12

   * - Interface
     - Side
     - Start
     - End
     - Slack (ps)
   * - plane
     - in
     - ``plane_data[4]``
     - ``u_plane_in.skid[4]`` D
     - 24.0
   * - plane
     - out
     - ``u_plane_in.plane_ready`` QN
     - ``plane_ready``
     - 63.6
   * - quad
     - in
     - ``quad_data[213]``
     - ``u_quad_in.skid[213]`` D
     - 19.9
   * - quad
     - out
     - ``u_quad_in.quad_ready`` QN
     - ``quad_ready``
     - 84.8
   * - result
     - in
     - ``res_credit[2]``
     - ``lane_slice[2].u_lane.credit_return`` D
     - 23.4
   * - result
     - out
     - ``lane_slice[0].u_lane.result_data[0]`` QN
     - ``res_data[0]``
     - 56.1
   * - slot
     - out
     - ``u_scoreboard.slot_credit_valid`` QN
     - ``slot_credit_valid``
     - 57.9
   * - apb
     - in
     - ``apb_pwdata[3]``
     - ``u_apb_bridge.req_wdata[3]`` D
     - 14.2
   * - apb
     - out
     - ``u_apb_bridge.prdata[0]`` QN
     - ``apb_prdata[0]``
     - 67.1

What the chip must guarantee at the ports, at FF:

- An input may change no earlier than the block's mean register clock arrival
  of its clock; that is the 0 ps minimum input delay that the block was closed
  with. The input slack above is what is left beyond that: an input that
  changes earlier by more than it misses hold inside the block.
- An output changes no earlier than its slack above after the block's mean
  register clock arrival. The chip's capturing register must meet its own
  hold within that time, counted from the same edge.
- ``rst_n`` and ``presetn`` have no hold check: each is released through the
  block's reset synchronizers.

Hold inside the block is at least 8.73 ps at FF in both modes
(sign-off). No flat timing of a chip with the block has been run; the models
carry the figures above in their hold arcs.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each is released
inside the block through its own reset synchronizers. Each must stay low for
at least 20 ns while both ``clk`` and ``pclk`` run, and the two may be released
in either order (``doc/plan.rst``, Resets).

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1 and
``clk`` and ``pclk`` driven in phase. The 16 chains hold 1,349 or 1,350 flops
each, and every chain starts and ends on a ``clk`` flop, with 12 lockup latches
at the changes between the trees. The scan flops have only an inverting
output, so a chain of odd length inverts from ``scan_in[k]`` to
``scan_out[k]``. ``make scan-shift`` writes the length and inversion of every
chain, traced through the routed netlist, to ``build/mvi/scan_shift/chains.txt``
(chains 0 to 2 have 1,350 flops and do not invert, chains 3 to 15 have 1,349
and invert). The tester has 3 ns of input and output delay at the scan ports
in each direction.

No ATPG patterns, dynamic IR drop or crosstalk analysis come with the block.


Release 1.1 (functional ECO 1)
------------------------------

Release 1.1 is release 1.0's database with functional ECO 1, built by
``make eco`` of its release commit (``make release-1.1`` extracts and builds it
in ``build/releases/1.1``). Its only change at the ports is the read rule of the plane
link (``doc/interface.rst``, Slots): a component that the slot's current
primitive did not send now reads as 0x7FC00000 with ERROR.TAG, where release
1.0 could return a plane left from two primitives earlier. Ports, pin shapes,
pin order and outline are those of release 1.0, as the sign-off's frozen check
confirms, and the LEF is the same but for its first line.

The views of the ECO's database are committed in ``handoff/eco1/`` (LEF,
Liberty at SS and FF, one corner a session, and the SDC of each mode), made
as those of release 1.0 and named under ``[[rebuilt]]`` of
``signoff/mvi_eco1.toml``. The netlist, GDS and SPEF are build products of
``make eco`` (``build/eco1/12_views/mvi.v``, ``build/eco1/final.gds``).

.. list-table:: What moved against release 1.0 (``make eco``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``clk`` mean register arrival at SS / FF
     - 409.5 / 230.2 ps
     - 418.2 / 234.9 ps
   * - ``clk`` spread at SS / FF
     - 33.9 / 22.3 ps
     - 60.6 / 33.0 ps
   * - Hold at the ports at FF, least (interface)
     - 14.2 ps (APB input)
     - 14.2 ps (APB input); plane input 19.2, quad input 21.0, result
       input 21.2 ps
   * - Logic cells, RVT / LVT / SLVT
     - 116,237: 81.8% / 18.2% / 0%
     - 123,287: 76.3% / 23.7% / 0%
   * - Scan chains
     - 1,349 to 1,350 flops
     - 1,423 to 1,425 flops

The minimum delays at the ports still count from the mean register arrival,
which the constraints measure on the layout they time, so a chip that took
release 1.0's clock latencies takes 8.7 ps more at SS and 4.7 ps more at FF
for release 1.1.

The 1.60 GHz grade (release 2.0)
--------------------------------

Release 2.0 is ``mvi`` built from release 1.1's RTL at 625 ps
(``signoff/mvi_1600.toml``, ``doc/plan.rst``, The 1.60 GHz grade). Its
function at the ports is release 1.1's, and it drops into the same place in
the chip: the die (470.448 x 104.544 um), the 704 signal pins with their
shapes, layers and order, and the ``VDD`` and ``VSS`` straps on M9 are release
1.1's. ``make lef-compare`` compares the grade's LEF with release 1.1's
(``build/mvi_1600/lef_compare.txt``)::

    reference handoff/eco1/mvi.lef: 470.448 x 104.544 um, 706 pins (704 signal)
    view      build/mvi_1600/handoff/mvi.lef: 470.448 x 104.544 um, 706 pins
    PASS: the same size and the same pins

Its views are committed in ``handoff/mvi_1600/`` (LEF, Liberty at SS and FF,
one corner a session, from an SDC without ``set_driving_cell``, and the SDC of
each mode), named under ``[[rebuilt]]`` of ``signoff/mvi_1600.toml``. The
netlist, GDS and SPEF are build products of ``make back``
(``build/mvi_1600/12_views/mvi.v``, ``build/mvi_1600/final.gds``).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The grade adds no register stage (``doc/plan.rst``, The 1.60 GHz grade), so
every latency in cycles is release 1.1's: a first result 15 cycles after the
quad that asks for it (at most 18, counted as in Merrimack-MVI interface,
Performance), and 3.74 results a cycle on the sustained workload
(``FIGURE results_per_cycle``, at least 3.2), both from the locked testbench
on the grade's RTL. In time, a first result comes 9.38 ns after its quad at
1.60 GHz, against 10.7 ns at 1.40 GHz. Credits, queue depths and the APB
register map are unchanged.

Port budgets
~~~~~~~~~~~~

The grade was closed with the following time outside the block, counted as
for release 1.x from the mean clock arrival at the block's registers of the
port's clock, with a BUFx4 driver and 5 fF of load on every port
(``constraints/mvi_1600_func.sdc``). The minimum input and output delay of
every interface is 0 ps from that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Ports
     - Input, max (ps)
     - Output, max (ps)
     - Release 1.x, max (ps)
     - Clock
   * - ``plane_*``
     - 312.5
     - 312.5
     - 357
     - ``clk``, 625 ps
   * - ``quad_*``
     - 251
     - 251
     - 286
     - ``clk``, 625 ps
   * - ``res_*``
     - 281
     - 281
     - 321
     - ``clk``, 625 ps
   * - ``slot_*``
     -
     - 312.5
     - 357
     - ``clk``, 625 ps
   * - ``apb_*``
     - 2,000
     - 2,000
     - 2,000
     - ``pclk``, 5 ns

The scan mode is release 1.x's: shift at 100 MHz (``constraints/mvi_1600_shift.sdc``),
16 chains of 1,423 or 1,424 flops, each starting and ending on a ``clk`` flop.

Clock latencies
~~~~~~~~~~~~~~~

The grade's tree is built with SLVT buffers and has less insertion than
release 1.x's (``make clock-report`` on the final database,
``build/mvi_1600/clock_SS.txt`` and ``clock_FF.txt``):

.. list-table:: ``clk`` at the 22,736 register clock pins, from the port
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Release 1.1 mean (ps)
   * - SS
     - 298.9
     - 311.2
     - 323.8
     - 24.9
     - 418.2
   * - FF
     - 190.9
     - 198.8
     - 212.7
     - 21.8
     - 234.9

The memory clock pins are 1.9 to 36.9 ps ahead of the register mean at SS,
and from 23.0 ps ahead to 16.5 ps after it at FF. ``pclk``'s mean arrival at
the 57 registers of the APB ports is 55.1 ps at SS and 34.2 ps at FF. A chip
that balanced its interface registers to release 1.1's latencies takes
107.0 ps less at SS and 36.1 ps less at FF for the grade; the Liberty views
carry the grade's latencies in their arcs.

Worst hold at each interface, at FF in the functional mode with the final
extraction (``build/mvi_1600/clock_FF.txt``): plane input 24.4 ps
(``plane_data[17]``), quad input 21.6 ps (``quad_data[198]``), result credit
input 26.2 ps (``res_credit[2]``), APB input 12.6 ps (``apb_paddr[8]``);
plane, quad, result, slot and APB outputs 65.8, 94.2, 54.9, 79.5 and 64.6 ps.
What the chip must guarantee at the ports is as for release 1.x (Interface
timing above). No flat timing of a chip with the grade has been run.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade's M8 straps are 2.0 um wide on release 1.x's centres, where release
1.x's are 1.6 um; M9, which carries the supply pins, is unchanged, so the
chip's connection is the same. The record sign-off run (``make signoff SIGNOFF_FLAGS=--record`` at e793255)
measured 184.46 mW at TT on the sustained workload at 1.60 GHz, 97.40 mW of
it the memories, 16.61 mW the clock network and 1.44 mW leakage, against
160.77 mW for release 1.1 at 1.40 GHz. The memories' part rests on the
specification's figures (5.72 mW and 3.43 mW for a bank and a buffer at
1.60 GHz), so the total is an estimate. The static drop in the same run was 1.87% of 0.70 V on ``VDD``
(13.1 mV, at fragment buffer B, 253.7 / 82.8 um) and 1.77% on ``VSS``
(12.4 mV), within the 2% limit. The drop rests on the same
assumed bump map as release 1.x's (two rows of bumps at 50 um, each with a
16 um pad on an M9 strap of its rail); the chip's real bumps must be at least
as dense.

Threshold-voltage mix
~~~~~~~~~~~~~~~~~~~~~

The grade uses SLVT cells, which release 1.x did not. After leakage recovery
(``make vt`` on the final database, ``build/mvi_1600/vt.txt``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 18 18

   * - Vt
     - Cells
     - Share
     - Leakage SS (uW)
     - Leakage TT (uW)
     - Leakage FF (uW)
   * - RVT
     - 92,342
     - 73.5%
     - 196.9
     - 14.3
     - 9.4
   * - LVT
     - 25,486
     - 20.3%
     - 394.6
     - 40.7
     - 22.1
   * - SLVT
     - 7,760
     - 6.2%
     - 870.4
     - 142.5
     - 91.2
   * - All
     - 125,588
     - 100%
     - 1,462.0
     - 197.5
     - 122.8

The specification allows at most 25% SLVT and asks for at least 35% RVT. The
cells' leakage at SS is 2.6 times release 1.0's (558.1 uW); 870.4 uW of it is
in the 7,760 SLVT cells.

Release 2.1 (register clock gating of the grade)
------------------------------------------------

Release 2.1 is release 2.0 with clock gates on most of its registers, for
less power and a smaller start (``doc/plan.rst``, Power and area recovery
(release 2.1)). It replaces release 2.0 in place. What did not change for the
chip:

- Function and cycles: release 2.1's RTL is proved equal to release 2.0's
  with the 22,793 registers paired by name and each clock gate taken as its
  registers' load enable (``make equiv-release``), and the locked testbench
  gives the same figures: a first result after 15 cycles and 3.74 results a
  cycle. The APB register map, credits and queue depths are unchanged.
- Outline, pins and supplies: the LEF in ``handoff/mvi_1600/`` is release
  2.0's, byte for byte, and ``make lef-compare`` finds release 1.1's size and
  pins in it. The ``VDD`` and ``VSS`` straps on M9 are unchanged.
- Port budgets and constraints: the SDC of both modes is release 2.0's
  (``constraints/mvi_1600_func.sdc``, ``mvi_1600_shift.sdc``).
- Scan: 16 chains of 1,423 or 1,424 flops; chain 15 has 1,423 flops and
  inverts, the others have 1,424 and do not (``make scan-shift``,
  ``build/mvi_1600/scan_shift/chains.txt``). Each of the 523 new clock gates
  takes ``scan_en`` as its test enable, so every register is clocked in
  shift; in capture the gates follow their functional enables.

What changed is in the views and the figures below. The views of release
2.1's final database replace release 2.0's in ``handoff/mvi_1600/`` (Liberty
at SS and FF, one corner a session, and the SDC of each mode) and are named
under ``[[rebuilt]]`` of ``signoff/mvi_1600.toml``.

Clock latencies
~~~~~~~~~~~~~~~

The mean ``clk`` arrival at the registers is within 2 ps of release 2.0's at
both corners, so a chip balanced to release 2.0 needs no change of its tree
(``make clock-report``, ``build/mvi_1600/clock_SS.txt`` and ``clock_FF.txt``):

.. list-table:: ``clk`` at the 22,736 register clock pins, from the port
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Release 2.0 mean (ps)
   * - SS
     - 283.6
     - 309.5
     - 333.7
     - 50.0
     - 311.2
   * - FF
     - 182.4
     - 199.1
     - 221.9
     - 39.5
     - 198.8

The skew inside the block is wider than release 2.0's (24.9 ps at SS) and
misses the plan's 30 ps, a listed miss; sign-off's slack check judges every
path on it, and its port register skew is within its limit. ``pclk``'s mean
arrival at the 57 registers of the APB ports is 55.0 ps at SS and 34.3 ps at
FF (release 2.0: 55.1 and 34.2 ps). The memory clock pins run from 26.4 ps
ahead of the register mean to 14.4 ps after it at SS.

Port timing
~~~~~~~~~~~

The port registers and their drivers were placed and repaired anew, so the
Liberty arcs move. ``make liberty-compare`` compares every arc of the views
with release 2.0's at the table point nearest 40 ps of input slew and 5 fF of
load: 1,132 of the 1,349 arcs at SS and 761 at FF move by more than 10 ps.
The largest are clock-to-output times of ``res_data`` (up to 113 ps earlier
at SS), the output transitions of ``scan_out``, the slot credit outputs and
``plane_ready`` (up to 111 ps), and setup and hold times at the ``quad_data``
and ``plane_data`` inputs. The lists are committed in
``runs/release_2_1_liberty_SS.txt`` and ``runs/release_2_1_liberty_FF.txt``.
A chip that timed release 2.0's views must time the new ones; the budgets the
block was closed to are unchanged.

Worst hold at each interface, at FF in the functional mode with the final
extraction, minimum delays 0 ps from the register mean as before: plane input
25.8 ps (``plane_data[1]``), quad input 8.5 ps (``quad_data[203]``, release
2.0: 21.6 ps), result credit input 29.0 ps, APB input 12.4 ps; plane, quad,
result, slot and APB outputs 64.7, 94.7, 52.6, 68.7 and 63.1 ps. The quad
input's margin is the least of release 2.1; what the chip must guarantee at
the ports is as for release 1.x (Interface timing above).

Power and IR drop
~~~~~~~~~~~~~~~~~

The record sign-off run (``make signoff SIGNOFF_FLAGS=--record`` at ccd89c3)
measured 161.59 mW at TT on the sustained workload at 1.60 GHz, against
184.46 mW for release 2.0. Outside the memories the block draws 64.08 mW
(release 2.0: 87.06 mW), the power goal of ``signoff/mvi_1600.toml`` being
76 mW:

.. list-table:: Sign-off's power groups at TT on the sustained workload (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - Release 2.1
     - Release 2.0
   * - Clock network
     - 14.30
     - 16.61
   * - Sequential
     - 29.19
     - 48.82
   * - Combinational
     - 20.60
     - 21.63
   * - Memories
     - 97.50
     - 97.40
   * - Leakage (within the groups above)
     - 1.48
     - 1.44
   * - Total
     - 161.59
     - 184.46

The memories' part is the specification's 5.72 mW and 3.43 mW for each bank
and buffer instance (52.62 mW for the ten) plus 44.88 mW that the memory views
add: the internal energy of their clock pins, charged on every edge
(43.07 mW), their pins' switching (0.53 mW) and their leakage (1.29 mW)
(``make measure``). The memories' figures are assumed, so the total is an
estimate. The static drop in the same run was 1.80% of 0.70 V on ``VDD``
(12.6 mV, at fragment buffer B) and 1.57% on ``VSS`` (11.0 mV), on the same
power grid and the same assumed bump map as release 2.0.

Threshold-voltage mix
~~~~~~~~~~~~~~~~~~~~~

After leakage recovery (``make vt``, ``build/mvi_1600/vt.txt``), of 111,757
logic cells: RVT 79,168 (70.8%), LVT 23,844 (21.3%), SLVT 8,745 (7.8%), with
cell leakage at SS of 185.3, 379.8 and 1,157.5 uW (1,722.5 uW in all, against
1,462.0 uW for release 2.0). The 527 clock gates are SLVT.

Release 2.2 (repairs at the ports)
----------------------------------

Release 2.2 is release 2.1 with four faults seen at its ports mended
(``doc/design_review.rst``, rows D1 to D4), laid out anew from synthesis. It
replaces release 2.1 in place. What changes for the chip at the ports:

- Slot credits: the last-quad markers count from the quad's acceptance, so a
  slot whose last quad waits in the block's input registers is returned
  without further quads, and every credit follows within 512 cycles of its
  last condition (``doc/interface.rst``, Slot return). Setup must not wait for
  a credit whose return conditions do not all hold yet (Quad link).
- ``quad_ready``: a table write waits up to three cycles for the fragment
  reads of the quad being issued, so ``quad_ready`` can stay low up to 6
  cycles in a row while the table has a free entry (1 to 3 in release 2.1).
  The block still holds up to 130 accepted quads.
- APB during resets: a transfer waiting when ``rst_n`` falls ends with
  PSLVERR by the second ``pclk`` edge after the fall and is never served
  afterwards; the bridge leaves an APB reset one ``pclk`` edge later than
  before (the third or fourth edge after ``presetn`` rises), and
  ``apb_pslverr`` is held low by ``presetn`` as ``apb_pready`` is, which adds
  the timing arc from ``presetn`` to ``apb_pslverr``. Both resets must stay
  low for 20 ns while both clocks run (Resets).

What did not change: the register map, the credits and queue depths, three
APB wait states (four for a transfer opened back to back), the first-result
latency of 15 cycles, the outline, pins and supplies (``make lef-compare``
passes against release 1.1's LEF), the port budgets and the SDC's
constraints (``constraints/mvi_1600_func.sdc`` states how the bridge's new
reset flops are timed), and 16 scan chains of 1,423 or 1,424 flops.

The views of release 2.2's final database (final DEF md5 0d3cf5d3a148)
replace release 2.1's in ``handoff/mvi_1600/``.

Clock latencies
~~~~~~~~~~~~~~~

One buffer between ``clk`` and the tree's root keeps the mean register
arrival at release 2.0's, which the chip's tree is balanced to
(``make clock-report``):

.. list-table:: ``clk`` at the 22,736 register clock pins, from the port
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Release 2.0 mean (ps)
   * - SS
     - 294.1
     - 312.7
     - 344.6
     - 50.4
     - 311.2
   * - FF
     - 187.6
     - 201.8
     - 223.1
     - 35.4
     - 198.8

The skew misses the plan's 30 ps as in release 2.1, a listed miss.
``pclk``'s mean arrival at the APB port registers is 55.5 ps at SS and
34.5 ps at FF. The memory clock pins run from 39.4 ps ahead of the register
mean to 22.3 ps after it at SS.

Port timing
~~~~~~~~~~~

``make liberty-compare`` compares every arc of the views with release 2.1's
at the table point nearest 40 ps of input slew and 5 fF of load: 824 of the
1,349 common arcs at SS and 576 at FF move by more than 10 ps, and the arc
from ``presetn`` to ``apb_pslverr`` is new (``runs/release_2_2_liberty_SS.txt``
and ``_FF.txt``). A chip that timed release 2.1's views must time the new
ones; the budgets are unchanged.

Worst hold at each interface at FF in the functional mode, from the register
mean as before: plane input 14.0 ps (``plane_valid``), quad input 12.2 ps
(``quad_data[118]``; release 2.1: 8.5 ps), result credit input 9.6 ps, APB
input 11.0 ps; plane, quad, result, slot and APB outputs 54.7, 105.5, 54.1,
94.7 and 65.9 ps.

Power, IR drop and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~~

The record sign-off run measured 163.09 mW at TT on the sustained workload
at 1.60 GHz (release 2.1: 161.59 mW), 65.36 mW of it outside the memories
against the power goal of 76 mW (release 2.1: 64.08 mW): clock network
13.63 mW, sequential 29.91, combinational 21.81, memories 97.73 and leakage
1.48 within them. The memories' figures are assumed, so the total is an
estimate. The static drop was 1.81% of 0.70 V on ``VDD`` (12.7 mV, at
fragment buffer B) and 1.58% on ``VSS`` (11.1 mV, at fragment buffer A), on
release 2.1's power grid and bump map.

After leakage recovery (``make vt``), of 110,343 logic cells: RVT 79,008
(71.6%), LVT 22,727 (20.6%), SLVT 8,608 (7.8%), with cell leakage at SS of
180.6, 353.3 and 1,113.2 uW.


Release 2.3 (two fragments a cycle)
-----------------------------------

Release 2.3 is release 2.2 with an issue stage that sends two fragments a
cycle (``doc/design_review.rst``, rows F1 and H1 to H4), laid out anew from
synthesis. It replaces release 2.2 in place. At the ports the function,
the register map, the credits, the APB wait states and the 15-cycle first
result of a quad accepted by an idle block are unchanged. A quad that
follows another now gives its first results 16 and 17 cycles after its
acceptance (release 2.2: up to 22), and a stream of quads at the link's rate
stays within 17 cycles. A quad accepted while quads held in the table are
issued still waits for them, and a quad behind a lane's running fragment
waits for that fragment (open items in the README).

The outline, pins and supplies are unchanged (``make lef-compare`` passes
against release 1.1's LEF), as are the port budgets and the SDC's
constraints. The 16 scan chains hold 1,436 or 1,437 flops each.

Clock latencies
~~~~~~~~~~~~~~~

The tree of release 2.3's netlist takes no buffer between ``clk`` and its
root, and its mean register arrival is 14.9 ps earlier than release 2.0's at
SS (``make clock-report``):

.. list-table:: ``clk`` at the 22,942 register clock pins, from the port
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Release 2.0 mean (ps)
   * - SS
     - 275.1
     - 296.3
     - 325.2
     - 50.1
     - 311.2
   * - FF
     - 175.1
     - 191.3
     - 208.9
     - 33.7
     - 198.8

``pclk``'s mean arrival at the APB port registers is 73.1 ps at SS and
46.0 ps at FF (release 2.0: 55.1 and 34.2 ps). A chip balanced to release
2.0's means must move its interface registers by these differences, or time
the new views as they are. The memory clock pins run from 69.3 ps ahead of
the register mean (bank 1) to 46.0 ps after it (bank 7) at SS.

Port timing
~~~~~~~~~~~

``make liberty-compare`` compares every arc of the views with release 2.2's
at the table point nearest 40 ps of input slew and 5 fF of load: 1,184 of the
1,351 arcs at SS and 1,023 at FF move by more than 10 ps
(``runs/release_2_3_liberty_SS.txt`` and ``_FF.txt``), mostly with the clock
means. A chip that timed release 2.2's views must time the new ones.

Worst hold at each interface at FF in the functional mode, from the register
mean: plane input 11.1 ps (``plane_data[78]``), quad input 10.1 ps
(``quad_data[89]``), result credit input 18.1 ps, APB input 13.0 ps; plane,
quad, result, slot and APB outputs 78.7, 107.2, 65.5, 92.0 and 64.4 ps.

Power, IR drop and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~~

The record sign-off run measured 163.31 mW at TT on the sustained workload
at 1.60 GHz (release 2.2: 163.09 mW), 65.57 mW of it outside the memories
against the power goal of 76 mW (release 2.2: 65.36 mW): clock network
14.22 mW, sequential 30.03, combinational 21.31, memories 97.74 and leakage
1.49 within them. The memories' figures are assumed, so the total is an
estimate. The static drop was 1.75% of 0.70 V on ``VDD`` (12.3 mV, at
fragment buffer B) and 1.53% on ``VSS`` (10.7 mV, at fragment buffer A), on
release 2.2's power grid and bump map.

After leakage recovery (``make vt``), of 112,987 logic cells: RVT 79,626
(70.5%), LVT 23,659 (20.9%), SLVT 9,702 (8.6%), with cell leakage at SS of
183.6, 363.9 and 1,208.4 uW.


Release 2.4 (issue order and lanes)
-----------------------------------

Release 2.4 is release 2.3 with a new order in the issue stage and a new
request order in the lanes (``doc/design_review.rst``, rows H1, H2 and J1 to
J5), laid out anew from synthesis. At the ports the function, the register
map, the credits and the APB wait states are unchanged, and so are the
outline, the pins, the supplies (``make lef-compare`` passes against release
1.1's LEF) and the SDC's constraints. Three things a chip sees change:

- A quad whose slot is resident goes ahead of quads that wait in the quad
  table, and a fragment's first request goes ahead of the rest of a fragment
  running in its lane. Every fragment of such a quad gives its first result
  within 18 cycles of its acceptance under the conditions of the interface's
  Performance section, which now say that a lane must have a free fragment
  register for it from the quad's acceptance until the fragment is
  dispatched.
- The issue bound of the interface's Quad link section is 777 quads (release
  2.3: 212), since up to two quads at their table write can pass a waiting
  table quad for each quad taken from the table. A system that relied on the
  old bound must allow the new one.
- ``quad_ready`` falls for a cycle or more while a table quad waits for the
  issue stage, never for more than six cycles in a row while the table has a
  free entry (interface, Link handshake, unchanged).

The 16 scan chains hold 1,442 or 1,443 flops each.

Clock latencies
~~~~~~~~~~~~~~~

The tree stage now reads the mean register arrivals on wires priced by the
extraction rules, builds ``clk``'s tree with leaf clusters of 16 flops where
the standard 24 left it 15.7 ps late, and builds ``pclk``'s without timing.
It takes no buffer between ``clk`` and the root. The means are back within
10 ps of release 2.0's at both corners (``make clock-report``):

.. list-table:: ``clk`` at the 23,031 register clock pins, from the port
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Release 2.0 mean (ps)
   * - SS
     - 293.1
     - 306.2
     - 326.4
     - 33.3
     - 311.2
   * - FF
     - 188.0
     - 197.4
     - 208.5
     - 20.5
     - 198.8

``pclk``'s mean arrival at the APB port registers is 55.1 ps at SS and
34.1 ps at FF (release 2.0: 55.1 and 34.2 ps). A chip balanced to release
2.0's means takes the release without moving its interface registers. The
memory clock pins run from 25.6 ps ahead of the register mean (bank 1) to
29.5 ps after it (bank 7) at SS.

Port timing
~~~~~~~~~~~

``make liberty-compare`` compares every arc of the views with release 2.3's
at the table point nearest 40 ps of input slew and 5 fF of load: 1,004 of the
1,351 arcs at SS and 535 at FF move by more than 10 ps
(``runs/release_2_4_liberty_SS.txt`` and ``_FF.txt``), mostly with the clock
means moving back. A chip that timed release 2.3's views must time the new
ones.

Worst hold at each interface at FF in the functional mode, from the register
mean: plane input 16.5 ps (``plane_data[83]``), quad input 14.1 ps
(``quad_data[239]``), result credit input 14.1 ps, APB input 13.8 ps; plane,
quad, result, slot and APB outputs 88.8, 110.5, 57.6, 91.1 and 64.1 ps.

Power, IR drop and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~~

The record sign-off run measured 164.39 mW at TT on the sustained workload
at 1.60 GHz (release 2.3: 163.31 mW), 66.60 mW of it outside the memories
against the power goal of 76 mW: clock network 15.55 mW, sequential 29.84,
combinational 21.21, memories 97.78 and leakage 1.49 within them. The
memories' figures are assumed, so the total is an estimate. The static drop
was 1.79% of 0.70 V on ``VDD`` (12.5 mV, at fragment buffer B) and 1.57% on
``VSS`` (11.0 mV, at fragment buffer A), on release 2.2's power grid and bump
map.

After leakage recovery (``make vt``), of 112,998 logic cells: RVT 80,328
(71.1%), LVT 23,130 (20.5%), SLVT 9,540 (8.4%), with cell leakage at SS of
185.1, 356.4 and 1,182.0 uW.
