Merrimack-MVI integration notes
===============================

``mvi`` is delivered as one hardened block with no partition below it. Its
views are built from the frozen RTL by ``make back`` and lie in
``build/mvi/12_views`` and ``build/mvi``. The figures below come from route 4
and its sign-off runs (``runs/route_4.rst``, ``runs/signoff_3.rst``).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``final.gds``
     - Layout with the standard cells' own layouts. The ten memories are
       black boxes by their LEF and must be merged from the memory views of
       the chip.
   * - ``12_views/mvi.lef``
     - Abstract. M1 to M9 are blocked over the whole outline. The pins of
       ``VDD`` and ``VSS`` are the M9 straps.
   * - ``12_views/mvi_SS.lib``, ``12_views/mvi_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF. Each was written in a
       session that had only its own corner loaded, from the functional SDC
       without ``set_driving_cell``, so that no port driver is counted into
       the arcs.
   * - ``12_views/mvi.v``
     - Netlist of the finished layout, without fill and tap cells.
   * - ``12_views/mvi_SS.spef``, ``12_views/mvi_FF.spef``
     - Parasitics of the finished layout, one extraction for both corners.
   * - ``12_views/mvi.sdc``, ``constraints/``
     - Functional constraints as timed in the layout, and the constraints of
       both modes as written.

Outline and pins
----------------

The die is 465.858 x 105.840 um with the long edges north and south. Plane
and quad links leave on the north edge, results and slot credits on the south
edge, and clocks, resets, APB and scan on the west edge. The east edge has no
pins, so the block can abut a neighbour there. Block signals use M2 to M7. M8
and M9 carry the block's power mesh, and no chip signal may cross the block on
any layer.

Power
-----

``VDD`` and ``VSS`` are 1.6 um straps on M9 at a 10 um pitch for each rail,
joined to M8 below. The static drop of 1.80% of 0.70 V was measured with
feed points at an assumed bump map: two rows of bumps at 50 um, 19 for each
rail, each with a 16 um pad on an M9 strap of its rail (``doc/plan.rst``,
Power grid). The chip's real bumps must be at least as dense for that figure
to hold, and the drop in the chip's own grid adds to it. Power is 157.4 mW at
TT on the sustained workload, of which 85.5 mW is the memories at assumed
figures, so the total is an estimate.

Clocks
------

``clk`` enters on the west edge. At SS its tree reaches the 21,540 register
clock pins between 410.5 and 443.8 ps after the port (mean 423.1 ps), and at
FF between 235.8 and 252.8 ps (mean 243.0 ps). The memory clock pins are
placed 25 to 51 ps ahead of the register mean at SS. The timing models carry
these latencies in their arcs, so the chip balances its own registers on the
interface against the models, not against the port. ``pclk`` drives only the
APB bridge and its synchronizers in the west strip and is asynchronous to
``clk``.

Interface timing
----------------

Each port has a register next to its pin. The block was closed with the
following time outside it, counted from the mean clock arrival, with a
BUFx4 driver and 5 fF of load on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input (ps)
     - Output (ps)
   * - ``plane_*``
     - 357
     - 357
   * - ``quad_*``
     - 286
     - 286
   * - ``res_*``
     - 321
     - 321
   * - ``slot_*``
     -
     - 357
   * - ``apb_*``
     - 2,000
     - 2,000

The worst hold slack inside the block is +5.2 ps at FF in both modes. Flat
timing at the chip level can read a few ps worse than the block alone, so
hold on paths into the block's input registers must be closed at the chip
with the FF model, by delay outside the block where needed.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each is released
inside the block through its own reset synchronizers. Each must stay low for
at least 20 ns, and the two may be released in either order
(``doc/plan.rst``, Resets).

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1 and
``clk`` and ``pclk`` driven in phase. The 16 chains hold 1,349 or 1,350 flops
each, and every chain starts and ends on a ``clk`` flop, with 12 lockup latches
at the changes between the trees. The scan flops have only an inverting
output, so a chain of odd length inverts from ``scan_in[k]`` to
``scan_out[k]``. ``make scan-shift`` writes the length and inversion of every
chain, traced through the routed netlist, to ``build/mvi/scan_shift/chains.txt``
(on route 4 chains 0 to 2 have 1,350 flops and do not invert, chains 3 to 15
have 1,349 and invert). The tester has 3 ns of input and output delay at the
scan ports in each direction.

No ATPG patterns, dynamic IR drop or crosstalk analysis come with the block.
