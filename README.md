# pontypool-recon

recon_tile is the AV1 intra reconstruction tile of a phone AVIF image decoder. It takes transform-block descriptors and dequantized coefficients from the entropy decoder on a 128-bit stream at its west edge, predicts each block from its reconstructed neighbors (directional with edge filter and upsampling, DC, smooth, Paeth, chroma from luma, filter-intra, or samples predicted upstream), inverse-transforms its residual (DCT 4 to 64, ADST, flipped ADST, identity, Walsh-Hadamard), and returns the reconstructed samples, four at a time with a position tag, to the loop filter at its east edge. It handles 4:2:0 and monochrome images at 8 and 10 bits, in tiles up to 4,096 luma samples wide, with 64x64 and 128x128 superblocks, bit-exactly to the AV1 reconstruction process. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with seven SRAM macros.

![Routed layout of recon_tile after the detailed router's first pass, M3 green, M4 red, M7 blue](runs/recon_tile_route.png)

The GDS of run dr-5 (route stage of commit f6c067d on the global route of grt-9, stopped by design after the detailed router's first pass, with 57,949 violations left), streamed by the final stage: M3 green, M4 red, M7 blue with the grid's M7 straps as the regular wide lines; the seven SRAMs stand against the north edge. runs/recon_tile_cts.png is the placement after the clock tree of an earlier run (cts-7), coloured by unit.

**The design is not signed off.** Its function passes every bench run bit-exactly, but throughput and the 4x4 latency miss their targets. The back end runs from synthesis to a GDS. On the current flow the global placement is routability-driven, the global route has no overflow and meets setup and hold after repair at both corners (grt-10, commit ab2781c; grt-9 of f6c067d was 15.2 ps short), and the detailed router's first pass leaves 57,949 violations (dr-5), against 95,432 on the previous placement (dr-4); a whole route has not finished yet (dr-6, run record Routability-driven placement and the rebuilt chain). On dr-5's first-pass route sign-off's timing group reads setup -86.8 ps at SS and hold -10.1 ps at FF, and the register skew is 132 ps at SS against the project's 60 ps. The other sign-off groups last ran on dr-4's first-pass route, where DRC and LVS fail on the route's shorts; a whole `signoff run` with --record has not completed. The RTL is not frozen.

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL (12 runs, bit-exact to the model) | all pass | 12 of 12 pass (15 of 15 items) | signoff 1.6d --only bench, sources of 1d6d44f (CI) |
| Coverage, lines and branches | 90% | 99.4%, 98.7% | signoff 1.6d --only coverage, sources of 1d6d44f (CI) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20; survivors 24, 92, 93, 99 and 100, listed in doc/verification.rst | signoff 1.6d --only mutants, sources of 1d6d44f (CI) |
| sb_cycles x min(lanes, 4) / 4 | 1,700 | 20,166 | bench test=workload, 2e89a91 |
| tx4_latency | 20 | 45 (44 before the gates took a wake-up cycle) | bench test=workload, 2e89a91 |
| fi_patch_cycles x min(lanes, 4) / 4 | 2 | 22.25 | bench test=filter_intra, 2e89a91 |
| Cells (requirement estimate, about) | 50,000 | 153,080 | synthesis synth-5, f6c067d (154,851 in synth-4) |
| Cells (size check: 1.5 x locked 100,000, buffers and ties aside) | 150,000 | 141,747 | signoff --only size, netlist of 2e89a91 |
| Starting utilization | 54% | 53.9% (core 344.52 x 172.26 um, outline from the netlist); 64.2% as placed after routing | scripts/check_layout.tcl on the final database of dr-5 |
| Outline aspect | about 2:1 | 2.000 (core), 1.988 (die) | scripts/check_layout.tcl on the final database of dr-5 |
| Placed WNS at SS, func | within 5% (-50 ps) | -5.27 ps, TNS -0.055 ns after repair_timing | place-7, f6c067d |
| Scan chains | 16, balanced | 16 of 1,990 or 1,991 flops (31,842), each shifted in simulation (19 of 19 items on the final netlist of dr-5); the self-test fails on the cut chain | scripts/scan_shift.sh on the global placement of f6c067d (CI) and the final netlist of dr-5 |
| SLVT share of cells | at most 35% | 8.5% (RVT 66.9%, LVT 24.6% of 173,657) | scripts/check_layout.tcl on the final database of dr-5 |
| signoff --early on the placed database | pass | placement, sdc, constrained and exceptions pass (SIGNOFF PARTIAL) | signoff 1.6d on the global placement of 1d6d44f (CI) |
| Floorplan and scan check (21 items) | pass | 21 of 21 | make check_floorplan on the global placement of 1d6d44f (CI) |
| Setup after the clock tree, SS, func (estimated parasitics) | 0 ps | -10.9 ps, TNS -0.16 ns, 33 endpoints (cts-9: -11.3 ps) | cts-8, f6c067d; cts-9, ab2781c |
| Hold after the clock tree | 0 ps | +4.8 ps at SS and FF with a 5 ps margin, 6,758 hold buffers; 5,652 with the chains ordered by clock arrival (cts-9) | cts-8, f6c067d; cts-9, ab2781c |
| Clock skew at the registers (project's clock report) | 60 ps | 132 ps at SS (1,775 registers over 30 ps from the mean), 96 ps at FF, on the routed wires; SRAM pins 73 ps ahead of the registers' mean at SS and 52 at FF (plan about 60); 285 and 181 ps on dr-4 | scripts/clock_report.tcl on the final database and SPEF of dr-5 |
| Global route overflow (M2 to M7) | 0 | 0 after 6 extra iterations (M2 and M3 hold back half, M4 35%, M5 to M7 a tenth); 0 after 9 in grt-9; grt-4 had 50 | grt-10, ab2781c; grt-9, f6c067d |
| Setup and hold after global route, SS, func (route's parasitics) | 0 ps | met in grt-10: setup +0.07 ps, hold +2.9 ps at SS and FF, after repair_design, setup and hold repair (grt-9: setup -15.2 ps at four endpoints, hold +1.2 ps) | grt-10, ab2781c; grt-9, f6c067d |
| Detailed routing | no violations | 57,949 after the router's first pass (M2 eolKeepOut 22,017, 6,449 shorts), 56 min on 8 threads plus 15 min of pin access, 44.9 GB peak; later passes not run (ROUTE_END_ITER=0). dr-4 had 95,432. A whole route of the same global route (dr-6) was stopped in its second pass, at 30,969 after 60% of it | dr-5, dr-6, f6c067d |
| Setup and hold on the first-pass route (the flow's final report on its own extraction, SS, func) | 0 ps | setup -86.8 ps, TNS -5.9 ns (the transform's small operands and the predictor's lane tap selects), hold at SS +11.5 ps; 2,067 pins over the slew limit | final stage on dr-5, f6c067d (dr-4: -118.3 ps) |
| Sign-off on sources: lock, design, bench, coverage, mutants, size | pass | all pass | signoff 1.6d --only, sources of eb5b34d (runs/signoff.csv) |
| Sign-off timing, setup (SS, func) | 0 ps | -86.8 ps, 220 of 65,876 endpoints, TNS -5.9 ns (the transform's small operands, the predictor's lane tap selects), equal to the flow's final report; dr-4: -116.5 ps | signoff 1.6d --only timing on the final database of dr-5 |
| Sign-off timing, hold | 0 ps | -10.1 ps at FF (91 endpoints, TNS -0.2 ns, both modes, scan inputs), met at TT (+1.9 ps) and SS (+11.5 ps); dr-4: -54.2 ps at FF | same run |
| Sign-off electrical | within Liberty and SDC limits | 2,067 pins over the 320 ps slew limit at SS (worst 432 ps), 5 at TT, 1 at FF; 1 output over the capacitance limit (23.45 fF against 23.04) | same run |
| Sign-off parasitics | every loaded net extracted | passes on dr-5 (its pending row removed); on dr-4, 1,192 nets that shared an instance's name had none | same run |
| Sign-off corners | pass | pass (11 of 11) | same run; the clocks, sdc, constrained and exceptions checks had not reported when this was written |
| Sign-off DRC (kit deck) | no violation | 20 of 23 items fail (M4.S.2 730, M4.AUX.3 526, M4.S.1 452 and 17 more rules) on 126 of the die's 630 windows; the GDS holds every wire and cell of the database | signoff 1.6d --only decks on the GDS of dr-4 |
| Sign-off LVS | no short or open | 4,620 shorts (VDD to VSS among them), the router's first-pass shorts | same run |
| Sign-off layout: placement, grid, macros | pass | pass (4 of 4, 7 of 7, 15 of 15); antenna N/A (the kit has no antenna rules) | signoff 1.6d --only layout on the final database of dr-4 |
| Sign-off routing | no violation | 37 of 41 items fail (M2 end-of-line keep-out 26,718, via spacing on V3 1,357 and V4 961, among others) | same run |
| Sign-off logic: size, structure, equiv, crossings | pass | pass (equiv compared with scan_en = 0) | signoff 1.6d --only logic on the final database of dr-4, nets renamed |
| Sign-off logic: rtl | pass | fails: 5,553 of 32,439 registers' next states and 220 SRAM inputs differ, with 1,147 RTL and 526 netlist registers unpaired; on place-7's netlist 4,564 of 32,856 and 213, with 747 and 32 unpaired (equiv passes there) | same run; signoff --only rtl,equiv on a renamed copy of place-7's database |
| Power, IR drop at TT | 2% (14 mV) a rail | power passes (3 of 3 items; activity from the workload run on the final netlist without cell delays, SRAM power from the stated figures); the drop analysis had not ended when this table was written, so there is no drop figure | signoff 1.6d --only power,ir on the final database of dr-4, nets renamed |
| Gate-level simulation (gatesim) | pass | 24 of 24 runs pass on the synthesized and placed netlists | signoff --only gatesim on a renamed copy of place-7's database, f6c067d |
| Vt ECO (RVT at least 30%, SLVT at most 35%) | | not started | |

## Closed and open

Closed: the specification and interface documents; the reference model and its generated cases; the full RTL of all five units with the seven SRAM macros; the self-checking testbench, whose twelve runs pass bit-exactly; coverage and mutants in CI; constraints for modes func and shift; synthesis with inferred clock gates, floorplan, power grid, scan insertion, placement with timing repair (within 8 ps of the period at SS); unit clock-gate enables from registers one cycle ahead, with ready held low while a unit's clock is off; the reset's single-cycle terms (in_ready, out_valid, the unit gate enables) fed from the pin on buffers of their own; inferred clock gates merged with their unit gates and every gate cloned by location to at most 48 registers; the clock tree with SRAM clocks hung ahead of their registers and chains stitched again by clock leaf, the leaves from late to early clock (cts-9); every gate enable on a balanced buffer tree, and setup and hold met after the tree on estimated parasitics (cts-7); routability-driven global placement against the capacities that the global route keeps (place-7); global route without overflow, with one tie cell per load and repair_design, setup and hold repair at SS and FF on the route's parasitics (grt-9); a detailed route of every net (the router's first pass, dr-4 and dr-5), the final database, extraction, the GDS and a picture of it, and every sign-off group run on dr-4's; the repair after routing as a stage of its own (make eco, scripted, not yet run); the drop analysis's feed points from the floorplan's M9 straps (signoff/power_sources.toml, make power_sources); the project's scan shift simulation, layout checks (utilization, outline, pin sides, Vt mix) and clock report, each seen to fail on a bad input; CI.

Open (each in signoff/pending with its figure, or in the documents named):

- Throughput: the inverse transform runs at about 0.2 samples a cycle on blocks above 4x4, against the four that the tile needs (run record Inverse transform: three attempts).
- 4x4 latency: 45 cycles against 20, for the same reason and for the cost of a same-plane dependent block; the unit gates' wake-up cycle added one.
- Detailed routing: the router's first pass on the routability-driven placement leaves 57,949 violations (dr-5, ROUTE_END_ITER=0), most of them end-of-line keep-outs on M2, against 95,432 on the previous placement (dr-4); the first pass alone takes 56 minutes on 8 threads and a peak of 45 GB. A whole route of the same global route (dr-6) is in the run record Routability-driven placement and the rebuilt chain. The repair after routing (make eco) and a clean route remain. Sign-off DRC (20 of 23 rule items) and LVS (4,620 shorts) fail on dr-4's route for that reason (run record Sign-off on the first-pass route).
- Timing on the routed database, by sign-off on dr-5's first-pass route: setup -86.8 ps at SS (220 endpoints, the transform's small operands and the predictor's lane tap selects), hold -10.1 ps at FF (91 endpoints, scan inputs) and 2,067 pins over the slew limit at SS (dr-4: -116.5 ps, -54.2 ps and 2,292). The flow's final report, which now reads its own extraction back, gives the same setup. Both are first-pass routes, whose detours around violations lengthen nets, and the repair after routing has not run.
- Sign-off rtl: 5,553 of 32,439 registers' next states and 220 SRAM inputs differ from the RTL in the proof on dr-4's netlist. Synthesis now keeps memory words and state encodings as the RTL has them (commit cd407ee), and on place-7's netlist 4,564 of 32,856 registers and 213 SRAM inputs differ, with 747 RTL and 32 netlist registers unpaired; the transform engine's values (1,280) and the corner store's b_sample (640) lead. The synthesized and placed netlists pass all 24 gate-level runs and equiv, so the proof's pairing is at fault rather than the logic, as far as simulation shows.
- A whole `signoff run` with --record has not completed: one on dr-4's final database was cut off when its machine was replaced, before its timing, drop, routing and goals checks had reported, and its records were lost with the machine. runs/signoff.csv holds the --only runs. The drop analysis (ir) has no figure yet.
- Clock skew at the registers: 132 ps at SS and 96 ps at FF on dr-5's routed wires (285 and 181 on dr-4's), against the 60 ps that the project's clock report allows; it drives the hold repair at FF.
- The RTL is not frozen. The clock-gate enables needed the change of commit 2e89a91; routed timing on the first-pass routes misses setup by 86.8 ps (dr-5) to 116.5 ps (dr-4) on the transform's small operands and the predictor's lane tap selects, and whether that calls for an RTL change or for repair after routing is not settled until a clean route exists. The die area that 54% starting utilization gives for the current netlist is a core of 344.52 x 172.26 um (scripts/check_layout.tcl on dr-5's final database); it joins the limits at the freeze.
- Mutant survivors: of the current draw, four have a reason from reading the RTL. The write-back queue's reset has neither a test nor a proven reason. In 56 survey runs no block that could start met more than five owed write-back entries, a bounded model check of 66 cycles is too short to decide, and unbounded checks (abc pdr) gave no verdict in runs of up to 35 minutes (Verification, section Write-back entries). The figure chain_cycles_per_block that catches the edge builder's extra-group mutant is 22.92, 0.08 under the bench's bound.
- Corner sample on cleared flags: a block's above-left sample comes from the corner store, whose lookup falls back to its second entry without checking that entry's valid bit. AV1's own availability flags always fill one entry (4,181 random tiles and the committed cases), but a neighbour whose flags are cleared against them, as the entropy decoder could send for a palette or intra block copy block, leaves the corner at 0 (a 16x16 4:2:0 image reproduces it by hand, tests/unit/writeback/corner.sh). The interface now requires AV1's flags for every block; the RTL is unchanged, and the case is not among the committed bench cases (Verification, section Write-back entries).
- The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs `signoff` (the sign-off command, installed on the machine; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with its built-in read_slang, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3.11 with NumPy. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off groups lock, design, bench, coverage and mutants; synthesis, floorplan and global placement; `signoff run --early` on the placed database; the floorplan and scan check; the scan shift simulation and its self-test on the placed netlist. It took 53 minutes at THREADS=6 on a clean checkout of 1d6d44f with an empty HOME, beside a routing run (49 on f6c067d), over the 20 that CI aims at |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Placement with the reset feeds and timing repair; gate merging (at the floorplan) and cloning, the clock tree, then the enable trees and setup and hold repair (two stages, 4_1_tree and 4_cts); global route with one tie cell per load and repair on its parasitics; detailed route and fill (ROUTE_END_ITER=N stops the router after its pass N, counted from 0, for a first look at the violations); the repair after routing (make eco: extraction, then repair on the route's parasitics and a new route of the nets it touched; not yet run); the final database, extraction, the GDS (flow/gds.sh) and its picture (flow/gds_image.py); FINAL_FROM=5_route.odb takes the route as the router left it |
| `make views` | Hand-off views: abstract LEF, Liberty at SS and FF (each corner in a session of its own), SDC, netlist with scan, SPEF and GDS |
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
