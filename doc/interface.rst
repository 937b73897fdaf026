Interface of recon_tile
=======================

recon_tile takes transform-block descriptors and dequantized coefficients on a 128-bit stream at its west edge and returns reconstructed samples, four at a time with a position tag, on a 56-bit stream at its east edge. This document gives everything that can be seen at the ports, enough to verify the tile without its RTL. The arithmetic of each prediction mode and transform is the AV1 reconstruction process (AV1 Bitstream and Decoding Process Specification, sections 7.11.2 and 7.13), which is not repeated here.

Ports
-----

======================= ========= ======= ===== ==================================================
Port                    Direction Width   Edge  Function
======================= ========= ======= ===== ==================================================
core_clk                input     1       south The only clock, 1.0 GHz in mode func
core_rst_n              input     1       south Synchronous reset, active low, from a register at the pin
in_valid                input     1       west  A beat is offered on in_data
in_ready                output    1       west  The tile takes the beat offered
in_data                 input     128     west  Input beat
out_valid               output    1       east  A beat is offered on out_sample and out_tag
out_ready               input     1       east  The loop filter takes the beat offered
out_sample              output    40      east  Four samples of one column
out_tag                 output    16      east  Position of the four samples
scan_en                 input     1       south Scan shift enable, 0 in mode func; in mode shift it changes within 1 ns after a rising edge of core_clk
scan_in                 input     16      south Scan chain inputs
scan_out                output    16      south Scan chain outputs
======================= ========= ======= ===== ==================================================

core_rst_n reaches in_ready, out_valid and the five unit clock-gate enables within one cycle, so it must arrive within 150 ps of the clock at the tile's registers. The parent drives it from the last register of its reset synchronizer, placed at the pin. Driven from a shared synchronizer or through the parent's own reset buffers, it can miss that budget, and a one-cycle reset may then leave a unit's gate closed.

In mode shift core_clk runs at 200 MHz at most. scan_en must then be stable from 1 ns after the rising edge of core_clk at which it changes until the next rising edge, 4 ns later. Its tree to every scan flop and clock-gate test enable is timed to that budget at SS and FF.

Both streams transfer a beat on a rising edge of core_clk at which valid and ready are both high. A valid, once raised, is held with its data until the transfer. The tile keeps that rule on out_valid, and it expects it on in_valid. The tile may raise and lower in_ready in any cycle.

Every input goes straight to a register, and every output comes from a register. in_ready and out_valid are the exception: out_valid is the AND of a register and core_rst_n, and in_ready the AND of two registers (the parser's room and its clock-gate enable) and core_rst_n, so that no beat moves in a cycle in which reset is sampled or the parser's clock is gated off.

Input beats
-----------

in_data[127:126] gives the type of a beat.

===== ============= ===================================================================
Type  Name          Contents
===== ============= ===================================================================
0     configuration Bit depth, chroma format and tile width. Starts a new tile.
1     descriptor    One transform block
2     coefficients  Seven dequantized coefficients of the current block
3     prediction    Twelve prediction samples of the current block (modes outside the tile)
===== ============= ===================================================================

Bits that a table below does not name are reserved and must be 0. The tile ignores them.

Configuration beat
~~~~~~~~~~~~~~~~~~

========= ============= =========== =============================================
Bits      Field         Reset value Meaning
========= ============= =========== =============================================
0         bd10          0           1 for 10-bit samples, 0 for 8-bit samples
1         mono          0           1 for monochrome, 0 for 4:2:0
13:2      tile_width_m1 4095        AV1's tile width in luma samples (MiCols x 4 at the frame's right edge), minus 1; no result depends on it
========= ============= =========== =============================================

A configuration beat is taken in its turn. If earlier blocks are still inside the tile, in_ready stays low after the configuration beat until the last of them has left through out_sample, and the new values then apply to every later block. A configuration beat starts a new tile. The tile holds no state between tiles that a later block can see, because every neighbor of the new tile is marked unavailable in its descriptors.

Descriptor beat
~~~~~~~~~~~~~~~

A descriptor describes one transform block, in AV1 decoding order. Positions are in samples of the block's own plane.

========= ================= ============================================================================
Bits      Field             Meaning
========= ================= ============================================================================
1:0       plane             0 luma, 1 Cb, 2 Cr
13:2      x                 Column of the block's left edge in the tile
20:14     y                 Row of the block's top edge inside the superblock row (0 to 127)
23:21     log2w_m2          log2 of the width, minus 2 (0 to 4)
26:24     log2h_m2          log2 of the height, minus 2 (0 to 4)
30:27     tx_type           AV1 transform type, 0 (DCT_DCT) to 15 (H_FLIPADST)
31        lossless          Lossless block: 4x4 Walsh-Hadamard transform
35:32     mode              AV1 intra mode 0 (DC_PRED) to 13 (UV_CFL_PRED), or 14 (prediction beats)
38:36     angle_delta       Signed angle delta, -3 to 3, for directional modes; ignored in other modes (mode 14 included)
39        filter_intra      Filter-intra block (luma, up to 32x32); mode is then ignored
42:40     fi_mode           Filter-intra mode, 0 to 4
48:43     cfl_alpha         Signed CfL alpha, -16 to 16; ignored in other blocks
49        edge_filter       enable_intra_edge_filter of the sequence
50        edge_smooth       The above or left block uses a smooth mode (the AV1 filter type)
51        have_above        The row above is available
52        have_left         The column to the left is available
53        have_above_right  AV1's haveAboveRt; ignored when have_above is 0
54        have_below_left   AV1's haveBelowLt; ignored when have_left is 0
62:55     cols_to_edge      maxX - x + 1, saturated at 255
70:63     rows_to_edge      maxY - y_frame + 1, saturated at 255
75:71     cfl_cols_m1       CfL blocks: columns of coded subsampled luma in the block's area, minus 1
80:76     cfl_rows_m1       CfL blocks: rows of coded subsampled luma in the block's area, minus 1
86:81     coef_rows         Coefficient rows that follow, 0 to 32; 0 for a block without residual
87        last_sb           The block is the last of its superblock
========= ================= ============================================================================

maxX and maxY are the AV1 limits of the plane (the frame's width and height in 4x4 units, less one sample, shifted for chroma), and y_frame is the block's row in the frame. The edge builder clamps above reads at column x + cols_to_edge - 1 and left reads at row y + rows_to_edge - 1, as AV1 does. cfl_cols_m1 and cfl_rows_m1 give the extent of luma that AV1 tracks as MaxLumaW and MaxLumaH, counted from the block's corner in subsampled luma samples and limited to the block's size. They are ignored in other blocks.

have_above and have_left must be set as AV1 derives them from the block's position, for every block and mode 14 included: have_above is 0 only for a block in the tile's first row, and have_left only for one in its first column. The edge builder takes a block's above-left sample from the corner store, which only the builds of blocks with these flags fill, so flags cleared against that rule can give a wrong corner sample to a later neighbour (Verification, section Write-back entries).

The descriptor is followed by its coefficient beats and then, when mode is 14 and filter_intra is 0, by its prediction beats. Coefficients come first because the tile adds prediction and residual sample by sample, and the residual of a block can start only once all its coefficients are in. The counts in the descriptor decide which beats follow, and their type fields are not checked. A block is 4 to 64 samples wide and high, with the aspect ratios and transform types that AV1 allows for the size.

Coefficient beats
~~~~~~~~~~~~~~~~~

A coefficient beat carries seven signed 18-bit dequantized coefficients, coefficient k in bits 18k+17 to 18k. Coefficients are sent in raster order inside the block, row by row, and a row holds min(w, 32) coefficients, since AV1 codes only the first 32 columns and rows of a 64-point transform. Rows continue from one beat to the next, and the last beat of a block is padded with zeros. A block with coef_rows rows has ceil(coef_rows * min(w, 32) / 7) coefficient beats. Rows after coef_rows are zero.

Coefficients must come from a conforming AV1 stream, so that every intermediate value of the transform stays within the ranges that AV1 requires. The tile does not detect a stream that breaks them.

Prediction beats
~~~~~~~~~~~~~~~~

A block with mode 14 is predicted outside the tile (palette or intra block copy). Its ceil(w * h / 12) prediction beats follow its coefficient beats and carry twelve 10-bit samples each, sample k in bits 10k+9 to 10k, in the order in which the tile returns the block's samples (see below). The last beat is padded with zeros. The tile adds the residual and writes the block back to its neighbor store and, for luma, to its CfL store like any other block.

Output beats
------------

out_sample holds four samples of one column of a transform block, rows r to r+3, sample i in bits 10i+9 to 10i. 8-bit samples are zero-extended.

====== ========== =============================================================
Bits   Field      Meaning
====== ========== =============================================================
1:0    plane      0 luma, 1 Cb, 2 Cr
7:2    column     Column of the samples, x modulo 64
13:8   row        Row of the first sample inside the superblock row (y plus its row in the block), modulo 64
14     last_tx    Last beat of the transform block
15     last_sb    Last beat of a block whose descriptor has last_sb set
====== ========== =============================================================

Blocks leave in the order of their descriptors. Inside a block, columns leave from right to left, and each column from top to bottom, in groups of four rows. Filter-intra blocks are the exception: their columns leave from left to right, each again from top to bottom. The order of beats inside a block is free for the loop filter, and the tile keeps this one.

A transform block of w x h samples gives exactly w * h / 4 output beats.

Reset
-----

core_rst_n is sampled on the rising edge of core_clk. While it is low, in_ready and out_valid are low from the first cycle, and no beat moves. Every block in flight and every beat held in the tile is dropped, and the configuration returns to its reset values. In the first cycle after core_rst_n returns high, in_ready is high, and a beat offered then is taken. The next stream starts a new tile, with a configuration beat or a descriptor; a stream that starts with a descriptor uses the reset configuration.

There is one clock and one reset, so no part of the tile is reset alone.

Shared resources
----------------

Requests can meet on the resources below. Each row gives the outcome.

==================================== ==========================================================================================
Resource                             Outcome
==================================== ==========================================================================================
Above-row word, partial writes       A block's bottom row is merged into each word it touches by a read-modify-write, so samples
                                     of other columns in the word keep their values. Write-backs are done in block order.
Above-row word, read and write       A block's above edge is read only after every earlier block of the same plane has been
                                     written back, so a read returns the latest write. A read never sees a partial write.
Left columns                         The same rule as the above row: a block's left edge is built after every earlier block
                                     of its plane is written back.
Above-left corner                    Held apart from the row and column stores, so that a later write-back to either does
                                     not change it. The corner read is the sample at (x - 1, y - 1) of the reconstructed plane.
CfL store                            A CfL block is predicted only after every earlier luma block has been written to the
                                     store. Writes of later luma blocks wait while a CfL block reads it.
Transpose store                      A block's row and column passes use their own part of the store. The order of its
                                     accesses is internal, and no block can see another's intermediates.
Configuration beat, blocks in flight in_ready stays low until every earlier block has left. Later blocks use the new values.
Reset, blocks in flight              Every block is dropped. No beat of a dropped block leaves after reset.
==================================== ==========================================================================================
