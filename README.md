# pontypool-recon

recon_tile is the AV1 intra reconstruction tile of a phone AVIF image decoder. It takes transform-block descriptors and dequantized coefficients from the entropy decoder on a 128-bit stream at its west edge, predicts each block from its reconstructed neighbors (directional with edge filter and upsampling, DC, smooth, Paeth, chroma from luma, filter-intra, or samples predicted upstream), inverse-transforms its residual (DCT 4 to 64, ADST, flipped ADST, identity, Walsh-Hadamard), and returns the reconstructed samples, four at a time with a position tag, to the loop filter at its east edge. It handles 4:2:0 and monochrome images at 8 and 10 bits, in tiles up to 4,096 luma samples wide, with 64x64 and 128x128 superblocks, bit-exactly to the AV1 reconstruction process. It is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with seven SRAM macros.

![Placement of recon_tile after the clock tree, cells coloured by unit](runs/recon_tile_cts.png)

Placement after the clock tree and its repair, run cts-7 (flow of commit 6bee460 on the netlist of 2e89a91): input parser red, inverse transform orange around its four transpose SRAMs, edge builder green with the two above-row SRAMs, predictor blue with the CfL SRAM, reconstruction purple, pins red at the edges, soft blockages hatched. There is no routed picture: detailed routing has not completed (run record Detailed routing).

**The design is not signed off.** Its function passes every bench run bit-exactly, but throughput and the 4x4 latency miss their targets. The unit clock-gate enables now come from registers one cycle ahead (commit 2e89a91), and with the reset fed to the gates from its pin and every gate enable on a balanced tree, setup and hold are met after the clock tree on estimated parasitics (run cts-7). The back end runs from synthesis to a global route, which still has 50 overflows on this netlist (grt-4). Detailed routing of the 170,000 cells has not completed: its first pass needs more than the machine's 47 GB on 8 threads and leaves 92,562 violations (runs dr-2, dr-3a, dr-3b, on the previous netlist), so there is no routed layout, GDS or whole sign-off run yet, and the RTL is not frozen.

## Targets and results

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL (12 runs, bit-exact to the model) | all pass | 12 of 12 pass (15 of 15 items) | signoff 1.6d --only bench, sources of eb5b34d (runs/signoff.csv) |
| Coverage, lines and branches | 90% | 99.4%, 98.7% | signoff 1.6d --only coverage, sources of eb5b34d |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 16 of 20; survivors listed in doc/verification.rst | signoff 1.6d --only mutants, sources of eb5b34d |
| sb_cycles x min(lanes, 4) / 4 | 1,700 | 20,166 | bench test=workload, 2e89a91 |
| tx4_latency | 20 | 45 (44 before the gates took a wake-up cycle) | bench test=workload, 2e89a91 |
| fi_patch_cycles x min(lanes, 4) / 4 | 2 | 22.25 | bench test=filter_intra, 2e89a91 |
| Cells (requirement estimate, about) | 50,000 | 154,851 | synthesis synth-4, 2e89a91 |
| Cells (size check: 1.5 x locked 100,000, buffers and ties aside) | 150,000 | 141,747 | signoff --only size, netlist of 2e89a91 |
| Starting utilization | 54% | 53.8% (core 345.60 x 172.80 um, outline from the netlist) | scripts/check_layout.tcl on cts-7 |
| Outline aspect | about 2:1 | 2.000 (core), 1.988 (die) | scripts/check_layout.tcl on cts-7 |
| Placed WNS at SS, func | within 5% (-50 ps) | -7.1 ps, TNS -0.02 ns after repair_timing | place-6, 764c20b |
| Scan chains | 16, balanced | 16 of 1,995 or 1,996 flops (31,924), each shifted in simulation; the self-test fails on the cut chain | global placement of 2e89a91 |
| SLVT share of cells | at most 35% | 8.2% (RVT 67.1%, LVT 24.8% of 170,937) | scripts/check_layout.tcl on cts-7 |
| signoff --early on the placed database | pass | placement, sdc, constrained and exceptions pass (SIGNOFF PARTIAL) | signoff 1.6d on the global placement of 2e89a91 |
| Floorplan and scan check (21 items) | pass | 21 of 21 | make check_floorplan on the global placement of 2e89a91 |
| Setup after the clock tree, SS, func (estimated parasitics) | 0 ps | +0.2 ps, TNS 0 (from -216.8 ps before repair) | cts-7, 6bee460 |
| Hold after the clock tree | 0 ps | +14.5 ps, 3,774 hold buffers | cts-7, 6bee460 |
| Clock skew at the registers (project's clock report) | 60 ps | 184 ps at SS, 150 ps at FF; SRAM pins 69 ps ahead of their registers at SS | scripts/clock_report.tcl on cts-7 |
| Global route overflow (M2 to M7) | 0 | 50 after 20 extra iterations (M4 30, M5 6, M6 9, M7 5), at the south end of the west transpose stack; the repair that follows did not leave repair_design's first iteration in 30 minutes, run stopped, not saved | grt-4, c946cad (0 in grt-3 on the previous netlist) |
| Detailed routing | no violations | 92,562 after the router's first pass (mostly M2 end-of-line and shorts), 1 h 31 min on 8 threads; later passes not finished, database not saved | dr-3b, d0f01a2, on grt-3 of the previous netlist |
| Sign-off on sources: lock, design, bench, coverage, mutants, size | pass | all pass | signoff 1.6d --only, sources of eb5b34d (runs/signoff.csv) |
| DRC, LVS, IR drop, sign-off timing, gatesim, equivalence | pass | not run: no routed database yet | |
| Vt ECO (RVT at least 30%, SLVT at most 35%) | | not started | |

## Closed and open

Closed: the specification and interface documents; the reference model and its generated cases; the full RTL of all five units with the seven SRAM macros; the self-checking testbench, whose twelve runs pass bit-exactly; coverage and mutants in CI; constraints for modes func and shift; synthesis with inferred clock gates, floorplan, power grid, scan insertion, placement with timing repair (within 8 ps of the period at SS); unit clock-gate enables from registers one cycle ahead, with ready held low while a unit's clock is off; the reset's single-cycle terms (in_ready, out_valid, the unit gate enables) fed from the pin on buffers of their own; inferred clock gates merged with their unit gates and every gate cloned by location to at most 48 registers; the clock tree with SRAM clocks hung ahead of their registers and chains stitched again by clock leaf; every gate enable on a balanced buffer tree, and setup and hold met after the tree on estimated parasitics (cts-7); global route without overflow on the previous netlist (grt-3); the drop analysis's feed points from the floorplan's M9 straps (signoff/power_sources.toml, make power_sources); the project's scan shift simulation, layout checks (utilization, outline, pin sides, Vt mix) and clock report, each seen to fail on a bad input; CI.

Open (each in signoff/pending with its figure, or in the documents named):

- Throughput: the inverse transform runs at about 0.2 samples a cycle on blocks above 4x4, against the four that the tile needs (run record Inverse transform: three attempts).
- 4x4 latency: 45 cycles against 20, for the same reason and for the cost of a same-plane dependent block; the unit gates' wake-up cycle added one.
- Detailed routing: on the previous netlist the first pass took 1 h 31 min on 8 threads and left 92,562 violations, most on M2, where the global route had put 52% of its capacity against 8 to 26% on M5 to M7; the machine's 47 GB and 48 GB of swap held the first pass, and no run reached the end of its later passes within a series (runs dr-2, dr-3a, dr-3b, run record Detailed routing). Fill, the GDS, the hand-off views and the whole sign-off run (every group, both modes, SS and FF) are scripted in the Makefile (make route, make final, make views, make signoff) and wait on it; IR drop with the bump feed points is therefore not measured either.
- Global route of the current netlist: 50 overflows after 20 extra iterations, at the south end of the west transpose stack, where grt-3 of the previous netlist had none; and the repair on the global route's parasitics, now in the stage, did not leave repair_design's first iteration in 30 minutes (grt-4, run record Clock-gate enables from registers). Detailed routing waits on both.
- Clock skew at the registers: 184 ps at SS against the 60 ps that the project's clock report allows (cts-7).
- The RTL is not frozen. The clock-gate enables needed the change of commit 2e89a91; whether routed timing calls for another is not known until a routed database exists. The die area that 54% starting utilization gives for this netlist is a core of 345.60 x 172.80 um (scripts/check_layout.tcl on cts-7); it joins the limits at the freeze.
- Mutant survivors: of the current draw, four have a reason from reading the RTL, and the write-back queue's reset has neither a test nor a reason; 35 runs built to owe six write-back entries never reached a block start with more than five owed (doc/verification.rst). The figure chain_cycles_per_block that catches the edge builder's extra-group mutant is 22.92, 0.08 under the bench's bound.
- The design is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs `signoff` (the sign-off command, installed on the machine; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with its built-in read_slang, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3.11 with NumPy. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; nothing of it is copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off groups lock, design, bench, coverage and mutants; synthesis, floorplan and global placement; `signoff run --early` on the placed database; the floorplan and scan check; the scan shift simulation and its self-test on the placed netlist. It took 49 minutes at THREADS=8 on a clean checkout of b02036e with an empty HOME, over the 20 that CI aims at |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | Placement with the reset feeds and timing repair; gate merging (at the floorplan) and cloning, the clock tree, then the enable trees and setup and hold repair (two stages, 4_1_tree and 4_cts); global route with repair on its parasitics; detailed route and fill (ROUTE_END_ITER=N stops the router after its pass N, counted from 0, for a first look at the violations); the final database, extraction and the GDS (flow/gds.sh) |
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
