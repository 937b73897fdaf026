Edge builder
============

The edge builder (edge_builder) keeps the reconstructed neighbors of the blocks still to come and prepares, for each descriptor, the above and left edge arrays of AV1 section 7.11.2 (AV1 Bitstream and Decoding Process Specification). It takes every reconstructed group on the wb stream, writes the block's right column and bottom row into the neighbor store, and captures the corners that those writes would otherwise lose. A block's edges are built as soon as no earlier block of the same plane still owes a write to a location that the block reads, and they are presented on the edge stream until the predictor releases them.

Neighbor store
--------------

================== ============================== ============================================================
Store              Implementation                 Organization
================== ============================== ============================================================
Above row, luma    SRAM u_above_luma, 256 x 256   Word = column / 16, lane = column mod 16, 16-bit lanes with
                                                  the sample in the low 10 bits (4,096 columns)
Above row, chroma  SRAM u_above_chroma, 256 x 256 Word = column / 8, lanes 0 to 7 hold Cb and lanes 8 to 15
                                                  hold Cr of the same 8 columns (2,048 columns of each)
Left columns       Flops (edge_left_store)        128 luma, 64 Cb and 64 Cr rows, indexed by the descriptor's
                                                  y, written and read in groups of 4 rows
Corner store A     Flops (edge_corner_store)      32 luma, 16 Cb and 16 Cr entries, indexed by y / 4
Corner store B     Flops (edge_corner_store)      32 luma, 16 Cb and 16 Cr entries, indexed by (x mod 128) / 4
                                                  for luma and (x mod 64) / 4 for chroma
================== ============================== ============================================================

Each corner entry is a 10-bit sample and a valid bit. Reset and a configuration change clear every valid bit. The samples themselves are never cleared.

Write-back
~~~~~~~~~~

Groups from the wb stream enter a queue of two. The unit keeps an entry for every block whose edges have been built and whose writes are not all done, in block order. Each group is placed in its block as it enters the queue, by the entry at the head, or by the next entry when the group ahead of it ends the head block. Its place (right column, bottom row, last group of the block, last column of a word) is queued with it, and the head of the queue is a fixed register, so the group at the head is acted on from registers. A group of the block's right column is written into the left store while it is at the head of the queue. When it waits there for a merge slot, the same samples are written again.

The bottom row is collected one sample a column (the last lane of the bottom group) into a staging word. When the block's last column of a word is in, the word is merged into the above SRAM by read-modify-write, because the SRAM has no write mask: read in the first cycle, data in the fourth, merged and written in the same cycle. One merge runs per SRAM, and the next word of the same SRAM is taken in the cycle of the write.

SRAM requests of the write-back have priority over edge reads, which wait for a free cycle.

Scoreboard entries
~~~~~~~~~~~~~~~~~~

Six entries are kept. An edge build starts only when the next entry in order is free.

=================== ========================================================================
Field               Use
=================== ========================================================================
plane, x, y         Block position (y inside the superblock row)
right column, rows  Last column, first and last row group and end row, used to decode wb groups
left to right       Filter-intra order, the right column comes last
owes right          Set at the build, cleared when the bottom group of the right column leaves
                    the queue
owes bottom         Set at the build, cleared in the cycle of the block's last merge write.
                    The entry is free while it is clear
=================== ========================================================================

Corner capture
--------------

The above-left sample (x - 1, y - 1) of a block may have left both the left store and the above row by the time the block is built, because the block to its left writes the above row at column x - 1 and the block above writes the left store at row y - 1. It is kept in two stores, both written while a block's edges are built.

Store A is written when a block at (x, y, w, h) with have_above reads its above row. AboveRow[w - 1] as read from the store, before replication, is the corner of position (x + w, y) and goes to A[y / 4] with its valid bit set. The merge of the block's own bottom row would have found the same value at column x + w - 1, because no other block writes that column of the above row between the two.

Store B is written in the same way from the left column. When a block with have_left reads it, LeftCol[h - 1] as read from the store is the corner of position (x, y + h) and goes to B[x / 4], unless y + h is the end of the store's rows. The block's own right column would later overwrite that row of the left store, and no other block writes it in between.

When the read at column x + w - 1 or row y + h - 1 is clamped at the frame's edge, the entry holds the last sample read. No block starts at x + w or y + h in that case, so the entry is not used.

When the edge build of a block at (x, y, w, h) starts, its corner is A[y / 4] if valid and B[x / 4] otherwise, and the valid bits of A[y / 4] to A[(y + h) / 4 - 1] and of B[x / 4] to B[(x + w) / 4 - 1] are cleared in the next cycle, modulo the store size. The block's own writes to A and B come no earlier and take priority over the clear. A capture is registered with its entry and reaches the store in the next cycle, still at least two cycles before the next block's lookup. In AV1 decoding order (z-order of coding blocks, raster order of transform blocks inside a coding block), when a block has both neighbors, either the block to its left started at row y, and its build wrote A[y / 4], or the block above started at column x, and its build wrote B[x / 4].

Dependency rule
---------------

A block waits only while an earlier block of the same plane still owes a write to a location that the block reads. The locations are:

* the left-store rows y to y + n - 1, with n the left rows read before replication, when have_left is set. An earlier block owes the rows of its right column from its build until the bottom group of that column has left the queue.
* the above-row columns x to x + m - 1, with m the above columns read before replication, when have_above is set. An earlier block owes the columns of its bottom row from its build until the cycle of its last merge write.

A CfL block (mode 13) also waits until every earlier luma block has completed its last merge write. The corner stores need no condition of their own, because they are written only by edge builds, which run one at a time in block order.

The above-row condition is checked before the build starts. The left-store condition is checked before each read of the left column, so that the above row can be read while the block to the left is still being written back.

Both conditions are prepared a cycle ahead of their use. The above-row condition is registered whole, from the waiting descriptor's range compared with every entry and from the entries that will still owe a write in the next cycle, which leaves out an entry whose last merge write takes place in that cycle. The block's left-store rows are compared with every entry when its build starts, and the resulting bits are combined with the owed flags in each cycle. No entry changes in between, because entries are written only at a build start.

The rule is safe for the following reasons. All writes to the neighbor store happen in block order, after the writing block's edges have been built, so a later block can never write a location before an earlier one reads it. A read is held back until every earlier block that writes the same location has done so, and no block after the reader can have written it yet, so the read finds exactly the value that the reader expects. The corner entry a block reads was written by the build of the block to its left or of the block above. In AV1 decoding order no block built between that build and the reader's covers the entry's rows (store A) or columns (store B) in the same superblock row, so none clears it. The left store is indexed by the row inside the superblock row, so a block may also wait for a block of the previous superblock row that owes the same rows. This only delays the block. A read requested in the cycle after a merge write reaches the macro after the write, so the last merge write releases the blocks below in its own cycle.

Edge build
----------

The descriptor waits in a slot. Its angle class and the angle's distances from the vertical and the horizontal are looked up from the mode and the angle delta as the slot loads, together with the above and left sample counts wanted. In the cycle after the slot loads, every value the build needs is registered from it (availability, spans and clamps, filter strengths, upsampling, group counts, scoreboard ranges), and in the cycle after that the above-row range is compared with the scoreboard. The build starts in the first cycle, from the third after the slot loads, in which the above-row condition is clear, a scoreboard entry is free, and the build buffer is free or is being copied to the presented buffer in that cycle. The last groups of the two arrays are set at the start from the group count.

Both edges are produced in groups of four samples, AboveRow[4g .. 4g + 3] and LeftCol[4g .. 4g + 3] in group g, for g from 0 to (w + h) / 4 - 1. The filter looks one group ahead and upsampling two, so an edge with the edge filter is fed one more group and an upsampled edge whose samples cover every group two more. These extra groups read nothing.

Above groups are requested one a cycle while the SRAM is free. Each reads its own word, which is in the wrapper's read register exactly three cycles later. Whether a stream has groups left, and the word, lanes and left position of its next group, are kept in registers that advance with each request. Left groups are read from the flops through a one-hot entry select registered a cycle ahead. When the block has both neighbors and its corner needs no filter, the left column is a stream of its own and each group is read in the cycle it is requested, as soon as the left-store condition clears. Otherwise the left groups go with the above groups through the same three stages, because the missing edge is replicated from the first sample of the other one and the corner filter needs both first samples.

================ =====================================================================================
Stage            Work
================ =====================================================================================
prepare          block values registered from the slot
compare          above-row range compared with every scoreboard entry
start            corner lookup, scoreboard entry written, left-store rows compared with every entry,
                 first positions registered
clear            corner valid bits of the block's rows and columns cleared, looked-up corner registered
request          above word address with the clamp at x + cols_to_edge - 1, left position with the
                 clamp at y + rows_to_edge - 1, replication lanes, left-store select of the next read
SRAM             request, macro access, read register (three cycles, above only)
arrive           lane select, availability, replication and base values, store A and B capture,
                 corner filter inputs, reach of the last filtered sample into the group's window
raw              group history of each array (a left column built on its own arrives here directly),
                 clamp positions and the strength of each lane
pair             5-tap filter addends with the clamp at the last filtered sample, reduced to two
filter           rounding and sum registered as the filtered history, or the raw group when the edge
                 is neither filtered nor upsampled
write            filtered group written into the build buffer, upsampling addends reduced to two
upsample         upsampled pairs summed, clamped and written into the build buffer
copy             build buffer into the presented buffer, edge_valid raised
================ =====================================================================================

The corner filter is applied from the first above and left samples in the cycle after the first group arrives. It changes the corner only when both neighbors exist, and then the unfiltered corner is the looked-up one, so its term 6u + 8 is formed before the first group. In every other case the filter is given 16u + 8 alone, which returns u. The looked-up corner takes the same path in the cycle after the start. The corner is held outside the build buffer and placed at AboveRow[-1] and LeftCol[-1] (or AboveRow[-2] and LeftCol[-2] when the edge is upsampled) when the buffer is copied.

The build buffer is copied in the cycle after its last write: two cycles after the last group of an edge without filter, four with the filter, five with upsampling. The copy needs the presented buffer to be free or released in the same cycle, and edge_valid is raised in the next cycle. The next build can start in the cycle of the copy.

Register banks
--------------

Almost every bank is written under an enable and holds its value otherwise, so a clock gate inferred from the enable replaces its hold multiplexer. Every enable is a register or a few gates of registers, because the gate's clock arrives ahead of the clock of its flops. Stages that are read only in the cycle after they are loaded (the filter pair sums, the upsampling sums, the corner filter inputs, the block values prepared from the slot and the read positions) load in every cycle and have no enable.

======================================= =========== ==================================================
Bank                                    Flops       Write enable
======================================= =========== ==================================================
Presented buffers (2 arrays)            2,600       copy, one enable for the whole bank
Build buffers (2 arrays)                2,580       one per group of four entries or upsampled group
Left store                              2,560       one per group of four rows
Corner samples, stores A and B          1,280       one per entry
Write-back staging and merge slots      about 550   staging word per bottom group, slot per merge
Scoreboard entries and wb queue         about 430   one per entry, one per queue slot
Descriptors and block values            about 430   descriptor taken, build start, copy
======================================= =========== ==================================================

Cycles
------

The figures were measured with the unit testbench. The first column is the time from the descriptor transfer into an idle unit to edge_valid, the slowest of each size over every mode. The other two are the loop latency, counted from the wb transfer that completes the last owed write to edge_valid of the waiting block, with a predictor that releases at once and a reconstruction that returns one group a cycle. Right neighbor means that this transfer was the bottom group of the right column of the block to the left. Block below means that it was the last group of the block above, whose merge follows.

======= ============== =============================== ===============================
Size    Idle unit      Right neighbor, median (max)    Block below, median (max)
======= ============== =============================== ===============================
4x4     16             9 (53)                          13 (18)
8x8     18             12 (24)                         15 (27)
16x16   21             15 (19)                         19 (24)
32x32   29             23 (61)                         27 (55)
64x64   45             42 (44)                         46 (46)
======= ============== =============================== ===============================

A 4x4 right neighbor waits 6 cycles when its edges are neither filtered nor upsampled and about 10 when one of them is upsampled. The maximum values include blocks that waited for the build buffer or for the SRAM port behind write-back merges, not only for their own dependency.
