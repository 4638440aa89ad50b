Placement 1: first full synthesis and placement
===============================================

The first full RTL (commit 2cd7282, six-stage lanes) went through synthesis, the floorplan, scan insertion,
placement and global route at full size, with RVT and LVT cells at the slow corner and ideal clocks.

Synthesis counted 111,526 cells (21,220 registers, 27,933 um2 with 12,640 um2 of memories). It could not
reach the clock and built for what it could reach::

    Note: [FLOW-040] 104944 cells, 20328 of them registers, area 27154.9; the clock of 714 ps is
    missed by 217 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The estimate's worst path ran from ``operand_1`` to ``b_raised_2`` inside ``mvi_fma3``, 31 cells deep
through the partial products and a carry chain (883 ps against 666 ps). After placement the worst stages
were these:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Slack (ps)
     - Endpoints
     - Stage
   * - -147.5
     - 4
     - ``u_fma.operand_1`` to ``u_fma.b_raised_2``
   * - -140.2
     - 6
     - ``u_issue.taken_group`` to ``u_issue.current_slot``
   * - -138.4
     - 948
     - ``u_fma.product_carry_2`` to ``u_fma.term_vector_3``
   * - -135.4
     - 286
     - ``u_fma.negative_3`` to ``u_fma.sum_4``
   * - -135.1
     - 39
     - ``u_lane.done_view`` to ``u_scoreboard.outstanding``
   * - -60.1
     - 19
     - bank read, ``bank_slice[*].u_macro`` to ``u_lane.operand_word``

Setup ended at -147.5 ps worst and -294,008 ps total. The misses lay in the logic depth of the lane
arithmetic, the issue pick and the scoreboard, not in wires, so they went back to the RTL. The lanes were
re-pipelined to seven stages and the issue and scoreboard paths were cut (placement 2).

The global route ended without overflow, though 6.3% of the die was above what the router expects
detailed routing to fill. Over the inner banks, 719 (bank 3) and 911 (bank 4) of the 1,312 M6 tracks
carried east-west wires, against the 920 that the floorplan estimate gives for a write bus per bank.

Not checked: clock tree, hold with real clocks, detailed routing and sign-off timing.
