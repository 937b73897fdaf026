Inverse transform
=================

The inverse transform unit (inverse_transform) computes the AV1 2-D inverse transform of each block (AV1 Bitstream and Decoding Process Specification, section 7.13.3) and returns the residual in the block's sample order. It has two datapaths. A microcoded 1-D engine carries the row and column passes of every block larger than 4x4, with the four transpose SRAMs between the passes. A hard-wired four-point pipeline carries both passes of 4x4 blocks, with a flop transpose between them, and the engine's ADST4 steps. Blocks leave in header order, whichever path they take.

Every multiply is built as rows of a carry-save sum, one row per booth digit or per nonzero digit of a constant, and is reduced by 3:2 compressors over two stages. Round2 by 12 is then the integer part of the last two rows plus the carry out of their 12 fraction bits. Additions wider than about 12 bits are written as carry-select adders of 7-bit blocks (add_select in itx_pkg), because synthesis maps a plain adder as a ripple chain whenever that meets its own delay target, and such a chain does not fit in a stage.

Engine
------

The engine (itx_engine) holds a batch of 1-D transforms of one pass in a register file of 64 entries of 20 bits. A batch is 64/n transforms of n points, so one transform of 64 points, two of 32, and so on. Each cycle the engine issues at most one microcode word to one transform of the batch. A word holds one rotation, one sum and difference, one scale or one ADST4 step, plus a second sum and difference. The word is issued to every transform of the batch before the next word, which hides the pipeline latency for batches of four transforms or more. A scoreboard bit per entry stops a word that reads an entry still in flight.

The operation that may issue in the next cycle is the current one, the next transform of the current word, or the first transform of the following word. The entries and the hazard of all three are found a cycle ahead, from the scoreboard as it will be after this cycle's claims and releases, and the issue decision selects one of them. The decision is therefore a register and a gate, and none of the registers it steers is clock gated. Microcode words pass through a registered store read into a buffer of three words. While the engine is idle the store reads the first word of the pass's program, so a run issues its first word two cycles after it starts.

The program store holds the step loops of AV1 section 7.13.2 for DCT4 to DCT64, ADST8 and ADST16, unrolled at elaboration. ADST4 words go from the read stage to the four-point pipeline, whose rounded results return to the write-back three cycles later. The identity transforms and the rectangular scale (2896/4096) are elementwise multiply passes. The input permutation of each kernel is applied when a row or column is loaded into the register file, and the output permutation and the ADST sign flips when it is read out.

============== ==================================================================
Stage          Work
============== ==================================================================
issue          selection of the candidate operation, its entries and hazard
read           64:1 register file reads (complemented for a negated output),
               booth digits of the four factors
product        eight booth rows per product, two products per output, reduced
               with a row of carries and rounding to four rows
sum            two rows, their integer parts and the carry out of the fraction,
               second sum and difference
write-back     integer part plus carry (Round2 by 12), merged with loads and
               ADST4 results (registered)
register file  range clamp (the kernel range, or 20 bits after a scale), write
               of up to four entries, scoreboard released a cycle earlier
============== ==================================================================

Four-point pipeline
-------------------

The four-point pipeline (itx_four_point) takes one row or column of four values a cycle. It contains DCT4, ADST4, the 4-point identity and the Walsh-Hadamard transform as sums of constant products. AV1's 4-point transforms have a single rounded multiply stage followed by butterflies, and both are taken in the sums stage. A rounded value is the integer part of its two rows plus the carry out of their fraction bits, so a butterfly adds integer parts and carries. The Walsh-Hadamard steps are written as sums over the inputs scaled by 2048, so that the same rounding shift gives the halving of the lifting step.

========= ===============================================================================
Stage     Work
========= ===============================================================================
operand   row from the coefficient queue (clamped to 16 bits for 8-bit video), or column
          from the flop transpose; an engine ADST4 word bypasses this register
products  rows of the constant products of each kernel, reduced to four rows per output
sums      two rows per output, integer parts and fraction carries, butterflies (DCT and
          Walsh-Hadamard), rounding of the column shift
final     one addition per output; the engine takes its ADST4 results here
result    clamp to 16 bits (row pass) or shift by 4 (column pass), written to the flop
          transpose or to the output queue
========= ===============================================================================

For the column pass of a DCT the clamp to 16 bits is taken after the rounding shift, where it limits the result to -2048 and 2048. The outcome is the same, and one adder less lies in the stage.

Pass schedule
-------------

A header is taken once the block before has sent its last transfer into the output queue. After a 4x4 block it is taken as soon as the last column has entered the four-point pipeline, and a block of another kind then waits for those columns before its first output.

Blocks with coef_rows = 0 give w*h/4 transfers of zeros, one a cycle, without a transform.

A 4x4 block sends its coefficient rows into the four-point pipeline as they arrive, one a cycle. Rows after coef_rows are not sent, because the flop transpose is cleared when the header is taken. The columns follow in output order, one a cycle while the output queue has room. The first column enters in the cycle that the last row is written, and takes that row from the pipeline rather than from the flop transpose. The rows of the next 4x4 block enter the pipeline in the cycle after the last column of the block before.

Every other block runs its row pass in batches. A batch is loaded from the coefficient queue four values a cycle, scaled when the block is rectangular (2:1), run, and unloaded four values a cycle through the row shift and the clamp between the passes into the transpose store. The row shift takes the cycle after the register file read and the clamp the cycle after that, so the store write of a row comes three cycles after its request. The row flush ends when the reads are done, because the next batch loads the engine rather than the store, and the column pass reads the store a cycle after the last write. Rows after coef_rows are skipped. The column pass then runs in batches loaded from the transpose store, with the entries of rows after coef_rows set to zero on load. The columns are unloaded in output order, with the flips applied, through the column shift into the output queue. Load, run and unload of a batch follow one another.

Transpose store
---------------

The four SRAMs g_store[0..3].u_transpose hold the row-pass results of one block as 16-bit values, four to a word. The value of row r and column c is kept in SRAM r mod 4, at address 16 * (r / 4) + c / 4, in lane c mod 4. A row-pass unload writes four values of one row to one SRAM. A column load reads the same word address from all four SRAMs and takes the lane of its column, which gives four rows of one column. At most 32 rows of 64 columns are held, since AV1 codes no more rows, so addresses 128 to 255 are not used.

Reads and writes of the store meet as follows.

============================== ===================================================================
Case                           Outcome
============================== ===================================================================
Row unload and column load     The column pass of a block starts after its last row unload has
of one block                   been written, so a read always returns the row-pass result.
Column load and the next       The next block is taken only after the last column of the block
block's row unload             before has been unloaded, so a block never sees another's values.
4x4 blocks                     The SRAMs are not used. The flop transpose is cleared and written by
                               the next 4x4 block only after the last column of the block before
                               has been read into the pipeline.
============================== ===================================================================

Rate and latency
----------------

The figures below were measured in the unit testbench with four back-to-back dense DCT_DCT blocks of each size at 10 bits, with no back-pressure.

======= ================== ==================
Size    Cycles per block   Samples per cycle
======= ================== ==================
4x4     14                 1.14
8x8     238                0.27
16x16   1170               0.22
32x32   5634               0.18
64x64   19938              0.21
======= ================== ==================

Over the mixed suites of the testbench (every size, type and bit depth, with gaps and back-pressure) the unit returns 0.25 to 0.27 samples a cycle. A 4x4 block's last transfer leaves 13 cycles after its last coefficient beat when the unit is otherwise idle and res_ready is held high.

The rate of the larger blocks is set by the engine, which issues one rotation a cycle. A dense NxN DCT block needs 8R/N rotations a cycle at four samples a cycle, where R is the number of rotations of an N-point DCT (5, 13, 33 and 81 for 8 to 64 points). That is five to eight rotation units with their sum and difference units, fed from a register file split into lanes that run the same program on different rows, and a transpose store split into two halves so that the column pass of one block overlaps the row pass of the next.
