Verification
============

Reference model and cases
-------------------------

The reference model is a Python 3.11 program in model/ that uses only the standard library. It reconstructs a
tile the way an AV1 decoder does, into one frame array per plane, and turns the same blocks into the beats of
the tile's two ports. The cases in tests/cases/ are written by its generator, and the testbench compares the
tile's output beats with them.

Model
~~~~~

Every part follows the AV1 Bitstream and Decoding Process Specification. Where the specification and libaom
could differ, the specification is followed.

=============== =================================================================== ===========================
File            Contents                                                            AV1 sections
=============== =================================================================== ===========================
av1_itx.py      DCT 4 to 64, ADST 4 to 16, identity 4 to 32, Walsh-Hadamard, the    7.13.2, 7.13.3, 7.12.3
                2-D process with its row shift, 2:1 scaling and clamps, the flips
av1_pred.py     Edge preparation, DC, smooth, Paeth, directional with corner        7.11.2, 7.11.2.2 to
                filter, edge filter and upsampling, filter-intra, CfL               7.11.2.12, 7.11.5
layout.py       Partitions, transform blocks in decoding order, availability,       5.11 (decode_partition,
                BlockDecoded, MaxLumaW and MaxLumaH, filter type, chroma types      residual, transform_block,
                                                                                    compute_tx_type), 7.11.2.8
tile.py         Frame-based decoder of a list of transform blocks, beat formats     (interface document)
gen_cases.py    Synthetic tiles of the cases below, written to tests/cases/
check_cases.py  Decoder of in.hex that sees only the beats                          (interface document)
test_model.py   Hand-checkable facts and table checks
=============== =================================================================== ===========================

inverse_transform() returns the Residual array of section 7.13.3, before the flips that section 7.12.3 applies
when the residual is added. placed_residual() applies them. The model raises ConformanceError (a ValueError)
when a value breaks a range that the specification requires of a conforming stream: a dequantized coefficient
outside BitDepth + 8 signed bits, a butterfly output outside r bits, and the ADST4 intermediates. The Hadamard
steps clamp to r bits, and the column inputs are clamped to Max(BitDepth + 6, 16) bits, as the specification
does.

filter_edges() takes cols_to_edge and rows_to_edge as optional arguments, because the number of edge samples
that the edge filter processes depends on them when a block crosses the frame's right or bottom edge.
predict_cfl() takes the subsampled luma of the block's area and replicates its last coded row and column from
cfl_rows and cfl_cols on.

Blocks leave the model in the order of their descriptors, and the samples of a block in the order that
output_order() gives: columns from right to left (left to right for filter-intra), each from top to bottom in
groups of four rows.

Case structure
~~~~~~~~~~~~~~

The generator builds tiles of valid AV1 structure. Superblocks are taken in raster order and partitioned with
the partition types of AV1, including the forced partitions at the frame's edges. Coding blocks follow in
decoding order, and the transform blocks of a coding block in raster order, luma first and then Cb and Cr.
Coding blocks are 8x8 or larger in 4:2:0 tiles, while monochrome tiles also hold 4xN and Nx4 blocks. Transform
blocks that start beyond the frame are not coded, as in AV1.

Availability, the above-right and below-left flags, the smooth filter type, cols_to_edge, rows_to_edge and the
CfL extents are derived as AV1 derives them. Luma transform types are drawn from the intra set of the size,
chroma types follow the chroma mode, and types outside the intra sets appear only in mode-14 blocks that stand
for intra block copy. Coefficients are sparse (a few low rows) or dense (every row up to 32). A block whose
coefficients break a conformance range, or whose residual would exceed 1.5 times the sample range or 16 signed
bits, is drawn again with smaller values. Mode-14 blocks carry palette-like samples of two to eight colors.
Every generator run is deterministic.

Cases
~~~~~

============== ====================================================================== ====== ====== ======
Case           Contents                                                               Blocks  Input Output
============== ====================================================================== ====== ====== ======
workload       10-bit 4:2:0, tile 640 wide, the first superblock row and two             717   3157  18432
               superblocks of the second. Luma blocks 64x64 to 8x8 with one transform
               each, 8x8 blocks as four 4x4 transforms, every directional mode and
               angle delta, edge filter on, residual in every block.
filter_intra   10-bit 4:2:0. Luma filter-intra blocks in all five modes, transform       156    854   6144
               blocks 4x4 to 32x32, several 16x16 and 32x32 blocks.
txfm           Every transform type at every size AV1 allows, dense coefficients. An     316   4695  13824
               8-bit monochrome tile (sizes with a 4-sample side and half of the
               rest) and a 10-bit 4:2:0 tile. Lossless 4x4 blocks in both. Four
               10-bit 4x4 blocks clamp every output of their row pass.
modes          8-bit 4:2:0, two tiles, with and without the edge filter. Every mode      705   2085  18432
               and angle delta at many sizes, smooth neighbors, CfL with both alpha
               signs, tile left edge, top row, above-right and below-left both ways.
split_tx       10-bit 4:2:0. Coding blocks 16x16 to 64x64 predicted as four or           138    912   4608
               sixteen smaller transform blocks.
chains_cfl     10-bit 4:2:0 in an 88x88 frame. 8x8 blocks as four 4x4 luma transforms    626   1574   2960
               with CfL chroma, every alpha sign. The 32x32 block at (64, 64) crosses
               the bottom and right frame edges, so 24x24 of its luma is coded.
mono_edge      8-bit monochrome, tile 4096 wide and 64 high. 63 superblocks of one       137    375  65536
               64x64 DC block, then columns 4032 to 4095 split down to 4x4.
frame1080      10-bit 4:2:0 frame of 200x1080, decoded from row 960. Blocks that         114    772   9576
               cross row 1079 are clamped by rows_to_edge, above-right reads by
               cols_to_edge.
config_change  A 10-bit 4:2:0 tile, then an 8-bit monochrome tile right after it.         35    375   5120
sb128          10-bit 4:2:0, three 128x128 superblocks of 64x64 quarters. Mode-14        285   2152  18432
               blocks among ordinary ones, whose edges and CfL read their samples.
============== ====================================================================== ====== ====== ======

Input and output are numbers of beats. Every case starts with a configuration beat. info.txt in each folder
repeats the description and the counts.

Case files
~~~~~~~~~~

Each case folder holds four files. The .hex files start with a comment line that names the generating command,
which $readmemh skips.

========== =======================================================================================
File       Contents
========== =======================================================================================
in.hex     One 128-bit input beat per line, 32 hex digits
out.hex    One 56-bit output beat per line, 14 hex digits, out_tag in the top 16 bits
count.hex  The number of input beats and the number of output beats, one per line, in hex
info.txt   What the case holds, and its numbers of blocks and beats
========== =======================================================================================

Commands
~~~~~~~~

All commands run from the root of the repository.

=================================== ================================================================
Command                             Result
=================================== ================================================================
python3 model/gen_cases.py [NAME]   Writes every case, or the named ones, in about ten seconds
python3 model/test_model.py         Hand-checkable facts, exit code 1 on any failure
python3 model/check_cases.py [NAME] Decodes in.hex from its beats alone and compares out.hex and
                                    count.hex, exit code 1 on any failure or missing file
=================================== ================================================================

check_cases.py builds each block's edges from a row store and a column store that keep the latest write back,
with rows counted inside the superblock row, as the tile sees them. Its agreement with the frame-based model
shows that the descriptors carry what the edges need. It shares the prediction and transform arithmetic with the
model, so it does not check that arithmetic.

Limits
~~~~~~

The model has not been compared with another AV1 decoder. test_model.py checks the tables against their printed
sums and closed forms, and the transforms against floating-point cosines and sines within a rounding margin.
The residual range that the generator keeps is stricter than the specification, so some conforming blocks are
never generated.

Testbench
---------

The top-level testbench, recon_tile_tb in tb/recon_tile_tb.sv, checks recon_tile at its ports against the cases that the reference model writes in tests/cases/. It instantiates the tile once as dut with its default parameters, holds scan_en and scan_in at 0, and reaches nothing inside the tile. Verilator builds it with --binary --timing, and it runs from the root of the repository once for each plusargs entry of the bench in design.json.

core_clk toggles at the period given by +period_ns. The bench drives every input on the falling edge of core_clk and samples the ports on the rising edge, so that it sees what the tile's registers see in RTL and in netlist simulation alike. Every run starts with core_rst_n low for four cycles, and the first beat of the case is offered in the first cycle after reset.

Stimulus and checking
~~~~~~~~~~~~~~~~~~~~~

The bench reads in.hex, out.hex and count.hex of its case with $readmemh, into arrays that hold up to 200,000 input beats and 400,000 output beats. Before the clock starts, it walks the input beats as the tile will, taking the number of beats that follow each descriptor from its fields: ceil(coef_rows * min(w, 32) / 7) coefficient beats, then ceil(w * h / 12) prediction beats when mode is 14 and filter_intra is 0. The walk gives a table of blocks with their sizes, planes, modes, last input beats and first output beats, which the figures use. A case whose walk does not end at the count in count.hex, whose blocks do not add up to its number of output beats (w * h / 4 each), or whose last_tx and last_sb tags disagree with the descriptors fails before simulation.

Input beats are offered in order, and in_valid and in_data are held until the transfer. With +in_gap, an idle cycle is inserted before each new beat with the given probability. Every output beat is compared, tag and samples, with out.hex in order. The first 20 errors of a run are printed with the beat index and the expected and received beats decoded into plane, column, row, last_tx, last_sb and the four samples. With +out_stall, out_ready is low in each cycle with the given probability. After the last beat of the case, out_ready is held high for 300 cycles, and any further beat is an error.

=================== ==========================================================================================
Check               Fails when
=================== ==========================================================================================
Output beats        A beat differs from out.hex, or a beat arrives after the last beat of the case.
Completion          Not every input beat has been taken, or not every output beat seen, at the end of a pass.
Output hold         out_valid falls, or out_sample or out_tag changes, before the beat is taken (reset aside).
Reset               in_ready or out_valid is high at a rising edge at which core_rst_n is low.
First cycle         in_ready is low in the first cycle after core_rst_n returns high, or the beat offered
                    in that cycle is not taken.
Configuration hold  The beat after a configuration beat is taken before or in the cycle in which the last
                    output beat of the blocks ahead of it is taken.
Watchdog            No beat moves on either stream for 20,000 cycles, or a run exceeds 100,000 cycles plus
                    50 cycles for each beat of its case (four times that in the reset run).
Case files          A file is missing, count.hex is out of range, or the case is inconsistent as above.
=================== ==========================================================================================

A run stops early after 200 errors. Its last line is BENCH PASS when it completed without error, and BENCH FAIL otherwise. Figures are printed just before BENCH PASS, and only then.

Runs
~~~~

=================================== ============= ========================================================================
Plusargs                            Case          Purpose
=================================== ============= ========================================================================
+test=workload                      workload      Sustained workload with out_ready high and no input gaps. Prints
                                                  sb_cycles, lanes and tx4_latency.
+test=filter_intra                  filter_intra  Filter-intra blocks. Prints fi_patch_cycles.
+test=txfm                          txfm          Every transform type and size, lossless blocks, both bit depths.
+test=modes                         modes         Every prediction mode and angle delta, edge availability.
+test=split_tx                      split_tx      Split luma transforms. Prints split_tx_sb_cycles.
+test=chains_cfl                    chains_cfl    Luma 4x4 chains and CfL blocks. Prints chain_cycles_per_block and
                                                  cfl_cycles_per_block.
+test=mono_edge                     mono_edge     Monochrome 8-bit content at the right edge of a 4,096-wide tile.
+test=frame1080                     frame1080     Bottom rows clamped at a frame height of 1,080.
+test=config_change                 config_change Two tiles with a configuration beat between them while blocks are
                                                  in flight.
+test=sb128                         sb128         128x128 superblocks and blocks with prediction beats.
+test=stalls +case=split_tx +seed=3 split_tx      Idle cycles on in_valid and out_ready low, 25% of cycles each.
+test=reset                         config_change Resets in mid-traffic, as described below.
=================================== ============= ========================================================================

The reset run sends its case three times. Every beat that leaves after a reset is compared with the case from its first beat, so a beat of the dropped traffic shows as an error.

1. The case is sent with out_ready high. After the fourth output beat, core_rst_n is driven low for one cycle at a falling edge at which a beat is offered at the input and another waits at the output, with in_valid and out_ready still high. The bench waits up to 2,000 cycles for such an edge at which in_ready is also high, and otherwise takes one at which it is low. The first beat of the case is offered in the first cycle after reset, and the case is then sent to the end.
2. The case is sent again without a reset, as a new tile, and is reset in the same way after its 40th output beat, for five cycles. It is then sent to the end.
3. The case is sent again. After its 16th output beat, out_ready is driven low in a cycle in which a beat waits at the output, and is held low for 300 cycles while input beats are still offered. This is long enough for every unit clock gate to close. core_rst_n is then low for three cycles, after which out_ready is high and no beat is sent for 100 cycles, and out_valid must stay low. The case is then sent to the end.

Figures
~~~~~~~

Each figure is printed as FIGURE name value. Cycles are rising edges of core_clk, and a beat is taken at the rising edge at which its valid and ready are both high. A figure run whose case holds nothing to measure fails.

======================= ============ ==================================================================================
Figure                  Run          Definition
======================= ============ ==================================================================================
sb_cycles               workload     Largest interval between the taking of consecutive output beats with last_sb set
                                     (tag bit 15). The first superblock has no interval of its own.
lanes                   workload     recon_pkg::LANES_DEFAULT.
tx4_latency             workload     Largest, over every 4x4 transform block with coef_rows above 0 whose prediction
                                     is ready, of the cycles from the taking of its last coefficient beat to the
                                     taking of its last output beat (tag bit 14). A block's prediction is ready when
                                     its mode is neither 13 (CfL) nor 14 and no sample of its edges (above row and
                                     above-right, left column and below-left, within the availability flags,
                                     cols_to_edge and rows_to_edge, and the above-left corner) is carried by an
                                     output beat that is taken in or after that cycle. A sample whose block or beat
                                     the bench cannot find counts as owed.
fi_patch_cycles         filter_intra Largest, over every filter-intra block at least 16 samples wide and high, of the
                                     cycles between the taking of its output beats w * h / 16 and 3 * w * h / 16
                                     (counted from 0 in the block), divided by the w * h / 16 patches of 4x2 samples
                                     that those beats carry. Printed with two decimals.
split_tx_sb_cycles      split_tx     As sb_cycles.
chain_cycles_per_block  chains_cfl   Mean interval between the last output beats of consecutive blocks that are both
                                     luma 4x4 blocks.
cfl_cycles_per_block    chains_cfl   Mean interval from the previous block's last output beat to the last output
                                     beat of a CfL block (chroma, mode 13, not filter-intra).
======================= ============ ==================================================================================

Plusargs
~~~~~~~~

=================== ======= ====================================================================================
Plusarg             Default Meaning
=================== ======= ====================================================================================
+test=NAME          none    The run, one of those above.
+case=NAME          run's   The case folder under tests/cases/, in place of the run's own.
+in_gap=PERCENT     0       Probability of an idle cycle before each new input beat (25 in the stalls run).
+out_stall=PERCENT  0       Probability of out_ready low in each cycle (25 in the stalls run).
+seed=N             1       Seed of $urandom.
+period_ns=REAL     1.0     Period of core_clk in ns. signoff adds it to every run.
=================== ======= ====================================================================================

in_gap and out_stall are limited to 90%. Runs that fail on the current RTL are listed in tb/pending, one row each.

Results
-------

All twelve runs pass bit-exactly on the RTL of commit 8f3c778 (signoff run --only bench), in 66 to 74 s together on a loaded machine, over the 40 s that gatesim and mutants assume. Coverage is 99.2% of lines and 98.4% of branches. The mutant check passes its bars on the same commit: 27 of 30 mutants over all modules and 16 of 20 in control logic were caught (signoff run --only mutants); on commit 6d313ae, with the tests below, 28 of 30 and 16 of 20, and coverage 99.4% of lines and 98.7% of branches. Its reference run, in which Yosys's reading of the RTL must pass the bench before any mutant is drawn, also caught a fault that simulation of the RTL did not show (run record RTL timing rework). On commit 5fcdec0, whose case txfm is regenerated as described below, the twelve runs pass in 93 s together on a loaded machine, with the txfm run at 140,121 cycles as before, and the mutant check catches 29 of 30 and 16 of 20. The five that survive are the last five rows of the table below. On the RTL of commit a4a6a49, which no longer registers bits that are constant or equal to another by construction, the twelve runs pass in 59 s together with the same figures, coverage is 99.4% of lines and 98.6% of branches, and the mutant check again catches 29 of 30 and 16 of 20, with the same five survivors. On the RTL of commit a50092d, whose predictor gives ext_ready from a register with a skid register of one sample behind it, the twelve runs pass in 54 s together with the same figures, and run sb128 ends 2 cycles earlier (190,484 cycles). Coverage is 99.4% of lines and 98.6% of branches, and the mutant check again catches 29 of 30 and 16 of 20 with the same five survivors. None of its mutants falls in the skid register. A skid register that ignores its held sample, and a ready that never falls, each fail the predictor's unit bench in its mixed runs when planted in a copy of the RTL.

Two of the seven survivors now have a test, each planted by hand in a copy of the RTL and seen to fail the bench, and the mutant check of commit 5fcdec0 catches both. For four others the reason below comes from reading the RTL, backed only by every run passing with them planted; none is a formal proof. The last has neither a test nor a proven reason, and the runs behind its row are described under Write-back entries below.

============================================= ================================================================
Survivor                                      Test or reason
============================================= ================================================================
edge_builder, slot_above_extra[1] stuck at 1  Every edge build streams two or three extra above groups, which
                                              lie past the samples that the predictor reads, so only time
                                              changes. Run test=chains_cfl fails when chain_cycles_per_block
                                              exceeds 23.0 (22.92 on the sources of eb5b34d,
                                              0.08 under the bound; 22.59 and 23.33 with the
                                              mutant on those of 8b53a69)
itx_four_point, the clamp at 32767 stuck off  A 10-bit 4x4 row pass can exceed 16 bits only with extreme
                                              coefficients, and each of the four row outputs has a clamp of
                                              its own. The mutant check removes the clamp of output 1 alone,
                                              while the copy planted by hand had lost all four. Case txfm had
                                              four 10-bit 4x4 blocks with an ADST row and a single first
                                              coefficient of +47,000 or -47,000, which takes only outputs 2
                                              and 3 past 16 bits (outputs 0 and 1 reach 15,158 and 28,480).
                                              Two of the blocks now carry the coefficient in the second
                                              column, which takes outputs 0, 1 and 3 past the limit, and the
                                              generator fails unless the four blocks reach all eight clamps
                                              (four outputs, both signs). Each of the eight clamps taken out
                                              alone by hand fails run test=txfm, that of output 1 at 32767
                                              from output beat 12,737
sram_256x256, bit 171 of the luma write       Bit 11 of a 16-bit sample slot; the edge builder reads only the
register stuck at 0                           low 10 bits and the write-back carries the rest through
reconstruction, stage_luma stuck at 1         A group is marked paired from its own plane and configuration,
                                              and every block's last group clears the pairing state, so no
                                              CfL write, write-back or output changes
pred_cfl, alpha loaded in every cycle         The descriptor copy holds a CfL block's alpha from its
                                              acceptance until its release, after its last group has left
reconstruction, the CfL room term of          A paired group leaves only against a credit from a taken CfL
stage_fire stuck at 1                         write, and the CfL queue has the write-back queue's depth, so
                                              wb_room already holds the stage when the CfL queue is full
edge_writeback, reset of push_free inverted   The mutant inverts the reset condition, so push_free is held at
                                              1 while core_rst_n is high and a block could start while six
                                              write-back entries are owed. Whether such a start can happen is
                                              not decided, and the mutant has no test. In the 56 survey runs
                                              below, no possible start finds more than five entries owed, and
                                              six are owed only while the builder is still building its newest
                                              block. A bounded model check of the tile finds no possible start
                                              with six owed within 66 cycles, which is too short to decide.
                                              Unbounded checks (abc pdr) of the same model and of smaller ones
                                              gave no verdict in runs of 13 to 35 minutes. With the mutant
                                              planted by hand, all 56 runs pass in the same number of cycles
============================================= ================================================================

An earlier run, on commit cc7e0e7 before the edge builder's rework, left four more: a bit of a corner-store clear mask, the direct write of edge array entry 103, a bit of the CfL engine's row spacing, and a write-back token of the edge builder.

Write-back entries
~~~~~~~~~~~~~~~~~~

The edge builder keeps six write-back entries, and a build starts only while the next entry is free. A cycle in
which a block could start if push_free were high is called a possible start below. The last survivor above asks
whether a possible start can ever find all six entries owed. The runs of the write-back unit look for one, each
with make -C tests/unit/writeback and the target below. The survey binds a probe into the tile bench, so the RTL
runs as it is. The model check takes the tile with the contents of its stores cut to free values, since no
control decision reads them.

================ ============================================================= =================================
Target           Runs                                                          Result
================ ============================================================= =================================
survey           The tile bench on seven stress streams at eight settings of   Passes. No possible start finds
                 out_stall and in_gap, 56 runs. Fails when a run fails or      more than five owed. Six are
                 when a possible start finds six entries owed.                 owed in 7,218 cycles, in each of
                                                                               which the builder is still
                                                                               building its newest block.
survey_negative  The same runs with a limit of five, which must fail.          Fails, as it must.
formal           Bounded model check (abc bmc3) for a possible start with six  None within 66 cycles.
                 entries owed.                                                 Bounded, not a proof.
formal_negative  The same model looking for three owed, which must be found.   Found in frame 37.
prove            Unbounded check (abc pdr) for a possible start with six       No verdict. Fails, as a check
                 owed, on the model with its parser and inverse transform cut  without a verdict must.
                 to free values.
prove_negative   The same check looking for one owed, which must be found.     Found in frame 15, in 115 s.
prove_inputs     On the model with its parser, the descriptors and             No verdict.
                 configuration that prove assumes.
================ ============================================================= =================================

The streams are 4:2:0 tiles of 4x4 luma blocks, mostly sixteen to a 16x16 coding block, with vertical or
horizontal prediction and no available edges. They differ in their share of CfL chroma, coefficients and mode-14
blocks. One has the edges that AV1 derives, one mixes 8x8 and 16x16 coding blocks, and one holds luma blocks
alone, which AV1 never sends but the tile takes. The luma-only stream owes six the longest. The earliest possible
start with five owed in the 56 runs comes 144 cycles after the run starts (stream luma16, out_stall 40). Earlier, 35 runs of similar tiles at out_ready stall rates of
0 to 90%, measured in a copy of the RTL with counters added, never found more than five either.

The model check allows a configuration beat of a 4:2:0 tile and then descriptors of 4x4 blocks at positions that
are multiples of four inside a tile 256 wide, with vertical, horizontal or DC prediction, or CfL for chroma,
without coefficients and without available edges. Its unit clock gates are replaced by wires. These limits
restrict the inputs, so even a proof would hold only for that family. Its bound of 66 cycles falls well short
of the 144 cycles that five owed needed in simulation, so it decides nothing about six. Frames past 60 took
minutes each. A further run of the same check to 90 cycles was stopped when frame 72 had not finished after ten
minutes, with no counterexample in frames 0 to 71. The runs used Verilator 5.046, Yosys 0.69 with its read_slang and SymbiYosys 0.68.

The unbounded checks below ask the same question without a bound, with property directed reachability (abc pdr) in
yosys-abc, each on one thread. Before pdr, abc folds the assumptions into the property and drops the registers
outside its cone (fold, &scl, &scorr, dc2). The model of the bounded check keeps 2,822 of its 27,424 register bits
that way. The units model frees every output of the parser and of the inverse transform, which only adds
behaviour, and assumes the descriptors and configuration that the parser hands on, which leaves 1,592 bits. A
proof on it would hold for the model of the bounded check once prove_inputs proves those assumptions, which it
has not. The place model is the units model with every block at x 0 and y 0, a narrower family than the bounded
check's. A pdr frame of k means that no possible start with six owed is reachable within about k cycles, so none
of these runs bounds the question further than the 66 cycles of the bounded check.

=============== ============================================= ==============================================
Model           Engine and limit                              Result
=============== ============================================= ==============================================
bounded check   SymbiYosys prove mode, abc pdr with its       Stopped after 17 minutes without a verdict.
                anytime schedule                              Each pass restarted and timed out in frame 14.
bounded check   abc pdr                                       Stopped after 814 s in frame 15 without a
                                                              verdict.
bounded check   abc pdr -t (localization abstraction)         Stopped after 1,588 s in frame 31 without a
                                                              verdict.
units           abc pdr                                       Stopped after 925 s in frame 18 without a
                                                              verdict.
units           abc pdr -t, 2,100 s                           Undecided at the limit, in frame 31.
place           abc pdr, 1,500 s                              Undecided at the limit, in frame 18.
units           abc bmc3, 1,380 s                             None in frames 0 to 58 when the limit came.
units           abc pdr, looking for one owed                 Found in frame 15, in 115 s (prove_negative).
units           abc pdr, looking for three owed               None found by frame 18, stopped after 641 s.
inputs          abc pdr                                       Stopped after 490 s in frame 17 without a
                                                              verdict.
=============== ============================================= ==============================================

A random search on the tile with the RTL as it is, outside the repository, drove 13 runs of 200,000 cycles with
about 172,000 random descriptors of the same family and four patterns of out_ready. No possible start found more
than five entries owed.

No invariant was added to strengthen these checks, since none was proved. The question stays undecided, and so
the mutant has neither a test nor a proven reason. The runs used Yosys 0.69, SymbiYosys 0.68 and the yosys-abc of
the same Yosys.

The mutant was planted by hand in a copy of the RTL, with push_free in a register of its own that is set to 1
whenever core_rst_n is high. All 56 survey runs pass with it in the same number of cycles as without it.

About 800 further runs were made while the survey was written, and none reached six owed entries at a possible
start. Seven of the 80 random mixes behind 480 of them failed against the model at all six of their settings.
These mixes clear the availability flags of some blocks while the blocks beside them keep theirs. The runs below
trace the failures and look for them with AV1's flags, on the tile bench with a probe bound into the edge builder
that prints the corner lookup of each build (the probe is not in the repository). A block with have_above and
have_left takes its corner from A[y / 4] if that entry is valid and from B[x / 4] otherwise, without checking B's
valid bit. A[y / 4] is filled only by the build of a block to the left that has have_above, and B[x / 4] only by
that of a block above that has have_left (Edge builder, section Corner capture). In the shrunk mix of the Paeth
block at (112, 12), both neighbors have their flags cleared, so B[28] gave 0, its content since the start of
simulation, where the model takes 513 from (111, 11). Paeth then chose the left sample 0x201 over the above sample
0x200. Section 7.11.2 of the AV1 Bitstream and Decoding Process Specification sets the corner to the sample at
(x - 1, y - 1) whenever haveAbove and haveLeft are both 1, whatever the flags of the neighbors, and the Interface
of recon_tile (section Descriptor beat) does not exclude such input, so the model is right and the tile is wrong.
With the flags that AV1 derives, which depend only on whether a block's top row or left column is the tile's
first, one of the two entries is always filled. Palette and intra block copy blocks are the exception, because AV1
derives no flags for blocks that it does not predict, and the interface does not say which flags a mode-14 block
carries. A valid AV1 image whose palette block has its flags cleared reaches the same difference. The RTL and the
model are unchanged, and tests/unit/writeback/corner.sh runs the last row's streams by hand.

========== ================================================= ==================================================
Run        Streams                                           Result
========== ================================================= ==================================================
shrink     The seven failing mixes, each shrunk by removing  5 to 9 blocks each. In each, the first wrong block
           blocks and clearing flags while every edge sample is a Paeth block with both flags whose corner
           read stays written                                neither store held.
committed  The ten committed cases                           2,597 builds with both flags, each finding its
                                                             corner.
derived    4,181 random tiles with the flags that AV1        All pass. 220,273 builds with both flags, each
           derives, with 64x64 and 128x128 superblocks,      finding the model's corner. In 200 of the tiles,
           4:2:0 and monochrome, frame edges inside          2,155 of 11,848 such builds took it from store B.
           superblocks, tiles that start a superblock row
           down, all ten partition types, CfL,
           filter-intra and mode-14 blocks
corner.sh  Three luma blocks, the last a D135 block at       Both differ from the model. In the image, the
           (4, 4) with both flags beside neighbors that have Paeth block gives 0x1ff where the model gives the
           none. A 16x16 4:2:0 image in partition HORZ_B     palette's 300 and 301. The same streams with AV1's
           whose palette 8x8 block at (0, 8) has its flags   flags pass.
           cleared, before a Paeth 8x8 block at (8, 8).
========== ================================================= ==================================================

Four-state simulation
---------------------

The bench and sign-off's gate-level runs simulate in two states, where a signal with no driver reads as a
constant. A line that ties a signal to that same constant can then be removed with no run changing: with the
line that ties the source select of the edge arrays' entries past 30 to 0 removed (``upsampled`` in
``g_direct`` of edge_array), all twelve bench runs still pass (signoff run --only bench, 15 of 15 items, on a
copy of the sources of commit 8182762 with that line removed). tests/fourstate/run.sh simulates the tile in
four states, where such a signal is unknown.

Icarus cannot read every construct of the units, so the script first elaborates rtl/ (or the copy that RTL
names) with Yosys into word-level Verilog with the hierarchy kept, with the SRAM models of sim/ and a model of
the clock-gate cell. Yosys's opt runs with -keepdc: without it, opt replaces a multiplexer whose select is
unknown by one of its inputs, and the undriven select above disappears from the elaborated netlist. Icarus then
runs tb_fourstate (tests/fourstate/tb_fourstate.sv), which drives every input on the falling edge of core_clk
and samples the outputs 0.4 ns before each rising edge, at a 1 ns period, with scan_en and scan_in at 0.

=================== ==========================================================================================
Check               Fails when
=================== ==========================================================================================
Control outputs     in_ready, out_valid or out_tag has an unknown bit in any cycle from the end of the first
                    reset (eight cycles with every input defined) to the end of the run.
First cycle         in_ready is not 1 in the first cycle after that reset.
4x4 block           After 64 idle cycles, an 8-bit 4:2:0 configuration beat and one 4x4 DC_PRED luma block
                    without residual do not give exactly four output beats within 2,000 cycles.
Case prefix         After a second reset of four cycles, with the input beats of case filter_intra offered
                    in order and out_ready high, one of the first 640 output beats (blocks 0 to 12, ending
                    with the case's first 32x32 block at output beats 384 to 639, whose prediction reads
                    entries 31 and beyond of both edge arrays) differs from out.hex in any bit, an unknown or
                    floating bit included, or the 640 beats do not all arrive within 20,000 cycles.
Case files          +case_dir is not given, count.hex cannot be read or gives fewer than 640 output beats,
                    or in.hex lacks the last input beat that count.hex gives, or out.hex the 640th beat.
Run                 Elaboration, compilation or simulation fails, or the run takes over 900 s.
=================== ==========================================================================================

tests/fourstate/selftest.sh plants one fault in each of two copies of rtl/, runs the check on both side by
side, and fails unless each copy fails the check with the message named for it:

========== ======================================================== ============================================
Copy       Fault                                                    Message required
========== ======================================================== ============================================
reset      The reset of sync_fifo's occupancy (fill) removed        ERROR at ...: unknown control output
driver     The line that ties upsampled to 0 in edge_array's        ERROR: case beat ...
           g_direct removed
========== ======================================================== ============================================

On the sources of commit 8182762 with these scripts, the check passes in about 62 s (the 640 beats in 5,866
cycles, no mismatch), and the self-test passes in 1 min 41 s: the reset copy gives unknown control outputs, and
the driver copy gives mismatching beats. In a run of the check alone on the driver copy, 32 of the 640 beats
mismatch, all in the 32x32 block from case beat 391 on, and the five printed have unknown bits in their samples.
make ci runs the check and its self-test, and make signoff runs the check on rtl/.

Limits: the check simulates Yosys's reading of the RTL, not the source text, and its data check covers the
first 640 output beats of one case. A signal without a driver that those beats do not reach, or whose two
candidate values agree wherever it selects, still passes.
