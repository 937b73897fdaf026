Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each row below is a fault that a case showed, with the fix now in the specification and the test or run that covers it. Rows 1 to 11 come from the first review of the plan. Rows 12 to 14 come from a second review, whose cases were each run on the design as built. The first review also allowed two optional changes, a transpose store run as a ring allocated by SRAM and an early bottom row for blocks up to 16x16. Neither is used, so neither needs a test.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A registered in_ready or out_valid is still high in the first cycle that samples core_rst_n low, so a beat moves while the tile is reset. No single reset value of the register gives both no transfer in reset and a transfer in the first cycle after it.
     - high
     - in_ready and out_valid are each the AND of their register and core_rst_n. The in_ready register resets to 1. core_rst_n has its own input budget in the SDC.
     - bench run test=reset (reset of one and of several cycles in mid-traffic, beat in the first cycle after)
   * - 2
     - With out_ready low for 200 cycles the output queue fills and the units idle with their clock gates closed. A synchronous reset then finds no clock edge, the queue survives, and dropped beats leave after the reset.
     - high
     - Every clock-gate enable is the unit's activity ORed with reset.
     - bench run test=reset (reset after 300 cycles of out_ready low)
   * - 3
     - AV1 clamps LeftCol reads at maxY and AboveRow reads at maxX. In a 1,080-row frame the last superblock row reconstructs rows 1,080 to 1,087, and a later block's DC or zone-3 prediction would read them in place of row 1,079. The tile width alone cannot give maxY.
     - high
     - Each descriptor carries cols_to_edge and rows_to_edge, and the edge builder clamps as AV1 does.
     - case frame1080 (1,080 rows, 200 columns)
   * - 4
     - Holding a 4x4 block's last coefficient beat until the transform engine is free starves the blocks behind it and costs every 8x8 coding block 4 to 5 cycles.
     - high
     - The parser never holds a beat for the engine and buffers a block ahead. The 20-cycle bound counts from the block's own last coefficient beat, as requirement 4 gives, and is missed (Throughput and latency in the specification).
     - bench figure tx4_latency in run test=workload
   * - 5
     - In column order a block's right column leaves last, so a dependent right neighbour waits for it. With split luma transforms or 8x8 coding blocks, a superblock takes 1,792 to 1,952 cycles.
     - high
     - Columns leave right to left (filter-intra blocks left to right), so the right column, which is the next block's left edge, leaves first. A block waits only for the writes it reads, so a right neighbour is built while the block to its left is still in flight (9 cycles from the completing write-back for a 4x4 neighbour). Samples are not forwarded past the left store, so the loop is longer than the plan's 6 cycles.
     - bench figure sb_cycles in run test=workload, recorded rate in run test=split_tx
   * - 6
     - With one block for each transpose half, a 32x32 luma row pass waits for the half still held by chroma blocks, at least 96 stalled cycles for each 32x32 block.
     - high
     - Not built as planned. The transform holds one block in the store at a time, and its engine, at about 0.2 samples a cycle, sets the rate well before the store does. Using the SRAMs' unused upper halves as a second buffer is the next step (document Inverse transform).
     - run test=workload (sb_cycles, a listed miss)
   * - 7
     - The flops that the plan implies come to about 14,500 scan flops and 55,000 cells, the edge and predictor region was 75 to 80% full, and 1,092 SRAM inputs each need 55 ps of hold.
     - medium
     - Units are counted at the trial synthesis, the outline follows the count, and the SRAM clocks are tapped ahead of their input registers.
     - synthesis cell count by unit (run records Synthesis with inferred clock gates and RTL timing rework); hold buffer count after the clock tree (12,943 in run cts-1, 9,260 of them on scan inputs, before the chains were stitched again by clock leaf; 5,466 in cts-2; 4,221 in cts-4, run record Clock gates merged and cloned; 3,774 in cts-7, run record Clock-gate enables from registers; at global route 498 more at SS in grt-7 and 2,480 at SS and FF in grt-8, run record Global route and its repair on the netlist with registered gate enables; 6,758 at SS and FF in cts-8, where every scan-input miss lay at a step between clock leaves, and 5,652 in cts-9 with the leaves ordered from late to early clock, run record Routability-driven placement and the rebuilt chain); placement utilization in 40 um regions after the tree (scripts/region_utilization.tcl on cts-4): 29 to 72% outside the soft-blocked strip east of the transform's stacks (2 to 3%), the fullest at x 160 to 200 um on the south edge, and the edge and predictor regions below the macros 49 to 72%
   * - 8
     - A stage budget of 840 ps assumed 70 ps of flop overhead, and SDFHx1 at SS takes 92 to 114 ps in LVT and 121 to 154 ps in RVT.
     - medium
     - The stage budget is 780 ps, and first closure puts flops in LVT.
     - placed timing at SS within 5% of the period: -11.1 ps after repair in run place-3 (run record RTL timing rework); after the tree -490.5 ps in run cts-4, on the unit clock-gate enables, whose paths cross the tile (run record Clock gates merged and cloned), and +0.2 ps in run cts-7, once the enables came from registers and every gate enable had a balanced tree (run record Clock-gate enables from registers); place-6 -7.1 ps; at global route -5.34 ps on the route's parasitics (grt-7); after the detailed router's first pass, sign-off reads -116.5 ps at SS on the predictor's lane tap selects, with hold -54.2 ps at FF (run record Sign-off on the first-pass route); on the routability-driven placement, place-7 -5.27 ps, cts-8 -10.9 ps, grt-9 -15.2 ps, and -86.8 ps in the flow's final report on dr-5's first-pass route (run record Routability-driven placement and the rebuilt chain); grt-10 +0.07 ps; make eco's repair on a copy of dr-5's route +0.004 ps on the route's parasitics (run record The whole sign-off on dr-5 and the whole route of grt-10); on the frozen RTL, sign-off reads -119.0 ps on dr-8 before make eco, and after the registered predictor ready and tile-wide idle cts-12 reads -2.0 ps and grt-12 -50.2 ps (run record The whole sign-off on dr-8 and the chains of the registered ready); rebuilt from an empty folder, cts-13 +0.53 ps, grt-13 -2.48 ps, and sign-off -126 ps on dr-10 before make eco, whose repair reached +0.1 ps on the route's parasitics; with its own route of the repaired nets the final stage read -21.4 ps, and threshold swaps on that route's extraction brought it to +3.0 ps, which sign-off reads too, with hold +2.7 ps at FF (so-s1, run record The registered ready's chain routed and repaired); met by sign-off on final-s1
   * - 9
     - The transpose SRAMs draw 4.3 W/mm2 against 2.9 W/mm2 for the above-row SRAMs, and a grid sized for the latter drops about 3% over them.
     - medium
     - Grid pitches are set over the transpose stacks, with at least two M5 straps per rail across each 256x64.
     - sign-off ir at 2%, with the feed points of the specification: 4.94% on VDD and 4.42% on VSS on dr-5's final database, worst at the transpose SRAM u_itx.g_store[3], where two of each rail's seven bump columns found no M9 strap under their pads and the stacks lay between fed columns; M9 at 10.8 um from commit 03b7be6 feeds every pad (run record The whole sign-off on dr-5 and the whole route of grt-10), and sign-off then reads 2.73% on VDD and 2.90% on VSS on dr-10's final database and on final-s1 (so-s1), worst at clock buffers by the north edge (run record The registered ready's chain routed and repaired); with make eco's M8 straps at half the floorplan's pitch (commit 0ab28da) sign-off reads 1.48% on VDD, worst at the transpose SRAM u_itx.g_store[3], and 1.57% on VSS on final-g2 (so-g2, run record The grid's half-pitch M8 straps); met
   * - 10
     - A CfL chroma block needs the average of its whole luma area, which the plan formed only after the luma block, so each CfL block started 3 to 5 cycles late.
     - medium
     - Superseded by row 13: the predictor sums the stored luma with clamped coordinates before a CfL block. The cost per CfL block is stated in the specification and measured.
     - bench figure cfl_cycles_per_block in run test=chains_cfl
   * - 11
     - A filter-intra block's output needs a buffer of three columns, and its fill and drain make whole-block output slower than two cycles a patch.
     - medium
     - The predictor has a reorder buffer of four columns, and fi_patch_cycles is measured between a block's quarter and three-quarter beats on blocks of 16x16 and larger. The engine issues a patch every two cycles; the run's figure is set by the transform, because its blocks carry residual.
     - bench figure fi_patch_cycles in run test=filter_intra
   * - 12
     - Palette and intra block copy blocks are predicted upstream, but nothing carried their samples into the tile, so a later block predicted from stale neighbors and a CfL block read stale luma. Upstream could not finish such a block alone, because its residual needs this tile's transform.
     - high
     - Mode 14 and beat type 3 carry the block's prediction samples into the tile. Residual, output, neighbor write-back and CfL store writes then work as for any block.
     - case sb128 (mode-14 blocks mixed with ordinary ones)
   * - 13
     - A CfL block whose luma area crosses the frame's bottom edge has only part of its luma coded. A running sum of the written luma gives 600 where AV1, which replicates the last coded row, gives 800, and chroma is off by 25.
     - high
     - The descriptor carries the coded extent (cfl_cols_m1, cfl_rows_m1), and the predictor reads the store with coordinates clamped to it, for the average and for the prediction.
     - case chains_cfl (CfL block across the frame's bottom and right edges)
   * - 14
     - With 128x128 superblocks the top-right 64x64 quarter and the bottom-right quarter both write a 64-row left store, so the next superblock's top-left quarter reads rows 64 to 127 in place of rows 0 to 63.
     - high
     - The left store holds 128 luma and 64 rows of each chroma plane, indexed by the row in the superblock row, and the corner stores are sized to match.
     - case sb128
