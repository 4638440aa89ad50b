Placement 2 and 3: setup repair after legalization
==================================================

The RTL of commit 260816e (seven-stage lanes, shorter issue and scoreboard paths) synthesized to 107,511
cells, 49 ps short of the clock by synthesis' own estimate. Placement 2 used the stages as first written:
timing-driven global placement with its own buffering and sizing, then legalization. It ended at -48.0 ps,
above the trial's bound of -36 ps.

The failing paths (``report_failing_paths``) showed two kinds. In the issue pick and quad table, logic took
440 to 520 ps, and wires had wandered to several times the straight distance. In the long paths the wire
and its buffers cost far more than the best buffered wire would::

    end                              start                      slack   logic  buffer  wire  best wire  length
    u_issue.current_destination      u_issue.taken_group        -48.0   485.5    47.9  132.5      9.7   191 um
    lane_slice[3].u_lane.left_valid  u_lane.credits             -43.8   231.4   198.4  207.9     58.0   343 um
    quad_ready                       rst_n                      -35.1    41.1   299.4  120.4    104.5   302 um
    lane_slice[3].u_lane.operand_word  bank_slice[0] rd_out     -27.7   155.3   156.7  137.1    142.4   411 um

Timing-driven placement buffers long nets for slew and load only, so a setup repair now follows
legalization, with a second legalization after it (placement 3). It removed 1,729 buffers and inserted
1,718, resized 59,164 cells (44,384 of them between RVT and LVT) and rebuilt 924 cones of logic.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Placement 2
     - Placement 3
   * - Setup worst (ps)
     - -48.0
     - +23.6
   * - Setup total (ps)
     - -1,895
     - 0
   * - Bank read stage (ps)
     - -27.7
     - +41.9
   * - Fragment buffer write stage (ps)
     - +39.6
     - +86.2
   * - Area with memories (um2)
     - 30,200
     - 30,264
   * - Global route overflow
     - 0
     - 0
   * - Die above 100% of detailed routing (global route)
     - 6.6%
     - 5.5%
   * - M6 tracks used over bank 3 / bank 4
     - 60% / 46%
     - 60% / 45%

The cells of placement 3 are 63% RVT and 37% LVT, without SLVT. The tightest place at global route lies over
the west edge of bank 4, at 121% of what detailed routing is expected to fill.

Not checked: the clock tree, which will take latency and skew out of these margins, hold with real clocks,
the shift mode, detailed routing, and an equivalence proof of the rebuilt logic.
