# pontypool-recon

recon_tile is the AV1 intra reconstruction tile of a phone AVIF image decoder. It takes transform-block descriptors and dequantized coefficients from the entropy decoder on a 128-bit stream at its west edge, predicts each block from its reconstructed neighbors (directional with edge filter and upsampling, DC, smooth, Paeth, chroma from luma, filter-intra, or samples predicted upstream), inverse-transforms its residual (DCT 4 to 64, ADST, flipped ADST, identity, Walsh-Hadamard), and returns the reconstructed samples, four at a time with a position tag, to the loop filter at its east edge. It handles 4:2:0 and monochrome images at 8 and 10 bits, in tiles up to 4,096 luma samples wide, with 64x64 and 128x128 superblocks, bit-exactly to the AV1 reconstruction process. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with seven SRAM macros.

![Routed layout of recon_tile after the whole detailed route, M3 green, M4 red, M7 blue](runs/recon_tile_route.png)

The GDS of run final-4 (commit 97e5a55, chain 15 from an empty build folder): the whole detailed route dr-11, make eco's repair with a whole new detailed route of the repaired block (eco-4) and its threshold swaps (swap-3), streamed by the final stage; the Vt ECO's GDS (vt-4) draws the same, since the picture shows neither thresholds nor M8: M3 green, M4 red, M7 blue with the grid's M7 straps as the regular wide lines; the seven SRAMs stand against the north edge. runs/recon_tile_route.png

**The design is not signed off.** Its function passes every bench run bit-exactly, but throughput and the 4x4 latency miss their targets, and up to 18 pins are over the slew limit, twelve of them the test-enable pins of the edge builder's clock gates on one long net of scan_en's tree; the project's clock report reads register skew over its bound at SS. The back end runs from synthesis to a GDS that meets timing. Two RTL changes since the freeze (commit 3b37c13), each with its reason from a report, take the predictor's ready (commit a50092d) and the tile-wide idle (commit 1bd1a70) from registers. Chain 15 (commit 6ec8297's flow from an empty build folder, the floorplan's grid with M8 at 10.8 um) was routed in full with no router violation (dr-11); make eco repaired it on the route's parasitics and routed the whole block again in detail from the kept guides in a fresh session (eco-4, commit 8c54696: no violation after five passes), and its threshold swaps, which take back any early-branch clock buffer that breaks hold (swap-3, commit 97e5a55), left setup +3.5 ps at SS. The final stage (final-4), the Vt ECO (vt-4: SLVT 1.8%, RVT 88.8%, TT leakage -57.1%), its own extraction and every hand-off view from it (views-1) were built by make signoff on a clean checkout of 97e5a55. ``make signoff`` on a clean checkout of aa2cb02, with chain 15's build folder, found those results current by content and ran both sign-off configurations one after the other with --record, then the project's checks, in 3 h 28 min: the base configuration on final-4 (so-5) and the Vt ECO's on the delivered database vt-4 (so-vt5) each end SIGNOFF OPEN, with 26 and 27 groups passing and only electrical and the goals open on their pending rows; runs/signoff.csv holds both rows. The figures below name their run and commit; the newest layout's figures come from so-5 and so-vt5 (aa2cb02, databases of 97e5a55), older rows from final-g2 (commit 0ab28da), and the bench figures from commit 841fa8a. make eco's repair and the threshold swaps after it changed after those runs (commits 036023c to 16ad39c): the repair estimates every net that it makes or changes, keeps 15% under each slew and capacitance limit and stops the flow on a pin left over, and the swaps slow launch registers for hold. Chain 16, built with them from dr-11 in the same build folder, reaches the Vt ECO (vt-5: SLVT 1.6%, RVT 90.9%, TT leakage -60.0%, setup +3.3 ps at SS, hold +1.2 ps at FF and no slew or capacitance pin at SS, FF or TT on the stage's own timing); sign-off has not been run on it, so no figure below comes from it (run record The repair after routing with a slew margin). make signoff THREADS=12 on a clean checkout of d70f01c from an empty build folder (chain 17) routed the block with no violation (dr-12), repaired it and routed it again in whole with no violation (eco-6: no slew or capacitance pin on its estimate), and stopped in the threshold swaps on hold at FF (swap-5: -7.6 ps on 12 endpoints after 63 launch registers went slower), because the whole new route had routed the clock nets again and made some capture clocks up to 27 ps a stage later than the hold repair had read; so no layout built with the margin repair has reached the final stage or sign-off (run record The repaired flow from an empty build folder).

The Vt ECO's database is the delivered one: make views writes every hand-off view from it and its own extraction (views-1, from vt-4). so-vt5 on it: setup +3.5 ps at SS and hold +2.5 ps at FF in both modes, frozen 24 of 24 against final-4 (no cell moved, no wire changed), ir 1.49% and 1.55%, port skew 46.9 ps at SS, drc, lvs, gatesim, rtl and routing passing. Mode shift times scan_en against a 1 ns input budget in place of holding it at 1, and so-vt5's slack group passes with it (+423.5 ps at SS to the worst SE pin). In the same make signoff run the scan shift of vt-4's netlist passes through all 16 chains (19 of 19 items), the layout check passes on vt-4 (5 of 5, RVT floor included), the region report and the four-state simulation ran, and the clock report reads register skew 91 ps at SS (fails against 60) and 53 ps at FF, so the target ends with 'project checks failed: clock_report' (run record The floorplan's M8 mesh and the delivered database).

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL (12 runs, bit-exact to the model) | all pass | 12 of 12 pass (15 of 15 items) | so-g2 (whole run on ec92b8e), so-s1; signoff 1.6d --only bench in CI on 1bd1a70 (clean checkout, empty HOME) |
| Coverage, lines and branches | 90% | 99.37%, 98.60% | so-g2, so-s1; signoff 1.6d --only coverage in CI on 1bd1a70 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20; survivors 24, 92, 93, 101 and 102 (listed in doc/verification.rst) | so-g2, so-s1; signoff 1.6d --only mutants in CI on 1bd1a70 |
| sb_cycles x min(lanes, 4) / 4 | 1,700 | 20,166 | so-g2 and so-s1 (RTL of 1bd1a70): goal fails |
| tx4_latency (from a 4x4 block's own last coefficient beat, over the blocks whose prediction is ready) | 20 | 2,360 (30 of 388 4x4 blocks with residual qualify, 115 to 2,360 cycles); 28 to 35 with the transform idle, in a probe tile of 4x4 luma blocks | signoff --only bench on 841fa8a: goal fails |
| fi_patch_cycles x min(lanes, 4) / 4 | 2 | 22.25 | so-g2, so-s1: goal fails |
| Cells (requirement estimate, about) | 50,000 | 158,620 with every RTL register kept | synthesis synth-7, 3b37c13 (153,080 in synth-5 with equal registers merged) |
| Cells (size check: 1.5 x locked 100,000, buffers and ties aside) | 150,000 | 145,372 | signoff --only size, netlist of 3b37c13 |
| Starting utilization | 54% | 54%: core 347.76 x 173.88 um, die 349.92 x 176.04 um, for the frozen RTL's netlist (floorplan of 3b37c13); 53.9% (core 344.52 x 172.26 um) and 64.2% as placed after routing on dr-5 | flow log of the floorplan of 3b37c13; scripts/check_layout.tcl on the final database of dr-5 |
| Outline aspect | about 2:1 | 2.000 (core 347.76 x 173.88 um), 1.988 (die); utilization 53.8% at the outline and 64.2% as placed after routing | scripts/check_layout.tcl on the final database of dr-8 (0a47161) |
| Placed WNS at SS, func | within 5% (-50 ps) | -5.27 ps, TNS -0.055 ns after repair_timing | place-7, f6c067d |
| Scan chains | 16, balanced | 16 of 2,032 or 2,033 flops (32,525), each shifted in simulation through the Vt ECO's final netlist (19 of 19 items, 4,322 shift cycles); the self-test fails on the cut chain | scripts/scan_shift.sh on vt-4's final netlist in make signoff (aa2cb02); self-test in CI on the placed netlist |
| SLVT share of cells | at most 35% | 1.8% (RVT 88.8%, LVT 9.4% of 179,649) on the delivered database vt-4; 8.3% on final-4 before the Vt ECO | scripts/check_layout.tcl with VT_ECO=1 on vt-4 in make signoff (aa2cb02) |
| signoff --early on the placed database | pass | placement, sdc, constrained and exceptions pass (SIGNOFF PARTIAL) | signoff 1.6d on the global placement of 0a47161 |
| Floorplan and scan check (21 items) | pass | 21 of 21, with the transpose stacks' 1.08 um gap | make check_floorplan on the global placement of 0a47161 |
| Setup after the clock tree, SS, func (estimated parasitics) | 0 ps | +0.53 ps (cts-13); -2.0 ps in cts-12 from the same commit, -103.2 ps in cts-11 (tile idle into the parser), -176.0 ps in cts-10 (predictor ready) | cts-13, a179707; cts-12, 1bd1a70; cts-11, 761db30; cts-10, 0a47161 |
| Hold after the clock tree | 0 ps | +4.7 ps with 4,306 hold buffers (cts-13); 4,704 in cts-12, 6,108 in cts-10 | cts-13, a179707; cts-12, 1bd1a70; cts-10, 0a47161 |
| Clock skew at the registers (project's clock report) | 60 ps | 91 ps at SS (424 ps at u_itx.g_store[1].u_transpose.wd_q[33] to 515 ps at u_edge.u_corner.b_sample[36][1], 1,382 registers over 30 ps off the mean) and 53 ps at FF on vt-4's database and extraction; 95 and 66 ps on final-g2 | scripts/clock_report.tcl on vt-4 in make signoff (aa2cb02); final-g2 (0ab28da) |
| Global route overflow (M2 to M7) | 0 | 0 in grt-14 (M2 60%, M3 64% used, 2.030 m of wire), grt-13 (M2 61%, M3 64% used, 2.075 m of wire), grt-12, grt-11, grt-10 and grt-9; grt-4 had 50 | grt-14, 6ec8297; grt-13, a179707; grt-12, 1bd1a70 |
| Setup and hold after global route, SS, func (route's parasitics) | 0 ps | grt-13: setup -2.48 ps, TNS -0.003 ns (the edge builder's left read select into the above-row filter), hold +2.9 ps, 81 lines of the electrical report over the slew limit; grt-12 (same commit, chain 13): -50.2 ps on one predictor lane's tap select | grt-13, a179707; grt-12, 1bd1a70 |
| Detailed routing | no violations | dr-12 (chain 17, from an empty build folder): 0 after 8 passes, 103 min on 12 threads, 47.8 GB peak, 1.698 m of wire, no antenna violation; dr-11 (chain 15, the floorplan's M8 mesh): 0 after 6 passes, 105 min on 12 threads, 47.8 GB peak, 1.668 m of wire; dr-10 (chain 14): 0 after 6 passes (58,974 after the first), 95 min on 12 threads with nothing beside it, 47.8 GB peak with about 16 GB in swap, 1.703 m of wire, no antenna violation; dr-8 (frozen RTL): 0 after 7 passes in 2 h 40 min; dr-9 (chain 13) stopped unfinished; dr-7 left 2 after 64 passes | dr-12, d70f01c; dr-11, 6ec8297; dr-10, a179707; dr-8, 0a47161; dr-9, 1bd1a70 |
| Setup and hold on the route before make eco (the flow's final report on its own extraction, SS, func) | 0 ps | dr-10: setup -126.0 ps, TNS -6.688 ns, all ten worst paths the predictor's lane tap selects (position to above_tap), hold +4.4 ps; dr-8 (frozen RTL): setup -119.0 ps, hold -13.0 ps | final stage on dr-10 (FINAL_FROM=5_route.odb), a179707; on dr-8, 0a47161 |
| Repair after routing (make eco), on the route's parasitics at SS and FF | 0 ps | setup -88.1 ps to +0.004 ps (235 cells resized, 168 of them to a faster Vt), hold -28.8 ps to +3.0 ps (313 buffers), 450 buffers for slew; 2,599 nets to route again; its detailed route was not run on this first-pass route | eco-t1, make eco's repair on a copy of dr-5's route, commit f1f378c |
| Repair after routing on the whole route (make eco), route's parasitics at SS and FF | 0 ps | eco-2 on dr-10: setup -126.0 to +0.1 ps (189 cells resized, 144 to a faster Vt), hold -5.7 to +3.0 ps (127 buffers), slew misses 1,779 to 52 (338 buffers); 2,528 nets with new, moved or resized pins routed again with no violation after five passes in 1 h 8 min (eco-1, which compared places only, stopped with DRT-1231); the final stage on it read -21.43 ps at SS on its own extraction (final-e2) | eco-2, 5383367; eco-1, 1873a96 |
| Threshold swaps on the repaired route (make eco's last stage, on its own extraction at SS and FF) | 0 ps, no slew miss | swap-2: 35 cells to a faster Vt for setup (-21.4 to +3.0 ps at SS) and 12 slew drivers to SLVT (64 pins to none), hold +2.7 ps at FF unchanged, no cell moved and no wire changed; the final stage reads setup +3.01 ps, hold +3.32 ps at SS and no slew miss (final-s2); swap-1 (setup only) left the 64 slew pins ; on the straps' extraction (final-g2): -21.9 to +3.2 ps at SS with 33 clock buffers to RVT and 48 cells for setup and slew, hold +2.7 ps at FF, and the final stage reads setup +3.21 ps at SS and one slew pin (320.49 ps) | final-g2, 0ab28da; swap-2 and final-s2, 81f9a6a; swap-1 and final-s1, d275c01 |
| Sign-off on sources: lock, design, bench, coverage, mutants, size | pass | all pass | signoff 1.6d --only, sources of eb5b34d (runs/signoff.csv) |
| Sign-off timing, setup (SS, func) | 0 ps | vt-4: +3.5 ps at SS (u_edge.left_read_select[9] to u_edge.u_above.filtered_current[5]), +100.3 ps at TT, +132.1 ps at FF; mode shift +423.5 ps at SS (scan_en to an SE pin). final-4: +3.5, +112.2 and +138.7 ps; -126 ps on dr-10 before make eco | so-vt5, so-5 (aa2cb02); so-dr10 |
| Sign-off timing, hold | 0 ps | vt-4: +2.5 ps at FF (u_edge.u_left.build[614] to u_edge.edge_left[764]), +6.2 ps at TT, +14.9 ps at SS, both modes. final-4: +0.8, +6.2 and +12.9 ps; dr-10 before make eco: -5.7 ps at FF | so-vt5, so-5 (aa2cb02); so-dr10 |
| Sign-off electrical | within Liberty and SDC limits | 7 of 13 on vt-4 and on final-4: 18 pins over 320 ps at SS (worst u_edge.g53683_clone_5/SE, 349.3 ps), 12 at TT, 13 at FF (358.6 ps), in both modes; twelve are clock-gate test-enable pins on one net of scan_en's tree (on signoff/pending); capacitance passes (worst 19.9 fF against 23.0). final-g2: one pin 0.5 ps over | so-vt5, so-5 (aa2cb02); so-g2 |
| Sign-off parasitics | every loaded net extracted | 3 of 3 on vt-4 and on final-4 (0 of 179,717 loaded nets without parasitics) | so-vt5, so-5 (aa2cb02) |
| Sign-off corners, sdc, constrained, exceptions, crossings | pass | all pass on vt-4 and on final-4 (corners 11 of 11, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, crossings 4 of 4) | so-vt5, so-5 (aa2cb02) |
| Sign-off clocks | pass | 10 of 10 on vt-4: port skew 46.9 ps at SS (earliest port register u_itx.u_engine.pending[23] at 426.1 ps, mean 473.0 ps), 31.7 ps at TT, 27.6 ps at FF; TT clock slew 29.8 ps against 60; final-4: port skew the same within 0.1 ps, clock slew 30.2 ps | so-vt5, so-5 (aa2cb02) |
| Sign-off DRC (kit deck) | no violation | 3 of 3 on vt-4's GDS and on final-4's, on the 126 of the die's 630 windows that the deck draws (83,988 markers in 16 rules that stock blocks break too, not judged) | so-vt5, so-5 (aa2cb02) |
| Sign-off LVS | no short or open | 7 of 7 on vt-4's GDS and on final-4's (0 of 179,719 nets open, 0 shorts) | so-vt5, so-5 (aa2cb02) |
| Sign-off layout: placement, grid, macros | pass | pass on vt-4 and final-4 (4 of 4, 7 of 7, 15 of 15); antenna N/A (the kit has no antenna rules) | so-vt5, so-5 (aa2cb02) |
| Sign-off routing | no violation | 6 of 6 on vt-4 and final-4 (1.674 m of wire, 2,206,219 vias, no router violation, nothing but the grid on M8 and M9) | so-vt5, so-5 (aa2cb02) |
| Sign-off logic: size, structure, equiv, crossings | pass | pass on vt-4 and final-4 (size 2 of 2, structure 6 of 6, equiv 6 of 6 compared with scan_en = 0, crossings 4 of 4) | so-vt5, so-5 (aa2cb02) |
| Sign-off logic: rtl | pass | 7 of 7 on vt-4's netlist and final-4's (129 of 98,932 compare points rest on 20,000 random cycles rather than proof) | so-vt5, so-5 (aa2cb02) |
| Power, IR drop at TT | 2% (14 mV) a rail | both pass on vt-4: 98.1 mW on the workload (1.05 mW of it leakage, against 1.26 mW on final-4's 98.7 mW); drop 1.49% on VDD (10.4 mV at the transpose SRAM u_itx.g_store[2]) and 1.55% on VSS (10.8 mV at a clock buffer, 31.3, 133.4 um). final-s2 and final-s1, before the M8 straps at half pitch: 2.73% and 2.90% by the north edge | so-vt5, so-5 (aa2cb02); so-s2; so-s1 |
| Gate-level simulation (gatesim) | pass | 24 of 24 runs pass on the synthesized netlist and on vt-4's and final-4's final netlists | so-vt5, so-5 (aa2cb02) |
| Vt ECO (RVT at least 30%, SLVT at most 35%) | no new setup, hold or electrical miss | make vt_eco on final-4 (vt-4): SLVT 8.3% to 1.8%, RVT 65.3% to 88.8% of 179,649 cells; standard-cell leakage at TT 312.5 to 134.1 uW (-57.1%); on the stage's own timing setup at SS +3.5 ps before and after, hold at FF +0.8 to +2.5 ps, 19 slew or capacitance pins before and after. Its sign-off run (so-vt5): SIGNOFF OPEN with 27 groups passing, frozen 24 of 24 among them; electrical open with the same pins as final-4's, and the goals | vt-4 at THREADS=12 (97e5a55), 15 min; so-vt5 (aa2cb02) |

## Closed and open

Closed: the specification and interface documents; the reference model and its generated cases; the full RTL of all five units with the seven SRAM macros; the self-checking testbench, whose twelve runs pass bit-exactly; coverage and mutants in CI; the four-state simulation of the RTL, with the first 640 output beats of case filter_intra compared bit-exactly, and its self-test, in CI; constraints for modes func and shift; synthesis with inferred clock gates, floorplan, power grid, scan insertion, placement with timing repair (within 8 ps of the period at SS); unit clock-gate enables from registers one cycle ahead, with ready held low while a unit's clock is off; the reset's single-cycle terms (in_ready, out_valid, the unit gate enables) fed from the pin on buffers of their own; inferred clock gates merged with their unit gates and every gate cloned by location to at most 48 registers; the clock tree with SRAM clocks hung ahead of their registers and chains stitched again by clock leaf, the leaves from late to early clock (cts-9); every gate enable on a balanced buffer tree, and setup and hold met after the tree on estimated parasitics (cts-7); routability-driven global placement against the capacities that the global route keeps (place-7); global route without overflow, with one tie cell per load and repair_design, setup and hold repair at SS and FF on the route's parasitics (grt-9); a whole detailed route with 2 violations left (dr-7), and first-pass routes (dr-4, dr-5) with their final databases, extraction, GDS and pictures; the first whole sign-off run with --record (on dr-5's final database, runs/signoff.csv); the repair after routing as a stage of its own (make eco), whose repair met setup and hold on a copy of dr-5's route; synthesis that keeps every RTL register under its name, on which the rtl check passes at the floorplan; the RTL freeze; the drop analysis's feed points from the floorplan's M9 straps (signoff/power_sources.toml, make power_sources); the project's scan shift simulation, layout checks (utilization, outline, pin sides, Vt mix), floorplan check and clock report, each seen to fail on a bad input; a 1.08 um gap between the stacked transpose SRAMs (0a47161); the frozen RTL's chain to the global route without overflow (grt-11); the Vt ECO as a stage of its own (make vt_eco) with its own sign-off configuration, run on dr-5's final database; the whole route of the frozen RTL without router violations (dr-8) and the whole sign-off run on it, with drc and lvs passing (so-dr8-all, runs/signoff.csv); the predictor's ready and the tile-wide idle from registers, with setup met after the tree (cts-12); clock gates split by a 30 um span as well as by count; the current RTL's chain rebuilt from an empty folder and routed in full without router violations (dr-10), with sign-off's sdc, constrained, exceptions, corners, crossings, equiv, structure, placement, grid, macros, power, parasitics and every routing and rtl item passing on it; make eco's route of every net whose pins the repair changed, moved or resized, finished with no violation (eco-2), and threshold swaps for setup and slew on its own extraction (swap-1, swap-2); the first whole sign-off run in which setup and hold pass at every corner and mode, with drc, lvs, gatesim, rtl, routing, power and every constraint group passing on the same database (so-s1); M8 straps at half the floorplan's pitch and the clock buffers of early branches at RVT in make eco, on which sign-off's ir (1.48% and 1.57%) and clocks (port skew 40.7 ps) groups pass with 26 groups in all (so-g2); every hand-off view from the Vt ECO's database and its own extraction; scan_en timed in mode shift against the interface's budget; make signoff's complete run of both sign-off configurations with --record and the project's checks on the delivered database (so-5, so-vt5, runs/signoff.csv); CI.

Open (each in signoff/pending with its figure, or in the documents named):

- Throughput: the inverse transform runs at about 0.2 samples a cycle on blocks above 4x4, against the four that the tile needs (run record Inverse transform: three attempts).
- 4x4 latency: 2,360 cycles against 20, counted from a block's own last coefficient beat over the 4x4 blocks whose prediction is ready: each waits behind the larger blocks before it in the transform, which the parser feeds well ahead. With the transform idle and every neighbour written long before, a 4x4 block still takes 28 to 35 cycles (a probe tile of 4x4 luma blocks; its cause has not been traced stage by stage).
- Sign-off: make signoff on a clean checkout of aa2cb02 ran both configurations with --record (runs/signoff.csv). The base on final-4 (so-5) ends SIGNOFF OPEN with 26 groups passing, and the Vt ECO's on the delivered database vt-4 (so-vt5) with 27 (frozen among them); in both only electrical and the three goals are open, each on its pending row.
- Register clock skew: sign-off's clocks group passes on vt-4 and final-4 (port skew 46.9 ps at SS against 50). The project's clock report gives register skew of 91 ps at SS and 53 ps at FF on vt-4 against 60 (listed in signoff/pending), so make signoff ends with that check failed; 5 of the 39 early-branch clock buffers went back to their threshold for hold, and the late end is the corner store's registers; a later tree for the early branches, or an earlier one for the late, is what it needs.
- Electrical: sign-off reads 18 pins over the slew limit at SS on vt-4 and final-4 (so-vt5, so-5; worst 349.3 ps, 358.6 ps at FF), twelve of them the test-enable pins of the edge builder's cloned clock gates on one net that make eco's repair had buffered with no wire estimate for the new net; the row in signoff/pending holds these figures. make eco now estimates every net that the repair makes or changes, keeps 15% under each slew and capacitance limit, and stops if a pin is left over; the threshold swaps mend hold on the new route with slower launch registers. Chain 16 (commit 16ad39c, from dr-11) was built with them through the Vt ECO, whose stage read no slew or capacitance pin at SS, FF or TT on final-5 or vt-5, but no sign-off run read it and its databases are gone. Chain 17 (d70f01c, from an empty build folder) stopped in the threshold swaps on hold at FF, since make eco's whole new route routes the clock nets again after the hold repair has read them; the row stays until a make signoff run shows electrical passing in both configurations (run records The repair after routing with a slew margin, The repaired flow from an empty build folder).
- Sign-off rtl: 7 of 7 on vt-4's netlist; 129 of 98,932 compare points rest on 20,000 random cycles rather than proof.
- The RTL is frozen from commit 3b37c13 (specification, section Floorplan). The die area that 54% starting utilization gives for its netlist is a core of 347.76 x 173.88 um in a die of 349.92 x 176.04 um (flow log of the floorplan of 3b37c13); that outline is to join the limits.
- Mutant survivors: of the current draw, four have a reason from reading the RTL. The write-back queue's reset has neither a test nor a proven reason. In 56 survey runs no block that could start met more than five owed write-back entries, a bounded model check of 66 cycles is too short to decide, and unbounded checks (abc pdr) gave no verdict in runs of up to 35 minutes (Verification, section Write-back entries). The figure chain_cycles_per_block that catches the edge builder's extra-group mutant is 22.92, 0.08 under the bench's bound.
- Corner sample on cleared flags: a block's above-left sample comes from the corner store, whose lookup falls back to its second entry without checking that entry's valid bit. AV1's own availability flags always fill one entry (4,181 random tiles and the committed cases), but a neighbour whose flags are cleared against them, as the entropy decoder could send for a palette or intra block copy block, leaves the corner at 0 (a 16x16 4:2:0 image reproduces it by hand, tests/unit/writeback/corner.sh). The interface now requires AV1's flags for every block; the RTL is unchanged, and the case is not among the committed bench cases (Verification, section Write-back entries).
- Four-state coverage: the two-state bench cannot show a signal left without a driver where the missing line tied it to the value that two-state simulation reads anyway (the edge arrays' source select past entry 30 is one: all twelve runs pass with its line removed). The four-state simulation shows that one, but compares only the first 640 output beats of one case, so such a fault in logic that those beats do not reach still passes every test (Verification, section Four-state simulation).
- The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs `signoff` (the sign-off command, installed on the machine; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with its built-in read_slang, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3.11 with NumPy. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off groups lock, design, bench, coverage and mutants; the four-state simulation and its self-test; synthesis, floorplan and global placement; `signoff run --early` on the placed database; the floorplan and scan check; the scan shift simulation and its self-test on the placed netlist. It took 30 minutes at THREADS=8 (the default of .ci/run) on a clean checkout of 5cac66a with an empty HOME and nothing beside it; the four-state simulation and its self-test take about 1 and 1.7 minutes of it when timed alone (24 at THREADS=6 on 3760c4d beside a sign-off run on 4 jobs; 30 at THREADS=4 on a179707 beside the flow on 10 threads; 60 at THREADS=6 on f49049b), over the 20 that CI aims at |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Placement with the reset feeds and timing repair; gate merging (at the floorplan) and cloning, the clock tree, then the enable trees and setup and hold repair (two stages, 4_1_tree and 4_cts); global route with one tie cell per load and repair on its parasitics; detailed route and fill (ROUTE_END_ITER=N stops the router after its pass N, counted from 0, for a first look at the violations); the repair after routing (make eco: extraction, then repair of slew and capacitance with a 15% margin under each limit and of setup and hold, judged on the route's parasitics for the nets that it leaves as they were and on estimates from cell places for the nets that it makes or changes, stopping the flow if a pin is left over its limit; every signal wire is taken out, the whole block is routed again globally, and then in detail from those guides in a session of its own (flow/recon_tile/eco_route.tcl); then extraction of that route and threshold swaps on it, which move no cell and change no wire: the clock buffers of early branches to RVT, the launch registers of hold paths still failing to a slower threshold, and cells for setup and slew to a faster one (flow/recon_tile/eco_swap.tcl)); the final database, extraction, the GDS (flow/gds.sh) and its picture (flow/gds_image.py); FINAL_FROM=5_route.odb takes the route as the router left it, 5_eco.odb the repaired route alone |
| `make views` | Hand-off views of the delivered database, the Vt ECO's: abstract LEF, Liberty at SS and FF (each corner in a session of its own), SDC, netlist with scan, SPEF of its own extraction, and GDS |
| `make vt_eco` | The Vt ECO on the closed database (eco/vt/vt_swap.tcl): standard cells take the RVT twin of their footprint, or SLVT cells the LVT one, where setup slack at SS allows, in rounds that take back every swap that a failing setup (SS), hold (FF), slew or capacitance check blames; clock-tree cells, clock gates, ties, taps, fillers and the SRAMs keep their masters. It writes build/recon_tile/vt/final.odb with its DEF, netlist, GDS and extraction (flow/recon_tile/extract.tcl), and reports/vt_swap.txt (flavour mix, TT leakage, slack before and after); signoff/recon_tile_vt.toml is its sign-off, with a [frozen] table on the closed database |
| `make signoff` | Every result from the sources, the Vt ECO and the views included; the whole `signoff run` of signoff/recon_tile.toml and then of signoff/recon_tile_vt.toml, each with --record on SIGNOFF_JOBS cores (14 by default); then the scan shift simulation of the Vt ECO's netlist, the layout check (with the RVT floor), clock and region reports on its database, and the four-state simulation, each run even when one before it fails; the target fails if any of them fails and names each. On a clean checkout of aa2cb02 with every stage current it took 3 h 28 min (so-5 97 min, so-vt5 106 min) |
| `make power_sources` | Writes signoff/power_sources.toml, the drop analysis's feed points on the floorplan's M9 straps under the bump array; `make signoff` stops if the committed copy is stale |
| `make region_report` | Placement utilization in 40 um regions of the delivered database (scripts/region_utilization.tcl), a report for the design review |
| `make check_layout`, `make clock_report` | The project's own checks on the delivered database, the Vt ECO's (scripts/check_layout.tcl, scripts/clock_report.tcl; scripts/check_selftest.sh shows each failing on a bad copy) |
| `scripts/scan_shift.sh NETLIST` | Scan shift simulation through every chain at 200 MHz (`--selftest` cuts one chain and must see it fail) |
| `scripts/unit_timing.sh MODULE` | One unit synthesized alone and timed at SS with ideal clocks and no wires, registers named by source line |
| `python3 model/gen_cases.py` | Writes the cases in tests/cases/ |
| `python3 model/test_model.py`, `python3 model/check_cases.py` | The model's own checks |
| `make -C tests/unit/NAME` | Unit benches of the edge builder, predictor, engines, transform, parser and reconstruction |
| `tests/fourstate/run.sh` | Four-state simulation in Icarus of Yosys's reading of the RTL, don't-care bits kept: control outputs after reset, one 4x4 block, then the first 640 output beats of case filter_intra compared bit-exactly, so that a signal left without a driver shows as unknown samples (Verification, section Four-state simulation); `tests/fourstate/selftest.sh` plants two faults in copies of the RTL and must see each fail |

build/ holds every result and is never committed. Stages rerun when the content of their inputs changes.

flow/recon_tile/eco_grid.tcl, which added M8 straps at half the pitch of an older floorplan's grid to the routed block, is outside the build and CI, since the floorplan's grid now carries M8 at 10.8 um; it runs in make eco at commit 0ab28da.

## Documents

doc/specification.rst (the design, units, memories, clocking, power, Vt plan, throughput and latency), doc/interface.rst (ports, beats, order, reset and shared resources), doc/edge_builder.rst and doc/itx.rst (the two largest units), doc/verification.rst, doc/design_review.rst, and runs/ (the table of runs and their records).
