# pontypool-recon

recon_tile is the AV1 intra reconstruction tile of a phone AVIF image decoder. It takes transform-block descriptors and dequantized coefficients from the entropy decoder on a 128-bit stream at its west edge, predicts each block from its reconstructed neighbors (directional with edge filter and upsampling, DC, smooth, Paeth, chroma from luma, filter-intra, or samples predicted upstream), inverse-transforms its residual (DCT 4 to 64, ADST, flipped ADST, identity, Walsh-Hadamard), and returns the reconstructed samples, four at a time with a position tag, to the loop filter at its east edge. It handles 4:2:0 and monochrome images at 8 and 10 bits, in tiles up to 4,096 luma samples wide, with 64x64 and 128x128 superblocks, bit-exactly to the AV1 reconstruction process. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with seven SRAM macros.

![Routed layout of recon_tile after the whole detailed route, M3 green, M4 red, M7 blue](runs/recon_tile_route.png)

The GDS of run dr-10 (route stage of commit a179707, whose flow and RTL equal 1bd1a70's, on the global route of grt-13, with no violation left), streamed by the final stage taking the route as the router left it (FINAL_FROM=5_route.odb, before the repair after routing): M3 green, M4 red, M7 blue with the grid's M7 straps as the regular wide lines; the seven SRAMs stand against the north edge. runs/recon_tile_cts.png is the placement after the clock tree of an earlier run (cts-7), coloured by unit.

**The design is not signed off.** Its function passes every bench run bit-exactly, but throughput and the 4x4 latency miss their targets. The back end runs from synthesis to a GDS. Two RTL changes since the freeze (commit 3b37c13), each with its reason from a report, take the predictor's ready (commit a50092d) and the tile-wide idle (commit 1bd1a70) from registers. That RTL's chain was built from an empty folder (chain 14, commit a179707): setup is met after the clock tree (cts-13, +0.53 ps), the global route has no overflow at -2.48 ps and hold +2.9 ps (grt-13), and the whole detailed route ends with no router violation after six passes in 95 minutes on 12 threads (dr-10). On that route as the router left it the flow's final report reads setup -126.0 ps at SS (the predictor's lane tap selects) and hold +4.4 ps. make eco's repair on the route's parasitics brought setup to +0.1 ps, hold to +3.0 ps and slew misses from 1,779 to 52 (eco-1), but its detailed route stopped with DRT-1231 on a pin that the repair had not touched, and the stage's retry could not read the pin from the error (mended in commit 14a339e, not yet run), so no repaired database exists. Sign-off groups ran on dr-10's final database before make eco (so-dr10, signoff 1.6d, without --record): size, structure, equiv, crossings, placement, grid, macros, power (97.8 mW), parasitics, corners, sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass; rtl passes every compare item and failed only on its pending row, which no longer matched a miss and is removed; slack (setup -126 ps at SS on 189 endpoints, hold -5.7 ps at FF on 48), electrical (1,779 pins over the SS slew limit), clocks (port skew 60.1 ps at SS against 50, 4 of 1,054 port registers; clock slew at TT passes) and ir (2.73% on VDD, 2.90% on VSS, against 2%) miss; routing passes every item and, like rtl, failed only on its stale pending row, now removed. The whole sign-off with --record is still the one on dr-8 of the frozen RTL (so-dr8-all: drc on the deck's 126 drawn windows, lvs, grid, macros, power, placement, parasitics, corners, crossings, bench, gatesim, equiv, size and structure pass; rtl, slack and electrical fail; sdc, exceptions, clocks, constrained, ir, routing and goals lost with its report folder). The goals group, run on its own on 1bd1a70's RTL, fails its three goals as listed below. The figures below name their run and commit; the newest come from commits a179707 and 1873a96 (chain 14) and fe41791 (so-dr8-all).

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL (12 runs, bit-exact to the model) | all pass | 12 of 12 pass (15 of 15 items) | signoff 1.6d --only bench in CI on 1bd1a70 (clean checkout, empty HOME), and in so-dr8-all |
| Coverage, lines and branches | 90% | 99.37%, 98.60% | signoff 1.6d --only coverage in CI on 1bd1a70 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20; survivors 24, 92, 93, 101 and 102 (listed in doc/verification.rst) | signoff 1.6d --only mutants in CI on 1bd1a70 |
| sb_cycles x min(lanes, 4) / 4 | 1,700 | 20,166 | signoff 1.6d --only bench,goals on 1873a96's RTL (equal to 1bd1a70's): goal fails |
| tx4_latency | 20 | 45 (44 before the gates took a wake-up cycle) | signoff 1.6d --only bench,goals on 1873a96's RTL: goal fails |
| fi_patch_cycles x min(lanes, 4) / 4 | 2 | 22.25 | signoff 1.6d --only bench,goals on 1873a96's RTL: goal fails |
| Cells (requirement estimate, about) | 50,000 | 158,620 with every RTL register kept | synthesis synth-7, 3b37c13 (153,080 in synth-5 with equal registers merged) |
| Cells (size check: 1.5 x locked 100,000, buffers and ties aside) | 150,000 | 145,372 | signoff --only size, netlist of 3b37c13 |
| Starting utilization | 54% | 54%: core 347.76 x 173.88 um, die 349.92 x 176.04 um, for the frozen RTL's netlist (floorplan of 3b37c13); 53.9% (core 344.52 x 172.26 um) and 64.2% as placed after routing on dr-5 | flow log of the floorplan of 3b37c13; scripts/check_layout.tcl on the final database of dr-5 |
| Outline aspect | about 2:1 | 2.000 (core 347.76 x 173.88 um), 1.988 (die); utilization 53.8% at the outline and 64.2% as placed after routing | scripts/check_layout.tcl on the final database of dr-8 (0a47161) |
| Placed WNS at SS, func | within 5% (-50 ps) | -5.27 ps, TNS -0.055 ns after repair_timing | place-7, f6c067d |
| Scan chains | 16, balanced | 16 of 2,030 or 2,031 flops (32,482) on the frozen RTL's placement, each shifted in simulation (19 of 19 items), and 16 of 16 on dr-7's final netlist; the self-test fails on the cut chain | scripts/scan_shift.sh on the global placement of 0a47161 and the final netlist of dr-7 |
| SLVT share of cells | at most 35% | 8.1% (RVT 67.4%, LVT 24.6% of 179,179) on dr-8 before make eco; dr-7: 8.7% | scripts/check_layout.tcl on the final database of dr-8 (0a47161) |
| signoff --early on the placed database | pass | placement, sdc, constrained and exceptions pass (SIGNOFF PARTIAL) | signoff 1.6d on the global placement of 0a47161 |
| Floorplan and scan check (21 items) | pass | 21 of 21, with the transpose stacks' 1.08 um gap | make check_floorplan on the global placement of 0a47161 |
| Setup after the clock tree, SS, func (estimated parasitics) | 0 ps | +0.53 ps (cts-13); -2.0 ps in cts-12 from the same commit, -103.2 ps in cts-11 (tile idle into the parser), -176.0 ps in cts-10 (predictor ready) | cts-13, a179707; cts-12, 1bd1a70; cts-11, 761db30; cts-10, 0a47161 |
| Hold after the clock tree | 0 ps | +4.7 ps with 4,306 hold buffers (cts-13); 4,704 in cts-12, 6,108 in cts-10 | cts-13, a179707; cts-12, 1bd1a70; cts-10, 0a47161 |
| Clock skew at the registers (project's clock report) | 60 ps | 108 ps at SS and 90 ps at FF on grt-12's database (estimated parasitics, gates split by a 30 um span), SRAM pins 51 ps (SS) and 36 ps (FF) ahead of the registers' mean (plan about 60); 163 and 101 ps on dr-8's routed wires (before the split) | scripts/clock_report.tcl on 5_grt.odb of 1bd1a70; on the final database and SPEF of dr-8 (0a47161) |
| Global route overflow (M2 to M7) | 0 | 0 in grt-13 (M2 61%, M3 64% used, 2.075 m of wire), grt-12, grt-11, grt-10 and grt-9; grt-4 had 50 | grt-13, a179707; grt-12, 1bd1a70 |
| Setup and hold after global route, SS, func (route's parasitics) | 0 ps | grt-13: setup -2.48 ps, TNS -0.003 ns (the edge builder's left read select into the above-row filter), hold +2.9 ps, 81 lines of the electrical report over the slew limit; grt-12 (same commit, chain 13): -50.2 ps on one predictor lane's tap select | grt-13, a179707; grt-12, 1bd1a70 |
| Detailed routing | no violations | dr-10 (chain 14): 0 after 6 passes (58,974 after the first), 95 min on 12 threads with nothing beside it, 47.8 GB peak with about 16 GB in swap, 1.703 m of wire, no antenna violation; dr-8 (frozen RTL): 0 after 7 passes in 2 h 40 min; dr-9 (chain 13) stopped unfinished; dr-7 left 2 after 64 passes | dr-10, a179707; dr-8, 0a47161; dr-9, 1bd1a70 |
| Setup and hold on the route before make eco (the flow's final report on its own extraction, SS, func) | 0 ps | dr-10: setup -126.0 ps, TNS -6.688 ns, all ten worst paths the predictor's lane tap selects (position to above_tap), hold +4.4 ps; dr-8 (frozen RTL): setup -119.0 ps, hold -13.0 ps | final stage on dr-10 (FINAL_FROM=5_route.odb), a179707; on dr-8, 0a47161 |
| Repair after routing (make eco), on the route's parasitics at SS and FF | 0 ps | setup -88.1 ps to +0.004 ps (235 cells resized, 168 of them to a faster Vt), hold -28.8 ps to +3.0 ps (313 buffers), 450 buffers for slew; 2,599 nets to route again; its detailed route was not run on this first-pass route | eco-t1, make eco's repair on a copy of dr-5's route, commit f1f378c |
| Repair after routing on the whole route (make eco), route's parasitics at SS and FF | 0 ps | eco-1 on dr-10: setup -126.0 to +0.1 ps (189 cells resized, 144 to a faster Vt), hold -5.7 to +3.0 ps (127 buffers), slew misses 1,779 to 52 (338 buffers); 1,993 nets routed again, whose detailed route stopped with DRT-1231 (no database saved); on dr-7: setup -93.4 to +0.2 ps, hold -12.2 to +3.0 ps | eco-1, 1873a96; make eco on dr-7, adb3aa3's flow |
| Sign-off on sources: lock, design, bench, coverage, mutants, size | pass | all pass | signoff 1.6d --only, sources of eb5b34d (runs/signoff.csv) |
| Sign-off timing, setup (SS, func) | 0 ps | -126 ps on 189 endpoints, TNS -6.688 ns, the predictor's lane tap selects, on dr-10 before make eco; -119.03 ps on dr-8 before make eco | so-dr10; so-dr8-all |
| Sign-off timing, hold | 0 ps | dr-10 before make eco: -5.7 ps at FF on 48 endpoints (u_edge.u_left.build to edge_left), both modes; SS and TT pass. dr-8: -12.96 ps at SS, -7.3 at TT, -8.2 at FF | so-dr10; so-dr8-all |
| Sign-off electrical | within Liberty and SDC limits | dr-10 before make eco: 1,779 pins over the 320 ps slew limit at SS (worst u_pred.g107598/B2, 573 ps), 24 at TT, 9 at FF; one output over the capacitance limit at each corner (23.98 fF against 23.04 at FF) | so-dr10 |
| Sign-off parasitics | every loaded net extracted | passes on dr-10, dr-8 and dr-5 | so-dr10; so-dr8-all; so-dr5-all |
| Sign-off corners, sdc, constrained, exceptions, crossings | pass | all pass on dr-10 (corners 11 of 11, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, crossings 2 of 2) | so-dr10 |
| Sign-off clocks | pass | 9 of 10 on dr-10: port skew 60.1 ps at SS against 50 (4 of 1,054 port registers); clock slew at TT passes (dr-5: up to 138 ps on 154 pins) | so-dr10; so-dr5-all |
| Sign-off DRC (kit deck) | no violation | passes on dr-8's GDS (3 of 3), on the 126 of the die's 630 windows that the deck draws (76,244 markers in 16 rules that stock blocks break too, not judged); passed on dr-7 the same way | so-dr8-all |
| Sign-off LVS | no short or open | passes on dr-8's GDS (7 of 7) and on dr-7's | so-dr8-all |
| Sign-off layout: placement, grid, macros | pass | pass on dr-10 (4 of 4, 7 of 7, 15 of 15) and on dr-8; antenna N/A (the kit has no antenna rules) | so-dr10; so-dr8-all |
| Sign-off routing | no violation | every item passes on dr-10 (1.704 m of wire; the run's one failure was the stale pending row, removed); dr-8's result was lost; dr-5's first-pass route failed 39 of 43 items | so-dr10; so-dr5-all |
| Sign-off logic: size, structure, equiv, crossings | pass | pass on dr-10 (equiv 6 of 6, compared with scan_en = 0; crossings 2 of 2) and on dr-8 | so-dr10; so-dr8-all |
| Sign-off logic: rtl | pass | every compare item passes on dr-10's final netlist (129 of 98,932 compare points on 20,000 random cycles); the run failed 7 of 8 only on its stale pending row, removed since. On dr-8, 4 of 6 (SRAM gate clones named _sram_N) | so-dr10; so-dr8-all |
| Power, IR drop at TT | 2% (14 mV) a rail | power passes on dr-10 (3 of 3) and on dr-8 (90.13 mW); drop on dr-10 2.73% on VDD and 2.90% on VSS, by the north edge; on dr-5's grid 4.94% and 4.42%, before M9 ran at 10.8 um (03b7be6) | so-dr10; so-dr8-all; so-dr5-all |
| Gate-level simulation (gatesim) | pass | 24 of 24 runs pass on the synthesized and final netlists of dr-8 | so-dr8-all |
| Vt ECO (RVT at least 30%, SLVT at most 35%) | no new setup, hold or electrical miss | make vt_eco on dr-5's final database (commit f6c067d's chain, not closed), not yet on a closed one: SLVT 8.5% to 2.3%, RVT 66.9% to 89.2% of 173,657 cells; standard-cell leakage at TT 285.2 to 125.9 uW (-55.9%); setup at SS -86.8 ps on both (217 failing endpoints, from 220), hold at FF -10.1 to -4.5 ps (21 endpoints, from 91), 2,067 slew or capacitance pins to 2,060; signoff --only frozen passes 24 of 24 items (39,364 cells resized, none moved, no wire changed), and scripts/check_layout.tcl passes vt mix and rvt floor | make vt_eco at THREADS=3, 35 min and 7.6 GB; signoff/recon_tile_vt.toml |

## Closed and open

Closed: the specification and interface documents; the reference model and its generated cases; the full RTL of all five units with the seven SRAM macros; the self-checking testbench, whose twelve runs pass bit-exactly; coverage and mutants in CI; constraints for modes func and shift; synthesis with inferred clock gates, floorplan, power grid, scan insertion, placement with timing repair (within 8 ps of the period at SS); unit clock-gate enables from registers one cycle ahead, with ready held low while a unit's clock is off; the reset's single-cycle terms (in_ready, out_valid, the unit gate enables) fed from the pin on buffers of their own; inferred clock gates merged with their unit gates and every gate cloned by location to at most 48 registers; the clock tree with SRAM clocks hung ahead of their registers and chains stitched again by clock leaf, the leaves from late to early clock (cts-9); every gate enable on a balanced buffer tree, and setup and hold met after the tree on estimated parasitics (cts-7); routability-driven global placement against the capacities that the global route keeps (place-7); global route without overflow, with one tie cell per load and repair_design, setup and hold repair at SS and FF on the route's parasitics (grt-9); a whole detailed route with 2 violations left (dr-7), and first-pass routes (dr-4, dr-5) with their final databases, extraction, GDS and pictures; the first whole sign-off run with --record (on dr-5's final database, runs/signoff.csv); the repair after routing as a stage of its own (make eco), whose repair met setup and hold on a copy of dr-5's route; synthesis that keeps every RTL register under its name, on which the rtl check passes at the floorplan; the RTL freeze; the drop analysis's feed points from the floorplan's M9 straps (signoff/power_sources.toml, make power_sources); the project's scan shift simulation, layout checks (utilization, outline, pin sides, Vt mix), floorplan check and clock report, each seen to fail on a bad input; a 1.08 um gap between the stacked transpose SRAMs (0a47161); the frozen RTL's chain to the global route without overflow (grt-11); the Vt ECO as a stage of its own (make vt_eco) with its own sign-off configuration, run on dr-5's final database; the whole route of the frozen RTL without router violations (dr-8) and the whole sign-off run on it, with drc and lvs passing (so-dr8-all, runs/signoff.csv); the predictor's ready and the tile-wide idle from registers, with setup met after the tree (cts-12); clock gates split by a 30 um span as well as by count; the current RTL's chain rebuilt from an empty folder and routed in full without router violations (dr-10), with sign-off's sdc, constrained, exceptions, corners, crossings, equiv, structure, placement, grid, macros, power, parasitics and every routing and rtl item passing on it; CI.

Open (each in signoff/pending with its figure, or in the documents named):

- Throughput: the inverse transform runs at about 0.2 samples a cycle on blocks above 4x4, against the four that the tile needs (run record Inverse transform: three attempts).
- 4x4 latency: 45 cycles against 20, for the same reason and for the cost of a same-plane dependent block; the unit gates' wake-up cycle added one.
- The chain of the RTL with both registered paths, rebuilt from an empty folder (chain 14, commit a179707), is routed in full without router violations (dr-10, 95 min on 12 threads with the machine to itself). make eco's repair met setup and hold on its parasitics (eco-1), but the stage's detailed route stopped with DRT-1231 on a pin whose net the repair had not touched (u_edge.edge_above[1384]'s SE pin), and its retry, which looked for the pin in the error's text, found only the code; from commit 14a339e the retry reads the pin from the stage's log. The repaired route, its final stage, the Vt ECO and the whole sign-off wait for a run of that stage.
- Setup: on dr-10 before make eco the flow's final report misses by 126.0 ps at SS (TNS -6.7 ns), all on the predictor's lane tap selects (position to above_tap), which grt-13's repair had brought within 3 ps on estimated wires; eco-1's repair met setup on the route's parasitics (+0.1 ps) by resizing 189 cells, but no repaired route was saved. Sign-off on dr-8 missed by 119.0 ps on 222 endpoints.
- Detailed routing: dr-10 and dr-8 end with no router violation; sign-off's drc and lvs pass on dr-8's GDS (so-dr8-all) and have not run on dr-10's; sign-off's routing check passes every item on dr-10 (so-dr10). make eco's detailed route has not yet finished on any route.
- Hold and electrical: by sign-off on dr-10 before make eco, hold -5.7 ps at FF on 48 endpoints in both modes (SS and TT pass), 1,779 pins over the 320 ps slew limit at SS, 24 at TT and 9 at FF, and one output over the capacitance limit at each corner. make eco's repair on dr-10's parasitics met hold (+3.0 ps) and cut slew misses from 1,779 to 52; sign-off has not judged a repaired route.
- Clocks: sign-off on dr-10 passes 9 of 10 clock items; port skew is 60.1 ps at SS against 50 (4 of 1,054 port registers, the edge builder's left store early). Clock slew at TT, which failed on dr-5 and in a probe of our own on dr-8, passes with gates split by a 30 um span. The project's clock report gives register skew of 108 ps at SS and 90 ps at FF on grt-12 (estimated) and has not run on dr-10, against 60 ps.
- IR drop: 2.73% on VDD and 2.90% on VSS at TT on dr-10 (so-dr10), worst at clock buffers by the north edge, against 2%; 4.94% and 4.42% on dr-5's grid, before M9 ran at 10.8 um (commit 03b7be6).
- Sign-off rtl: every compare item passes on dr-10's final netlist with the SRAM gate clones named as the others (commit 761db30); 129 of 98,932 compare points rest on random cycles rather than proof.
- The RTL is frozen from commit 3b37c13 (specification, section Floorplan). The die area that 54% starting utilization gives for its netlist is a core of 347.76 x 173.88 um in a die of 349.92 x 176.04 um (flow log of the floorplan of 3b37c13); that outline is to join the limits.
- Vt ECO: make vt_eco has run to its end only on dr-5's final database, which is not closed, and only sign-off's frozen group judged its result. A run on dr-8 (14,485 SLVT, 43,997 LVT and 120,697 RVT of 179,179 cells before, 290.1 uW of TT leakage) was stopped with the machine before its report was read. It waits for a closed database.
- Mutant survivors: of the current draw, four have a reason from reading the RTL. The write-back queue's reset has neither a test nor a proven reason. In 56 survey runs no block that could start met more than five owed write-back entries, a bounded model check of 66 cycles is too short to decide, and unbounded checks (abc pdr) gave no verdict in runs of up to 35 minutes (Verification, section Write-back entries). The figure chain_cycles_per_block that catches the edge builder's extra-group mutant is 22.92, 0.08 under the bench's bound.
- Corner sample on cleared flags: a block's above-left sample comes from the corner store, whose lookup falls back to its second entry without checking that entry's valid bit. AV1's own availability flags always fill one entry (4,181 random tiles and the committed cases), but a neighbour whose flags are cleared against them, as the entropy decoder could send for a palette or intra block copy block, leaves the corner at 0 (a 16x16 4:2:0 image reproduces it by hand, tests/unit/writeback/corner.sh). The interface now requires AV1's flags for every block; the RTL is unchanged, and the case is not among the committed bench cases (Verification, section Write-back entries).
- The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs `signoff` (the sign-off command, installed on the machine; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with its built-in read_slang, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3.11 with NumPy. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off groups lock, design, bench, coverage and mutants; synthesis, floorplan and global placement; `signoff run --early` on the placed database; the floorplan and scan check; the scan shift simulation and its self-test on the placed netlist. It took 30 minutes at THREADS=4 on a clean checkout of a179707 with an empty HOME, beside the flow's synthesis and placement on 10 threads (55 on 1bd1a70 on the machine before) (60 at THREADS=6 on f49049b), over the 20 that CI aims at |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Placement with the reset feeds and timing repair; gate merging (at the floorplan) and cloning, the clock tree, then the enable trees and setup and hold repair (two stages, 4_1_tree and 4_cts); global route with one tie cell per load and repair on its parasitics; detailed route and fill (ROUTE_END_ITER=N stops the router after its pass N, counted from 0, for a first look at the violations); the repair after routing (make eco: extraction, then repair on the route's parasitics and a new route of the nets it touched; its repair ran on a copy of dr-5's route, run eco-t1); the final database, extraction, the GDS (flow/gds.sh) and its picture (flow/gds_image.py); FINAL_FROM=5_route.odb takes the route as the router left it |
| `make views` | Hand-off views: abstract LEF, Liberty at SS and FF (each corner in a session of its own), SDC, netlist with scan, SPEF and GDS |
| `make vt_eco` | The Vt ECO on the closed database (eco/vt/vt_swap.tcl): standard cells take the RVT twin of their footprint, or SLVT cells the LVT one, where setup slack at SS allows, in rounds that take back every swap that a failing setup (SS), hold (FF), slew or capacitance check blames; clock-tree cells, clock gates, ties, taps, fillers and the SRAMs keep their masters. It writes build/recon_tile/vt/final.odb with its DEF, netlist and GDS, and reports/vt_swap.txt (flavour mix, TT leakage, slack before and after); signoff/recon_tile_vt.toml is its sign-off, with a [frozen] table on the closed database |
| `make signoff` | Every result from the sources, the whole `signoff run` with --record, then the scan shift simulation, layout checks, clock report and four-state simulation |
| `make power_sources` | Writes signoff/power_sources.toml, the drop analysis's feed points on the floorplan's M9 straps under the bump array; `make signoff` stops if the committed copy is stale |
| `make region_report` | Placement utilization in 40 um regions of the final database (scripts/region_utilization.tcl), a report for the design review |
| `make check_layout`, `make clock_report` | The project's own checks on the final database (scripts/check_layout.tcl, scripts/clock_report.tcl; scripts/check_selftest.sh shows each failing on a bad copy) |
| `scripts/scan_shift.sh NETLIST` | Scan shift simulation through every chain at 200 MHz (`--selftest` cuts one chain and must see it fail) |
| `scripts/unit_timing.sh MODULE` | One unit synthesized alone and timed at SS with ideal clocks and no wires, registers named by source line |
| `python3 model/gen_cases.py` | Writes the cases in tests/cases/ |
| `python3 model/test_model.py`, `python3 model/check_cases.py` | The model's own checks |
| `make -C tests/unit/NAME` | Unit benches of the edge builder, predictor, engines, transform, parser and reconstruction |
| `tests/fourstate/run.sh` | Four-state simulation of the tile after reset in Icarus |

build/ holds every result and is never committed. Stages rerun when the content of their inputs changes.

## Documents

doc/specification.rst (the design, units, memories, clocking, power, Vt plan, throughput and latency), doc/interface.rst (ports, beats, order, reset and shared resources), doc/edge_builder.rst and doc/itx.rst (the two largest units), doc/verification.rst, doc/design_review.rst, and runs/ (the table of runs and their records).
