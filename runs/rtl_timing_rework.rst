RTL timing rework
=================

Placed at SS (run place-1), the tile missed timing by 647 ps, and the clock tree (run cts-1) took it to -803 ps. The worst paths were the edge builder's write-enable decode into its clock gates, the DC dividers' start logic fed straight from the edge builder's descriptor, the transform's products and sums, and the predictor's combinational edge release. Each unit was then reworked on its own against one measure, scripts/unit_timing.sh: the unit synthesized alone with the tile's settings and timed at SS with ideal clocks and no wires. A unit passes with at least +200 ps between registers, since placement added 200 to 600 ps of wire and fan-out, and at least +450 ps at every clock-gate enable, since a gate's clock arrives ahead of its registers once the tree is built. The whole-tile bench stayed bit-exact through every change, and its figures did not move.

========================= ================ ================ ================ ================ ================ ================
Unit                      Worst slack      Worst slack      Worst enable     Worst enable     Cells            Cells
                          before (ps)      after (ps)       before (ps)      after (ps)       before           after
========================= ================ ================ ================ ================ ================ ================
edge_builder              +3               +295             +163             +542             40,130           36,429
inverse_transform         -172             +257             +71              +525             56,783           46,792
predictor                 +121             +232             not measured     +492             70,826           69,619
reconstruction            +120             +270             +326             +528             not measured     not measured
input_parser              +470             +502             +499             +539             not measured     not measured
========================= ================ ================ ================ ================ ================ ================

Edge builder. The write strobes for the corner stores, left store, edge arrays and write-back slots were decoded from registers through the left-column dependency compare, the write-back queue read and the block-end compare, about 12 levels ahead of about ten clock gates. The decodes are now registered: write-back groups are classified as they enter the queue, whose head is a fixed register, the above-row wait is registered whole, the left-row compare is taken at the build start, and the next-entry-free flag comes from the next state. Between registers the limit was the carry chains of the edge filter, upsampling and corner filter, which the logic optimizer maps as ripple adders. Their addends are now reduced to two in the stage before, and the final adds are split in halves. Wide selects are predecoded so that no register drives more than 90 loads (681 before).

Inverse transform. The long paths were the engine's product stage (18 x 8 Booth multipliers, about 1,100 ps), its 36-bit sum with the rounding, clamp and merge behind it, and the four-point pipeline. Every multiply is now rows of a carry-save sum, reduced by 3:2 compressors over two stages; Round2 by 12 is the integer part of the last two rows plus the carry out of their fraction; wide adds use 7-bit carry-select blocks. The issue stage decides the next operation and its hazard a cycle ahead, and microcode reads are registered into a three-word buffer. The four-point pipeline gained a stage, and a bypass for the first 4x4 column keeps its rate. The Walsh-Hadamard step of the engine was dead (lossless blocks are always 4x4 and take the four-point path), and it is gone with the engine's separate ADST4 unit.

Predictor. edge_release is registered, the descriptor is copied at acceptance and the engines start a cycle later. The DC average registers its block constants at the start, keeps its chunk sums in carry-save form and divides in four stages, with one reciprocal multiplier for both divisors. The directional engine registers its table entry at the start and derives the block constants in a setup cycle, and its window selects are one-hot. The CfL and non-directional datapaths reduce their sums to two vectors ahead of one carry chain.

Reconstruction and input parser. The add and clip now splits the residual at bit 10, so that only a 10-bit add stands ahead of the clip. The pairing state and partner sum are looked up as a group enters the write-back stage, from a slot carried one-hot through the prediction buffer. The output queue writes every beat into a ring with a read side of its own, so that out_ready meets only registers, and sync_fifo keeps its occupancy as a thermometer with one-hot ring pointers. The parser writes input beats into a two-entry ring ahead of its head register. The tile's output and the parser's input each gained a cycle of latency, which no bench figure shows.

Not reached: the stream ports are three gates from their registers (out_ready and in_valid), not one or two, because synthesis sees every input arriving at time zero; the logic optimizer moves a unit's worst slack by 30 to 50 ps between otherwise equal runs; the transform's register-file read selects still drive about 640 loads a bit; and the bench's twelve runs now take 44 to 56 s, over the 40 s that gatesim and mutants assume.

The mutant check of commit 843c492 then stopped before drawing a mutant, because its reference run of the RTL as Yosys reads it failed where the bench on the RTL itself passed:

.. code-block:: text

   error run: with no mutant on, run test=workload of recon_tile_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 63652: beat 4816 expected plane 1 column 35 row 8 last_tx 0 last_sb 0 samples 3ff 2b0 2be 308, got plane 1 column 35 row 8 last_tx 0 last_sb 0 samples 393 32f 273 1cd

The same bench with one unit at a time taken from Yosys's reading (the rest from the RTL) failed only with the predictor, and within it only with pred_cfl. Its row-quarter select indexed the stored word with a size cast, word[4'(4 * q + i)]. The cast keeps the sign of the int expression, so Yosys read indices from 8 to 15 as negative and out of range, while Verilator took the four bits as unsigned. Synthesis reads the RTL as Yosys does, so the netlists of synth-2 and place-2 carry that fault. The index is now (4 * q + i) % 16 (commit 8f3c778), with which the predictor as Yosys reads it passes the workload run, and the mutant check passes its bars (27 of 30, 16 of 20). Runs synth-3 onwards are on that RTL.
