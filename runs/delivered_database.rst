The floorplan's M8 mesh and the delivered database
==================================================

This record covers chain 15, the flow of commit 6ec8297 run from an empty build folder, in which the floorplan's grid carries the M8 straps that make eco used to add on the route. It also covers the flow's new hand-off from the Vt ECO's database, scan_en timed in mode shift, and tx4_latency counted from each 4x4 block's own last coefficient beat.

M8 at 10.8 um in the floorplan's grid
-------------------------------------

Run final-g2 showed that the half-pitch M8 straps close ir (so-g2: 1.48% on VDD, 1.57% on VSS), and that their coupling to the M7 wires below raised one slew pin 0.5 ps over the limit after make eco's repair, which had not seen them. The grid now places M8 at the M9 pitch of 10.8 um from the floorplan on, so the extraction that make eco repairs on holds the straps' coupling, and eco_grid.tcl is out of the flow (it runs in make eco at commit 0ab28da).

The first try (commit 6b5c909, M8 at 10.8 um with the old offset) gave each rail 16 straps, VSS from 3.08 to 165.08 um and VDD from 6.68 to 168.68 um. That leaves out eco_grid's strap by the north edge, and the last VSS strap 10 um below the core's top, where the probe on final-s2 (grid-p) read 1.98% on VSS against 1.57% with that strap. pdngen placed no second M8 pattern in the same grid, neither one strap (-number_of_straps 1) nor a pattern of one strap at a long pitch, with or without -nets, and it reported nothing. Commit 6ec8297 starts the pattern with VDD at an offset of 5.6 um instead:

======== ======================= ======================= ===========================
Rail     M8 straps (centre, um)  Last strap below edge   make eco's straps (final-g2)
======== ======================= ======================= ===========================
VDD      16, 6.68 to 168.68      6.3 um                  16, 6.68 to 168.68
VSS      16, 10.28 to 172.28     2.7 um                  17, 3.08 to 165.08 and 172.28
======== ======================= ======================= ===========================

The north end is final-g2's; at the south end VSS loses its strap at 3.08 um, where the rows draw least. The first try's chain had reached global routing when it was stopped, and chain 15 was started again from the floorplan. Placement, the tree and its repair gave the same figures both times, since M8 blocks nothing below it.

Chain 15
--------

``make route THREADS=12`` and then ``make final THREADS=12`` on commit 6ec8297 from an empty build folder, with nothing beside the route but the sign-off groups below.

========== ========== ========== ========= ========== ==========================================================
Stage      Time (min) WNS (ps)   TNS (ns)  Hold (ps)  Notes
========== ========== ========== ========= ========== ==========================================================
synth-11   4                                          same sources as synth-10
floorplan  0.5                                        54% utilization, core 347.76 x 173.88 um
gpl-5      6                                          32,525 scan flops in 16 chains
place-12   5          +0.43      0         not run    after repair_timing
cts-14     6 + 8      +0.08      0         +5.0       4,432 hold buffers
grt-14     12         -0.02      0         -1.47      0 overflow (M2 60%, M3 64% used), 2.030 m of wire, no antenna
                                                      violation
dr-11      105        not run                         0 violations after 6 passes (56,491, 8,643, 6,611, 137, 6,
                                                      0); 1.668 m of wire, 2,192,563 vias, peak 47.8 GB
eco-3      over 120   -87.6 to   -3.129 to -10.3 to   repair's own figures on dr-11's extraction at SS and FF;
                      0.0        0         +3.1       slew pins 2,262 to 13 on its estimate; 2,423 nets routed
                                                      again; route unfinished at the record
========== ========== ========== ========= ========== ==========================================================

The whole route of grt-14 (dr-11) ended with no violation after six passes, in 95 minutes of the router on 12 threads and a peak of 47.8 GB with up to 18 GB in swap, as dr-10 did.

make eco on dr-11's extraction (eco-3) found 113 setup endpoints down to -87.6 ps and 2,262 slew pins, all led by the predictor's lane tap selects as on dr-10. repair_design inserted 438 buffers in 305 nets and resized 87 cells, the setup repair resized 105 cells (89 to a faster threshold) and the hold repair added 113 buffers, leaving setup at 0.0 ps and hold at +3.1 ps on its estimate, with 13 slew pins over the limit (worst u_edge.edge_left[228]$_DFF_P_/SI at 348.8 ps). Its detailed route of the 2,423 nets that the repair touched met DRT-1231 in its first pass (u_parser.u_coef_queue.storage[1][102]$_DFF_P_/D had lost its access point), and the stage's retry, which had never run before, took that pin's net out and routed again from the start, as designed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.u_coef_queue.storage\[1\]\[102\]$_DFF_P_/D does not have access point
   [WARNING FLW-0094] pin u_parser.u_coef_queue.storage\[1\]\[102\]$_DFF_P_/D lost its access point: net u_parser.head\[102\] is routed again (attempt 2)

The second attempt's passes left 18,835 and 5,549 violations, against eco-2's 16,330 and 791, and took about 30 minutes each with the process at 67 GB of virtual memory and up to 27 GB in swap; it met DRT-1231 again at the end of its third pass (u_edge.edge_above[635]$_DFF_P_/SE) and was stopped. Its log shows why it could not converge: the first attempt's pass had gone on to 40% of the die after the error, and the second attempt's pass 0 opened at "Completing 10% with 4804 violations", the first attempt's count, and doubled it at each step, so a second detailed_route in the same session inherits the first one's state.

make eco with a whole new detailed route (eco-4)
------------------------------------------------

From commit 8c54696 the repair stage (eco.tcl) ends after the global route of the nets that it touched: it takes out the wires of every other signal net too, keeping every net's guides, and saves 5_eco_grt.odb. A stage of its own (flow/recon_tile/eco_route.tcl) then routes the whole block in detail from those guides in a fresh session, and any error of the router stops it. With every wire out, the router works out every pin's access before it routes a net, so DRT-1231 on an untouched net cannot arise, and no retry runs in a used session.

``make signoff THREADS=12`` on a clean checkout of commit 8c54696 (build folder of chain 15) started at make eco: the repair gave eco-3's figures to the digit (the same database and parasitics), 2,423 nets were routed again globally, and the wires of 177,294 more nets were taken out. The detailed route read all 2,074,776 guides and ended with no violation after five passes (58,861, 9,156, 6,564, 131, 0), against dr-11's six; 1.674 m of wire and 2,206,219 vias, no antenna violation, 1 h 47 min of the router on 12 threads and a peak of 47.8 GB, with nothing else running.

Threshold swaps and the hold guard (swap-3)
-------------------------------------------

On eco-4's own extraction the swap stage read setup -13.0 ps at SS (TNS -95.1 ps) and hold +0.8 ps at FF before any swap. The skew step listed 39 clock buffers on early branches (every register below them before 433.0 ps, against a mean of 473.0 ps at SS). With all 39 at RVT, hold at FF fell to -4.2 ps, and the stage's guard stopped it (FLW-106), as designed; that was the guard's first stop on a real input. From commit 97e5a55 the stage takes back each listed buffer that delays the capture clock of a failing hold path more than its launch clock, in rounds, and stops only if hold still fails. On eco-4 it took back 5 of the 39, leaving hold at +0.8 ps at FF; the setup repair then swapped 18 cells to a faster threshold (setup +3.5 ps at SS) and the slew round 29 drivers to SLVT: 81 cells in all, no cell moved, no wire changed.

Twelve SE pins of the edge builder's cloned clock gates stay over the 320 ps slew limit at SS, up to 358.6 ps on the swap stage's timing. They hang on one net of 34 loads spread over 85 um (net10013), driven by a BUFx12f already at SLVT from scan_en's buffer tree, so no threshold swap mends them; the repair had seen 326 ps on that net on dr-11's parasitics, and the new route made it longer. Mending it needs buffers, and so another route of the block, which has not been run.

Final stage, Vt ECO and views
-----------------------------

``make signoff THREADS=12`` on the same checkout moved to commit 97e5a55 then ran the rest in one go; swap-3 had been built by ``make eco THREADS=12`` in another checkout holding the same content before it was committed, so make found eco-4 and swap-3 current:

========== ========== =================================================================================================
Stage      Time (s)   Result
========== ========== =================================================================================================
final-4    240 + 26   setup +3.54 ps, hold +10.08 ps at SS on its own extraction; 18 slew pins over 320 ps at SS (worst
                      349.3 ps, the twelve SE pins above and six predictor pins up to 324.8 ps); 65% utilization
vt-4       894        SLVT 8.3% to 1.8%, LVT 26.4% to 9.4%, RVT 65.3% to 88.8% of 179,649 cells; leakage at TT 312.5 to
                      134.1 uW (-57.1%); setup at SS +3.5 ps before and after, hold at FF +0.8 to +2.5 ps; 19 slew or
                      capacitance pins before and after (the stage's own timing, scan_en free)
vt extract 111        the hand-off's SPEF from the Vt ECO's database (extract.tcl with EXTRACT_DB, its first run)
views-1    132 + 125  LEF, Liberty at SS and at FF (each in a session of its own), SDC, netlist, SPEF and GDS, all from
                      the Vt ECO's database (views.tcl with VIEW_FROM, its first run)
========== ========== =================================================================================================

Sign-off and the project's checks on chain 15
---------------------------------------------

make signoff ran ``signoff run signoff/recon_tile.toml -j 7 --record`` (so-4) and ``signoff run signoff/recon_tile_vt.toml -j 7 --record`` (so-vt4) side by side (signoff 1.6d). so-4 ended SIGNOFF OPEN in 137 minutes: 26 groups pass and electrical and goals are open on their pending rows; runs/signoff.csv holds its figures.

============ ===================================================================================================
Group        so-4 on final-4
============ ===================================================================================================
slack        36 of 36: setup +3.5 ps at SS, hold +0.8 ps, both modes
electrical   7 of 13: 18 pins over 320 ps at SS (worst u_edge.g53683_clone_5/SE, 349.3 ps), 12 at TT, 13 at FF
             (358.6 ps), in both modes
clocks       10 of 10: port skew 46.9 ps at SS, 31.8 at TT, 27.6 at FF; clock slew 30.2 ps at TT
ir           1.49% on VDD (at u_itx.g_store[2]'s SRAM), 1.56% on VSS (at a clock buffer, 31.3, 133.4 um)
power        98.7 mW on the workload
others       drc, lvs, gatesim, rtl, routing, equiv, crossings, sdc, exceptions, corners, parasitics, grid,
             macros, placement, bench, coverage, mutants and the rest pass
============ ===================================================================================================

so-vt4 passed 20 groups, frozen 24 of 24 (no cell moved, no wire changed) and slack 36 of 36 among them, with electrical open as on the base (the same pins), and was then killed by the kernel's out-of-memory killer in its routing group at 22.5 GB, with so-4 running beside it. Its ir, rtl, routing, clocks, sdc, constrained, exceptions, goals and record groups did not run, and it wrote no recon_tile_vt row. From commit 29f0094 make signoff runs the two configurations one after the other (SIGNOFF_JOBS, 14 by default).

The project's checks ran on the delivered database after the sign-off runs: scripts/scan_shift.sh on vt-4's final netlist shifts all 16 chains (19 of 19 items, 32,525 flops, 95 s); scripts/check_layout.tcl with VT_ECO=1 passes 5 of 5 (53.8% at the outline, RVT 88.8% against the floor of 30%); scripts/clock_report.tcl reads register skew 91 ps at SS (fails against 60) and 53 ps at FF (passes). The clock report's failure stopped make before the region report and the four-state simulation, which did not run.

scan_en in mode shift
---------------------

Mode shift held scan_en at 1, so sign-off timed no path from it. constraints/shift.sdc now gives it the scan ports' budget instead (input delay 0 to 1,000 ps after the registers' mean clock arrival), and the interface states the rule at the pin. ``signoff run --early`` on gpl-5 passes sdc, constrained and exceptions with it. A probe of OpenSTA on the clock-tree database of commit 6b5c909's flow (estimated parasitics, SS, shift.sdc) reads:

.. code-block:: text

   4157.3   data arrival time   u_itx.u_engine.prefetch_tail[0]$_SDFFE_PP0P_/SE
   5173.4   data required time
   1016.1   slack (MET)
   hold: u_pred.u_filter_intra.buffer[11][28]$_DFF_P_/SE   59.29 (MET)

The tree that repair_design built for scan_en's 32,525 SE pins and 643 clock-gate test enables is a string of about 80 buffers, 3.2 ns from the port to its last pin. It meets the budget, and the budget is the one the interface gives, so the tree stays as built. On the routed database sign-off's slack group times it at +435.0 ps (so-5, final-4) and +423.5 ps (so-vt5, vt-4) at SS to the worst SE pin.

tx4_latency
-----------

The bench's figure counted from the later of a 4x4 block's last coefficient beat and the previous block's last output beat, so it left out the time that a block waits behind earlier blocks. From commit 841fa8a it counts from the block's own last coefficient beat to its last output beat, over the 4x4 blocks with residual whose prediction is ready (not CfL, not mode 14, and no sample of their edges carried by an output beat that is still to be taken). ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on that bench passes all five groups, with the other figures unchanged:

================================= ============== ==============
Figure (bench run test=workload)  Before         After
================================= ============== ==============
tx4_latency                       45             2,360
4x4 blocks with residual counted  388            30 of 388
sb_cycles                         20,166         20,166
================================= ============== ==============

The 30 blocks take 115 to 2,360 cycles (median 621). The worst, a Cb 4x4 at (192, 0), had its last coefficient beat taken in cycle 106,414 and its last output beat in cycle 108,774. The transform took its header in cycle 108,756, after two 16x16 luma blocks, four 8x8 chroma blocks and an 8x8 luma block ahead of it. Of the other 358 blocks, 32 are CfL and 326 read a sample that an earlier block still owed. The bench's definition was checked against a separate script on every block of every case; both are readings of the same definition, so that check is not independent. The idle figure in the specification (28 to 35 cycles) comes from a probe tile that is not among the bench's cases and was not run again here.

make signoff on a clean checkout of aa2cb02 (so-5, so-vt5)
-----------------------------------------------------------

From commit aa2cb02 make signoff runs each of the project's checks after the two sign-off runs even when one before it fails, and fails at the end naming every failed check. ``make signoff THREADS=12 SIGNOFF_JOBS=14`` on a clean checkout of aa2cb02, with chain 15's build folder and nothing else running, found final-4, vt-4, the Vt ECO's extraction and views-1 current by their inputs' content (they were built from the same content at 97e5a55), redrew the layout picture, and ran the rest one step after another (signoff 1.6d), in 3 h 28 min:

============ ============================================ ============================================
Group        so-5: signoff/recon_tile.toml on final-4     so-vt5: signoff/recon_tile_vt.toml on vt-4
============ ============================================ ============================================
verdict      SIGNOFF OPEN, 26 pass, 97 min                SIGNOFF OPEN, 27 pass, 106 min
slack        36 of 36: setup +3.5 ps (SS), +112.2 (TT),   36 of 36: setup +3.5 ps (SS), +100.3 (TT),
             +138.7 (FF); hold +12.9, +6.2, +0.8 ps;      +132.1 (FF); hold +14.9, +6.2, +2.5 ps;
             shift: scan_en to SE +435.0 ps at SS         shift: scan_en to SE +423.5 ps at SS
frozen       N/A (the configuration freezes nothing)      24 of 24 against final-4: no change
electrical   7 of 13: 18 pins over 320 ps at SS (worst    7 of 13: the same pins and figures
             349.3 ps), 12 at TT, 13 at FF (358.6 ps)
clocks       10 of 10: port skew 46.9 ps at SS, 31.8 at   10 of 10: port skew 46.9 ps at SS, 31.7 at
             TT, 27.6 at FF; clock slew 30.2 ps at TT     TT, 27.6 at FF; clock slew 29.8 ps at TT
ir           1.49% on VDD, 1.56% on VSS                   1.49% on VDD, 1.55% on VSS
power        98.7 mW (leakage 1.26 mW)                    98.1 mW (leakage 1.05 mW)
routing      6 of 6: 1.674 m of wire, 2,206,219 vias      6 of 6: the same
others       drc (83,988 stock markers, not judged),      the same groups pass
             lvs, gatesim 24 of 24, rtl, equiv, corners,
             parasitics, sdc, constrained, exceptions,
             crossings, grid, macros, placement, bench,
             coverage, mutants, size, structure, design
goals        0 of 3, on their pending rows                0 of 3, on their pending rows
============ ============================================ ============================================

Both runs wrote their figures with --record: so-5's row is unchanged from so-4's, and so-vt5 adds the recon_tile_vt row to runs/signoff.csv. The project's checks then ran on the delivered database vt-4:

================================ ==========================================================================
Check                            Result
================================ ==========================================================================
scripts/scan_shift.sh            PASS: 16 of 16 chains shift through vt-4's final netlist, 19 of 19 items
scripts/check_layout.tcl         5 of 5 with VT_ECO=1: 53.8% at the outline, SLVT 1.8%, RVT 88.8% (floor 30%)
scripts/clock_report.tcl         5 of 6: register skew 91 ps at SS fails against 60 (424 to 515 ps, mean
                                 473 ps); 53 ps at FF passes
scripts/region_utilization.tcl   a report: fullest 40 um region 83.6% (x 120 to 160, y 40 to 80 um)
tests/fourstate/run.sh           PASS: 120 checked cycles, 4 output beats
================================ ==========================================================================

make ended with "project checks failed: clock_report" and status 2.

Not run
-------

- A repair of the scan_en net with the twelve slew pins: it needs buffers and another whole route of the block.
- make signoff from an empty build folder: the run above rebuilt nothing before sign-off, since every stage was current by content. The whole chain from synthesis was last run stage by stage across chain 15 (commits 6ec8297 to 97e5a55).
