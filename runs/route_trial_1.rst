Route trial 1: the back-end stages on the placement of RTL 260816e
==================================================================

The clock tree, routing, finishing and hand-off stages were first run on the placed database of RTL 260816e
(placement 3), with the tree's skew bound of 30 ps from the clock-tree hook and the gate ahead of detailed routing
lowered to -300 ps, because the reset and scan-port paths below miss by more than the stock -20 ps. The register
paths themselves met with margin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Route trial 1
   * - Global route overflow after repair
     - 0
   * - Router violations, antenna violations
     - 0, 0
   * - Register paths, SS, own extraction
     - +1.9 ps (sign-off extraction +9 ps)
   * - Hold, FF
     - +10.1 ps (sign-off +9.8 ps)
   * - Clock skew and insertion at SS
     - 33.9 ps and 451 ps (targets 35 and 500 ps)
   * - Largest clock-pin slew
     - 57 ps
   * - Vt mix of logic cells
     - 61.2% RVT, 38.8% LVT, 0% SLVT
   * - Scan shift through the routed netlist
     - 16 of 16 chains

Sign-off's timing groups (slack, electrical, clocks) were run on this layout alone. Electrical passes after the
scan-enable tree was repaired at global route. Slack fails on four constraint paths, none of them between
registers of one clock::

    fail output_setup/func/SS: -0.24198 ns (at least 0), rst_n to plane_ready
    fail setup/func/SS: -0.14813 ns (at least 0), scan_in[14] to u_apb_bridge.prdata[30]$_DFFE_PP_/SI
    fail removal/shift/SS: -0.030119 ns (at least 0), presetn to u_apb_reset.reset_stage[0]$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.24851 ns (at least 0), u_apb_bridge.req$_DFFE_PP_/QN to u_regs.u_req_sync.sync_stage[0].value$_DFF_P_/D

The reset path counts the register clock's mean arrival (about 450 ps) on its launch side through at_mean_arrival,
while its bound has no capture latency, so 141 ps of gates read as 594 ps. The scan input in the functional mode
reaches a ``pclk`` flop against a ``clk`` budget. The shift-mode misses are the clock crossings, timed as one
synchronous pair in that mode. Repairing shift-mode hold padded those crossings by about 250 ps and broke
functional setup on the same paths, so only the functional mode is repaired. All four need constraint changes,
which are the next work.

On the current RTL (placement 4), the first global route left 7 congested cells over bank 4's pin channel and the
stage stopped before detailed routing. The routing adjustments were then lightened from the congestion of that
route; the rerun on the current RTL was not finished in this record.

Not run: DRC, LVS, power, IR drop, the functional checks on the routed netlist and gate-level simulation.
