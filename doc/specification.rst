Specification of recon_tile
===========================

recon_tile is the intra reconstruction tile of a phone AVIF image decoder. The entropy decoder on its west edge sends transform-block descriptors and dequantized coefficients. The tile predicts each block from its reconstructed neighbors, inverse-transforms its residual, adds the two, clips the sum to the bit depth and sends the samples east to the loop filter. It handles 4:2:0 and monochrome images at 8 and 10 bits, in tiles up to 4,096 luma samples wide, with 64x64 and 128x128 superblocks. Results are bit-exact to the AV1 reconstruction process (AV1 Bitstream and Decoding Process Specification, sections 7.11.2, 7.11.5 and 7.13). Palette and intra block copy stay upstream, and their prediction samples enter the tile as prediction beats.

The tile is hardened flat on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). The ports, beat formats, sample order and reset behaviour are specified in the interface document. This document gives the design behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Instance
     - Function
   * - input_parser
     - u_parser
     - Skid buffer, beat decoding, configuration registers, descriptor and transform-header queues, coefficient buffer, unpacking of prediction beats
   * - edge_builder
     - u_edge
     - Neighbor store (above rows in two SRAMs, left columns and corners in flops), a scoreboard of the writes that earlier blocks still owe, AV1 edge preparation with availability, replication and clamps, corner filter, edge filter and upsampling, two edge buffers
   * - predictor
     - u_pred
     - Directional prediction in LANES lanes, DC, smooth, Paeth, CfL with the CfL store, the filter-intra patch engine with its reorder buffer, and prediction beats passed through a skid register of one sample
   * - inverse_transform
     - u_itx
     - One microcoded 1-D engine for the row and column passes of blocks larger than 4x4, with the transpose store in four SRAMs, and a hard-wired four-point path with a flop transpose for 4x4 blocks
   * - reconstruction
     - u_recon
     - Adds prediction and residual, clips, output queue and tags, write-back to the neighbor store, subsampled luma to the CfL store
   * - recon_tile
     - (top)
     - Clock gates, reset gating of in_ready and out_valid, scan ports

Blocks flow through the units in stream order. The parser splits each block into a descriptor for the edge builder and a header with coefficients for the inverse transform. The edge builder builds the block's edges once no earlier block still owes a write that they read, and hands them to the predictor. The predictor and the inverse transform each produce the block's samples in the block's sample order, four a transfer, and reconstruction pairs them. Units hand on through valid/ready streams. Most of their valids and readies come from registers; the predictor's edge release is the exception, a function of its engines' state.

The predictor's ready for prediction samples (ext_ready) is one of those registers. While it was formed from the head of the block queue, the path from the head through the parser's ready logic to its in_ready register and clock-gate enables crossed the die twice and missed setup at SS by 103.6 ps after global route (run grt-11). A sample that reaches the predictor while the head cannot take it now waits in a skid register of one sample, and the ready stays low while it is held. Samples still pass at one a cycle, and a sample that the head can take passes the skid register in the same cycle, so no latency is added. The other readies into the parser come from registers of the edge builder and the inverse transform, or from the transform's idle state.

Sample order
~~~~~~~~~~~~

Every unit produces a block in the order in which it leaves the tile. Columns run from right to left and each column from top to bottom, four rows a group. The right column, which is the next block's left edge, is written back first. The column pass of the inverse transform can take its columns in any order, and the predictor produces the same order for every mode, so reconstruction needs no reorder buffer.

Filter-intra blocks run left to right, because each 4x2 patch depends on the patches to its left and above. The predictor reorders their patches into column groups in a buffer of four columns of up to 32 samples; a fourth column lets each new column take the slots that the one before has just given up, so the addressing stays fixed.

Neighbor store
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Store
     - Size
     - Contents
   * - Above row, luma
     - fakeram7_256x256
     - 4,096 samples, 16 samples of 16 bits a word, a sample in the low 10 bits
   * - Above row, chroma
     - fakeram7_256x256
     - 2,048 Cb and 2,048 Cr samples, a word holding 8 Cb and then 8 Cr samples of the same 8 columns
   * - Left columns
     - flops
     - 128 luma rows, 64 Cb and 64 Cr rows, indexed by the row in the superblock row
   * - Corners A and B
     - flops
     - For each plane, a row-indexed and a column-indexed store of above-left samples with a valid bit

A block's bottom row is merged into the above store by read-modify-write, since the SRAM has no write mask. Its right column goes to the left store.

A block's above-left sample (x - 1, y - 1) may have been overwritten in both stores by the time the block is built, because the block to its left writes the above store at column x - 1 and the block above writes the left store at row y - 1. The edge builder therefore keeps corners apart. When a block at (bx, by, bw, bh) reads its above row, the sample it reads at column bx + bw - 1 is the corner of position (bx + bw, by) and goes to store A at index by / 4. The sample it reads at left row by + bh - 1 is the corner of position (bx, by + bh) and goes to store B at index bx / 4 (modulo 128 luma and 64 chroma columns). No other block writes those locations between the read and the overwrite. A block at (x, y) takes A[y / 4] if it is valid and B[x / 4] otherwise, and then clears the entries that its own area covers. AV1 decoding order (z-order of coding blocks, raster order of transform blocks inside a coding block) leaves the decoded area a staircase, so when a block's left and above neighbors are both available, the block to its left started at row y (store A holds its corner) or the block above started at column x (store B holds it). Reset and every configuration beat clear every valid bit.

Dependencies
~~~~~~~~~~~~

A block waits only while an earlier block of the same plane still owes a write to a location that the block reads: its left-store rows, which an earlier block owes until its right column has been written back, and its above-row columns, which an earlier block owes until its bottom row has been merged. A CfL block also waits for every earlier luma block. The right column leaves first, so a right neighbour can be built while most of the block to its left is still in flight. Blocks of other planes proceed meanwhile. The document Edge builder gives the rule in full, why it is safe, and the cycles of an edge build by block size.

CfL store
~~~~~~~~~

The CfL store (fakeram7_64x256) holds the subsampled luma ((sum of a 2x2 area) << 1, 13 bits in a 16-bit slot) of a 64x64 luma area, indexed by luma position modulo 64. Reconstruction writes it as luma leaves. A CfL block waits until the store's write queue has drained, sums its area with coordinates clamped to the coded extent that the descriptor gives (cfl_cols_m1, cfl_rows_m1), as AV1 replicates the last coded row and column, and then predicts. Reads have priority over writes while a CfL block runs.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_edge, u_above_luma
     - fakeram7_256x256
     - 33.25 x 84.0
     - Luma above row
   * - u_edge, u_above_chroma
     - fakeram7_256x256
     - 33.25 x 84.0
     - Cb and Cr above rows
   * - u_itx, g_store[0..3].u_transpose
     - fakeram_256x64
     - 16.72 x 42.0
     - Transpose store, 16-bit intermediates, four a word
   * - u_pred, u_cfl_store
     - fakeram7_64x256
     - 33.25 x 46.8
     - Subsampled luma for CfL

Every macro is single-port, with read data one cycle after the address, and sits behind a wrapper (sram_256x256, sram_256x64, sram_64x256) whose input and output registers stand next to it. A request presented in cycle t is registered at the macro's pins at the next edge, read at the one after, and its data is in the wrapper's output register from cycle t + 3, held until the next read. Their Liberty is typical only, so timing derates them by 10%, and any figure that rests on them is an estimate. fakeram7_64x256 ships without a behavioural model, and the project's own model of it (with those of the two other macros, whose shipped models OR a write into the old word) is in sim/.

Clocking, reset and test
------------------------

core_clk is the only clock. Each unit runs on its own clock gate (wrapper clock_gate around ICGx1_ASAP7_75t_R), enabled by the unit's activity or by reset, since a gate that stayed closed in reset would leave its unit's state uncleared. The activity terms (the unit's own busy state and the valid signals offered to it) are registered on the free-running clock one cycle ahead of the cycle that they open, and the register drives the gate, since the terms cross the tile and the gates sit early on the clock tree (a combinational enable missed setup at the gates by up to 570 ps after global route in run grt-3). A unit that was asleep therefore wakes one cycle after a valid reaches it, and until then its ready outputs are held low at the top, so that nothing is taken while its clock is off. The edge builder, which clears its arrays in the cycle that marks a new tile, also wakes while a configuration beat waits at the parser's head (cfg_pending). The gates' test enable is scan_en. Synthesis also infers a gate for every register bank of four or more flops written under one enable (607 gates in run synth-3), and the scan stitch joins their test enables to scan_en, so that every flop shifts. At the floorplan each inferred gate is merged with its unit's gate: it takes the unit gate's input clock, and the AND of both enables (flow/merge_clock_gates.tcl). The gated clock is the same, because both gates latch while the clock is low and each has scan_en as its test enable. The unit gate keeps the registers without an enable of their own.

core_rst_n is synchronous. It clears control state, queues, the scoreboard and the corner valid bits, and leaves datapath registers and the memories as they are. The interface document gives what is seen at the ports. A reset of one cycle must clear every unit, so the reset's term of each gate enable is a single-cycle path from the pin, which the port budget starts 150 ps after the registers' mean clock, to gates that sit some 170 ps ahead of that mean on the tree. Placement therefore feeds the reset to the five unit enables and to the two port gates (in_ready, out_valid) on buffers of their own from the pin (flow/reset_feeds.tcl), off the shared tree of the synchronous resets, which had taken them through the east edge; and after the tree every gate enable, the unit gates' and the merged gates' ANDs, is rebuilt as a balanced buffer tree of fanout 16 (flow/enable_trees.tcl), in place of the chains of up to eight buffers that slew repair leaves on such nets.

The clock tree is built after placement (flow/recon_tile/cts.tcl) from BUFx4 to BUFx16f in LVT, with sink clusters of up to 24 within 40 um, estimated on M5 wire, whose resistance is under half of the platform's default estimate. Before it is built, every clock gate with more than 48 registers is cloned by location, each clone taking a group of up to 48 registers split at the median of the longer side (flow/clone_clock_gates.tcl), so that all gates sit at one level of the tree, each with a shallow tree below it. The builder balances the gates' branches. Only the root nets carry a non-default rule (double spacing). The SRAM clock pins are held off the tree while it is built, since the builder would otherwise put the seven macros on a tree of their own. Each then gets a clone of its unit's gate beside its pin, hung on the trunk above the gates at the net that brings the pin nearest 60 ps ahead of the mean latency of the registers at that SRAM's pins. The early clock gives the SRAM's read data that much more time and its inputs that much more hold margin, which the macros need (about 50 ps of hold at every corner). The scan chains are stitched again once the tree stands, each taking its own flops leaf by leaf, so that a shift step crosses clock skew only where the chain moves to another leaf. The project's clock report (scripts/clock_report.tcl) gives latency and skew at the registers and at the SRAM pins at SS and FF, each corner in a session of its own. After routing, make eco takes every clock buffer under which all registers arrive more than 40 ps before the registers' mean at SS, and no SRAM, to RVT (flow/recon_tile/eco_swap.tcl), which delays those branches by about 6 ps a level at SS and 2 ps at FF without moving a cell; sign-off holds the port registers within 50 ps of their mean.

Scan is full. Every flop is a scan flop (SDFH, which has only an inverted output, so data inverts along a chain), in 16 chains balanced by length and stitched by location, from scan_in to scan_out on the south edge. Mode func holds scan_en at 0. Mode shift clocks core_clk at 200 MHz and times scan_en as an input that changes within 1 ns after a rising edge (input delay 0 to 1,000 ps), so its tree to every SE pin and clock-gate test enable is checked at SS and FF. The flow times only the tree's hold, from an input delay of 0.

Power
-----

The supplies are VDD and VSS. Standard-cell rails run on M1 and M2, straps on M5, M6 and M7 (5.4 um pitch on M5 and M6, 21.6 um on M7), and a mesh of M8 and M9 at 10.8 um whose M9 straps are the block's supply pins. At 10.8 um every bump pad of the drop analysis below covers an M9 strap of its own rail. M8 at 21.6 um left the north rows, under the SRAMs' draw, 2.7 to 2.9% below the supply, since they drew through the M7 straps alone over up to 22 um (run record The grid's half-pitch M8 straps). M8's pattern starts with VDD and is offset so that the last strap of each rail lies within 7 um of the north edge (VDD at y = 168.68 um, VSS at 172.28 um). Signals route on M1 to M7 only. M5 straps cross every SRAM and connect down to its M4 supply stripes.

Static IR drop must stay within 2% of the supply on each rail (14 mV at TT, 0.7 V), with the workload's activity and the macro powers below, which are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Power each (mW)
     - Power (mW)
   * - fakeram7_256x256
     - 2
     - 8.0
     - 16.0
   * - fakeram_256x64
     - 4
     - 3.0
     - 12.0
   * - fakeram7_64x256
     - 1
     - 3.0
     - 3.0

For the drop analysis the block is fed as it sits under the package's bump array: bumps of each rail 50 um apart in both directions, VSS offset from VDD by half a pitch, each a 16 um pad, with a feed point every 4 um along each M9 strap of the pad's rail under the pad (flow/power_sources.tcl writes them from the floorplan's grid into signoff/power_sources.toml, which the sign-off configuration includes; 187 points on VDD and 170 on VSS for the outline of 349.92 x 176.04 um). A feed over every M9 strap along its whole length would hide the drop along the thin top layer.

The transpose stacks are the densest spots, at 3 mW in 702 um2 for each 256x64 (4.3 W/mm2), ahead of the above-row SRAMs (2.9 W/mm2). The M5, M8 and M9 pitches are therefore set over the stacks, with at least two M5 straps per rail across each 256x64.

Vt plan
-------

First closure maps to LVT, flops and clock buffers included, with RVT where timing allows, and lets repair use SLVT up to 35% of standard cells. The Vt ECO then works on the closed, routed database and swaps cells with slack to RVT, whose footprints and pins equal LVT's, so that no cell moves and no wire changes. It leaves the filter-intra recurrence and every path that would lose its last margin at either corner alone, and it stops when RVT is at least 30% of cells with no new setup, hold or DRC violation at SS or FF. Standard-cell leakage at TT is reported before and after.

Throughput and latency
----------------------

The predictor, reconstruction and the output port each move one group of four samples a cycle, and the parser takes one beat a cycle. A 64x64 superblock of 6,144 samples at 4:2:0 therefore needs 1,536 cycles of prediction and reconstruction, which leaves 164 cycles of the 1,700-cycle budget for the costs of every block.

The inverse transform sets the rate at present. Its microcoded engine issues one rotation and one sum a cycle, and its row and column passes, loads and unloads run one after another. Measured on the transform alone (make rates in the transform's unit bench), dense DCT blocks take 0.27 samples a cycle at 8x8, 0.22 at 16x16, 0.18 at 32x32 and 0.21 at 64x64, and 4x4 blocks, which take a hard-wired four-point path, 1.16. A superblock of the sustained workload then takes about 20,000 cycles, twelve times the budget. Four samples a cycle need five to eight rotations a cycle for the sizes above 4x4, several times the present engine's arithmetic.

A same-plane dependent block costs the time from the write-back of the group that completes its left column or above row to its edge being presented: 9 cycles for a 4x4 right neighbour and 13 for a 4x4 block below, up to 42 and 46 for 64x64 (measured in the edge builder's unit bench with an immediate predictor). The predictor adds 6 cycles from the edge to its first group, and reconstruction 2 more to the output register.

tx4_latency is the 4x4 latency of requirement 4. It counts, for every 4x4 block with residual whose prediction is ready, the cycles from the taking of the block's last coefficient beat to the taking of its last output beat, and gives the largest. A block's prediction is ready when it is not CfL, its mode is not 14, and its edges read no sample that an earlier block still owes when that coefficient beat is taken, that is, no sample whose output beat has not yet been taken. The edges are the above row with its above-right part, the left column with its below-left part, and the above-left corner, as far as the block's availability flags, cols_to_edge and rows_to_edge reach.

The bound is missed. In the sustained workload (bench run test=workload) 30 of the 388 4x4 blocks with residual have their prediction ready, and they take 115 to 2,360 cycles (median 621). The parser takes coefficients well ahead of the transform, which works through the blocks in their order, so each of these blocks waits behind the larger blocks before it. The worst, a Cb block, waited behind two 16x16 luma blocks, four 8x8 chroma blocks and an 8x8 luma block, and left 18 cycles after the transform reached it. With the transform idle and every neighbour written long before, the bound is missed too: in a probe tile 16 wide and 8 high of 4x4 luma blocks with residual, at 8 and 10 bits, each descriptor sent 30 to 2,000 idle cycles after the block before had left and out_ready high, a block took 28 to 35 cycles, with its first output beat 25 to 31 cycles after its last coefficient beat.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - Bound
     - Measured
     - Run
   * - sb_cycles x min(lanes, 4) / 4
     - 1,700
     - 20,166
     - bench run test=workload
   * - tx4_latency
     - 20
     - 2,360
     - bench run test=workload (commit 841fa8a)
   * - fi_patch_cycles x min(lanes, 4) / 4
     - 2
     - 22.25
     - bench run test=filter_intra
   * - split_tx_sb_cycles
     - recorded
     - 17,765
     - bench run test=split_tx
   * - chain_cycles_per_block
     - recorded, at most 23.0 in the bench
     - 22.92
     - bench run test=chains_cfl
   * - cfl_cycles_per_block
     - recorded
     - 45.57
     - bench run test=chains_cfl

The filter-intra engine itself issues one 4x2 patch every two cycles on blocks of 16x16 and larger (measured in its unit bench). The blocks of the filter-intra run carry residual, so the figure of that run is set by the transform as well.

Cell budget and lane count
--------------------------

The requirements estimate about 50,000 cells and accept two to eight lanes, chosen to come nearest that estimate. Synthesis of the whole tile with clock gates inferred from register enables gives the counts below (run synth-7, commit 3b37c13). Synthesis keeps every register of the RTL under its own name, since the rtl check of sign-off pairs registers by name, and the RTL registers no bit that is constant or equal to another by construction, apart from the copies that sit beside each transpose SRAM and the engine's read selects, which cut fan-out. The size check counts 145,372 of the cells, leaving buffers and tie cells aside, against its ceiling of 150,000. Earlier counts were 154,851 (synth-4, commit 2e89a91), 153,080 with equal registers merged (synth-5) and 162,986 with every register kept before the RTL was trimmed (synth-6).

========================= ========= =============== ========
Unit                      Cells     Cell area (um2) SRAMs
========================= ========= =============== ========
input_parser              6,874     1,394           0
edge_builder              37,145    5,948           2
predictor                 61,857    8,368           1
inverse_transform         48,963    5,988           4
reconstruction            3,726     665             0
top                       55        6               0
total                     158,620   22,369          7
========================= ========= =============== ========

LANES stays at 4. The predictor's engines and the transform are built for groups of four samples, and the parameter does not yet change them. Two lanes would save about half of the directional engine's four tap selects, an estimated 10,000 of its 20,790 cells, which leaves the count far above the estimate, so no lane count comes near it. The largest parts are each predictor engine's own selection of samples from the 144-entry edge arrays and its multipliers, the edge builder's four arrays of 144 samples (presented and build buffers for each edge) with the left store, and the transform's register file and four-point path.

Floorplan
---------

The core holds the synthesized cells, the taps (about 240 um2) and the seven SRAMs (9,951 um2) at 54% utilization, as a rectangle twice as wide as it is high. With the cell area above, that is 347.76 x 173.88 um, in a die of 349.92 x 176.04 um (floorplan of commit 3b37c13; 344.5 x 172.3 um for the netlist of synth-5). The flow derives it from the netlist in flow/recon_tile/floorplan.tcl.

The RTL is frozen from commit 3b37c13, with this outline. Later RTL changes need a reason from a report, a review or a failing test. Two changes have been made since, each with its reason from a report. The predictor's ext_ready comes from a register (commit a50092d), for the setup miss on the path from the predictor's block queue head to the parser's ready, -103.6 ps at SS after global route (grt-11) and -119.0 ps in the final report of its detailed route (dr-8). The parser takes the tile-wide idle a cycle late from a register, so a configuration beat waiting at the head applies one cycle after every unit is idle, for the next miss on the same crossing, -102.7 ps at SS after the clock tree of that RTL (cts-11), from the predictor's engine state through the tile-wide idle into the parser's ready and clock-gate enables. The outline above is that of commit 3b37c13's netlist; the flow derives each chain's own from its synthesis.

========================= ============================================================================
Region                    Contents
========================= ============================================================================
West strip                Input parser, next to the ``in_`` pins
West third, north edge    The four transpose SRAMs in two stacks of two, the west stack mirrored, so
                          that both pin edges face one 60 um channel, which the transform engine fills
Middle, north edge        The two above-row SRAMs as a facing pair (luma mirrored) around a 25 um
                          channel for their port registers and merge logic
East of the chroma SRAM   The CfL SRAM, pins facing west into a 14 um channel
South band                Edge buffers and predictor lanes
South-east band           Reconstruction, next to the ``out_`` pins
========================= ============================================================================

The two SRAMs of a transpose stack stand 1.08 um (four rows) apart. Abutted, the wire into the upper SRAM's lowest pin broke the M4 spacing to the lower SRAM's obstruction: those were the last two violations of the whole route of grt-10 (record The whole sign-off on dr-5 and the whole route of grt-10). The regions' x positions were laid out for a 240 um core and scale with the real width; the channels do not. Every macro has a 2 um halo, taps stop 2 um short of every macro, and the mouths of the three channels carry soft blockages, as does the strip between the east transpose stack and the luma SRAM, which faces no pins. The transpose channel was 28 um at first. The engine then spilled east of the east stack, and every global route overflowed on its nets crossing that stack (record Clock tree and routing), so the channel now holds the engine with the band below the stacks. ``in_`` pins lie on the west edge and ``out_`` pins on the east edge, on M4; core_clk, core_rst_n, scan_en, scan_in and scan_out lie in the middle of the south edge, on M5.

Signals are routed on M2 to M7 and the clock on M4 to M7, and M8 and M9 carry only the grid. The global route, and the placer's routability estimate, hold back 50% of the tracks on M2 and M3, 35% on M4 and 10% on M5 to M7, and the global route gives no net a non-default rule, since the tree builder's rule on over 2,000 gated roots kept the router restarting its iterations (run record Clock gates merged and cloned). Fillers of each threshold flavour go in after detailed routing, and there are no decap cells.
