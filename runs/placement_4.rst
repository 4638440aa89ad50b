Placement 4: the trial netlist of the current RTL
=================================================

This run repeats the stages of placement 3 on the RTL of commit 69441b7, which moved the quad-table release,
the group pick and the lane fragment registers off the worst paths of placement 3. The stages and their
settings are unchanged. Synthesis gave 102,992 cells, 21,597 of them registers, and 27,219 um2 with the
memories, 23 ps short of the clock by its own estimate, at the ``plane_ready`` port::

    Note: [FLOW-040] 102992 cells, 21597 of them registers, area 27219.1; the clock of 714 ps is missed by 23 ps
    Note: [FLOW-046] the latest path runs from u_plane_in.plane_ready$_SDFF_PP0_/QN to plane_ready

The outline at 62% starting utilization is a core of 461.5 x 101.5 um (4.55:1) in a die of 465.9 x 105.8 um.
The core's height is held to whole 2.16 um steps, so the ratio is 4.55 rather than 4.5.

Placement met the trial bound with margin. The worst stages are the issue pick and the window add of the
arithmetic, both near +18 ps, and no stage is negative::

     17.5      3  u_issue.group_valid[*] -> u_issue.current_slot[*]
     19.0    549  lane_slice[*].u_lane.u_fma.term_vector_4[*] -> lane_slice[*].u_lane.u_fma.sum_5[*]
     20.9     44  u_quad_in.entry_valid[*] -> u_issue.group_offer[*]
     35.0    438  u_plane_store.bank_slice[*].u_bank.u_macro -> lane_slice[*].u_lane.operand_word[*]

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Placement 3
     - Placement 4
   * - Setup worst, SS (ps)
     - +23.6
     - +17.5
   * - Setup total (ps)
     - 0
     - 0
   * - Hold worst, ideal clocks (ps)
     - +23.0
     - +19.1
   * - Bank read stage (ps)
     - +41.9
     - +35.0
   * - Global route overflow
     - 0
     - 0
   * - Die above 100% of detailed routing
     - 5.5%
     - 4.8%
   * - M6 tracks used over bank 4 (the fullest)
     - 45%
     - 62%

The bank read stage keeps 35 ps at the slow corner with the memories' 10% derate, against the review's estimate
of 180 ps. The difference is the crossbar and its buffering over up to about 400 um, which the estimate had left
out. The fullest bank for east-west wires is now bank 4, whose M6 carries 812 of 1,312 tracks. The tightest
global-route cell lies at (378, 49) um, over bank 4's pin channel, at 123% of what detailed routing is expected
to fill.

Not checked in this run: the clock tree, hold with real clocks, the shift mode, detailed routing and the
equivalence of the placed netlist.
